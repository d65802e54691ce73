"""No shape of the block's GDS in the notch, on any layer and at any depth.

usage: check_gds_notch.py GDS DEF
"""

import sys

import klayout.db as db

from outline_geometry import read_def_outline

DESIGN = "rxdsp"


def main(gds, def_file):
    units, _, _, notch = read_def_outline(def_file, macro_origin=False)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(DESIGN)
    if top is None:
        print(f"check_gds_notch: FAIL, no cell {DESIGN} in {gds}")
        return 1

    # DEF coordinates in the layout's units
    scale = 1.0 / (layout.dbu * units)
    notch = db.Box(round(notch.left * scale), round(notch.bottom * scale),
                   round(notch.right * scale), round(notch.top * scale))
    inner = notch.enlarged(-1, -1)
    notch_region = db.Region(notch)
    um = lambda value: f"{value * layout.dbu:.3f}"
    print(f"check_gds_notch: notch ({um(notch.left)} {um(notch.bottom)}) to "
          f"({um(notch.right)} {um(notch.top)}) um in {gds}")

    failures = 0
    layers = 0
    for layer in layout.layer_indexes():
        layers += 1
        shapes = db.Region()
        found = []
        labels = 0
        iterator = top.begin_shapes_rec_overlapping(layer, notch)
        while not iterator.at_end():
            shape = iterator.shape()
            transform = iterator.trans()
            if shape.is_text():
                point = transform * shape.text.trans.disp.to_p()
                if inner.contains(point):
                    labels += 1
                    found.append((iterator.cell().name, f"label {shape.text.string}"))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                polygon = shape.polygon.transformed(transform)
                if not (db.Region(polygon) & notch_region).is_empty():
                    shapes.insert(polygon)
                    found.append((iterator.cell().name, str(polygon.bbox())))
            else:
                found.append((iterator.cell().name, f"unread shape {shape}"))
            iterator.next()
        if found:
            failures += 1
            area = (shapes & notch_region).area() * layout.dbu * layout.dbu
            examples = "; ".join(f"{cell} {what}" for cell, what in found[:3])
            print(f"check_gds_notch layer {layout.get_info(layer)}: FAIL, {len(found)} shapes "
                  f"({labels} labels), {area:.1f} um2 in the notch, such as {examples}")

    print(f"check_gds_notch: {layers} layers read, {failures} with shapes in the notch")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
