#!/usr/bin/env bash
# A budget off by a few picoseconds lies within 2% of sign-off's slack, so only the comparison with the
# project's own constraints in the same timer can find it.
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/timing_damaged/offset
rm -rf "$work"
mkdir -p "$work"
cp $handoff/sdc/acq_engine_*.sdc "$work"/

# the test access port's setup budgets in shift, 20.0000 to 20.0050 ns
sed -i -E '/^set_(in|out)put_delay 20\.0000 -clock \[get_clocks \{clk_tap\}\] -max /s/^(set_(in|out)put_delay) 20\.0000/\1 20.0050/' \
  "$work/acq_engine_shift.sdc"
changed=$(diff $handoff/sdc/acq_engine_shift.sdc "$work/acq_engine_shift.sdc" | grep -c '^>')
echo "damaged: $changed clk_tap budgets in $work/acq_engine_shift.sdc"
[ "$changed" -gt 0 ] || exit 1

# the slack check must fail against the project's constraints, and stay within 2% of sign-off's slack
SDC_DIR=$PWD/$work make -s handoff-check-timing HANDOFF_TIMING_WORK=$PWD/$work/check ${HANDOFF_TIMING_REFERENCE:+HANDOFF_TIMING_REFERENCE=$HANDOFF_TIMING_REFERENCE} \
  > "$work/check.log" 2>&1
grep '^shift ' "$work/check.log"
if grep -q '^shift  fast   setup .* ok, FAIL against the project' "$work/check.log"; then
  echo "the damaged constraints fail the slack check against the project's constraints alone, as they must"
else
  echo "the damaged constraints did not fail the slack check against the project's constraints alone"
  exit 1
fi
