#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


class Misses:
    def __init__(self, known):
        self.count = 0
        self.known = known

    def check(self, ok, text, listable=False):
        if ok:
            print("pass  " + text)
        elif listable and self.known:
            print("known " + text + " (listed in tb/pending)")
        else:
            print("MISS  " + text)
            self.count += 1


def read_json(path):
    # the flow's metrics files may repeat a key; the last value counts
    with open(path) as handle:
        return json.load(handle)


def section(lines, name):
    begin = f"CHECK {name} begin"
    end = f"CHECK {name} end"
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


def figure(lines, name):
    for line in lines:
        found = re.match(rf"CHECK {name} (\d+)$", line)
        if found:
            return int(found.group(1))
    return None


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--route-check", required=True, help="log of scripts/route_check.tcl")
    parser.add_argument("--corner", action="append", default=[],
                        help="log of scripts/corner_slack.tcl at one corner; give the slow and the fast one")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--drc-report", help="the router's check of a database that the flow's route step did not write, "
                        "such as an ECO's; its count of violations is then the one judged")
    args = parser.parse_args()

    key = f"check-flow-{args.level}"
    try:
        known = key in pending_keys(args.pending)
        route = None if args.drc_report else read_json(os.path.join(args.logs, "5_2_route.json"))
        final = read_json(os.path.join(args.logs, "6_report.json"))
        drc_report = args.drc_report or os.path.join(args.reports, "5_route_drc.rpt")
        with open(drc_report) as handle:
            drc_lines = [line for line in handle if "violation type" in line.lower()]
        with open(args.route_check) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except (OSError, ValueError) as error:
        print(f"check_flow: can't read the flow's reports: {error}")
        return 2
    misses = Misses(known)

    # router
    if route is None:
        drc = len(drc_lines)
        print(f"info  the router's check of the whole database: {drc_report}")
    else:
        drc = route.get("detailedroute__route__drc_errors")
        misses.check(drc is not None, "the router's violation count is in its metrics")
    if drc is not None:
        misses.check(drc == 0, f"router DRC violations after detailed routing: {drc}", listable=True)
        misses.check(len(drc_lines) == drc, f"the router's report lists {len(drc_lines)} violations, as counted")

    # timing: the flow's final report loads the slow and fast corners in one session, where the port budgets'
    # reference register is chosen for both at once and the fast corner's port delays move with it; its figures
    # are shown, and the slack is judged at each corner in a session of its own, as sign-off times them
    for kind in ("setup", "hold"):
        slack = final.get(f"finish__timing__{kind}__ws")
        total = final.get(f"finish__timing__{kind}__tns")
        count = final.get(f"finish__timing__drv__{kind}_violation_count")
        misses.check(None not in (slack, total, count), f"worst {kind} slack, its total and count are in the final metrics")
        if None not in (slack, total, count):
            print(f"info  flow's report, both corners in one session: worst {kind} slack {slack * 1000:.1f} ps, "
                  f"total {total * 1000:.1f} ps, {count} endpoints violating (not judged)")
    found = {}
    for path in args.corner:
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:2] == ["CHECK", "corner"]:
                        if len(words) != 7:
                            raise ValueError(f"unparsed line in {path}: {line.strip()}")
                        found[(words[2], words[3])] = (float(words[4]), float(words[5]), int(words[6]))
        except (OSError, ValueError) as error:
            misses.check(False, f"corner timing log read: {error}")
    for corner in ("slow", "fast"):
        for kind in ("setup", "hold"):
            figures = found.get((corner, kind))
            misses.check(figures is not None, f"{kind} slack at the {corner} corner, in a session of its own, was read")
            if figures is not None:
                slack, total, count = figures
                misses.check(slack >= 0, f"{corner} corner alone: worst {kind} slack {slack * 1e12:.1f} ps, "
                             f"total {total * 1e12:.1f} ps, {count} endpoints violating", listable=True)

    # structure, from the router's session on the routed database
    misses.check("CHECK done" in lines, "the routed database was read and every structural check ran")
    sdc = section(lines, "sdc")
    misses.check(sdc is not None, "the constraints were read")
    if sdc is not None:
        unmatched = [line for line in sdc if "WARNING" in line or "ERROR" in line]
        misses.check(not unmatched, f"every constraint matches an object ({len(unmatched)} warnings)")
        for line in unmatched[:10]:
            print("      " + line)
    setup = section(lines, "setup")
    misses.check(setup is not None, "the timing setup was checked")
    if setup is not None:
        findings = [line for line in setup if line.strip()]
        misses.check(not findings, "no unconstrained endpoint, unclocked register or missing port delay")
        for line in findings[:10]:
            print("      " + line)
    placement = section(lines, "placement")
    misses.check(placement is not None, "the placement was checked")
    if placement is not None:
        findings = [line for line in placement if line.strip()]
        misses.check(not findings, "every cell placed legally")
        for line in findings[:10]:
            print("      " + line)
    macros = figure(lines, "macros")
    illegal = figure(lines, "illegal_macros")
    misses.check(macros is not None and macros > 0, f"macros found: {macros}")
    misses.check(illegal == 0, f"illegal macros: {illegal}")
    for line in lines:
        if line.startswith("illegal macro"):
            print("      " + line)
    supply = figure(lines, "unconnected_supply_pins")
    misses.check(supply == 0, f"supply pins on no net: {supply}")
    grids = [line.split()[2] for line in lines if re.match(r"CHECK grid \S+ begin$", line)]
    misses.check(len(grids) >= 2, f"supply nets checked: {' '.join(grids)}")
    for net in grids:
        text = section(lines, f"grid {net}")
        misses.check(text is not None and any("are connected" in line for line in text),
                     f"every shape of {net} is connected")
    unrouted = figure(lines, "unrouted_nets")
    misses.check(unrouted == 0, f"unrouted nets: {unrouted}")

    print(f"check_flow {args.level}: {misses.count} misses")
    return 1 if misses.count else 0


if __name__ == "__main__":
    sys.exit(main())
