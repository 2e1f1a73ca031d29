#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import subprocess
import sys
from pathlib import Path

from def_copy import ENGINE_DEF, ROOT, WORK, copy_def, drop_connection, run

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"))
LEFS = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef",
        ROOT / "build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group.lef"]


def main():
    parser = argparse.ArgumentParser(description="the spare measurement must count out a group whose NOR and "
                                     "first inverter are wired to a signal net")
    parser.add_argument("--def", dest="def_file", default=ENGINE_DEF)
    parser.add_argument("--lef", action="append", help="technology LEF first")
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--group", default="spare_7_2")
    args = parser.parse_args()

    # both inputs leave the group's low net for the first net of NETS that is not a spare's own
    moved = [(f"{args.group}_nor", "A"), (f"{args.group}_inv_0", "A")]
    target = []
    done = []

    def edit(section, line):
        if section != "NETS":
            return [line]
        words = line.split()
        if not target and words[:1] == ["-"] and not words[1].startswith("spare_"):
            target.append(words[1])
            done.append("target")
            added = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
            return [line.replace(f"- {words[1]} ", f"- {words[1]} {added} ", 1)]
        for instance, pin in moved:
            if f"( {instance} {pin} )" in line:
                line = drop_connection(line, instance, pin)
                done.append(instance)
        return [line]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    damaged = work / "used_group.def"
    copy_def(args.def_file, damaged, edit)
    if sorted(done) != sorted(["target"] + [instance for instance, _ in moved]):
        print(f"MISSED: the rewired copy was not made ({', '.join(done) or 'nothing changed'})")
        sys.exit(1)
    print(f"rewired: {', '.join(f'{i} {p}' for i, p in moved)} from {args.group}_low to {target[0]} in {damaged}")

    sys.path.insert(0, str(ROOT / "scripts"))
    import check_targets

    # the damaged copy must count one group more out, and mark two cells more used, than the layout itself,
    # which may hold groups that an ECO used
    macros, _, _ = check_targets.read_lefs([str(path) for path in (args.lef or LEFS)])

    def spare_lines(path):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            design = check_targets.read_def(str(path), spare_nets=True)
            cells = check_targets.Cells(design, macros, ["sg13g2_fill_*"], ["sg13g2_decap_*"])
            check_targets.check_spares(check_targets.Results(), cells, 1.0, 2.5, 150.0, design)
        return output.getvalue().strip().splitlines()

    def counted_out(lines):
        found = [re.search(r"\b(\d+) counted out as used", line) for line in lines]
        return [int(match.group(1)) for match in found if match]

    def used_cells(path, name):
        result = subprocess.run([sys.executable, ROOT / "scripts/spare_table.py", path, work / name],
                                capture_output=True, text=True)
        print(f"  {(result.stdout + result.stderr).strip()}")
        table = (work / name).read_text() if result.returncode == 0 else ""
        match = re.search(r"(\d+) (?:is|are) used, in (\d+) groups?", table)
        return table, (int(match.group(1)), int(match.group(2))) if match else None

    before = counted_out(spare_lines(args.def_file))
    lines = spare_lines(damaged)
    for line in lines:
        print(f"  {line}")
    after = counted_out(lines)
    measured = len(lines) == 2 and len(before) == 2 and after == [count + 1 for count in before]
    named = f"{args.group}: inv_0 A, nor A" in lines[0]

    _, used_before = used_cells(args.def_file, "layout.rst")
    table, used_after = used_cells(damaged, "used_group.rst")
    row = re.search(rf"   \* - ``{args.group}``\n((?:     - .*\n)+)", table)
    cells_used = [cell for cell in row.group(1).split("\n") if "used" in cell] if row else []
    listed = (cells_used == ["     - used (A)", "     - used (A)"] and used_before is not None
              and used_after == (used_before[0] + 2, used_before[1] + 1))

    if measured and named and listed:
        print("CAUGHT: the group is counted out of the spare share and spacing, and the table marks its NOR and "
              "first inverter used")
    else:
        print(f"MISSED: spare lines counted it out {measured}, named it {named}, table listed it {listed}")
        sys.exit(1)


if __name__ == "__main__":
    run(main)
