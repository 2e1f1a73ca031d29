#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/timing_damaged/sdc
rm -rf "$work"
mkdir -p "$work"
cp $handoff/sdc/acq_engine_*.sdc "$work"/

# tracking loops' output budget in func, 3.0 to 4.5 ns
sed -i -E '/^set_output_delay 3\.0000 .* -max .*get_ports \{trk_/s/^set_output_delay 3\.0000/set_output_delay 4.5000/' \
  "$work/acq_engine_func.sdc"
changed=$(diff $handoff/sdc/acq_engine_func.sdc "$work/acq_engine_func.sdc" | grep -c '^>')
echo "damaged: $changed trk_ budgets in $work/acq_engine_func.sdc"
[ "$changed" -gt 0 ] || exit 1

# the slack check must fail against the project's constraints
SDC_DIR=$PWD/$work make -s handoff-check-timing HANDOFF_TIMING_WORK=$PWD/$work/check ${HANDOFF_TIMING_REFERENCE:+HANDOFF_TIMING_REFERENCE=$HANDOFF_TIMING_REFERENCE} \
  > "$work/check.log" 2>&1
grep '^func ' "$work/check.log"
if grep -q '^func   slow   setup .*FAIL against the project' "$work/check.log"; then
  echo "the damaged constraints fail the slack check, as they must"
else
  echo "the damaged constraints passed the slack check"
  exit 1
fi
