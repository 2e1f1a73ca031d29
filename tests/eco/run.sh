#!/usr/bin/env bash
# Each test damages its own copy of the final DEF or GDS and prints CAUGHT or MISSED; a test that stops
# without either counts as missed.
set -u
cd "$(dirname "$0")/../.."
engine_def=${ENGINE_DEF:-build/acq_engine/final/acq_engine.def}
engine_gds=${ENGINE_GDS:-build/acq_engine/final/acq_engine.gds}
work=${WORK:-build/eco_tests}
python=${PYTHON_EXE:-python3}
for file in "$engine_def" "$engine_gds"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file: build the final layout first"
    exit 1
  fi
done
mkdir -p "$work"
caught=0
missed=0

check() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(CAUGHT|MISSED)' "$work/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == CAUGHT* ]]; then
    echo "ok   $name: $verdict"
    caught=$((caught + 1))
  else
    echo "FAIL $name: exit $status, ${verdict:-no verdict} ($work/$name.log)"
    missed=$((missed + 1))
  fi
}

check spare_table_missing_nor python3 tests/eco/spare_table_missing_nor.py --def "$engine_def" --work "$work"
check spare_table_bad_line python3 tests/eco/spare_table_bad_line.py --def "$engine_def" --work "$work"
check spare_table_no_groups python3 tests/eco/spare_table_no_groups.py --def "$engine_def" --work "$work"
# shellcheck disable=SC2086
check spare_used_out $python tests/eco/spare_used_out.py --def "$engine_def" --work "$work" ${SPARE_LEFS:-}
check compare_gds_damage $python tests/eco/compare_gds_damage.py --gds "$engine_gds" --work "$work"
echo "eco tests: $caught caught, $missed missed"
[ $missed -eq 0 ]
