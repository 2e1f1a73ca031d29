#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/timing_damaged/spef
rm -rf "$work"
mkdir -p "$work"
for file in $handoff/spef/*.spef; do
  ln -s "$PWD/$file" "$work/"
done

# every capacitance of the top at slow, 30% higher
rm "$work/acq_engine_slow.spef"
python3 flow/scripts/handoff_spef_corner.py $handoff/spef/acq_engine_slow.spef "$work/acq_engine_slow.spef" \
  --capacitance 1.3 --corner damaged || exit 1

# the slack check must fail against sign-off
SPEF_DIR=$PWD/$work make -s handoff-check-timing HANDOFF_TIMING_WORK=$PWD/$work/check ${HANDOFF_TIMING_REFERENCE:+HANDOFF_TIMING_REFERENCE=$HANDOFF_TIMING_REFERENCE} \
  > "$work/check.log" 2>&1
grep ' slow ' "$work/check.log"
if grep -q '^func   slow   setup .* FAIL' "$work/check.log"; then
  echo "the damaged parasitics fail the slack check, as they must"
else
  echo "the damaged parasitics passed the slack check"
  exit 1
fi
