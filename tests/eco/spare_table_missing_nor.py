#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from def_copy import ENGINE_DEF, ROOT, WORK, copy_def, count_less, drop_connection, run


def main():
    parser = argparse.ArgumentParser(description="the spare table must refuse a DEF with one group's NOR removed")
    parser.add_argument("--def", dest="def_file", default=ENGINE_DEF)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--group", default="spare_7_2")
    args = parser.parse_args()

    nor = f"{args.group}_nor"
    removed = []

    def edit(section, line):
        if section == "COMPONENTS" and line.startswith("COMPONENTS "):
            return [count_less(line, section, 1)]
        if section == "COMPONENTS" and line.split()[:2] == ["-", nor]:
            removed.append(line.strip())
            return []
        if section == "NETS" and f"( {nor} " in line:
            removed.append(line.strip()[:60])
            return [drop_connection(drop_connection(drop_connection(line, nor, "A"), nor, "B"), nor, "Y")]
        return [line]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "missing_nor.def"
    copy_def(args.def_file, damaged, edit)
    if not removed or not removed[0].startswith(f"- {nor} "):
        print(f"MISSED: {nor} was not found in {args.def_file}, no damaged copy")
        sys.exit(1)
    print(f"damaged: {nor} removed from COMPONENTS and from {len(removed) - 1} net lines of {damaged}")

    result = subprocess.run([sys.executable, ROOT / "scripts/spare_table.py", damaged, work / "missing_nor.rst"],
                            capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip()
    if result.returncode == 1 and re.search(rf"incomplete spare groups: {args.group} \(no nor\)", message):
        print(f"CAUGHT: exit {result.returncode}: {message}")
    else:
        print(f"MISSED: exit {result.returncode}: {message}")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
