"""The L as the outline of the merged GDS, in place of the die's square.

usage: gds_outline.py GDS DEF
"""

import sys

import klayout.db as db

from outline_geometry import l_region, read_def_outline

DESIGN = "rxdsp"
PR_BOUNDARY = (235, 4)


def main(gds, def_file):
    units, bbox, _, notch = read_def_outline(def_file, macro_origin=False)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(DESIGN)
    scale = 1.0 / (layout.dbu * units)
    outline = l_region(bbox, notch).transformed(db.ICplxTrans(scale))
    shapes = top.shapes(layout.layer(*PR_BOUNDARY))
    replaced = shapes.size()
    shapes.clear()
    shapes.insert(outline)
    layout.write(gds)
    print(f"gds_outline: {replaced} outline shapes on {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} "
          f"replaced by the L, {outline.bbox()}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
