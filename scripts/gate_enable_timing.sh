#!/usr/bin/env bash
# The core reset's path into the clock gates' test enables, at one level (partition alone, or the top flat
# with its four partitions), in func and mbist at the slow and fast corners: scripts/gate_enable_timing.tcl
# in one session a mode and corner, each gate's worst setup and hold at its own clock pin, and the recovery
# slack beside it. Fails on a negative slack, a missing figure or path, a path from elsewhere or under an
# exception, a wrong gate count, or a session that ends without its figures.
set -u
cd "$(dirname "$0")/.."

: "${PNR:?}" "${WORK:?}" "${LEVEL:?}" "${SDC:?}" "${SLOW_LIBS:?}" "${FAST_LIBS:?}" "${GATE_COUNT:?}"
: "${RESET_SOURCES:?}" "${PARTITION_SIGNOFF:?}" "${PARTITION_FLOW_NETLIST:?}" "${PARTITION_FLOW_SPEF:?}"
mkdir -p "$WORK"

# A level's netlist and parasitics come from its last full sign-off run where that run left them, else from
# the flow's final database and the flow's own extraction, which then serves both corners.
pick() {
  local signoff=$1 netlist=$2 spef=$3
  if [ -f "$signoff/layout/final.v" ] && [ -f "$signoff/parasitics/slow_1p08V_125C.spef" ] \
    && [ -f "$signoff/parasitics/fast_1p32V_m40C.spef" ]; then
    echo "$signoff/layout/final.v $signoff/parasitics/slow_1p08V_125C.spef $signoff/parasitics/fast_1p32V_m40C.spef sign-off"
  else
    echo "$netlist $spef $spef flow"
  fi
}
read -r PARTITION_NETLIST PARTITION_SLOW_SPEF PARTITION_FAST_SPEF partition_source \
  <<< "$(pick "$PARTITION_SIGNOFF" "$PARTITION_FLOW_NETLIST" "$PARTITION_FLOW_SPEF")"
echo "partition: $partition_source, $PARTITION_NETLIST, $PARTITION_SLOW_SPEF, $PARTITION_FAST_SPEF"
files="$PARTITION_NETLIST $PARTITION_SLOW_SPEF $PARTITION_FAST_SPEF"
if [ "$LEVEL" = top ]; then
  : "${TOP_SIGNOFF:?}" "${TOP_FLOW_NETLIST:?}" "${TOP_FLOW_SPEF:?}"
  read -r TOP_NETLIST TOP_SLOW_SPEF TOP_FAST_SPEF top_source <<< "$(pick "$TOP_SIGNOFF" "$TOP_FLOW_NETLIST" "$TOP_FLOW_SPEF")"
  echo "top: $top_source, $TOP_NETLIST, $TOP_SLOW_SPEF, $TOP_FAST_SPEF"
  files="$files $TOP_NETLIST $TOP_SLOW_SPEF $TOP_FAST_SPEF"
fi
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

run() {
  local mode=$1 corner=$2 libs partition_spef top_spef
  if [ "$corner" = slow ]; then
    libs=$SLOW_LIBS; partition_spef=$PARTITION_SLOW_SPEF; top_spef=${TOP_SLOW_SPEF:-}
  else
    libs=$FAST_LIBS; partition_spef=$PARTITION_FAST_SPEF; top_spef=${TOP_FAST_SPEF:-}
  fi
  SIGNOFF_MODE=$mode CORNER=$corner LIBS="$libs" LEVEL=$LEVEL PARTITION_NETLIST=$PARTITION_NETLIST \
    PARTITION_SPEF=$partition_spef TOP_NETLIST=${TOP_NETLIST:-} TOP_SPEF=$top_spef \
    PARTITIONS="u_group0 u_group1 u_group2 u_group3" SDC=$SDC GATE_CELL=sg13g2_slgcp_1 GATE_PIN=SCE \
    GATE_COUNT=$GATE_COUNT RESET_SOURCES="$RESET_SOURCES" REPORT="$WORK/${mode}_$corner.rpt" \
    timeout 1500 $PNR scripts/gate_enable_timing.tcl > "$WORK/${mode}_$corner.log" 2>&1
  echo "exit $?" >> "$WORK/${mode}_$corner.log"
}
start=$(date +%s)
for corner in slow fast; do
  for mode in func mbist; do
    run $mode $corner &
  done
done
wait

failed=0
passed=0
for corner in slow fast; do
  for mode in func mbist; do
    log="$WORK/${mode}_$corner.log"
    grep -h "^FAIL" "$log"
    failed=$((failed + $(grep -c "^FAIL" "$log")))
    if ! grep -q "^exit 0$" "$log"; then
      echo "FAIL $mode $corner: the session ended with $(tail -n 1 "$log")"
      failed=$((failed + 1))
    fi
    for figure in gate_enable_setup_slack_ns gate_enable_hold_slack_ns recovery_slack_ns; do
      line=$(grep -h "^FIGURE ${figure}_${mode}_$corner " "$log")
      value=$(echo "$line" | awk '{print $3}')
      if awk -v v="$value" 'BEGIN { exit !(v ~ /^-?[0-9.]+$/ && v >= 0) }'; then
        echo "PASS $mode $corner ${figure%_ns}: $value ns"
        passed=$((passed + 1))
      else
        echo "FAIL $mode $corner ${figure%_ns}: '${value:-missing}'"
        failed=$((failed + 1))
      fi
    done
  done
done
echo "worst gate paths: $(grep -h "^GATE" "$WORK"/*_slow.log | awk '$3 == "setup"' | sort -k5 -n | head -n 1)"
echo "$LEVEL, $GATE_COUNT gates; $(($(date +%s) - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
