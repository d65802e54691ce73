"""The L drawn into the block's abstract.

usage: lef_outline.py RAW_LEF DEF TECH_LEF OUT_LEF
"""

import sys

import klayout.db as db

from outline_geometry import (l_region, layer_spacings, microns, notch_edges, read_def_outline,
                              read_macro, rectangles, touching_segment)

DESIGN = "rxdsp"


def main(raw_lef, def_file, tech_lef, out_lef):
    units, bbox, _, notch = read_def_outline(def_file)
    outline = l_region(bbox, notch)
    spacings = layer_spacings(tech_lef, units)
    macro = read_macro(raw_lef, DESIGN, units)
    layers = []
    for layer, _ in macro.obstructions:
        if layer not in layers:
            layers.append(layer)

    # A pin on a notch edge is reached from the notch. Its end stays clear of
    # the obstruction by the layer's wide spacing, so that the top's wire can
    # land on it.
    cuts = {}
    for shapes in macro.pins.values():
        for layer, shape in shapes:
            for edge in notch_edges(bbox, notch):
                segment = touching_segment(shape, edge)
                if segment is not None:
                    clearance = spacings[layer]
                    cuts.setdefault(layer, db.Region()).insert(segment.enlarged(clearance, clearance))

    lines = ["  OBS", "    LAYER OVERLAP ;"]
    corner_list = []
    for polygon in outline.each_merged():
        for point in polygon.each_point_hull():
            corner_list.append(f"{microns(point.x, units)} {microns(point.y, units)}")
    lines.append("      POLYGON " + " ".join(corner_list) + " ;")
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(outline - cuts.get(layer, db.Region())):
            lines.append(f"      RECT {microns(box.left, units)} {microns(box.bottom, units)} "
                         f"{microns(box.right, units)} {microns(box.top, units)} ;")
    lines.append("  END")

    with open(raw_lef) as handle:
        text = handle.read().splitlines()
    start = text.index(f"MACRO {DESIGN}")
    obs = next(index for index in range(start, len(text)) if text[index].strip() == "OBS")
    end = next(index for index in range(obs, len(text)) if text[index].strip() == "END")
    header = [f"# L outline and obstructions from {sys.argv[0].split('/')[-1]}"]
    with open(out_lef, "w") as handle:
        handle.write("\n".join(header + text[:obs] + lines + text[end + 1:]) + "\n")

    cut_count = sum(len(list(region.each())) for region in cuts.values())
    print(f"lef_outline: notch {microns(notch.left, units)} {microns(notch.bottom, units)} "
          f"to {microns(notch.right, units)} {microns(notch.top, units)} um, "
          f"{len(layers)} layers cut to the L, {cut_count} pin openings")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
