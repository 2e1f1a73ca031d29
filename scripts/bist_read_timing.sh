#!/usr/bin/env bash
# SRAM reads launched from A_BIST_CLK, at one level (partition alone, or the top flat with its four
# partitions), in func and mbist at the slow and fast corners: scripts/bist_read_timing.tcl in one session a
# mode and corner. Fails on a negative slack of a function or BIST read, a missing figure or path, a read that
# ends elsewhere than the read register, a wrong SRAM count, or a session that ends without its figures.
set -u
cd "$(dirname "$0")/.."

: "${PNR:?}" "${WORK:?}" "${LEVEL:?}" "${SDC:?}" "${SLOW_LIBS:?}" "${FAST_LIBS:?}" "${SRAM_COUNT:?}"
: "${PARTITION_SIGNOFF:?}" "${PARTITION_FLOW_NETLIST:?}" "${PARTITION_FLOW_SPEF:?}"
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
files="$PARTITION_NETLIST $PARTITION_SLOW_SPEF $PARTITION_FAST_SPEF $SDC"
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
    PARTITIONS="u_group0 u_group1 u_group2 u_group3" SDC=$SDC SRAM_CELL=RM_IHPSG13_1P_256x32_c2_bm_bist \
    SRAM_COUNT=$SRAM_COUNT READ_REGISTER='*u_memory*read_word*' \
    timeout 1500 $PNR scripts/bist_read_timing.tcl > "$WORK/${mode}_$corner.log" 2>&1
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
echo "worst slack in ns, function read from A_CLK and BIST read from A_BIST_CLK:"
for corner in slow fast; do
  for mode in func mbist; do
    log="$WORK/${mode}_$corner.log"
    grep -h "^FAIL" "$log"
    failed=$((failed + $(grep -c "^FAIL" "$log")))
    if ! grep -q "^exit 0$" "$log"; then
      echo "FAIL $mode $corner: the session ended with $(tail -n 1 "$log")"
      failed=$((failed + 1))
    fi
    for figure in function_setup function_hold bist_setup bist_hold; do
      line=$(grep -h "^FIGURE ${figure}_slack_ns_${mode}_$corner " "$log")
      value=$(echo "$line" | awk '{print $3}')
      if awk -v v="$value" 'BEGIN { exit !(v ~ /^-?[0-9.]+$/ && v >= 0) }'; then
        echo "PASS $mode $corner ${figure/_/ read } slack: $value ns"
        passed=$((passed + 1))
      else
        echo "FAIL $mode $corner ${figure/_/ read } slack: '${value:-missing}'"
        failed=$((failed + 1))
      fi
    done
    skew=$(grep -h "^FIGURE clock_pin_skew_ns_${mode}_$corner " "$log" | awk '{print $3}')
    echo "     $mode $corner: A_BIST_CLK and A_CLK arrive at most ${skew:-?} ns apart at one SRAM"
  done
done
echo "$LEVEL, $SRAM_COUNT SRAMs; $(($(date +%s) - start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
