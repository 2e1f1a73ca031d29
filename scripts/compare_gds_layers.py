#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as kdb


def fail(message):
    print(f"compare_gds_layers: {message}", flush=True)
    sys.exit(2)


def layer_names(path):
    names = {}
    text = open(path, errors="replace").read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    return names


def read(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops[:4])}), name one with --top")
        top = tops[0]
    return layout, top


def layer_list(layouts):
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return sorted(keys)


def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty() and next(cell.shapes(index).each(kdb.Shapes.STexts), None):
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
    return found


def texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Texts()
    return kdb.Texts(top.begin_shapes_rec(index))


def text_difference(layouts, key):
    # flat texts are compared by an order-free sum of hashes first, and counted one by one only where the
    # sums differ, to keep the millions of cell pin labels out of Python sets
    sums = []
    for layout, top in layouts:
        total = 0
        for text in texts(layout, top, key).each():
            total += hash((text.string, text.x, text.y))
        sums.append(total)
    if sums[0] == sums[1]:
        return 0
    counts = []
    for layout, top in layouts:
        counts.append(Counter((text.string, text.x, text.y) for text in texts(layout, top, key).each()))
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


def compare(layouts, keys, threads, tile):
    # one tiled pass over every layer of both files; each tile's XOR is clipped to the tile, so the pieces
    # add up to the whole XOR and merge back into whole regions afterwards
    processor = kdb.TilingProcessor()
    processor.dbu = layouts[0][0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number, key in enumerate(keys):
        for name, (layout, top) in (("a", layouts[0]), ("b", layouts[1])):
            # a layer missing from one file is an empty layer there
            index = layout.layer(kdb.LayerInfo(*key))
            processor.input(f"{name}{number}", top.begin_shapes_rec(index))
        results[key] = kdb.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("compare_gds_layers")
    return {key: region.merged() for key, region in results.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", metavar="A.gds")
    parser.add_argument("second", metavar="B.gds")
    parser.add_argument("--top", help="top cell, the same name in both files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=125.0, help="tile edge in um")
    parser.add_argument("--expect-changed", default=None, metavar="L/D,...")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()

    started = time.time()
    expected = set()
    if args.expect_changed is not None:
        for item in filter(None, args.expect_changed.split(",")):
            match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", item)
            if not match:
                fail(f"--expect-changed: {item!r} is not LAYER/DATATYPE")
            expected.add((int(match.group(1)), int(match.group(2))))
    if not os.path.exists(args.lyp):
        fail(f"no layer properties file {args.lyp}")
    names = layer_names(args.lyp)
    for path in (args.first, args.second):
        if not os.path.exists(path):
            fail(f"no file {path}")

    layouts = [read(path, args.top) for path in (args.first, args.second)]
    if layouts[0][0].dbu != layouts[1][0].dbu:
        fail(f"database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu} um")
    read_time = time.time() - started
    keys = layer_list(layouts)
    if not keys:
        fail("no layers in either file")
    print(f"compare_gds_layers: {args.first} ({layouts[0][1].name}) against {args.second} ({layouts[1][1].name}), "
          f"{len(keys)} layers, {args.threads} threads, tiles of {args.tile:g} um, read in {read_time:.0f} s",
          flush=True)

    xor_started = time.time()
    regions = compare(layouts, keys, args.threads, args.tile)
    xor_time = time.time() - xor_started
    dbu = layouts[0][0].dbu
    with_texts = text_layers(layouts[0][0]) | text_layers(layouts[1][0])
    changed = []
    print(f"{'layer':<8} {'name':<22} {'result':<10} {'XOR area (um2)':>15} {'regions':>8} {'texts':>7}")
    for key in keys:
        region = regions[key]
        text_count = text_difference(layouts, key) if key in with_texts else 0
        differs = not region.is_empty() or text_count > 0
        if differs:
            changed.append(key)
        label = f"{key[0]}/{key[1]}"
        print(f"{label:<8} {names.get(key, ''):<22} {'differs' if differs else 'identical':<10} "
              f"{region.area() * dbu * dbu:>15.3f} {region.count():>8} {text_count:>7}", flush=True)

    summary = (f"{len(keys)} layers, {len(changed)} differ"
               + (f" ({', '.join(f'{k[0]}/{k[1]}' for k in changed)})" if changed else "")
               + f", {time.time() - started:.0f} s with {xor_time:.0f} s of XOR")
    if args.expect_changed is None:
        print(f"compare_gds_layers: {summary}")
        return
    unexpected = [key for key in changed if key not in expected]
    unchanged = [key for key in sorted(expected) if key not in changed]
    if unexpected or unchanged:
        print(f"compare_gds_layers: FAIL, {summary}"
              + (f"; not expected to change: {', '.join(f'{k[0]}/{k[1]}' for k in unexpected)}" if unexpected else "")
              + (f"; expected to change but identical: {', '.join(f'{k[0]}/{k[1]}' for k in unchanged)}"
                 if unchanged else ""))
        sys.exit(1)
    print(f"compare_gds_layers: PASS, {summary}, as expected")


if __name__ == "__main__":
    # exit 1 is kept for a comparison against --expect-changed, so a run that stops exits 2
    try:
        main()
    except (Exception, KeyboardInterrupt) as error:
        fail(f"stopped: {type(error).__name__}: {error}")
