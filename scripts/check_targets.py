#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy

from spare_table import used_pins

SPARE_ROLES = {
    "flop_0": r"sg13g2_s?df",
    "flop_1": r"sg13g2_s?df",
    "nand": r"sg13g2_nand",
    "nor": r"sg13g2_nor",
    "inv_0": r"sg13g2_inv",
    "inv_1": r"sg13g2_inv",
    "gate": r"sg13g2_s?lgcp",
}
SPARE_NAME = re.compile(r"^(spare_.+)_(flop_0|flop_1|nand|nor|inv_0|inv_1|gate|tie_low|tie_high)$")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, name, figure, ok, detail=""):
        verdict = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{verdict} {name}: {figure}" + (f" ({detail})" if detail else ""), flush=True)

    def note(self, text):
        print(f"     {text}", flush=True)


# lef
def read_lefs(paths):
    macros = {}
    layers = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        use = None
        port_layer = None
        section = None
        for raw in open(path, errors="replace"):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                section = ("properties",)
            if section and section[0] == "properties":
                if line.startswith("END PROPERTYDEFINITIONS"):
                    section = None
                continue
            if macro is None and key == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "dc": None}
                layers[words[1]] = layer
                continue
            if macro is None and layer is not None:
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    layer["dc"] = float(words[2])
                elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
                continue
            if key == "SITE" and macro is None and len(words) == 2:
                section = ("site", words[1])
                continue
            if section and section[0] == "site" and key == "SIZE":
                sites[section[1]] = (float(words[1]), float(words[3]))
                continue
            if section and section[0] == "site" and key == "END":
                section = None
                continue
            if key == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "supply": defaultdict(list)}
                macros[words[1]] = macro
                continue
            if macro is None:
                continue
            if key == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                use = None
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "LAYER" and pin is not None:
                port_layer = words[1]
            elif key == "RECT" and pin is not None and use in ("POWER", "GROUND"):
                numbers = [float(w) for w in words[1:] if w not in (";", "MASK") and re.match(r"^-?[0-9.]+$", w)]
                macro["supply"][pin].append((port_layer, *numbers[-4:]))
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return macros, layers, sites


def layer_order(tech_lef):
    order = []
    for raw in open(tech_lef, errors="replace"):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", raw)
        if match:
            order.append(match.group(1))
    return order


# def
def read_def(path, spare_nets=False):
    design = {"rows": [], "components": {}, "special": defaultdict(list), "vias": {}, "dbu": 1000.0,
              "nets": 0, "spare_pins": defaultdict(dict)}
    section = None
    buffer = ""
    net = None
    header = False
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(n / design["dbu"] for n in numbers[:4])
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "nx": int(words[7]), "ny": int(words[9]), "step": int(words[11])})
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                    net = None
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("NETS ") and spare_nets:
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = None
                else:
                    net, header = read_net_line(design, line, net, header)
                continue
            if line.startswith("END " + {"components": "COMPONENTS", "special": "SPECIALNETS", "vias": "VIAS"}[section]):
                section = None
                buffer = ""
                continue
            buffer += " " + line
            if not line.endswith(";"):
                continue
            statement = buffer.strip()
            buffer = ""
            if section == "components":
                parse_component(design, statement)
            elif section == "vias":
                parse_via(design, statement)
            else:
                parse_special(design, statement)
    return design


def parse_component(design, statement):
    words = statement.split()
    name, master = words[1], words[2]
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if placed:
        dbu = design["dbu"]
        design["components"][name] = (master, int(placed.group(2)) / dbu, int(placed.group(3)) / dbu, placed.group(4))


def read_net_line(design, line, net, header):
    # only the connections ahead of a net's first property; the wiring is not read
    if line.startswith("- "):
        net = line.split()[1]
        design["nets"] += 1
        header = True
    if not header:
        return net, False
    connections = line.split(" + ", 1)[0]
    if "spare_" in connections:
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            instance = instance.replace("\\", "")
            if SPARE_NAME.match(instance):
                design["spare_pins"][instance][pin] = net
    return net, not (line.startswith("+") or " + " in line or line.endswith(";"))


