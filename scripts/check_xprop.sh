#!/usr/bin/env bash
# Four-state simulation of the RTL from an unknown start: no control output may be unknown after reset.
# SIM is the simulator's command line (from tools/tools.mk); RTL_DIR may point at another copy of rtl/, and
# DESIGN at another design description.
set -u
cd "$(dirname "$0")/.."

rtl_dir="${RTL_DIR:-rtl}"
design="${DESIGN:-design.json}"
out="${OUT:-build/verif/xprop}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# file list: the kit's SRAM and clock gate models, the design's RTL, the bench
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c "import json, sys; [print(f) for f in json.load(open(sys.argv[1]))['files']]" "$design" | sed "s#^rtl/#$rtl_dir/#"
  echo "tb/xprop_tb.sv"
} > "$out/files.f"

# shellcheck disable=SC2086
timeout 600 $SIM -f "$out/files.f" -nospecify --top xprop_tb > "$out/run.log" 2>&1
status=$?
grep -v '^FIGURE' "$out/run.log" | grep -E 'XPROP|unknown|simulated|rror|atal' | head -20
figure=$(grep '^FIGURE xprop_unknown_bits' "$out/run.log" | tail -n 1)
if [ -z "$figure" ]; then
  tail -n 20 "$out/run.log"
  figure="FIGURE xprop_unknown_bits -1"
  status=1
fi
echo "$figure"
[ $status -eq 0 ] && [ "$figure" = "FIGURE xprop_unknown_bits 0" ]
