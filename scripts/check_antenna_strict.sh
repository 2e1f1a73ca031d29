#!/usr/bin/env bash
# The kit's antenna deck, made stricter. The kit's deck takes a gate as protected at every metal once any diffusion
# (a driver or a diode) joins its net through any layer, even one that only a higher metal joins; so it passes nets
# that cross a hardened partition's edge, whose abstract carries no antenna values, and the router's own check
# misses them too. Here each metal's area counts toward a gate's ratio only while the net, as joined up to that
# metal, reaches no diffusion, and every gate is held to the ratio without a diode. The stricter copy is written
# under the work folder from the kit's deck at each run; none is kept in the repository.
# Usage: check_antenna_strict.sh GDS TOPCELL WORK [THREADS]
set -euo pipefail
gds=$1
top=$2
work=$3
threads=${4:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT must name the kit}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
for file in "$gds" "$kit_deck"; do
  if [ ! -f "$file" ]; then
    echo "ANTENNA FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
# the deck takes a relative report path from the GDS's folder, so every path is made absolute
gds=$(realpath "$gds")
work=$(realpath "$work")
deck=$work/strict.drc
report=$work/antenna.lyrdb
rm -f "$report"

# the edits: no net-wide protection flag, the diffusion read with each metal, a metal's area counted only while no
# diffusion is joined, and the deck's own folder named, since the copy stands elsewhere
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$kit_deck" > "$deck"
edits=$(diff "$kit_deck" "$deck" | grep -c '^>' || true)
if [ "$edits" -lt 4 ]; then
  echo "ANTENNA FAIL: the kit's deck no longer takes the edits ($edits lines changed, 4 expected)"
  exit 1
fi

if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
    > "$work/strict.log" 2>&1; then
  tail -20 "$work/strict.log"
  echo "ANTENNA FAIL: the deck stopped"
  exit 1
fi
# the deck can report an error and still exit 0
if grep -q '^ERROR' "$work/strict.log"; then
  grep '^ERROR' "$work/strict.log" | head -3
  echo "ANTENNA FAIL: the deck reported an error"
  exit 1
fi
python3 - "$report" <<'PY'
import sys
import xml.etree.ElementTree as ET
path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"ANTENNA FAIL: report unreadable: {error}")
    sys.exit(1)
if root.find("items") is None or root.find("categories") is None:
    print("ANTENNA FAIL: report without its items or categories")
    sys.exit(1)
counts = {}
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "?").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"violation {rule}: {count}")
total = sum(counts.values())
print(f"ANTENNA {'PASS' if total == 0 else 'FAIL'}: {total} violations in {path}")
sys.exit(0 if total == 0 else 1)
PY
