#!/usr/bin/env bash
# Runs the testbench's BIST run on gate-level netlists: memory BIST started by packet and by the TAP, in func
# and mbist modes, must pass on all sixteen SRAMs. NETLISTS lists the top's netlist and the partition's;
# LIBERTY gives the cells' functions; NAME names the run's folder under build/verif/bist. DESIGN names the
# design description that gives the bench, its package and the core clock's period.
set -u
cd "$(dirname "$0")/.."

name="${NAME:-synth}"
netlists="${NETLISTS:-build/acq_engine/synth/acq_engine.v build/acq_group/synth/acq_group.v}"
plusargs="${PLUSARGS:-+test=bist}"
limit="${TIMEOUT:-900}"
out="build/verif/bist/$name"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for netlist in $netlists; do
  if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# cell functions from Liberty, and the cells that it leaves without one
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

design="${DESIGN:-design.json}"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
package=$(python3 -c "import json, sys; print([f for f in json.load(open(sys.argv[1]))['files'] if f.endswith('/acq_pkg.sv')][0])" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

start=$(date +%s)
# shellcheck disable=SC2086
timeout "$limit" verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --top-module acq_engine_tb -Mdir "$out/obj" \
  "$out/cells.v" tb/gate_models.v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  $netlists "$package" $bench > "$out/build.log" 2>&1
if [ ! -x "$out/obj/Vacq_engine_tb" ]; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
built=$(date +%s)

# shellcheck disable=SC2086
timeout "$limit" "$out/obj/Vacq_engine_tb" +verilator+rand+reset+2 +verilator+seed+3 $plusargs "+period_ns=$period" \
  > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)

# the bench's first line gives the period that it runs at
first=$(head -n 1 "$out/run.log")
echo "$first"
ran=$(echo "$first" | sed -n 's/.*clk_core \([0-9.]*\) ns.*/\1/p')
grep -E 'BENCH FAIL|BIST|loads,' "$out/run.log" | head -20
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if ! awk -v ran="$ran" -v period="$period" 'BEGIN { exit !(ran != "" && ran - period < 0.0005 && period - ran < 0.0005) }'; then
  echo "the bench ran clk_core at '${ran}' ns, not at $period ns"
  status=1
fi
echo "build $((built - start)) s, run $((finished - built)) s"
if [ $status -eq 124 ]; then
  echo "timed out after $limit s"
fi
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$out/run.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
