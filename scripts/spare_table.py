#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

MASTERS = {
    "flop_0": "sg13g2_dfrbpq_1",
    "flop_1": "sg13g2_dfrbpq_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1",
    "inv_1": "sg13g2_inv_1",
    "gate": "sg13g2_slgcp_1",
    "tie_low": "sg13g2_tielo",
    "tie_high": "sg13g2_tiehi",
}
TIES = ("tie_low", "tie_high")
INPUTS = {
    "flop_0": ("D", "RESET_B"),
    "flop_1": ("D", "RESET_B"),
    "nand": ("A", "B"),
    "nor": ("A", "B"),
    "inv_0": ("A",),
    "inv_1": ("A",),
    "gate": ("CLK", "GATE", "SCE"),
}
OUTPUTS = {
    "flop_0": ("Q",),
    "flop_1": ("Q",),
    "nand": ("Y",),
    "nor": ("Y",),
    "inv_0": ("Y",),
    "inv_1": ("Y",),
    "gate": ("GCLK",),
}
CLOCKS = {"flop_0": "CLK", "flop_1": "CLK"}
SPARE_NAME = re.compile(r"^(spare_.+)_(" + "|".join(MASTERS) + r")$")
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ .*)?) ;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTIONS = re.compile(r"(?:\( \S+ \S+ \) ?)*")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"spare_table: {message}")


def used_pins(prefix, role, pins):
    # a spare cell is in use once any pin but the flop's clock leaves the group's tie nets, or an input is open
    if role in TIES:
        return []
    ties = (f"{prefix}_low", f"{prefix}_high")
    used = [f"{pin} open" for pin in INPUTS[role] if pin not in pins]
    for pin, net in sorted(pins.items()):
        if pin == CLOCKS.get(role):
            continue
        if pin in OUTPUTS[role] or net not in ties:
            used.append(pin)
    return used


