#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser(description="design descriptions of the speed grade's copy: the top and the partition, with paths into the copy and the core clock's period")
parser.add_argument("--top", required=True, help="the copy's own design.json")
parser.add_argument("--partition", required=True, help="the partition's design description, with paths from the project's root")
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--period", required=True, type=float, help="clk_core's period in ns")
parser.add_argument("--bench-top", required=True, help="the speed grade's bench top, which replaces release 1.1's as the top")
parser.add_argument("--bench-file", action="append", required=True, help="a file of the speed grade's bench, from the project's root, read after release 1.1's bench files")
parser.add_argument("--bench-run", action="append", required=True, help="a run of the speed grade's bench, after release 1.1's runs")
parser.add_argument("--out-top", required=True)
parser.add_argument("--out-partition", required=True)
arguments = parser.parse_args()

copy_root = os.path.dirname(arguments.top)


def moved(path):
    if not os.path.exists(os.path.join(copy_root, path)):
        raise SystemExit(f"design_json: {path} is not in the copy")
    return os.path.join(arguments.prefix, path)


def retarget(design, bench_runs):
    design["files"] = [moved(path) for path in design["files"]]
    # release 1.1's bench files, its top among them, then the speed grade's
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]] + bench_files
    design["bench"]["top"] = arguments.bench_top
    design["bench"]["plusargs"] = bench_runs
    design["model"] = moved(design["model"])
    found = False
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = arguments.period
            clock["target_ns"] = arguments.period
            found = True
    if not found or design["clocks"][0]["port"] != "clk_core":
        # sign-off adds the first clock's period to every bench run
        raise SystemExit("design_json: clk_core must be the first clock")
    return design


def flow(design, level):
    design["flow"] = {"config": f"flow/{level}_175/config.mk", "sdc": [f"constraints/{level}_175.sdc"]}
    return design


for path in arguments.bench_file:
    if not os.path.isfile(path):
        raise SystemExit(f"design_json: {path} is missing")
bench_files = list(arguments.bench_file)

top = json.load(open(arguments.top))
partition = json.load(open(arguments.partition))
# both levels run release 1.1's runs in their order, test_hold among them, then the speed grade's own
runs = list(top["bench"]["plusargs"]) + list(arguments.bench_run)
if len(runs) != len(set(runs)):
    raise SystemExit("design_json: a run is named twice")
top = flow(retarget(top, runs), "acq_engine")
partition = flow(retarget(partition, runs), "acq_group")
for design, path in ((top, arguments.out_top), (partition, arguments.out_partition)):
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
