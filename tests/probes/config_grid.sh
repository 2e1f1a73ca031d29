#!/usr/bin/env bash
# Probe: runs the locked bench's test=config on the speed grade's RTL (build/grade_175/src, from
# 'make g175-source') with config_grid_monitor.sv bound in, for the seeds and periods given as
# SEED:PERIOD pairs (default: the failing cases 2:5.714 8:6.666 20:6.666). For each it prints the
# bench's load lines and failures and the probe's lines, and the rate field of each true rate, so
# that a failing acquisition can be placed in the working grid. Output: build/probes/config_grid.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/probes/config_grid
mkdir -p "$out"
design=build/grade_175/design.json
[ -f "$design" ] || { echo "config_grid: $design is missing (make g175-source)"; exit 1; }
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c "import json; d=json.load(open('$design')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d=json.load(open('$design')); print(' '.join(d['bench']['files']))")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module acq_engine_tb -Mdir "$out/obj" tb/sram_model.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl $bench tests/probes/config_grid_monitor.sv > "$out/build.log" 2>&1
[ -x "$out/obj/Vacq_engine_tb" ] || { echo "config_grid: build failed, see $out/build.log"; exit 1; }
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(2:5.714 8:6.666 20:6.666)
for c in "${cases[@]}"; do
  seed=${c%%:*}; period=${c##*:}
  log="$out/seed${seed}_${period}.log"
  "$out/obj/Vacq_engine_tb" +test=config +seed="$seed" +period_ns="$period" > "$log" 2>&1 || true
  echo "== test=config seed $seed at $period ns ($log)"
  grep -E "BENCH|load: acquisition|PROBE .*tail start" "$log" | grep -v "^%" || true
  grep -oE "true [0-9.]+" "$log" | awk '{printf "   true rate %s is rate field %.0f\n", $2, ($2 - 1) * 65536}' | sort -u
done
