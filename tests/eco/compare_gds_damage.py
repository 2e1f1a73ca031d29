#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from def_copy import ROOT, WORK, run

ENGINE_GDS = ROOT / "build/acq_engine/final/acq_engine.gds"


def main():
    parser = argparse.ArgumentParser(description="the layer comparison must name exactly Metal2 and Via1 on a GDS "
                                     "with one Metal2 rectangle added and one Via1 cut removed")
    parser.add_argument("--gds", default=ENGINE_GDS)
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()

    python = os.environ.get("PYTHON_EXE", sys.executable)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "damaged.gds"
    made = subprocess.run([python, ROOT / "tests/eco/damage_gds.py", args.gds, damaged], capture_output=True, text=True)
    print((made.stdout + made.stderr).strip())
    if made.returncode != 0:
        print(f"MISSED: the damaged copy was not made (exit {made.returncode})")
        sys.exit(1)

    # Metal2 is expected and Metal3 is expected but untouched, so the comparison must fail on both counts
    result = subprocess.run([python, ROOT / "scripts/compare_gds_layers.py", args.gds, damaged,
                             "--expect-changed", "10/0,30/0"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "compare_gds_layers.log").write_text(output)
    rows = re.findall(r"^(\d+/\d+) +\S* +(identical|differs) ", output, re.M)
    changed = [layer for layer, verdict in rows if verdict == "differs"]
    verdict = output.strip().splitlines()[-1] if output.strip() else ""
    print("\n".join(line for line in output.splitlines() if not re.match(r"^\d+/\d+ .* identical ", line)))
    caught = (result.returncode == 1 and changed == ["10/0", "19/0"] and len(rows) > 2
              and "not expected to change: 19/0" in verdict and "expected to change but identical: 30/0" in verdict)
    if caught:
        print(f"CAUGHT: exit 1, Metal2 and Via1 differ and no other of the {len(rows)} layers")
    else:
        print(f"MISSED: exit {result.returncode}, layers that differ: {', '.join(changed) or 'none'}")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
