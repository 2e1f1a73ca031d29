#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import klayout.db as db

# drawing layer numbers of the kit; fill shapes use datatype 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22
SHOWN = 8


def read_components(path):
    units = None
    components = []
    inside = False
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = pattern.match(statement.strip())
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components.append((name, master, int(x), int(y), orientation))
                    elif "+ UNPLACED" not in statement:
                        sys.exit(f"{path}: unreadable component: {statement.strip()[:120]}")
                    statement = ""
    if units is None or not components:
        sys.exit(f"{path}: no UNITS or COMPONENTS")
    return units, components


def design_name(path):
    with open(path) as handle:
        match = re.search(r"^DESIGN (\S+) ;", handle.read(4096), re.M)
    if not match:
        sys.exit(f"{path}: no DESIGN")
    return match.group(1)


def report(name, faults, passed_text):
    if faults:
        print(f"FAIL {name}: {len(faults)} fault(s)")
        for fault in faults[:SHOWN]:
            print(f"     {fault}")
        if len(faults) > SHOWN:
            print(f"     and {len(faults) - SHOWN} more")
    else:
        print(f"PASS {name}: {passed_text}")
    return len(faults)


def instance_counts(cell):
    counts = Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def compare_cells(layout, cell_name, components):
    faults = []
    cell = layout.cell(cell_name)
    if cell is None:
        return [f"no cell {cell_name}"]
    expected = Counter(master for _, master, *_ in components)
    found = instance_counts(cell)
    for master in sorted(expected):
        if found[master] != expected[master]:
            faults.append(f"{cell_name}: {found[master]} of {master}, the DEF places {expected[master]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="the merged GDS against the final DEFs: partitions, cells and fill")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="the top's final DEF")
    parser.add_argument("--partition-def", required=True, help="the partition's final DEF")
    parser.add_argument("--fill", required=True, help="comma-separated layers that must hold fill shapes")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = 0

    units, components = read_components(args.definition)
    _, partition_components = read_components(args.partition_def)
    top_cells = [cell.name for cell in layout.top_cells()]
    design = design_name(args.definition)
    problems = [] if top_cells == [design] else [f"top cells {top_cells}, the DEF's design is {design}"]
    faults += report("top cell", problems, design)
    if problems:
        return 1
    top = layout.cell(design)

    partition_name = design_name(args.partition_def)
    placed = {(x, y, orientation) for _, master, x, y, orientation in components if master == partition_name}
    found = set()
    problems = []
    scale = layout.dbu * units
    orientations = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}
    for instance in top.each_inst():
        if instance.cell.name != partition_name:
            continue
        if instance.is_regular_array() or instance.cplx_trans.is_mag():
            problems.append(f"{partition_name} placed as an array or magnified")
        corner = instance.bbox().p1
        found.add((round(corner.x * scale), round(corner.y * scale), orientations[instance.trans.rot]))
    for x, y, orientation in sorted(placed - found):
        problems.append(f"{partition_name} at ({x / units}, {y / units}) {orientation} is in the DEF, not in the GDS")
    for x, y, orientation in sorted(found - placed):
        problems.append(f"{partition_name} at ({x / units}, {y / units}) {orientation} is in the GDS, not in the DEF")
    if not placed:
        problems.append(f"the DEF places no {partition_name}")
    faults += report("partitions", problems, f"{len(placed)} {partition_name} at the DEF's places")

    problems = compare_cells(layout, design, components)
    problems += compare_cells(layout, partition_name, partition_components)
    # an empty master means that its layout was not merged; the kit's SRAM has empty cells of its own below it
    masters = {master for _, master, *_ in components + partition_components}
    empty = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty())
    problems += [f"{name} is empty, so its layout was not merged" for name in empty]
    faults += report("cells", problems,
                     f"{len(components)} components of {design} and {len(partition_components)} of {partition_name}"
                     " in the GDS as in their DEFs, no master empty")

    problems = []
    counts = []
    for name in args.fill.split(","):
        if name not in LAYERS:
            sys.exit(f"unknown layer {name}")
        index = layout.find_layer(LAYERS[name], FILL_DATATYPE)
        total = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
        if total == 0:
            problems.append(f"no fill on {name} ({LAYERS[name]}/{FILL_DATATYPE})")
        counts.append(f"{name} {total}")
    faults += report("fill", problems, ", ".join(counts))

    if faults:
        print(f"handoff GDS check: FAIL, {faults} fault(s)")
        return 1
    print("handoff GDS check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
