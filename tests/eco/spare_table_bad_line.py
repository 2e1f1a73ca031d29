#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

from def_copy import ENGINE_DEF, ROOT, WORK, copy_def, run


def main():
    parser = argparse.ArgumentParser(description="the spare table must refuse a DEF with a garbled connection in NETS")
    parser.add_argument("--def", dest="def_file", default=ENGINE_DEF)
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--group", default="spare_7_2")
    args = parser.parse_args()

    # a closing parenthesis lost from the NOR's second input, as a hand edit might leave it
    target = f"( {args.group}_nor B )"
    changed = []

    def edit(section, line):
        if section == "NETS" and target in line and not changed:
            changed.append(line.strip()[:60])
            return [line.replace(target, target[:-2])]
        return [line]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "bad_line.def"
    copy_def(args.def_file, damaged, edit)
    if not changed:
        print(f"MISSED: {target} was not found in {args.def_file}, no damaged copy")
        sys.exit(1)
    print(f"damaged: {target} cut to {target[:-2]} in {damaged}")

    result = subprocess.run([sys.executable, ROOT / "scripts/spare_table.py", damaged, work / "bad_line.rst"],
                            capture_output=True, text=True)
    message = (result.stdout + result.stderr).strip()
    if result.returncode == 1 and "not understood" in message:
        print(f"CAUGHT: exit {result.returncode}: {message}")
    else:
        print(f"MISSED: exit {result.returncode}: {message}")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
