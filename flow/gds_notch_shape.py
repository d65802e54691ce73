"""Copy of a GDS with one met1 square in the middle of the notch.

usage: gds_notch_shape.py GDS DEF OUT_GDS
"""

import sys

import klayout.db as db

from outline_geometry import read_def_outline

DESIGN = "rxdsp"
MET1 = (68, 20)


def main(gds, def_file, out_gds):
    units, _, _, notch = read_def_outline(def_file, macro_origin=False)
    layout = db.Layout()
    layout.read(gds)
    scale = 1.0 / (layout.dbu * units)
    centre = notch.center()
    half = round(5.0 / layout.dbu)
    x, y = round(centre.x * scale), round(centre.y * scale)
    square = db.Box(x - half, y - half, x + half, y + half)
    layer = layout.layer(*MET1)
    layout.cell(DESIGN).shapes(layer).insert(square)
    layout.write(out_gds)
    print(f"gds_notch_shape: met1 {MET1[0]}/{MET1[1]} square {square} added, {out_gds}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
