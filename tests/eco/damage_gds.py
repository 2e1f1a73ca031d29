#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="copy a GDS with one Metal2 rectangle added and one Via1 cut "
                                     "removed from the top cell")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--via-cell", default="VIA_Via1_YY")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)

    # the first via of the top loses its cut and keeps both metal pads, drawn flat in the top cell
    instance = next(instance for instance in top.each_inst() if instance.cell.name == args.via_cell)
    for layer in (metal1, metal2):
        for shape in instance.cell.shapes(layer).each():
            top.shapes(layer).insert(shape.polygon.transformed(instance.cplx_trans))
    cuts = instance.cell.shapes(via1).size()
    where = instance.dcplx_trans.disp
    instance.delete()
    print(f"damage_gds: the Via1 cut of {args.via_cell} at ({where.x:.3f}, {where.y:.3f}) um removed ({cuts} shapes "
          "in the via cell), its Metal1 and Metal2 pads kept")

    box = db.DBox(100.0, 100.0, 102.0, 100.4)
    top.shapes(metal2).insert(box)
    print(f"damage_gds: Metal2 rectangle {box} um added")
    layout.write(args.out)


if __name__ == "__main__":
    main()
