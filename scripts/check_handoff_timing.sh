#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# check: slack or ports
: "${HANDOFF:?}" "${WORK:?}" "${PNR:?}" "${TOP_NETLIST:?}" "${PARTITION_NETLIST:?}"
: "${LIBS_SLOW:?}" "${LIBS_TYP:?}" "${LIBS_FAST:?}" "${VIEWS_SLOW:?}" "${VIEWS_TYP:?}" "${VIEWS_FAST:?}"
check=${1:?slack or ports}
mkdir -p "$WORK"
SDC_DIR=${SDC_DIR:-$HANDOFF/sdc}
SPEF_DIR=${SPEF_DIR:-$HANDOFF/spef}
LIBERTY_DIR=${LIBERTY_DIR:-$HANDOFF/lib}
CONSTRAINTS=${CONSTRAINTS:-constraints/acq_engine.sdc}
PERIOD=${PERIOD:-6.666}

corner_libs() {
  case $1 in
    slow) echo "$LIBS_SLOW" ;;
    typ) echo "$LIBS_TYP" ;;
    fast) echo "$LIBS_FAST" ;;
  esac
}
corner_views() {
  case $1 in
    slow) echo "$VIEWS_SLOW" ;;
    typ) echo "$VIEWS_TYP" ;;
    fast) echo "$VIEWS_FAST" ;;
  esac
}

start=$(date +%s)
failed=0
if [ "$check" = slack ]; then
  : "${REFERENCE:?report.json of a sign-off run}" "${TIMER:?the timer command of the slack sessions}"
  if [ ! -f "$REFERENCE" ]; then
    echo "FAIL missing $REFERENCE"
    exit 1
  fi
  results=$WORK/slack.tsv
  references=$WORK/references.tsv
  printf 'source\tmode\tcorner\tcheck\tslack\n' > "$results"
  printf 'source\tmode\tcorner\tclock\tpin\tearly\tlate\n' > "$references"
  # One session a mode and corner, as sign-off times them, with the partitions by their own Liberty views as
  # there. The project's constraints, with the helper, are timed alike, so that a difference between the two
  # constraints is told apart from one between this timer and sign-off's.
  for source in handoff project; do
    for mode in func shift mbist; do
      for corner in slow typ fast; do
        log=$WORK/slack_${source}_${mode}_$corner.log
        if [ $source = handoff ]; then
          constraints=(SDC=$SDC_DIR/acq_engine_$mode.sdc)
        else
          constraints=(SDC=$CONSTRAINTS MODE=$mode)
        fi
        env LIBS="$(corner_libs $corner) $(corner_views $corner)" NETLIST=$TOP_NETLIST SPEF=$SPEF_DIR/acq_engine_$corner.spef \
          "${constraints[@]}" timeout 900 $TIMER scripts/check_handoff_timing.tcl > "$log" 2>&1
        status=$?
        grep "^SLACK " "$log" | while read -r _ name value; do
          printf '%s\t%s\t%s\t%s\t%s\n' "$source" "$mode" "$corner" "$name" "$value"
        done >> "$results"
        grep "^REFERENCE " "$log" | while read -r _ clock pin early late; do
          printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$source" "$mode" "$corner" "$clock" "$pin" "$early" "$late"
        done >> "$references"
        grep "^PORT " "$log" | while read -r _ port setup hold; do
          printf '%s\t%s\t%s\tport_setup %s\t%s\n' "$source" "$mode" "$corner" "$port" "$setup"
          printf '%s\t%s\t%s\tport_hold %s\t%s\n' "$source" "$mode" "$corner" "$port" "$hold"
        done >> "$results"
        if [ $status -ne 0 ] || grep -q "^Error\|^\[ERROR" "$log"; then
          echo "FAIL $source $mode $corner: the session failed, see $log"
          failed=1
        fi
      done
    done
  done
  python3 scripts/check_handoff_timing.py slack --report "$REFERENCE" --results "$results" --references "$references" --sdc-dir "$SDC_DIR" \
    --period "$PERIOD" ${LAYOUT:+--layout "$LAYOUT"} || failed=1
elif [ "$check" = ports ]; then
  : "${SKIP:?}" "${TOLERANCE:?}"
  skips=()
  for skip in $SKIP; do skips+=(--skip "$skip"); done
  for corner in slow typ fast; do
    log=$WORK/ports_$corner.log
    LIBS="$(corner_libs $corner)" TOP_NETLIST=$TOP_NETLIST PARTITION_NETLIST=$PARTITION_NETLIST \
      TOP_SPEF=$SPEF_DIR/acq_engine_$corner.spef PARTITION_SPEF=$SPEF_DIR/acq_group_$corner.spef \
      PARTITIONS="u_group0 u_group1 u_group2 u_group3" SDC=$CONSTRAINTS TABLE=$WORK/ports_$corner.tsv \
      timeout 900 $PNR scripts/check_handoff_timing_ports.tcl > "$log" 2>&1
    if [ $? -ne 0 ] || grep -q "^Error\|^\[ERROR" "$log"; then
      echo "FAIL $corner: the flat session failed, see $log"
      failed=1
      continue
    fi
    python3 scripts/check_handoff_timing.py ports --liberty "$LIBERTY_DIR/acq_engine_$corner.lib" --flat "$WORK/ports_$corner.tsv" \
      --corner "$corner" --sdc "$SDC_DIR/acq_engine_func.sdc" "${skips[@]}" --tolerance "$TOLERANCE" || failed=1
  done
else
  echo "FAIL unknown check $check"
  exit 1
fi
echo "$check: $(($(date +%s) - start)) s, $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
