#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="static drop of the top and its partition added, at a multiple of the draw, against the limit")
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit-pct", type=float, default=2.0)
arguments = parser.parse_args()


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["ir"]["items"]:
        name = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not name or not value:
            sys.exit(f"check_drop: can't read {item['name']}: {item['text']} in {path}")
        found[name.group(1)] = float(value.group(1))
    if not found:
        sys.exit(f"check_drop: no drop items in {path}")
    return found


try:
    top = drops(arguments.top)
    partition = drops(arguments.partition)
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"check_drop: {error}")

misses = 0
for net in sorted(top):
    if net not in partition:
        print(f"MISS  {net}: no partition figure")
        misses += 1
        continue
    total = (top[net] + partition[net]) * arguments.scale
    verdict = "pass " if total <= arguments.limit_pct else "MISS "
    misses += total > arguments.limit_pct
    print(f"{verdict} {net}: ({top[net]:.3f}% top + {partition[net]:.3f}% partition) x {arguments.scale} = "
          f"{total:.3f}%, at most {arguments.limit_pct}%")
print(f"{len(top) - misses} passed, {misses} failed")
sys.exit(1 if misses else 0)
