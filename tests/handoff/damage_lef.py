#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def pin_blocks(lines):
    blocks = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            start = index
        elif name and words == ["END", name]:
            blocks[name] = (start, index + 1)
            name = None
    return blocks


def main():
    parser = argparse.ArgumentParser(description="copy an abstract with one pin moved to the opposite side, "
                                     "one on another layer, one removed and the south supply straps cut out")
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", "\n".join(lines), re.M)
    width, height = float(size.group(1)), float(size.group(2))
    blocks = pin_blocks(lines)

    def rect_lines(name):
        start, end = blocks[name]
        return [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]]

    signal = [name for name in blocks if name not in ("VDD", "VSS")]
    west = [name for name in signal if float(lines[rect_lines(name)[0]].split()[1]) == 0]
    moved = west[0]
    for index in rect_lines(moved):
        x0, y0, x1, y1 = (float(value) for value in lines[index].split()[1:5])
        lines[index] = f"        RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"
    print(f"damage_lef: {moved} moved from the west edge to the east edge")

    relayered = next(name for name in signal if float(lines[rect_lines(name)[0]].split()[4]) == height)
    start, end = blocks[relayered]
    for index in range(start, end):
        if lines[index].split()[:1] == ["LAYER"]:
            layer = lines[index].split()[1]
            other = "Metal2" if layer == "Metal3" else "Metal3"
            lines[index] = lines[index].replace(layer, other)
            print(f"damage_lef: {relayered} moved from {layer} to {other}")

    # the south straps lie below a tenth of the height
    cut = [index for index in rect_lines("VDD") if float(lines[index].split()[4]) < height / 10]
    print(f"damage_lef: {len(cut)} VDD straps near the south edge removed")

    removed = next(name for name in reversed(signal) if name not in (moved, relayered))
    start, end = blocks[removed]
    print(f"damage_lef: {removed} removed")
    kept = [line for index, line in enumerate(lines) if index not in cut and not start <= index < end]
    Path(args.out).write_text("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
