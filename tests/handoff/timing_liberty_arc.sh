#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/timing_damaged/lib
rm -rf "$work"
mkdir -p "$work"
cp $handoff/lib/acq_engine_*.lib "$work"/

# the first clock-to-output table of trk_phase[12] at slow, 10% longer
python3 - "$work/acq_engine_slow.lib" <<'SCRIPT' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("trk_phase[12]")')
table = text.index("cell_rise(", pin)
start = text.index("values(", table)
end = text.index(");", start)
values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group()) * 1.1:.5f}", text[start + 7:end])
open(path, "w").write(text[:start + 7] + values + text[end:])
print(f"damaged: the first cell_rise table of trk_phase[12] in {path}, times 1.1")
SCRIPT

# the port check must fail on that port
LIBERTY_DIR=$PWD/$work make -s handoff-check-timing HANDOFF_TIMING_WORK=$PWD/$work/check ${HANDOFF_TIMING_REFERENCE:+HANDOFF_TIMING_REFERENCE=$HANDOFF_TIMING_REFERENCE} \
  > "$work/check.log" 2>&1
grep '^slow\|^FAIL slow\|^ports' "$work/check.log"
if grep -q '^FAIL slow trk_phase\[12\] clk_core output_' "$work/check.log"; then
  echo "the damaged view fails the port check, as it must"
else
  echo "the damaged view passed the port check"
  exit 1
fi