def read_def(path):
    units = None
    design = None
    cells = {}
    pins = defaultdict(dict)
    declared = {}
    counts = defaultdict(int)
    section = None
    statement = []
    net = None
    header = False
    with open(path, errors="replace") as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS "):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    words = line.split()
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"line {number}: not understood: {line!r}")
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if not line:
                continue
            if line == f"END {section}":
                if statement or net is not None:
                    fail(f"line {number}: {section} ends inside a statement")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if not line.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = COMPONENT.match(text)
                if not match:
                    fail(f"line {number}: not understood in COMPONENTS: {text[:120]!r}")
                counts[section] += 1
                name = match.group(1)
                if SPARE_NAME.match(name.replace("\\", "")):
                    placed = PLACEMENT.search(match.group(3))
                    if not placed:
                        fail(f"line {number}: spare cell {name} is not placed")
                    cells[name.replace("\\", "")] = (match.group(2), int(placed.group(1)), int(placed.group(2)))
                continue

            # nets: connections up to the first property, then properties and wiring up to the semicolon
            if line.startswith("- "):
                if net is not None:
                    fail(f"line {number}: net {net} has no semicolon")
                words = line.split(None, 2)
                net = words[1]
                header = True
                counts[section] += 1
                line = words[2] if len(words) > 2 else ""
            elif net is None:
                fail(f"line {number}: not understood in NETS: {line[:120]!r}")
            ends = line.endswith(";")
            if ends:
                line = line[:-1].rstrip()
            if header:
                if line.startswith("+ ") or line == "+":
                    header = False
                else:
                    connections, plus, _ = line.partition(" + ")
                    if plus:
                        header = False
                    understood = CONNECTIONS.match(connections).end()
                    if understood < len(connections):
                        fail(f"line {number}: not understood in the connections of {net}: "
                             f"{connections[understood:understood + 80]!r}")
                    for instance, pin in CONNECTION.findall(connections):
                        instance = instance.replace("\\", "")
                        if SPARE_NAME.match(instance):
                            if pin in pins[instance]:
                                fail(f"line {number}: {instance} {pin} is on {pins[instance][pin]} and on {net}")
                            pins[instance][pin] = net
            elif line and not (line.startswith("+ ") or line.startswith("NEW ")):
                fail(f"line {number}: not understood in the wiring of {net}: {line[:120]!r}")
            if ends:
                net = None

    if units is None:
        fail("no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            fail(f"no {section} section")
        if counts[section] != declared[section]:
            fail(f"{section} declares {declared[section]} statements, {counts[section]} read")
    for instance in pins:
        if instance not in cells:
            fail(f"a net connects {instance}, which COMPONENTS does not hold")
    return design, units, cells, pins


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def group_order(prefix):
    # the grid's spare_ROW_COLUMN first, by row and column, then the floorplan's own groups by name
    match = re.match(r"^spare_(\d+)_(\d+)$", prefix)
    if match:
        return (0, int(match.group(1)), int(match.group(2)), [])
    return (1, 0, 0, natural(prefix))


def spare_groups(cells, pins):
    groups = defaultdict(dict)
    for name, (master, x, y) in cells.items():
        prefix, role = SPARE_NAME.match(name).groups()
        groups[prefix][role] = (master, x, y, used_pins(prefix, role, pins.get(name, {})))
    if not groups:
        fail("no spare groups")
    problems = []
    for prefix, members in sorted(groups.items()):
        missing = [role for role in MASTERS if role not in members]
        wrong = [f"{role} is {members[role][0]}" for role in MASTERS
                 if role in members and members[role][0] != MASTERS[role]]
        if not any(pins.get(f"{prefix}_{role}") for role in members):
            wrong.append("no connection in NETS")
        if missing or wrong:
            problems.append(f"{prefix} ({', '.join([f'no {role}' for role in missing] + wrong)})")
    if problems:
        fail(f"{len(problems)} incomplete spare groups: " + "; ".join(problems))
    return {prefix: groups[prefix] for prefix in sorted(groups, key=group_order)}


def table(groups, units):
    header = ["Group", "X (um)", "Y (um)"] + [f"``{role}`` ({MASTERS[role]})" for role in MASTERS]
    lines = [".. list-table:: Spare groups",
             "   :header-rows: 1",
             "   :widths: " + " ".join(["16", "9", "9"] + ["8"] * len(MASTERS)),
             ""]
    rows = [header]
    for prefix, members in groups.items():
        _, x, y, _ = members["flop_0"]
        row = [f"``{prefix}``", f"{x / units:.2f}", f"{y / units:.2f}"]
        for role in MASTERS:
            used = members[role][3]
            if role in TIES:
                row.append("tie")
            else:
                row.append("used (" + ", ".join(used) + ")" if used else "free")
        rows.append(row)
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="OUT.rst")
    args = parser.parse_args()

    started = time.time()
    source = Path(args.def_file)
    design, units, cells, pins = read_def(source)
    groups = spare_groups(cells, pins)
    cell_count = sum(len(members) for members in groups.values())
    usable = sum(1 for members in groups.values() for role in members if role not in TIES)
    used = sum(1 for members in groups.values() for member in members.values() if member[3])
    used_groups = sum(1 for members in groups.values() if any(member[3] for member in members.values()))

    lines = [f".. generated by scripts/spare_table.py from the COMPONENTS and NETS sections of {source.name} "
             f"({design}); not edited by hand",
             "",
             "Each group is placed at the lower left corner of its first cell (``flop_0``). A cell is used",
             "once any of its inputs is on a net other than its group's tie nets or is open, or its output",
             "drives a net. The flops' clock pins and the tie cells are not counted.",
             ""]
    lines += table(groups, units)
    lines += ["",
              f"The layout holds {len(groups)} spare groups of {cell_count} cells. Of the {usable} cells other "
              f"than tie cells, {used} are used, in {used_groups} groups."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"spare_table: {len(groups)} groups, {cell_count} cells, {used} used in {used_groups} groups, "
          f"from {source} to {args.out} ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    main()
