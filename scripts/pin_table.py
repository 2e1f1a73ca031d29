#!/usr/bin/env python3
"""Usage: pin_table.py DEF OUT.rst"""

import re
import statistics
import sys
from pathlib import Path

EDGE_NAMES = {"W": "west", "N": "north", "E": "east", "S": "south"}
EDGE_ORDER = "WNES"


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        fail(f"line {number}: DIEAREA is not a rectangle")
                    die = values
                elif text.startswith("PINS "):
                    declared = int(text.split()[1])
                    in_pins = True
                continue

            if text == "END PINS":
                break

            # pin header
            match = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", text)
            if match:
                pin = {"name": match.group(1), "shapes": [], "place": None,
                       "special": "+ SPECIAL" in match.group(3)}
                direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
                use = re.search(r"\+ USE (\w+)", match.group(3))
                pin["direction"] = direction.group(1) if direction else None
                pin["use"] = use.group(1) if use else "SIGNAL"
                pins.append(pin)
                continue

            if pin is None:
                fail(f"line {number}: {text!r} before the first pin")

            if text == "+ PORT":
                continue

            match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            if match:
                pin["shapes"].append((match.group(1), *[int(v) for v in match.groups()[1:]]))
                continue

            match = re.match(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$", text)
            if match:
                if pin["place"] is not None and pin["place"][2] != match.group(4):
                    fail(f"line {number}: {pin['name']} has ports of several orientations")
                pin["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue

            fail(f"line {number}: not understood in PINS: {text!r}")
        else:
            fail("no END PINS")

    if units is None or die is None or declared is None:
        fail("UNITS, DIEAREA or PINS missing")
    if len(pins) != declared:
        fail(f"PINS declares {declared} pins, {len(pins)} read")
    return units, die, pins


def placed_shapes(pin, units):
    if not pin["shapes"] or pin["place"] is None:
        fail(f"{pin['name']} has no shape or no placement")
    x, y, orientation = pin["place"]
    # every pin of the block is written in orientation N
    if orientation != "N":
        fail(f"{pin['name']} is in orientation {orientation}, which this script does not turn")
    return [(layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            for layer, x0, y0, x1, y1 in pin["shapes"]]


def edge_of(shape, die, units):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = (v / units for v in die)
    touches = []
    if abs(x0 - left) < 1e-6:
        touches.append("W")
    if abs(x1 - right) < 1e-6:
        touches.append("E")
    if abs(y0 - bottom) < 1e-6:
        touches.append("S")
    if abs(y1 - top) < 1e-6:
        touches.append("N")
    if len(touches) != 1:
        fail(f"shape {shape} touches {len(touches)} edges")
    return touches[0]


def along(shape, edge):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in "WE" else (x0 + x1) / 2


def across(shape, edge):
    _, x0, y0, x1, y1 = shape
    return y1 - y0 if edge in "WE" else x1 - x0


def number(value):
    return f"{value:,.2f}"


def signal_rows(pins, die, units):
    bits = []
    for pin in pins:
        if pin["special"]:
            continue
        shapes = placed_shapes(pin, units)
        if len(shapes) != 1:
            fail(f"{pin['name']} has {len(shapes)} shapes")
        shape = shapes[0]
        edge = edge_of(shape, die, units)
        match = re.match(r"^(\w+)\[(\d+)\]$", pin["name"])
        bus, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        size = f"{shape[3] - shape[1]:.2f} x {shape[4] - shape[2]:.2f}"
        bits.append({"bus": bus, "index": index, "edge": edge, "layer": shape[0], "size": size,
                     "direction": pin["direction"].lower(), "position": along(shape, edge)})

    # runs of consecutive bits that step evenly along one edge
    bits.sort(key=lambda bit: (bit["bus"], -1 if bit["index"] is None else bit["index"]))
    runs = []
    for bit in bits:
        run = runs[-1] if runs else None
        joins = (run is not None and bit["index"] is not None and run[-1]["bus"] == bit["bus"]
                 and run[-1]["index"] == bit["index"] - 1
                 and all(run[-1][key] == bit[key] for key in ("edge", "layer", "size", "direction")))
        if joins and len(run) > 1:
            step = bit["position"] - run[-1]["position"]
            first = run[1]["position"] - run[0]["position"]
            joins = step * first > 0 and 0.5 < step / first < 1.5
        if joins:
            run.append(bit)
        else:
            runs.append([bit])

    rows = []
    for run in runs:
        first, last = run[0], run[-1]
        if first["index"] is None:
            name = first["bus"]
        elif len(run) == 1:
            name = f"{first['bus']}[{first['index']}]"
        else:
            name = f"{first['bus']}[{last['index']}:{first['index']}]"
        steps = [b["position"] - a["position"] for a, b in zip(run, run[1:])]
        pitch = number(abs(statistics.mean(steps))) if steps else ""
        rows.append((EDGE_ORDER.index(first["edge"]), min(first["position"], last["position"]),
                     [f"``{name}``", first["direction"], EDGE_NAMES[first["edge"]], first["layer"],
                      first["size"], number(first["position"]), number(last["position"]), pitch]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows], len(bits)


def supply_rows(pins, die, units):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        groups = {}
        for shape in placed_shapes(pin, units):
            edge = edge_of(shape, die, units)
            groups.setdefault((EDGE_ORDER.index(edge), shape[0]), []).append(shape)
        for (edge_index, layer), shapes in sorted(groups.items()):
            edge = EDGE_ORDER[edge_index]
            positions = sorted(along(shape, edge) for shape in shapes)
            widths = sorted({round(across(shape, edge), 2) for shape in shapes})
            rows.append([f"``{pin['name']}``", pin["use"].lower(), EDGE_NAMES[edge], layer, str(len(shapes)),
                         ", ".join(number(width) for width in widths),
                         number(positions[0]), number(positions[-1])])
    return rows


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_table.py DEF OUT.rst")
    source = Path(sys.argv[1])
    units, die, pins = read_pins(source)
    signals, bit_count = signal_rows(pins, die, units)
    supplies = supply_rows(pins, die, units)
    if not supplies:
        fail("no supply pins")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    lines = [
        f".. generated by scripts/pin_table.py from the PINS section of {source.name}; not edited by hand",
        "",
        "Positions are pin centres in micrometres along the edge, x on the north and south edges and y on",
        "the east and west edges, from the block's origin at its south-west corner (outline",
        f"{number(width)} x {number(height)} um). Buses are listed as runs of consecutive bits, with the",
        "first bit's position, the last bit's and the mean pitch between them.",
        "",
    ]
    lines += table(f"Signal pins ({bit_count})",
                   ["Pins", "Dir", "Edge", "Layer", "Shape (um)", "First (um)", "Last (um)", "Pitch (um)"],
                   signals, [26, 8, 8, 8, 12, 12, 12, 10])
    lines += table("Supply pins, shape ends of the grid at the outline",
                   ["Net", "Use", "Edge", "Layer", "Shapes", "Width (um)", "First (um)", "Last (um)"],
                   supplies, [10, 10, 10, 12, 10, 14, 14, 14])
    Path(sys.argv[2]).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
