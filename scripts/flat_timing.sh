#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

: "${FLAT_CMD:?}" "${WORK:?}" "${GROUP_SIGNOFF:?}" "${ENGINE_SIGNOFF:?}"
: "${GROUP_FLOW_NETLIST:?}" "${ENGINE_FLOW_NETLIST:?}" "${GROUP_FLOW_SPEF:?}" "${ENGINE_FLOW_SPEF:?}"
: "${SLOW_LIBS:?}" "${FAST_LIBS:?}"
sdc=${SDC:-constraints/acq_engine.sdc}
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
read -r group_netlist group_slow group_fast group_source <<< "$(pick "$GROUP_SIGNOFF" "$GROUP_FLOW_NETLIST" "$GROUP_FLOW_SPEF")"
read -r engine_netlist engine_slow engine_fast engine_source <<< "$(pick "$ENGINE_SIGNOFF" "$ENGINE_FLOW_NETLIST" "$ENGINE_FLOW_SPEF")"
echo "partition: $group_source, $group_netlist, $group_slow, $group_fast"
echo "top: $engine_source, $engine_netlist, $engine_slow, $engine_fast"
for file in "$group_netlist" "$group_slow" "$group_fast" "$engine_netlist" "$engine_slow" "$engine_fast"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# one session a mode and corner, three at a time
run() {
  local mode=$1 corner=$2 libs top_spef group_spef
  if [ "$corner" = slow ]; then
    libs=$SLOW_LIBS; top_spef=$engine_slow; group_spef=$group_slow
  else
    libs=$FAST_LIBS; top_spef=$engine_fast; group_spef=$group_fast
  fi
  SIGNOFF_MODE=$mode CORNER=$corner LIBS="$libs" TOP_NETLIST=$engine_netlist PARTITION_NETLIST=$group_netlist \
    TOP_SPEF=$top_spef PARTITION_SPEF=$group_spef PARTITIONS="u_group0 u_group1 u_group2 u_group3" \
    SDC=$sdc REPORT="$WORK/${mode}_$corner.rpt" \
    timeout 1500 $FLAT_CMD scripts/flat_timing.tcl > "$WORK/${mode}_$corner.log" 2>&1
}
start=$(date +%s)
for corner in slow fast; do
  for mode in func shift mbist; do
    run $mode $corner &
  done
  wait
done

# figures, and a miss for negative slack or a session that gave none
failed=0
for corner in slow fast; do
  for mode in func shift mbist; do
    for check in setup hold; do
      line=$(grep -h "^FIGURE flat_${check}_slack_ns_${mode}_$corner " "$WORK/${mode}_$corner.log")
      echo "${line:-FIGURE flat_${check}_slack_ns_${mode}_$corner missing}"
      value=$(echo "$line" | awk '{print $3}')
      if ! awk -v v="$value" 'BEGIN { exit !(v ~ /^-?[0-9.]+$/ && v >= 0) }'; then
        failed=$((failed + 1))
      fi
    done
  done
done
total=12

# Where COMPARE_PERIOD gives the core period in ns, each flat slack is also held to the lower of the two
# levels' sign-off figures: a path that is worse flat than at either level shows a split between the levels
# that does not add up. The allowance is the hand-off slack check's, 2% of that figure or of a tenth of the period.
if [ -n "${COMPARE_PERIOD:-}" ]; then
  total=24
  compared=$(python3 - "$WORK" "$GROUP_SIGNOFF/report.json" "$ENGINE_SIGNOFF/report.json" "$COMPARE_PERIOD" <<'PY'
import json
import re
import sys

work, period = sys.argv[1], float(sys.argv[4])
levels = []
for path in sys.argv[2:4]:
    try:
        levels.append(json.load(open(path)).get("figures", {}))
    except (OSError, ValueError) as error:
        levels.append({})
        print(f"sign-off report unreadable: {error}")
failed = 0
for corner in ("slow", "fast"):
    for mode in ("func", "shift", "mbist"):
        flat = {}
        for line in open(f"{work}/{mode}_{corner}.log"):
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                flat[words[1]] = words[2]
        for check in ("setup", "hold"):
            figures = []
            for found in levels:
                keys = [key for key in found if re.fullmatch(rf"{check}_slack_{mode}_{corner}_\w+_ns", key)]
                figures.append(float(found[keys[0]]) if len(keys) == 1 else None)
            value = flat.get(f"flat_{check}_slack_ns_{mode}_{corner}", "")
            if None in figures or not re.fullmatch(r"-?[0-9]+\.[0-9]+", value):
                print(f"FAIL {mode} {corner} {check}: flat '{value}', sign-off partition {figures[0]}, top {figures[1]}")
                failed += 1
                continue
            reference = min(figures)
            allowance = 0.02 * max(abs(reference), period / 10)
            difference = float(value) - reference
            verdict = "PASS" if difference >= -allowance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {mode} {corner} {check}: flat {float(value):.4f} ns, sign-off partition {figures[0]:.4f} ns, "
                  f"top {figures[1]:.4f} ns, {difference * 1000:+.1f} ps (at least {-allowance * 1000:.1f} ps)")
print(f"COMPARED {failed}")
PY
)
  echo "$compared" | grep -v '^COMPARED'
  mismatched=$(echo "$compared" | sed -n 's/^COMPARED \([0-9]*\)$/\1/p')
  failed=$((failed + ${mismatched:-12}))
fi
echo "parasitics: partition from $group_source, top from $engine_source; $(($(date +%s) - start)) s"
echo "$((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
