#!/usr/bin/env bash
# Check of the speed grade's bench, which is release 1.1's locked bench with one run added (make check-bench-175).
#  1. The speed grade's top is release 1.1's top with three lines changed: its module name, the class it builds
#     and its default run.
#  2. Release 1.1's eleven runs, at 5.714 ns on the speed grade's RTL, print the same lines in the same order
#     under release 1.1's top and under the design's bench top, which adds the port runs. Verilator's own closing lines, which start with '- '
#     and name the top's file and the wall time, are left out of the comparison, and a hierarchical path that
#     starts with the top's module name is read with release 1.1's name.
#  Parts 3 to 5 run the speed grade's own top.
#  3. The new run passes on the speed grade's RTL, with a monitor bound in that shows the partitions' pattern
#     copy in the cycles that the interface specification gives and the pulse cutting it in the cycle that the
#     run prints; a run of the workload under the same monitor shows a whole copy in cycles 6 to 69.
#  4. The new run fails on the speed grade's copy of mutant 24 (a partition's pattern write never reset).
#  5. The new run passes on release 1.1's patched RTL at 6.666 ns and at 5.714 ns.
# Every part runs; the check passes only when all pass. Runs go to $SCRATCH.
set -uo pipefail
cd "$(dirname "$0")/../.."

SCRATCH=${SCRATCH:?SCRATCH names the folder of the check}
locked_top=build/grade_175/src/tb/acq_engine_tb.sv
speed_top=grade_175/tb/acq_engine_175_tb.sv
monitor=tests/bench_175/copy_window_monitor.sv
release_rtl=build/eco/src/rtl
runner=tests/bench_175/run_mutant.sh
design=build/grade_175/design.json
copy_first=6
copy_bytes=64

failures=0
fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for path in "$locked_top" "$speed_top" "$monitor" "$release_rtl" "$runner" "$design"; do
  [ -e "$path" ] || { echo "FAIL $path is missing"; exit 1; }
done
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

# 1. the two tops
cat > "$SCRATCH/tops.expected" <<'EOF'
3c3
< module acq_engine_tb;
---
> module acq_engine_175_tb;
46c46
<   acq_bench_pkg::acq_bench bench;
---
>   acq_bench_175_pkg::acq_bench_175 bench;
111c111
<       test = "workload";
---
>       test = "reset_pulse_copy";
EOF
diff "$locked_top" "$speed_top" > "$SCRATCH/tops.diff"
if cmp -s "$SCRATCH/tops.diff" "$SCRATCH/tops.expected"; then
  echo "PASS the speed grade's top differs from release 1.1's in its module name, its class and its default run only"
else
  fail "the speed grade's top differs from release 1.1's in more than its module name, class and default run:"
  diff "$SCRATCH/tops.expected" "$SCRATCH/tops.diff" | sed 's/^/    /' | head -n 40
fi

