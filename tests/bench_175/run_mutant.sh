#!/usr/bin/env bash
# Runs of the speed grade's bench on a copy of an RTL, unchanged or with one hand-made mutant, in Verilator as
# sign-off builds the bench. The copy and the logs go to $SCRATCH.
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: SCRATCH=DIR [PERIOD=NS] $0 [--locked] [--rtl DIR] [--monitor FILE] MUTANT [PLUSARGS ...]"
  echo "  --locked        release 1.1's top, acq_engine_tb, in place of the speed grade's; its default runs are"
  echo "                  release 1.1's eleven"
  echo "  --top NAME      another bench top of the design's files (default: the design's bench top)"
  echo "  --rtl DIR       the RTL to copy (default: the speed grade's copy, build/grade_175/src/rtl)"
  echo "  --monitor FILE  a module bound into the bench top, for the project's own checks only"
  echo "  MUTANT is none, 4, 6, 9, 17, 24, or FILE:SED for an edit of rtl/FILE in the copy"
  echo "  each PLUSARGS argument is one run; without any, the top's default runs run"
  exit 2
}

[ -n "${SCRATCH:-}" ] || usage
design=build/grade_175/design.json
[ -f "$design" ] || { echo "FAIL $design is missing, build the speed grade's source first"; exit 2; }
top=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
mapfile -t all_runs < <(python3 -c "import json; print('\\n'.join(json.load(open('$design'))['bench']['plusargs']))")
# the speed grade's own runs are those after release 1.1's eleven
locked_count=11
[ ${#all_runs[@]} -gt $locked_count ] || { echo "FAIL $design names ${#all_runs[@]} runs, release 1.1 has $locked_count"; exit 2; }
runs_default=("${all_runs[@]:$locked_count}")
source_rtl=build/grade_175/src/rtl
monitor=""
while [ $# -gt 0 ]; do
  case $1 in
    --locked)
      top=acq_engine_tb
      runs_default=("${all_runs[@]:0:$locked_count}")
      shift
      ;;
    --top)
      [ $# -ge 2 ] || usage
      top=$2
      shift 2
      ;;
    --rtl)
      [ $# -ge 2 ] || usage
      source_rtl=${2%/}
      shift 2
      ;;
    --monitor)
      [ $# -ge 2 ] || usage
      monitor=$2
      [ -f "$monitor" ] || { echo "FAIL $monitor is missing"; exit 2; }
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
[ $# -ge 1 ] || usage
[ -d "$source_rtl" ] || { echo "FAIL $source_rtl is missing"; exit 2; }
mutant=$1
shift
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=("${runs_default[@]}")
[ ${#runs[@]} -gt 0 ] || { echo "FAIL no run named"; exit 2; }
period=${PERIOD:-5.714}
label=$mutant
case $mutant in
  *:*) label=edit_$(echo "$mutant" | md5sum | cut -c1-8) ;;
esac
work=$SCRATCH/$label
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r "$source_rtl" "$work/rtl"

# instance select, for a mutant of one instance only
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

# hand edits
instances=0
case $mutant in
  none)
    ;;
  4)
    instance_select u_group1.u_results
    edit group_results.sv -e "/^  logic \[1:0\] *word_track;/r $work/select.sv" \
      -e "/end else if (stream_abort) begin/{n;s/stream_active <= 1'b0;/stream_active <= mutant_here;/}"
    ;;
  6)
    edit phase_advance.sv -e "/^      advance <= '0;\$/,/^    end\$/s/^    end\$/    end else begin\n      advance[6] <= ~advance[6];\n    end/"
    ;;
  9)
    instance_select u_group0.g_lane[3].u_lane.g_track[0].u_horner
    cat >> "$work/select.sv" <<'EOF'
  logic copy_i_bit_plain;
  always_ff @(posedge lane_clk) copy_i_bit_plain <= i_bit;
EOF
    edit lane_horner.sv -e "/^  logic signed \[PRODUCT_W-1:0\] y_sum;/r $work/select.sv" \
      -e "s/t_i_bit <= copy_i_bit;/t_i_bit <= mutant_here ? copy_i_bit_plain : copy_i_bit;/"
    ;;
  17)
    edit score_unit.sv -e "s/total <= \(.*TOTAL_W'(pair\[3\])\);/total <= \1 ^ TOTAL_W'(1);/"
    ;;
  24)
    instance_select u_group1
    cat >> "$work/select.sv" <<'EOF'
  logic pattern_write_plain;
  always_ff @(posedge clk_core) pattern_write_plain <= ctl_pattern_write;
EOF
    edit acq_group.sv -e "/^  logic *bist_start_q;/r $work/select.sv" \
      -e "s/\.write      (pattern_write_q),/.write      (mutant_here ? pattern_write_plain : pattern_write_q),/"
    ;;
  *:*)
    edit "${mutant%%:*}" -e "${mutant#*:}"
    ;;
  *)
    usage
    ;;
esac

# the edit must have landed
changed=$(diff -r "$source_rtl" "$work/rtl" | grep -c '^[<>]')
if [ "$mutant" = none ]; then
  [ "$changed" -eq 0 ] || { echo "FAIL the unmutated copy differs from $source_rtl"; exit 2; }
else
  [ "$changed" -gt 0 ] || { echo "FAIL edit $mutant changed nothing"; exit 2; }
  diff -r "$source_rtl" "$work/rtl" > "$work/edit.diff"
  echo "edit $mutant: $changed lines, $work/edit.diff"
fi

# build
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))" | sed "s#build/grade_175/src/rtl/#$work/rtl/#g")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
obj=$work/obj_$top
start=$(date +%s.%N)
rm -rf "$obj"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module "$top" -Mdir "$obj" tb/sram_model.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl $bench $monitor > "$work/build_$top.log" 2>&1
[ -x "$obj/V$top" ] || { echo "FAIL build of $top, see $work/build_$top.log"; exit 2; }
printf "built %s for %s in %.1f s\n" "$top" "$mutant" "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"

# runs
failed=0
index=0
for entry in "${runs[@]}"; do
  index=$((index + 1))
  log=$work/run_${top}_$index.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$obj/V$top" $entry +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  found=$(grep -c '^mutant instance ' "$log")
  if [ "$found" -ne "$instances" ]; then
    verdict=FAIL
    failed=$((failed + 1))
    echo "FAIL $mutant: $found mutated instances in $log, expected $instances"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%s %s %s: %s in %.1f s, %s\n" "$verdict" "$mutant" "$top" "$entry" "$seconds" "$log"
  [ $verdict = PASS ] || grep -m 3 -E 'BENCH FAIL|%Error|Assertion' "$log" | sed 's/^/    /'
done
[ $failed -eq 0 ]
