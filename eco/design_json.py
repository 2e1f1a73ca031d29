#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser(description="design description of the patched copy, with paths into the copy")
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--bench-top", help="a bench top that replaces the patched bench's top")
parser.add_argument("--bench-file", action="append", default=[], help="a bench file, from the project's root, read after the patched bench's files")
parser.add_argument("--bench-run", action="append", default=[], help="a run, after the patched bench's runs")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))


def moved(path):
    if not os.path.exists(os.path.join(os.path.dirname(arguments.design), path)):
        raise SystemExit(f"design_json: {path} is not in the copy")
    return os.path.join(arguments.prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for path in arguments.bench_file:
    if not os.path.isfile(path):
        raise SystemExit(f"design_json: {path} is missing")
    design["bench"]["files"].append(path)
if arguments.bench_top:
    design["bench"]["top"] = arguments.bench_top
runs = design["bench"]["plusargs"] + arguments.bench_run
if len(runs) != len(set(runs)):
    raise SystemExit("design_json: a run is named twice")
design["bench"]["plusargs"] = runs
design["model"] = moved(design["model"])
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
