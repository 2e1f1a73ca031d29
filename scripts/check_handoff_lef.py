#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_LAYER = "TopMetal2"
SHOWN = 8


class Results:
    def __init__(self):
        self.faults = 0

    def report(self, name, faults, passed_text):
        if faults:
            self.faults += len(faults)
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:SHOWN]:
                print(f"     {fault}")
            if len(faults) > SHOWN:
                print(f"     and {len(faults) - SHOWN} more")
        else:
            print(f"PASS {name}: {passed_text}")


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise SystemExit(f"{path}:{number}: a second MACRO ({words[1]})")
            macro = words[1]
        elif key == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            if words[1] in pins:
                raise SystemExit(f"{path}:{number}: pin {words[1]} is defined twice")
            pins[words[1]] = pin
            layer = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key == "END":
            if pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER" and (pin is not None or in_obs):
            layer = words[1]
        elif key == "RECT":
            values = [float(value) for value in words[1:5]]
            if len(values) != 4 or layer is None:
                raise SystemExit(f"{path}:{number}: unreadable RECT")
            rect = tuple(round(value, 3) for value in values)
            if pin is not None:
                pin["shapes"].append((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise SystemExit(f"{path}:{number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "PATH"):
            raise SystemExit(f"{path}:{number}: {key} is not read by this check")
    if macro is None or size is None:
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins, "obstructions": obstructions}


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    design = None
    die = None
    units = None
    pins = {}
    routing_layers = set()
    section = None
    statement = []
    layer_pattern = re.compile(r"(?:LAYER|ROUTED|NEW|FIXED|COVER|SHIELD \S+|RECT) (\w+)")
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise SystemExit(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] in ("PINS", "NETS", "SPECIALNETS", "FILLS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "PINS":
                statement.append(line)
                if line.endswith(";"):
                    pin = parse_def_pin(" ".join(statement), units)
                    pins[pin["name"]] = pin
                    statement = []
            else:
                for match in layer_pattern.finditer(line):
                    routing_layers.add(match.group(1))
    if design is None or die is None or units is None:
        raise SystemExit(f"{path}: no DESIGN, UNITS or DIEAREA")
    if die[0] != 0 or die[1] != 0:
        raise SystemExit(f"{path}: the die does not start at the origin")
    size = (round(die[2] / units, 3), round(die[3] / units, 3))
    return {"design": design, "size": size, "pins": pins, "routing_layers": routing_layers}


def parse_def_pin(text, units):
    words = text.split()
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
    for key in ("DIRECTION", "USE"):
        match = re.search(rf"\+ {key} (\w+)", text)
        if match:
            pin[key.lower()] = match.group(1)
    for key in ("POLYGON", "VIA"):
        if re.search(rf"\+ {key} ", text):
            raise SystemExit(f"DEF pin {pin['name']}: {key} is not read by this check")
    for port in re.split(r"\+ PORT\b", text):
        layers = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if layers and not place:
            raise SystemExit(f"DEF pin {pin['name']}: a port is not placed")
        if port.count("+ LAYER") != len(layers):
            raise SystemExit(f"DEF pin {pin['name']}: unreadable LAYER rectangle")
        for layer, *numbers in layers:
            x0, y0, x1, y1 = (int(value) for value in numbers)
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [orient(x0, y0, orientation), orient(x1, y1, orientation)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            rect = tuple(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))
            pin["shapes"].append((layer, rect))
    if not pin["shapes"]:
        raise SystemExit(f"DEF pin {pin['name']}: no shape")
    return pin


def sides(rect, size):
    x0, y0, x1, y1 = rect
    found = set()
    if x0 <= 0:
        found.add("west")
    if x1 >= size[0]:
        found.add("east")
    if y0 <= 0:
        found.add("south")
    if y1 >= size[1]:
        found.add("north")
    return found


def pin_sides(pin, size):
    found = set()
    for _, rect in pin["shapes"]:
        found |= sides(rect, size)
    return found or {"inside"}


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_views(results, lef, definition, sources):
    faults = []
    if lef["macro"] != definition["design"]:
        faults.append(f"LEF macro {lef['macro']}, DEF design {definition['design']}")
    if lef["origin"] != (0.0, 0.0):
        faults.append(f"LEF origin {lef['origin']}")
    if lef["size"] != definition["size"]:
        faults.append(f"LEF size {lef['size'][0]} x {lef['size'][1]}, DEF die {definition['size'][0]} x {definition['size'][1]}")
    results.report("size", faults, f"{lef['size'][0]} x {lef['size'][1]} um in both")

    lef_names = set(lef["pins"])
    def_names = set(definition["pins"])
    faults = [f"{name} is in the DEF, not in the LEF" for name in sorted(def_names - lef_names)]
    faults += [f"{name} is in the LEF, not in the DEF" for name in sorted(lef_names - def_names)]
    results.report("pin names", faults, f"{len(def_names)} pins in both")

    size = definition["size"]
    signal_faults = []
    supply_faults = []
    signal_count = 0
    supply_names = []
    for name in sorted(def_names & lef_names):
        def_pin = definition["pins"][name]
        lef_pin = lef["pins"][name]
        if def_pin["use"] in ("POWER", "GROUND"):
            supply_names.append(name)
            supply_faults += check_supply(name, def_pin, lef_pin, sources)
            continue
        signal_count += 1
        if lef_pin["use"] != def_pin["use"]:
            signal_faults.append(f"{name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        if lef_pin["direction"] != def_pin["direction"]:
            signal_faults.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        def_layers = sorted({layer for layer, _ in def_pin["shapes"]})
        lef_sides = sorted(pin_sides(lef_pin, size))
        def_sides = sorted(pin_sides(def_pin, size))
        if lef_layers != def_layers:
            signal_faults.append(f"{name}: layer {' '.join(lef_layers) or 'none'} in the LEF, {' '.join(def_layers)} in the DEF")
        if lef_sides != def_sides:
            signal_faults.append(f"{name}: side {' '.join(lef_sides)} in the LEF, {' '.join(def_sides)} in the DEF")
        if lef_layers == def_layers and lef_sides == def_sides and sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            signal_faults.append(f"{name}: shapes {sorted(lef_pin['shapes'])} in the LEF, {sorted(def_pin['shapes'])} in the DEF")
    results.report("signal pins", signal_faults, f"{signal_count} pins with the DEF's direction, layer, side and shape")
    if not supply_names:
        supply_faults.append("the DEF has no supply pin")
    stubs = sum(1 for name in supply_names for layer, _ in definition["pins"][name]["shapes"] if layer != SUPPLY_LAYER)
    results.report("supply pins", supply_faults,
                   f"{' '.join(supply_names)} on {SUPPLY_LAYER} alone, covering the DEF's {SUPPLY_LAYER} pins and every tap"
                   f" ({stubs} DEF pin shapes on other layers left out)")

    faults = []
    die = (0.0, 0.0) + size
    for layer in sorted(definition["routing_layers"]):
        if not any(covers(rect, die) for rect in lef["obstructions"].get(layer, [])):
            faults.append(f"{layer} has wires or fill in the DEF and is not blocked over the die in the LEF")
    results.report("obstructions", faults, f"the die blocked on {' '.join(sorted(definition['routing_layers']))}")


def check_supply(name, def_pin, lef_pin, sources):
    faults = []
    use = def_pin["use"]
    if lef_pin["use"] != use:
        faults.append(f"{name}: use {lef_pin['use']} in the LEF, {use} in the DEF")
    straps = [rect for layer, rect in lef_pin["shapes"] if layer == SUPPLY_LAYER]
    if not straps:
        faults.append(f"{name}: no {SUPPLY_LAYER} shape in the LEF")
    other = sorted({layer for layer, _ in lef_pin["shapes"] if layer != SUPPLY_LAYER})
    if other:
        faults.append(f"{name}: LEF shapes on {' '.join(other)}, where the chip must not join the rail")
    edge_shapes = [rect for layer, rect in def_pin["shapes"] if layer == SUPPLY_LAYER]
    if not edge_shapes:
        faults.append(f"{name}: no {SUPPLY_LAYER} shape in the DEF")
    for rect in edge_shapes:
        if not any(covers(strap, rect) for strap in straps):
            faults.append(f"{name}: DEF shape {rect} on {SUPPLY_LAYER} is outside every LEF shape")
    taps = sources.get(name)
    if not taps:
        faults.append(f"{name}: no tap in the power sources")
    for layer, x, y in taps or []:
        if layer != SUPPLY_LAYER:
            faults.append(f"{name}: tap at ({x}, {y}) is on {layer}")
        elif not any(strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3] for strap in straps):
            faults.append(f"{name}: tap at ({x}, {y}) is on no LEF shape of the pin")
    return faults


def check_manifest(results, manifest_path, root, product):
    faults = []
    lines = Path(manifest_path).read_text().splitlines()
    header = dict(line.split(None, 1) for line in lines[:2] if len(line.split(None, 1)) == 2)
    if not re.fullmatch(r"[0-9a-f]{40}", header.get("commit", "")):
        faults.append("no commit on the first line")
    if header.get("tree") not in ("clean", "dirty"):
        faults.append("no tree state (clean or dirty) on the second line")
    # a product other than release 1.1 is named on the third line
    named = lines[2].split(None, 1)[1] if len(lines) > 2 and lines[2].startswith("product ") else None
    if named != product:
        faults.append(f"the manifest names the product {named or 'of release 1.1'}, the check expects "
                      f"{product or 'release 1.1'}")
    listed = {}
    start = 3 if named else 2
    for number, line in enumerate(lines[start:], start + 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S.*)", line)
        if not match:
            faults.append(f"line {number} is not a checksum and a path: {line!r}")
            continue
        if match.group(2) in listed:
            faults.append(f"{match.group(2)} is listed twice")
        listed[match.group(2)] = match.group(1)
    root = Path(root)
    left_out = {(root / "MANIFEST").resolve(), Path(manifest_path).resolve()}
    present = {str(path.relative_to(root)) for path in root.rglob("*")
               if path.is_file() and path.resolve() not in left_out}
    for path in sorted(present - set(listed)):
        faults.append(f"{path} is not in the manifest")
    for path, checksum in sorted(listed.items()):
        if path not in present:
            faults.append(f"{path} is listed but missing")
            continue
        digest = hashlib.sha256()
        with open(root / path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != checksum:
            faults.append(f"{path}: checksum differs from the manifest")
    commit = header.get("commit", "none")[:12]
    results.report("manifest", faults, f"{len(listed)} files match their checksums, commit {commit}, tree {header.get('tree')}"
                   + (f", product {named}" if named else ""))


def main():
    parser = argparse.ArgumentParser(description="read the hand-off abstract back against the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--sources", required=True, help="TOML with the taps of each rail")
    parser.add_argument("--manifest")
    parser.add_argument("--root", help="folder whose files the manifest lists")
    parser.add_argument("--product", help="the product that the manifest must name; without it, release 1.1, "
                        "whose manifest names none")
    args = parser.parse_args()

    for path in (args.lef, args.definition, args.sources, args.manifest):
        if path and not Path(path).is_file():
            print(f"handoff check: FAIL, {path} is missing")
            return 1

    results = Results()
    lef = read_lef(args.lef)
    definition = read_def(args.definition)
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    check_views(results, lef, definition, sources)
    if args.manifest:
        check_manifest(results, args.manifest, args.root or Path(args.manifest).parent, args.product)

    if results.faults:
        print(f"handoff check: FAIL, {results.faults} fault(s)")
        return 1
    print("handoff check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
