#!/usr/bin/env python3
"""Fails when any shape of the layout lies in the L's notch, which belongs to the neighbouring block."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: notch_clear.py LAYOUT.gds OUTLINE.txt")
    gds, outline = sys.argv[1:]
    with open(outline) as file:
        fields = file.read().split()
    if len(fields) != 4:
        sys.exit(f"{outline}: expected width, height, notch x and notch y in um, found {fields}")
    width, height, notch_x, notch_y = (float(field) for field in fields)

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # Shapes that only touch the notch's edges belong to the L
    notch = db.Region(db.Box(round(notch_x / dbu) + 1, round(notch_y / dbu) + 1,
                             round(width / dbu) - 1, round(height / dbu) - 1))
    total = 0
    for index in layout.layer_indexes():
        inside = db.Region(top.begin_shapes_rec(index)) & notch
        if not inside.is_empty():
            print(f"layer {layout.get_info(index)}: {inside.count()} shapes in the notch, within {inside.bbox()}")
            total += inside.count()
    print(f"notch from ({notch_x}, {notch_y}) to ({width}, {height}) um: {total} shapes")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
