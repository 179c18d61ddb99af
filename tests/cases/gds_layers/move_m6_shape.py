#!/usr/bin/env python3
"""Bad input for the tape-out reference: a copy of a final GDS with one M6 shape of the top cell one track higher."""

import sys

import klayout.db as db

M6 = (60, 0)
TRACK_UM = 0.064


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(*M6))
    moved = next((shape for shape in shapes.each() if shape.is_box()), None)
    if moved is None:
        sys.exit(f"move_m6_shape: no M6 box in the top cell of {source}")
    before = moved.dbox
    moved.transform(db.DTrans(0, TRACK_UM))
    print(f"move_m6_shape: M6 box {before} moved up by {TRACK_UM} um")
    layout.write(target)


if __name__ == "__main__":
    main()
