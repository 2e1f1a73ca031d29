import argparse
import re

parser = argparse.ArgumentParser(description="Scale the capacitance of a SPEF file by a corner's factor")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--capacitance", type=float, required=True)
parser.add_argument("--corner", required=True)
arguments = parser.parse_args()

number = re.compile(r"^(.*\s)(\S+)(\s*)$")


def scaled(line):
    head, value, tail = number.match(line).groups()
    return f"{head}{float(value) * arguments.capacitance:.6g}{tail}"


section = None
nets = 0
capacitors = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            line = scaled(line)
            nets += 1
            section = None
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif line.startswith("*DESIGN_FLOW"):
            target.write(line)
            line = f"// {arguments.corner}: capacitance of the nominal extraction times {arguments.capacitance}\n"
        elif section == "cap" and line.strip():
            line = scaled(line)
            capacitors += 1
        target.write(line)

if nets == 0 or capacitors == 0:
    raise SystemExit(f"{arguments.source}: no nets or capacitors found")
print(f"{arguments.target}: {nets} nets, {capacitors} capacitors times {arguments.capacitance}")
