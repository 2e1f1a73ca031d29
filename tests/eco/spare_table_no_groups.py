#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

from def_copy import ENGINE_DEF, ROOT, WORK, copy_def, run


def main():
    parser = argparse.ArgumentParser(description="the spare table must refuse a DEF whose spare cells are renamed")
    parser.add_argument("--def", dest="def_file", default=ENGINE_DEF)
    parser.add_argument("--work", default=WORK)
    args = parser.parse_args()

    renamed = []

    def edit(section, line):
        if section in ("COMPONENTS", "NETS") and "spare_" in line:
            renamed.append(line)
            return [line.replace("spare_", "unused_")]
        return [line]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "no_groups.def"
    copy_def(args.def_file, damaged, edit)
    if not renamed:
        print(f"MISSED: no spare cell found in {args.def_file}, no damaged copy")
        sys.exit(1)
    print(f"damaged: spare_ renamed to unused_ on {len(renamed)} lines of {damaged}")

    result = subprocess.run([sys.executable, ROOT / "scripts/spare_table.py", damaged, work / "no_groups.rst"],
                            capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip()
    if result.returncode == 1 and message.endswith("no spare groups"):
        print(f"CAUGHT: exit {result.returncode}: {message}")
    else:
        print(f"MISSED: exit {result.returncode}: {message}")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