def parse_via(design, statement):
    name = statement.split()[1]
    fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", statement))
    via = {"name": name}
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"].split()
        rows, columns = (int(n) for n in fields.get("ROWCOL", "1 1").split())
        cut_x, cut_y = (int(n) for n in fields["CUTSIZE"].split())
        space_x, space_y = (int(n) for n in fields["CUTSPACING"].split())
        enclosure = [int(n) for n in fields["ENCLOSURE"].split()]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        via.update(cut=cut, cuts=rows * columns,
                   half=((width / 2 + max(enclosure[0], enclosure[2])), (height / 2 + max(enclosure[1], enclosure[3]))))
    else:
        rects = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        cuts = [r for r in rects if "Via" in r[0]]
        via.update(cut=cuts[0][0] if cuts else None, cuts=max(len(cuts), 1),
                   half=(max(abs(int(v)) for r in rects for v in (r[1], r[3])),
                         max(abs(int(v)) for r in rects for v in (r[2], r[4]))))
    design["vias"][name] = via


def parse_special(design, statement):
    words = statement.split()
    if words[0] != "-":
        return
    net = words[1]
    dbu = design["dbu"]
    design.setdefault("supply_pins", defaultdict(set))[net].update(re.findall(r"\( \* (\S+) \)", statement))
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2:
            continue
        layer, width = tokens[0], int(tokens[1])
        points = []
        via = None
        i = 2
        while i < len(tokens):
            if tokens[i] == "(":
                x, y = tokens[i + 1], tokens[i + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                i += 4 if tokens[i + 3] == ")" else 5
            elif tokens[i] in design["vias"]:
                via = tokens[i]
                i += 1
            else:
                i += 1
        if via and points:
            design["special"][net].append(("via", via, points[-1][0] / dbu, points[-1][1] / dbu))
        for a, b in zip(points, points[1:]):
            design["special"][net].append(("wire", layer, width / dbu, a[0] / dbu, a[1] / dbu, b[0] / dbu, b[1] / dbu))


def place_box(box, location, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("S", "R180"):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient in ("FN", "MY"):
        x0, x1 = width - x1, width - x0
    elif orient in ("FS", "MX"):
        y0, y1 = height - y1, height - y0
    return (x0 + location[0], y0 + location[1], x1 + location[0], y1 + location[1])


# cell classes
class Cells:
    def __init__(self, design, macros, fill, decap):
        self.std = []
        self.blocks = []
        self.fill_area = 0.0
        self.decap_area = 0.0
        self.area = 0.0
        self.boxes = Shapes()
        for name, (master, x, y, orient) in design["components"].items():
            lef = macros.get(master)
            if lef is None:
                raise SystemExit(f"no LEF for {master} ({name})")
            width, height = lef["size"]
            if not lef["class"].startswith("BLOCK"):
                self.boxes.add("cell", (x, y, x + width, y + height), name)
            if lef["class"].startswith("BLOCK"):
                self.blocks.append((name, master, x, y, orient, width, height))
            elif any(fnmatch.fnmatch(master, p) for p in fill):
                self.fill_area += width * height
            elif any(fnmatch.fnmatch(master, p) for p in decap):
                self.decap_area += width * height
            else:
                self.std.append((name, master, x + width / 2, y + height / 2, width * height))
                self.area += width * height


def row_area(design, sites):
    total = 0.0
    bounds = [math.inf, math.inf, -math.inf, -math.inf]
    dbu = design["dbu"]
    for row in design["rows"]:
        width, height = sites[row["site"]]
        total += row["nx"] * row["ny"] * width * height
        x0, y0 = row["x"] / dbu, row["y"] / dbu
        bounds = [min(bounds[0], x0), min(bounds[1], y0),
                  max(bounds[2], x0 + row["nx"] * width), max(bounds[3], y0 + row["ny"] * height)]
    return total, bounds


# checks
def check_utilization(results, cells, design, sites, low, high, target):
    _, core = row_area(design, sites)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(b[5] * b[6] for b in cells.blocks)
    share = 100.0 * (cells.area + macro_area) / core_area
    results.line("partition utilization", f"{share:.2f}%", low <= share <= high,
                 f"specification {target}%, accepted {low} to {high}%; {cells.area:.0f} um2 of cells and "
                 f"{macro_area:.0f} um2 of macros in a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")


def check_decap(results, cells, design, sites, minimum):
    rows, _ = row_area(design, sites)
    free = rows - cells.area
    share = 100.0 * cells.decap_area / free if free > 0 else 0.0
    results.line("decap share of free row area", f"{share:.1f}%", share >= minimum,
                 f"at least {minimum}%; {cells.decap_area:.0f} um2 of decap in {free:.0f} um2 of rows free of "
                 f"other cells, fill {cells.fill_area:.0f} um2")


def spare_groups(cells):
    groups = defaultdict(dict)
    for name, master, x, y, area in cells.std:
        match = SPARE_NAME.match(name.replace("\\", ""))
        if match:
            groups[match.group(1)][match.group(2)] = (master, x, y, area)
    return groups


def check_spares(results, cells, low, high, reach, design=None):
    groups = spare_groups(cells)

    # with the nets read, a group with any cell in use is no longer a spare
    used = {}
    counted_out = ""
    if design is not None:
        pins = design["spare_pins"]
        unread = [prefix for prefix, members in groups.items()
                  if not any(pins.get(f"{prefix}_{role}") for role in members)]
        if not design["nets"] or unread:
            results.line("spare-cell share of cell area", "connections not read", False,
                         f"{design['nets']} nets read, {len(unread)} groups without any connection"
                         + (f" ({', '.join(sorted(unread)[:4])})" if unread else ""))
            results.line("spare-group spacing", "connections not read", False)
            return
        for prefix, members in groups.items():
            found = []
            for role in members:
                found += [f"{role} {pin}" for pin in used_pins(prefix, role, pins.get(f"{prefix}_{role}", {}))]
            if found:
                used[prefix] = found
        counted_out = f", {len(used)} counted out as used" + (
            " (" + "; ".join(f"{prefix}: {', '.join(found)}" for prefix, found in sorted(used.items())[:4]) + ")"
            if used else "")

    spare_area = sum(member[3] for prefix, group in groups.items() if prefix not in used for member in group.values())
    share = 100.0 * spare_area / cells.area if cells.area else 0.0
    results.line("spare-cell share of cell area", f"{share:.2f}%", low <= share <= high,
                 f"accepted {low} to {high}%; {len(groups) - len(used)} groups{counted_out}, "
                 f"{spare_area:.0f} of {cells.area:.0f} um2")

    complete = []
    incomplete = []
    for prefix, members in sorted(groups.items()):
        if prefix in used:
            continue
        if all(role in members and re.match(pattern, members[role][0]) for role, pattern in SPARE_ROLES.items()):
            xs = [m[1] for m in members.values()]
            ys = [m[2] for m in members.values()]
            complete.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        else:
            incomplete.append(prefix)
    if not complete:
        results.line("spare-group spacing", "no complete spare group", False, counted_out.lstrip(", "))
        return
    centres = numpy.array(complete)
    points = numpy.array([(c[2], c[3]) for c in cells.std])
    worst = numpy.zeros(len(points))
    worst_euclid = numpy.zeros(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        dx = numpy.abs(chunk[:, None, 0] - centres[None, :, 0])
        dy = numpy.abs(chunk[:, None, 1] - centres[None, :, 1])
        worst[start:start + 20000] = (dx + dy).min(axis=1)
        worst_euclid[start:start + 20000] = numpy.hypot(dx, dy).min(axis=1)
    index = int(worst.argmax())
    far = int((worst > reach).sum())
    name, _, x, y, _ = cells.std[index]
    results.line("spare-group spacing", f"{worst[index]:.1f} um", far == 0,
                 f"at most {reach} um along x plus y from every cell to the centre of a complete group; "
                 f"farthest {name} at ({x:.1f}, {y:.1f}); {far} cells beyond; straight-line worst "
                 f"{worst_euclid.max():.1f} um; {len(complete)} complete groups, {len(incomplete)} incomplete"
                 + (f" ({', '.join(incomplete[:4])})" if incomplete else "") + counted_out.split(" (")[0])


class Shapes:
    def __init__(self, size=50.0):
        self.size = size
        self.buckets = defaultdict(list)

    def add(self, layer, box, item):
        for i in range(int(box[0] // self.size), int(box[2] // self.size) + 1):
            for j in range(int(box[1] // self.size), int(box[3] // self.size) + 1):
                self.buckets[(layer, i, j)].append((box, item))

    def find(self, layer, x, y, slack=0.006):
        for box, item in self.buckets.get((layer, int(x // self.size), int(y // self.size)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                return box, item
        return None


def net_shapes(design, macros, cells, net):
    shapes = Shapes()
    for entry in design["special"].get(net, ()):
        if entry[0] == "wire":
            _, layer, width, x0, y0, x1, y1 = entry
            half = width / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            shapes.add(layer, box, ("wire", width))
        else:
            _, name, x, y = entry
            via = design["vias"][name]
            half_x, half_y = (h / design["dbu"] for h in via["half"])
            shapes.add(via["cut"], (x - half_x, y - half_y, x + half_x, y + half_y), ("via", (name, x, y), via["cuts"]))
    pins = design.get("supply_pins", {}).get(net, {net})
    for name, master, x, y, orient, width, height in cells.blocks:
        for layer, *box in [shape for pin in pins for shape in macros[master]["supply"].get(pin, ())]:
            placed = place_box(box, (x, y), orient, (width, height))
            shapes.add(layer, placed, ("pin", min(placed[2] - placed[0], placed[3] - placed[1]),
                                       placed[2] - placed[0], placed[3] - placed[1]))
    return shapes


def check_current(results, design, macros, cells, layers, order, files, share):
    for net, path in files:
        if not os.path.exists(path):
            results.line(f"current density {net}", "no current file", False, path)
            continue
        shapes = net_shapes(design, macros, cells, net)
        worst = {}
        vias = defaultdict(float)
        via_cuts = {}
        unmatched = 0
        unmatched_current = 0.0
        stubs = 0
        segments = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))
                segments += 1
                milliamps = current * 1000.0
                if layer0 != layer1:
                    cut = order[max(order.index(layer0), order.index(layer1)) - 1]
                    found = None
                    for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                        found = found or shapes.find(cut, x, y)
                    if found is None:
                        unmatched += 1
                        unmatched_current = max(unmatched_current, milliamps)
                        continue
                    vias[(cut, found[1][1])] += milliamps
                    via_cuts[(cut, found[1][1])] = found[1][2]
                    continue
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                found = shapes.find(layer0, *middle)
                if found is None:
                    # inside a via stack a segment lies on the metal of the via above or below it
                    index = order.index(layer0)
                    for cut in order[index - 1:index] + order[index + 1:index + 2]:
                        found = shapes.find(cut, *middle)
                        if found:
                            break
                if found is None:
                    # a stub from a rail to a cell's own supply pin, which the cell's library answers for
                    if cells.boxes.find("cell", *middle, slack=0.0):
                        stubs += 1
                        continue
                    unmatched += 1
                    unmatched_current = max(unmatched_current, milliamps)
                    continue
                box = found[0]
                if found[1][0] == "wire":
                    width = found[1][1]
                elif y0 == y1:
                    width = box[3] - box[1]
                else:
                    width = box[2] - box[0]
                density = milliamps / width
                if density > worst.get(layer0, (0.0,))[0]:
                    worst[layer0] = (density, f"({x0:.1f}, {y0:.1f})")
        for (cut, where), milliamps in vias.items():
            per_cut = milliamps / via_cuts[(cut, where)]
            if per_cut > worst.get(cut, (0.0,))[0]:
                worst[cut] = (per_cut, f"({where[1]:.1f}, {where[2]:.1f})")
        ratios = {layer: value[0] / layers[layer]["dc"] for layer, value in worst.items() if layers.get(layer, {}).get("dc")}
        if not ratios:
            results.line(f"current density {net}", "no segment matched the layout", False, path)
            continue
        layer = max(ratios, key=ratios.get)
        judged = unmatched <= 0.01 * segments
        results.line(f"current density {net}", f"{100 * ratios[layer]:.1f}% of the limit on {layer}",
                     ratios[layer] <= share and judged,
                     f"at most {100 * share:.0f}%; {worst[layer][0]:.3f} of {layers[layer]['dc']} mA"
                     f"{' per cut' if layers[layer]['type'] == 'CUT' else ' per um'} at {worst[layer][1]}; "
                     f"{unmatched} of {segments} segments on no supply shape of the layout, carrying up to "
                     f"{unmatched_current:.3f} mA; {stubs} stubs to cell pins; from {path}")
        for name in order:
            if name in ratios and name != layer:
                results.note(f"{net} {name}: {100 * ratios[name]:.1f}% of the limit")


def check_channels(results, gds, cell_name, maximum, cells):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell.name == cell_name), key=lambda b: b.bottom)
    if len(boxes) < 2:
        results.line("channel width between partitions", f"{len(boxes)} partitions in the GDS", False)
        return
    gaps = [upper.bottom - lower.top for lower, upper in zip(boxes, boxes[1:])]
    results.line("channel width between partitions", f"{max(gaps):.2f} um", max(gaps) <= maximum and min(gaps) >= 0,
                 f"at most {maximum} um; gaps " + ", ".join(f"{g:.2f}" for g in gaps) +
                 f" um between {len(boxes)} instances of {cell_name} in the final GDS, each "
                 f"{boxes[0].width():.2f} x {boxes[0].height():.2f} um")
    placed = sorted((b for b in cells.blocks if b[1] == cell_name), key=lambda b: b[3])
    gaps = [upper[3] - lower[3] - lower[6] for lower, upper in zip(placed, placed[1:])]
    if placed:
        results.note(f"the DEF with the partition's LEF ({placed[0][5]:.2f} x {placed[0][6]:.2f} um) gives gaps of "
                     + ", ".join(f"{g:.2f}" for g in gaps) + " um")


def check_taps(results, design, sources_file, per_edge):
    power = tomllib.load(open(sources_file, "rb")).get("power", {})
    sources = power.get("sources", {})
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        shapes = net_shapes(design, {}, type("none", (), {"blocks": []})(), net)
        # the chip's grid meets a tap at the outline, so the tap's shape must reach its edge of the die
        def at_edge(point, north_edge):
            found = point[0] == "TopMetal2" and shapes.find("TopMetal2", point[1], point[2])
            if not found:
                return False
            box = found[0]
            return box[3] >= die[3] - 0.006 if north_edge else box[1] <= die[1] + 0.006
        north = [p for p in points if p[2] > middle and at_edge(p, True)]
        south = [p for p in points if p[2] <= middle and at_edge(p, False)]
        stray = len(points) - len(north) - len(south)
        ok = len(north) == per_edge and len(south) == per_edge and stray == 0
        results.line(f"supply taps {net}", f"{len(north)} north, {len(south)} south", ok,
                     f"{per_edge} on each edge, on a TopMetal2 shape of the net that reaches the die edge; "
                     f"{stray} elsewhere; from {sources_file}")


def density_windows(bounds, size):
    left, bottom, right, top = bounds
    def starts(low, high):
        count = max(1 + int(math.floor((high - low - size) / (size / 2))), 1)
        values = [low + k * size / 2 for k in range(count)]
        if high - low > size + (count - 1) * size / 2:
            values.append(high - size)
        return values
    return [(x, y) for x in starts(left, right) for y in starts(bottom, top)]


def layer_density(gds, parts, slit, chip, window):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()

    shapes = kdb.Region()
    for part in parts:
        shapes += region(*part)
    shapes = shapes.merged() - region(*slit)
    chip_box = kdb.Box(*chip)
    density = shapes.area() / chip_box.area()
    windows = []
    if window:
        # window areas as sums of half-window pixels, on grids from the lower left and, for the windows that
        # end flush with the upper or right edge, from the upper right
        size = int(round(window / layout.dbu))
        step = size // 2
        count_x = -(-chip_box.width() // step)
        count_y = -(-chip_box.height() // step)
        grids = {}
        for x, y in density_windows(chip, size):
            x, y = int(x), int(y)
            anchor = ((x - chip_box.left) % step == 0, (y - chip_box.bottom) % step == 0)
            origin_x = chip_box.left if anchor[0] else chip_box.right - count_x * step
            origin_y = chip_box.bottom if anchor[1] else chip_box.top - count_y * step
            if anchor not in grids:
                grids[anchor] = shapes.rasterize(kdb.Point(origin_x, origin_y), kdb.Vector(step, step),
                                                 kdb.Vector(step, step), count_x, count_y)
            column = (x - origin_x) // step
            row = (y - origin_y) // step
            area = sum(grids[anchor][j][i] for j in range(row, min(row + 2, count_y))
                       for i in range(column, min(column + 2, count_x)))
            box = kdb.Box(x, y, x + size, y + size) & chip_box
            windows.append(area / box.area())
    return density, windows


def check_fill(results, gds, rules_file, skipped, threads):
    import concurrent.futures
    import klayout.db as kdb
    rules = json.load(open(rules_file))["drc_rules"]
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()

    # the deck's chip area: prBoundary, else the seal ring's boundary, else the extent
    chip = top.bbox()
    for boundary in ((189, 0), (39, 4)):
        index = layout.find_layer(*boundary)
        if index is not None:
            region = kdb.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                chip = region.bbox()
                break
    bounds = (chip.left, chip.bottom, chip.right, chip.top)

    # name, drawing and fill layers, global minimum and maximum, window size, window minimum and maximum
    table = [("Activ", 1, [(1, 0), (1, 22), (1, 20)], "AFil_g", "AFil_g1", "AFil_g_w", "AFil_g2", "AFil_g3"),
             ("GatPoly", 5, [(5, 0), (5, 22)], "GFil_g", None, None, None, None)]
    for n, layer in enumerate([8, 10, 30, 50, 67], start=1):
        table.append((f"Metal{n}", layer, [(layer, 0), (layer, 22)], "M1_j" if n == 1 else "Mn_j",
                      "M1_k" if n == 1 else "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"))
    table.append(("TopMetal1", 126, [(126, 0), (126, 22)], "TM1_c", "TM1_d", None, None, None))
    table.append(("TopMetal2", 134, [(134, 0), (134, 22)], "TM2_c", "TM2_d", None, None, None))

    jobs = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads) as pool:
        for row in table:
            if row[0] not in skipped:
                jobs[row[0]] = pool.submit(layer_density, gds, row[2], (row[1], 24), bounds,
                                           rules[row[5]] if row[5] else None)
        for name, layer, parts, global_min, global_max, window_key, window_min, window_max in table:
            if name in skipped:
                results.note(f"fill {name}: not judged at this level, {skipped[name]}")
                continue
            density, windows = jobs[name].result()
            low = rules[global_min]
            high = rules[global_max] if global_max else 1.0
            ok = low <= density <= high
            figure = f"{100 * density:.2f}%"
            detail = f"global {100 * low:.0f} to {100 * high:.0f}%"
            if windows:
                ok = ok and rules[window_min] <= min(windows) and max(windows) <= rules[window_max]
                figure += f", windows {100 * min(windows):.2f} to {100 * max(windows):.2f}%"
                detail += (f", each of {len(windows)} windows of {rules[window_key]:.0f} x {rules[window_key]:.0f} um "
                           f"{100 * rules[window_min]:.0f} to {100 * rules[window_max]:.0f}%")
            results.line(f"fill density {name}", figure, ok, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("group", "engine"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--current", action="append", default=[], help="NET=FILE, the first existing folder wins")
    parser.add_argument("--density-rules", required=True)
    parser.add_argument("--sources", help="the top's power sources (TOML)")
    parser.add_argument("--partition-cell", default="acq_group")
    parser.add_argument("--skip-fill", action="append", default=[], help="LAYER=REASON")
    parser.add_argument("--fill", default="sg13g2_fill_*")
    parser.add_argument("--decap", default="sg13g2_decap_*")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spares-used-out", action="store_true",
                        help="read the nets and count groups with a used cell out of the spares")
    args = parser.parse_args()

    started = time.time()
    results = Results()
    macros, layers, sites = read_lefs(args.lef)
    order = layer_order(args.lef[0])
    design = read_def(args.def_file, spare_nets=args.spares_used_out)
    cells = Cells(design, macros, [args.fill], [args.decap])
    print(f"{args.level}: {args.def_file}, {len(design['components'])} instances, {len(cells.std)} cells, "
          f"{len(cells.blocks)} macros", flush=True)

    if args.level == "group":
        check_utilization(results, cells, design, sites, 64.0, 68.0, 66)
    else:
        check_channels(results, args.gds, args.partition_cell, 20.0, cells)
    check_decap(results, cells, design, sites, 50.0)
    check_spares(results, cells, 1.0, 2.5, 150.0, design if args.spares_used_out else None)

    files = []
    for entry in args.current:
        net, path = entry.split("=", 1)
        files.append((net, path))
    chosen = []
    for net in ("VDD", "VSS"):
        candidates = [path for name, path in files if name == net]
        existing = [path for path in candidates if os.path.exists(path)]
        chosen.append((net, existing[0] if existing else (candidates[0] if candidates else "none given")))
    check_current(results, design, macros, cells, layers, order, chosen, 0.7)

    skipped = dict(entry.split("=", 1) for entry in args.skip_fill)
    check_fill(results, args.gds, args.density_rules, skipped, args.threads)

    if args.level == "engine":
        if args.sources and os.path.exists(args.sources):
            check_taps(results, design, args.sources, 3)
        else:
            results.line("supply taps", "no power sources file", False, str(args.sources))

    print(f"{results.passed} passed, {results.failed} failed ({time.time() - started:.0f} s)")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
