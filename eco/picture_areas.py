#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="area around each port's ECO wires, in um, from the final DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--record", required=True, help="the edit's record of cells, pins and nets")
parser.add_argument("--margin", type=float, default=10.0)
arguments = parser.parse_args()

nets = {}
with open(arguments.record) as record:
    next(record)
    for line in record:
        port, *_, net = line.rstrip("\n").split("\t")
        nets.setdefault(port, set()).add(net)

text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
points = {}
for match in re.finditer(r"^    - (\S+) .*?;$", section, re.M | re.S):
    routed = match[0].partition("+ ROUTED")[2]
    found = []
    for path in re.split(r"\bNEW\b", routed):
        x = y = None
        for first, second in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = int(first) if first != "*" else x
            y = int(second) if second != "*" else y
            found.append((x, y))
    points[match[1]] = found

for port in sorted(nets):
    found = [point for net in nets[port] for point in points.get(net, [])]
    if not found:
        raise SystemExit(f"picture_areas: no wire for {port}")
    xs, ys = [x for x, _ in found], [y for _, y in found]
    box = (min(xs) / units - arguments.margin, min(ys) / units - arguments.margin,
           max(xs) / units + arguments.margin, max(ys) / units + arguments.margin)
    print(port, " ".join(f"{value:.2f}" for value in box))
