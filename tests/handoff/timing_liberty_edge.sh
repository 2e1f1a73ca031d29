#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/timing_damaged/edge
rm -rf "$work"
mkdir -p "$work"
cp $handoff/lib/acq_engine_*.lib "$work"/

# test_mode's setup arc at the falling edge of clk_tap at slow, 50 ps later
python3 - "$work/acq_engine_slow.lib" <<'SCRIPT' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("test_mode")')
arc = text.index("timing_type : setup_falling;", pin, text.index("pin(", pin + 1))
start = text.rindex("timing()", pin, arc)
if 'related_pin : "clk_tap";' not in text[start:arc]:
    raise SystemExit("the setup_falling arc of test_mode is not related to clk_tap")
ends = [place for place in (text.find("timing()", arc), text.find("pin(", arc)) if place >= 0]
end = min(ends)


def shifted(table):
    numbers = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group()) + 0.05:.5f}", table.group(1))
    return f"values({numbers});"


group, count = re.subn(r"values\(([^;]*)\);", shifted, text[arc:end])
if count != 2:
    raise SystemExit(f"{count} tables in the setup_falling arc of test_mode, two expected")
open(path, "w").write(text[:arc] + group + text[end:])
print(f"damaged: the setup_falling tables of test_mode to clk_tap in {path}, 50 ps added")
SCRIPT

# the port check must fail on the falling-edge arc and on it alone
LIBERTY_DIR=$PWD/$work make -s handoff-check-timing HANDOFF_TIMING_WORK=$PWD/$work/check ${HANDOFF_TIMING_REFERENCE:+HANDOFF_TIMING_REFERENCE=$HANDOFF_TIMING_REFERENCE} \
  > "$work/check.log" 2>&1
grep '^slow\|^FAIL slow\|^ports' "$work/check.log"
if grep -q '^FAIL slow test_mode clk_tap setup_falling' "$work/check.log" \
  && ! grep -q '^FAIL slow test_mode clk_tap setup_rising' "$work/check.log"; then
  echo "the damaged view fails the port check at the falling edge, as it must"
else
  echo "the damaged view did not fail the port check at the falling edge alone"
  exit 1
fi
