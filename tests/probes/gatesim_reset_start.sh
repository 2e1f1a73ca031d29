#!/usr/bin/env bash
# Probe: rebuilds sign-off's gate-level simulation of the speed grade's final top from the command lines that
# sign-off left beside its logs (run 'signoff run signoff/acq_engine_175.toml --only gatesim --out
# build/signoff/gatesim_engine_175' first), with gatesim_reset_monitor.sv bound in, and runs test=bist from
# the start states that sign-off uses (seeds 1 to 3 and all ones). For each it prints the bench's verdict
# and the probe's lines. Output: build/probes/gatesim_reset_start, or OUT.
# The top's gate-level run reads its partitions as RTL from the speed grade's source copy, and the start
# states follow every variable the build holds, so SOURCE=DIR builds with another copy of that source in
# place of build/grade_175/src (an earlier commit's RTL, to repeat that commit's run).
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
gatesim=${GATESIM:-build/signoff/gatesim_engine_175/gatesim/final}
out=${OUT:-build/probes/gatesim_reset_start}
source_dir=${SOURCE:-}
for f in build.log.cmd compile.log.cmd run.test=bist.seed1.log.cmd; do
  [ -f "$gatesim/$f" ] || { echo "gatesim_reset_start: $gatesim/$f is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
obj=$(realpath "$gatesim")/obj
# sign-off's build with another object folder and the monitor added
sed -e "s#--Mdir [^ ]*#--Mdir $out/obj#" -e "s#\$# $root/tests/probes/gatesim_reset_monitor.sv#" \
  "$gatesim/build.log.cmd" > "$out/build.sh"
sed -e "s#^cd [^ ]* #cd $out #" -e "s#-C obj#-C $out/obj#" "$gatesim/compile.log.cmd" >> "$out/build.sh"
grep -q "gatesim_reset_monitor.sv" "$out/build.sh" || { echo "gatesim_reset_start: the build command was not read"; exit 1; }
if [ -n "$source_dir" ]; then
  grep -q "$root/build/grade_175/src/" "$out/build.sh" || { echo "gatesim_reset_start: the build reads no source copy"; exit 1; }
  [ -d "$source_dir/rtl" ] || { echo "gatesim_reset_start: $source_dir/rtl is missing"; exit 1; }
  sed -i "s#$root/build/grade_175/src/#$(realpath "$source_dir")/#g" "$out/build.sh"
fi
bash "$out/build.sh" > "$out/build.log" 2>&1 || { echo "gatesim_reset_start: build failed, see $out/build.log"; exit 1; }
# sign-off's four starts, then random starts 4 to LAST_SEED (default 3: none) from the seed-1 command
last_seed=${LAST_SEED:-3}
starts="seed1 seed2 seed3 ones"
for seed in $(seq 4 "$last_seed"); do
  starts="$starts seed$seed"
done
for start in $starts; do
  if [ -f "$gatesim/run.test=bist.$start.log.cmd" ]; then
    cmd=$(sed "s#$obj/bench#$out/obj/bench#" "$gatesim/run.test=bist.$start.log.cmd")
  else
    cmd=$(sed -e "s#$obj/bench#$out/obj/bench#" -e "s/+verilator+seed+1\b/+verilator+seed+${start#seed}/g" \
      "$gatesim/run.test=bist.seed1.log.cmd")
  fi
  log=$out/bist.$start.log
  bash -c "$cmd" > "$log" 2>&1 || true
  echo "== test=bist from start $start ($log)"
  grep -E "^PROBE|BENCH (PASS|FAIL)" "$log" | head -n 16
done
# one line a start: whether any partition's reset rose with no falling edge, and whether any sampled gated
# register was off its reset value when it rose
for start in $starts; do
  log=$out/bist.$start.log
  no_edge=$(grep -c "with no falling edge" "$log" || true)
  off=$(grep "off their reset values" "$log" | grep -c -v "values: 00000000$" || true)
  pipe=$(grep "rises at" "$log" | grep -c -v "fail 0000, compare pipeline 00$" || true)
  verdict=$(grep -m 1 -E 'BENCH (PASS|FAIL)' "$log" || echo "no verdict")
  echo "SUMMARY $start: partitions released with no falling edge $no_edge, with BIST registers off reset $pipe, with lanes or packers off reset $off; $verdict"
done
