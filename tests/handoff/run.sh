#!/usr/bin/env bash
# Each check of the hand-off views on a damaged copy of the views in build/handoff: every check must fail.
# The views and the final DEFs come from a finished 'make handoff'; nothing in build/handoff is changed.
set -u
cd "$(dirname "$0")/../.."
handoff=build/handoff
work=build/handoff_check/damaged
engine_def=build/acq_engine/eco/acq_engine.def
group_def=build/acq_group/final/acq_group.def
fill=Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2
python=${PYTHON_EXE:-python3}
for file in "$handoff/MANIFEST" "$handoff/lef/acq_engine.lef" "$handoff/gds/acq_engine.gds" "$engine_def" "$group_def"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file: run make handoff first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect_failure NAME LOG VERDICT COMMAND...: the check must run to its verdict line and fail on the damaged
# view; a crash or a missing tool, without the verdict, is no such failure
expect_failure() {
  local name=$1 log=$2 verdict=$3
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^$verdict: FAIL" "$log"; then
    echo "ok   $name: $(tail -n 1 "$log") ($log)"
    passed=$((passed + 1))
  elif [ $status -ne 0 ]; then
    echo "FAIL $name: the check stopped without its verdict, exit $status ($log)"
    failed=$((failed + 1))
  else
    echo "FAIL $name: the check passed the damaged view ($log)"
    failed=$((failed + 1))
  fi
}

# damage NAME COMMAND...: make the damaged copy, or count a failure
damage() {
  local name=$1
  shift
  if "$@" > "$work/damage_$name.log" 2>&1; then
    return 0
  fi
  echo "FAIL $name: the damaged copy was not made ($work/damage_$name.log)"
  failed=$((failed + 1))
  return 1
}

if damage lef python3 tests/handoff/damage_lef.py "$handoff/lef/acq_engine.lef" "$work/acq_engine.lef"; then
  expect_failure lef "$work/check_lef.log" "handoff check" python3 scripts/check_handoff_lef.py --lef "$work/acq_engine.lef" \
    --def "$engine_def" --sources "$handoff/lef/acq_engine_taps.toml"
fi
if damage manifest python3 tests/handoff/damage_manifest.py "$handoff/MANIFEST" "$work/MANIFEST"; then
  expect_failure manifest "$work/check_manifest.log" "handoff check" python3 scripts/check_handoff_lef.py --lef "$handoff/lef/acq_engine.lef" \
    --def "$engine_def" --sources "$handoff/lef/acq_engine_taps.toml" --manifest "$work/MANIFEST" --root "$handoff"
fi
if damage gds $python tests/handoff/damage_gds.py "$handoff/gds/acq_engine.gds" "$work/acq_engine.gds"; then
  expect_failure gds "$work/check_gds.log" "handoff GDS check" $python scripts/check_handoff_gds.py --gds "$work/acq_engine.gds" \
    --def "$engine_def" --partition-def "$group_def" --fill $fill
fi

# the timing scripts damage their own copies and exit 0 only where the check failed as it must
for test in timing_sdc_budget timing_sdc_offset timing_spef_capacitance timing_liberty_arc timing_liberty_edge; do
  if bash tests/handoff/$test.sh > "$work/$test.log" 2>&1; then
    echo "ok   $test: $(tail -1 "$work/$test.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $test: $(tail -1 "$work/$test.log") ($work/$test.log)"
    failed=$((failed + 1))
  fi
done
echo "damaged views: $passed failed their check as they must, $failed did not"
[ $failed -eq 0 ]