# 2. release 1.1's eleven runs under both tops
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
speed_name=$(python3 -c "import json; print(json.load(open('$design'))['bench']['top'])")
if [ ${#runs[@]} -ne 12 ] || [[ "${runs[11]}" != "+test=reset_pulse_copy"* ]]; then
  fail "$design names ${#runs[@]} runs, not release 1.1's eleven and then reset_pulse_copy"
fi
locked_runs=("${runs[@]:0:11}")
SCRATCH=$SCRATCH/locked PERIOD=5.714 "$runner" --locked none "${locked_runs[@]}" > "$SCRATCH/locked.log" 2>&1
locked_status=$?
SCRATCH=$SCRATCH/speed PERIOD=5.714 "$runner" none "${locked_runs[@]}" > "$SCRATCH/speed.log" 2>&1
speed_status=$?
cat "$SCRATCH/locked.log" "$SCRATCH/speed.log"
[ $locked_status -eq 0 ] || fail "release 1.1's runs under release 1.1's top did not all pass"
[ $speed_status -eq 0 ] || fail "release 1.1's runs under the speed grade's top did not all pass"
for index in $(seq 1 ${#locked_runs[@]}); do
  a=$SCRATCH/locked/none/run_acq_engine_tb_$index.log
  b=$SCRATCH/speed/none/run_${speed_name}_$index.log
  if [ ! -f "$a" ] || [ ! -f "$b" ]; then
    fail "run ${locked_runs[$((index - 1))]}: a log is missing"
    continue
  fi
  grep -v '^- ' "$a" > "$a.lines"
  # a hierarchical path that the SRAM model prints (%m) starts with the top's module name
  grep -v '^- ' "$b" | sed "s/^$speed_name\./acq_engine_tb./" > "$b.lines"
  renamed=$(grep -c "^$speed_name\." "$b")
  lines=$(wc -l < "$a.lines")
  if [ "$lines" -lt 2 ]; then
    fail "run ${locked_runs[$((index - 1))]}: $lines lines printed"
  elif cmp -s "$a.lines" "$b.lines"; then
    note=""
    [ "$renamed" -eq 0 ] || note=", $renamed of them with a path that starts with the top's module name"
    echo "PASS run ${locked_runs[$((index - 1))]}: the same $lines lines under both tops$note"
  else
    fail "run ${locked_runs[$((index - 1))]}: the tops print different lines"
    diff "$a.lines" "$b.lines" | head -n 10 | sed 's/^/    /'
  fi
done

# 3. the new run and the workload under the copy monitor, on the speed grade's RTL
SCRATCH=$SCRATCH/monitor PERIOD=5.714 "$runner" --top acq_engine_175_tb --monitor "$monitor" none +test=reset_pulse_copy +test=workload \
  > "$SCRATCH/monitor.log" 2>&1
monitor_status=$?
cat "$SCRATCH/monitor.log"
[ $monitor_status -eq 0 ] || fail "the new run or the workload failed under the copy monitor"
pulse_log=$SCRATCH/monitor/none/run_acq_engine_175_tb_1.log
workload_log=$SCRATCH/monitor/none/run_acq_engine_175_tb_2.log
if [ -f "$pulse_log" ] && [ -f "$workload_log" ]; then
  place=$(grep -E ' us reset pulse in cycle [0-9]+ of acquisition ' "$pulse_log")
  if [ "$(printf '%s\n' "$place" | grep -c .)" -ne 1 ]; then
    fail "the new run printed $(printf '%s\n' "$place" | grep -c .) lines that place its pulse, not one"
  else
    echo "the new run: ${place#* us }"
    pulse=$(printf '%s\n' "$place" | sed -E 's/.* reset pulse in cycle ([0-9]+) .*/\1/')
    window="in cycles $copy_first to $((copy_first + copy_bytes - 1)), so the pulse falls on byte $((pulse - copy_first))"
    case $place in
      *"$window") ;;
      *) fail "the new run's window is not the specification's cycles $copy_first to $((copy_first + copy_bytes - 1))" ;;
    esac
    if [ "$pulse" -le "$copy_first" ] || [ "$pulse" -ge $((copy_first + copy_bytes - 1)) ]; then
      fail "the pulse in cycle $pulse is not inside the copy, after its first byte and before its last"
    fi
    for k in 0 1 2 3; do
      expected="MONITOR fe_sync 1 partition $k: bytes 0 to $((pulse - copy_first - 1)) written in cycles $copy_first to $((pulse - 1)), the write of byte $((pulse - copy_first)) cut in cycle $pulse by the core reset"
      if grep -qxF "$expected" "$pulse_log"; then
        echo "PASS partition $k: the pulse cuts the copy in cycle $pulse, at byte $((pulse - copy_first))"
      else
        fail "partition $k: the monitor does not show '$expected'"
        grep "^MONITOR fe_sync 1 partition $k:" "$pulse_log" | sed 's/^/    /'
      fi
      expected="MONITOR fe_sync 1 partition $k: bytes 0 to $((copy_bytes - 1)) written in cycles $copy_first to $((copy_first + copy_bytes - 1))"
      if grep -qxF "$expected" "$workload_log"; then
        echo "PASS partition $k: the workload's first copy takes cycles $copy_first to $((copy_first + copy_bytes - 1))"
      else
        fail "partition $k: the workload's first copy is not '$expected'"
        grep "^MONITOR fe_sync 1 partition $k:" "$workload_log" | sed 's/^/    /'
      fi
    done
  fi
else
  fail "a log of the monitored runs is missing"
fi

# 4. mutant 24 of the speed grade's RTL; the runner exits 1 on a bench failure, 2 where it cannot build or run
SCRATCH=$SCRATCH/mutant PERIOD=5.714 "$runner" --top acq_engine_175_tb 24 +test=reset_pulse_copy > "$SCRATCH/mutant.log" 2>&1
mutant_status=$?
cat "$SCRATCH/mutant.log"
case $mutant_status in
  1) echo "PASS the new run fails on mutant 24" ;;
  0) fail "the new run passes on mutant 24" ;;
  *) fail "the run on mutant 24 ended with status $mutant_status, not a bench failure" ;;
esac

# 5. release 1.1's patched RTL at both periods
for period in 6.666 5.714; do
  SCRATCH=$SCRATCH/release_1_1_$period PERIOD=$period "$runner" --top acq_engine_175_tb --rtl "$release_rtl" none +test=reset_pulse_copy \
    > "$SCRATCH/release_1_1_$period.log" 2>&1
  status=$?
  cat "$SCRATCH/release_1_1_$period.log"
  log=$SCRATCH/release_1_1_$period/none/run_acq_engine_175_tb_1.log
  if [ $status -eq 0 ] && grep -q "clk_core $period" "$log" 2>/dev/null; then
    echo "PASS the new run passes on release 1.1's RTL at $period ns"
  else
    fail "the new run on release 1.1's RTL at $period ns"
  fi
done

if [ $failures -eq 0 ]; then
  echo "PASS the speed grade's bench: release 1.1's top and runs kept, the new run in the copy, mutant 24 caught"
else
  echo "FAIL the speed grade's bench: $failures failures"
  exit 1
fi
