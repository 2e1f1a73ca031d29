#!/usr/bin/env python3

import argparse
import re
import sys


def statements(text):
    """{net: (start, end)} of each statement in the NETS section."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;$", text[start:end], re.M | re.S):
        found[match[1]] = (start + match.start(), start + match.end())
    return found


def routing(statement):
    """The paths of a statement, without '+ ROUTED' and the closing ';'."""
    match = re.search(r"\+ ROUTED (.*) ;$", statement, re.S)
    return match[1].rstrip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF of the edited layout, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets; a net with join points keeps its wire")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    changed = {}
    for line in open(arguments.nets):
        fields = line.rstrip("\n").split("\t")
        if fields[0]:
            changed[fields[0]] = len(fields) > 1
    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    old, new = statements(edited), statements(routed)

    pieces, at, faults = [], 0, []
    for net in sorted(changed, key=lambda name: old.get(name, (0,))[0]):
        if net not in old or net not in new:
            faults.append(f"{net}: not in both DEFs")
            continue
        begin, end = old[net]
        before = edited[begin:end]
        paths = routing(routed[slice(*new[net])])
        if paths is None:
            faults.append(f"{net}: not routed in the scratch session")
            continue
        if changed[net]:
            # a branch: the net keeps its own paths and gains the new ones
            if routing(before) is None:
                faults.append(f"{net}: its old wire is missing")
                continue
            after = before[:-2].rstrip() + "\n      NEW " + paths + " ;"
        else:
            if routing(before) is not None:
                faults.append(f"{net}: still has its old wire")
                continue
            after = before[:-2].rstrip() + "\n      + ROUTED " + paths + " ;"
        pieces += [edited[at:begin], after]
        at = end
    if faults:
        sys.exit("splice: " + "; ".join(faults))
    pieces.append(edited[at:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"splice: {len(changed)} nets, {sum(changed.values())} of them branches")


if __name__ == "__main__":
    main()
