#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="copy a merged GDS with one partition and the TopMetal2 fill removed")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--partition", default="acq_group")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    instance = next(instance for instance in top.each_inst() if instance.cell.name == args.partition)
    print(f"damage_gds: {args.partition} at {instance.trans.disp} removed")
    instance.delete()

    fill = layout.find_layer(134, 22)
    removed = 0
    for cell in layout.each_cell():
        removed += cell.shapes(fill).size()
        cell.shapes(fill).clear()
    print(f"damage_gds: {removed} TopMetal2 fill shapes removed")
    layout.write(args.out)


if __name__ == "__main__":
    main()
