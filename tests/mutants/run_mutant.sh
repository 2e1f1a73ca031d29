#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: SCRATCH=DIR [PERIOD=NS] $0 [--product 150|175] [--rtl DIR] MUTANT [PLUSARGS ...]"
  echo "  --product  the 150 MHz product (build/eco, 6.666 ns, default) or the 175 MHz speed grade"
  echo "             (build/grade_175, 5.714 ns), each with its own bench top and runs"
  echo "  --rtl DIR  the RTL to copy (default: the product's patched copy)"
  echo "  MUTANT is none, one of the hand-made copies below, or FILE:SED for an edit of rtl/FILE in the copy:"
  echo "    pattern_write  u_group1.pattern_write_q never reset (sign-off's top 23 in both products, runs release_1_2_1 and release_2_0_3)"
  echo "    score_parity   bit 0 of the score unit's total inverted (top 17 in both)"
  echo "  each PLUSARGS argument is one run; without any, the product's runs after the locked bench's run"
  exit 2
}

[ -n "${SCRATCH:-}" ] || usage
product=150
source_rtl=""
while [ $# -gt 0 ]; do
  case $1 in
    --product)
      [ $# -ge 2 ] || usage
      product=$2
      shift 2
      ;;
    --rtl)
      [ $# -ge 2 ] || usage
      source_rtl=${2%/}
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done
[ $# -ge 1 ] || usage
mutant=$1
shift

case $product in
  150)
    design=build/eco/design.json
    period=${PERIOD:-6.666}
    ;;
  175)
    design=build/grade_175/design.json
    period=${PERIOD:-5.714}
    ;;
  *)
    usage
    ;;
esac
[ -f "$design" ] || { echo "FAIL $design is missing, build the product's source first"; exit 2; }
copy_rtl=$(dirname "$(python3 -c "import json; print(json.load(open('$design'))['files'][0])")")
[ -n "$source_rtl" ] || source_rtl=$copy_rtl
[ -d "$source_rtl" ] || { echo "FAIL $source_rtl is missing"; exit 2; }
top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")

# the locked bench's ten runs and release 1.1's test_hold come first
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t all_runs < <(python3 -c "import json; print('\\n'.join(json.load(open('$design'))['bench']['plusargs']))")
  [ ${#all_runs[@]} -gt 11 ] || { echo "FAIL $design names ${#all_runs[@]} runs, the locked bench has 11"; exit 2; }
  runs=("${all_runs[@]:11}")
fi

label=$mutant
case $mutant in
  *:*) label=edit_$(echo "$mutant" | md5sum | cut -c1-8) ;;
esac
work=$SCRATCH/${product}_$label
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r "$source_rtl" "$work/rtl"

# instance select, for a mutant of one instance only
instances=0
instance_select() {
  local suffix=$1
  instances=1
  cat > "$work/select.sv" <<EOF
  string mutant_path;
  bit mutant_here;
  initial begin
    mutant_path = \$sformatf("%m");
    mutant_here = mutant_path.len() > ${#suffix} && mutant_path.substr(mutant_path.len() - ${#suffix}, mutant_path.len() - 1) == "$suffix";
    if (mutant_here)
      \$display("mutant instance %s", mutant_path);
  end
EOF
}

edit() {
  local file=$work/rtl/$1
  shift
  sed -i "$@" "$file"
}

# a lost reset as sign-off makes it: the register takes its input at every edge, in the reset too
case $mutant in
  none)
    ;;
  pattern_write)
    instance_select u_group1
    cat >> "$work/select.sv" <<'EOF'
  logic pattern_write_plain;
  always_ff @(posedge clk_core) pattern_write_plain <= ctl_pattern_write;
EOF
    edit acq_group.sv -e "/^  logic *bist_start_q;/r $work/select.sv" \
      -e "s/\.write      (pattern_write_q),/.write      (mutant_here ? pattern_write_plain : pattern_write_q),/"
    ;;
  score_parity)
    edit score_unit.sv -e "s/total <= \(.*TOTAL_W'(pair\[3\])\);/total <= \1 ^ TOTAL_W'(1);/"
    ;;
  *:*)
    edit "${mutant%%:*}" -e "${mutant#*:}"
    ;;
  *)
    usage
    ;;
esac

changed=$(diff -r "$source_rtl" "$work/rtl" | grep -c '^[<>]')
if [ "$mutant" = none ]; then
  [ "$changed" -eq 0 ] || { echo "FAIL the unmutated copy differs from $source_rtl"; exit 2; }
else
  [ "$changed" -gt 0 ] || { echo "FAIL edit $mutant changed nothing"; exit 2; }
  diff -r "$source_rtl" "$work/rtl" > "$work/edit.diff"
  echo "edit $mutant: $changed lines, $work/edit.diff"
fi

# build, as sign-off builds the bench
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))" | sed "s#$copy_rtl/#$work/rtl/#g")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
obj=$work/obj
rm -rf "$obj"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module "$top" -Mdir "$obj" tb/sram_model.sv "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" $rtl $bench > "$work/build.log" 2>&1
[ -x "$obj/V$top" ] || { echo "FAIL build of $top, see $work/build.log"; exit 2; }

# runs
failed=0
index=0
for entry in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_$index.log
  # shellcheck disable=SC2086
  timeout 300 "$obj/V$top" $entry +period_ns="$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  found=$(grep -c '^mutant instance ' "$log")
  if [ "$found" -ne "$instances" ]; then
    verdict=FAIL
    echo "FAIL $mutant: $found mutated instances in $log, expected $instances"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  [ $verdict = PASS ] || failed=$((failed + 1))
  echo "$verdict product $product, $mutant, $period ns: $entry, $log"
  [ $verdict = PASS ] || grep -m 3 -E 'BENCH FAIL|%Error|Assertion' "$log" | sed 's/^/    /'
done
[ $failed -eq 0 ]
