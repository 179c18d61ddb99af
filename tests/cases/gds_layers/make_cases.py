#!/usr/bin/env python3
"""Small GDS files for scripts/gds_layers.py: a reference, the same flattened, one M6 wire moved, a foreign layer."""

import sys
from pathlib import Path

import klayout.db as db

DBU = 0.00025


def um(value):
    return int(round(value / DBU))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


def build(m6_shift=0.0, foreign_layer=False):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("oxeye_lsr")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")

    cell.shapes(layout.layer(7, 0)).insert(box(0.081, 0.0, 0.097, 0.27))
    cell.shapes(layout.layer(11, 0)).insert(box(0.02, 0.05, 0.2, 0.22))
    cell.shapes(layout.layer(18, 0)).insert(box(0.08, 0.12, 0.098, 0.138))
    cell.shapes(layout.layer(19, 0)).insert(box(0.07, 0.02, 0.106, 0.25))
    for column in range(6):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(um(2.0 + 5.0 * column), um(3.0)))))

    top.shapes(layout.layer(235, 0)).insert(box(0.0, 0.0, 40.0, 20.0))
    top.shapes(layout.layer(20, 0)).insert(box(2.0, 3.1, 28.0, 3.118))
    top.shapes(layout.layer(21, 0)).insert(box(2.079, 3.1, 2.097, 3.118))
    top.shapes(layout.layer(60, 0)).insert(box(5.0, 12.0 + m6_shift, 25.0, 12.032 + m6_shift))
    top.shapes(layout.layer(60, 0)).insert(box(1.0, 16.0, 39.0, 16.032))
    top.shapes(layout.layer(60, 251)).insert(box(0.0, 16.0, 0.064, 16.032))
    top.shapes(layout.layer(60, 2)).insert(db.Text("pt_in[0]", db.Trans(db.Point(um(0.032), um(16.016)))))
    if foreign_layer:
        top.shapes(layout.layer(63, 0)).insert(box(10.0, 10.0, 11.0, 11.0))
    return layout, top


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    layout, _ = build()
    layout.write(str(folder / "reference.gds"))

    layout, top = build()
    top.flatten(-1, True)
    layout.write(str(folder / "flattened.gds"))

    layout, _ = build(m6_shift=0.064)
    layout.write(str(folder / "moved_m6.gds"))

    layout, _ = build(foreign_layer=True)
    layout.write(str(folder / "foreign_layer.gds"))

    (folder / "truncated.gds").write_bytes((folder / "reference.gds").read_bytes()[:300])
    print(f"make_cases: reference, flattened, moved_m6, foreign_layer and truncated GDS in {folder}")


if __name__ == "__main__":
    main()
