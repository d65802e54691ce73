"""The block's LEF against the L of its routed DEF.

usage: check_lef_notch.py LEF DEF TECH_LEF
"""

import sys

import klayout.db as db

from outline_geometry import (l_region, layer_spacings, microns, notch_edges, read_def_outline,
                              read_macro, routing_layers, touching_segment)

DESIGN = "rxdsp"

# A pin with a shape this close to a notch edge belongs to that edge, unless
# the shape lies on the die's outer edge, as supply pins near the notch's
# ends do.
EDGE_BAND_UM = 5.0

failures = 0


def report(name, passed, detail):
    global failures
    print(f"check_lef_notch {name}: {'pass' if passed else 'FAIL'}, {detail}")
    if not passed:
        failures += 1


def area_um2(region, units):
    return region.area() / units / units


def main(lef, def_file, tech_lef):
    units, bbox, _, notch = read_def_outline(def_file)
    outline = l_region(bbox, notch)
    notch_region = db.Region(notch)
    spacings = layer_spacings(tech_lef, units)
    macro = read_macro(lef, DESIGN, units)
    um = lambda value: microns(value, units)
    print(f"check_lef_notch: notch ({um(notch.left)} {um(notch.bottom)}) to "
          f"({um(notch.right)} {um(notch.top)}) um, from {def_file}")

    # size and outline
    size_ok = macro.size == (bbox.width(), bbox.height())
    report("size", size_ok, f"SIZE {um(macro.size[0])} by {um(macro.size[1])} um")
    overlap = db.Region([shape for layer, shape in macro.obstructions if layer == "OVERLAP"])
    difference = overlap ^ outline
    report("outline", not overlap.is_empty() and difference.is_empty(),
           f"OVERLAP {area_um2(overlap, units):.1f} um2 against the L's {area_um2(outline, units):.1f} um2, "
           f"{area_um2(difference, units):.1f} um2 differ")

    # obstructions: none in the notch, the L covered on every routing layer
    by_layer = {}
    for layer, shape in macro.obstructions:
        if layer != "OVERLAP":
            by_layer.setdefault(layer, db.Region()).insert(shape)
    intruding = []
    for layer, region in by_layer.items():
        inside = region & notch_region
        outside = region - db.Region(bbox)
        if not inside.is_empty() or not outside.is_empty():
            intruding.append(f"{layer} {area_um2(inside, units) + area_um2(outside, units):.1f} um2")
    report("obstructions", not intruding,
           f"{len(by_layer)} layers, outside the L: {', '.join(intruding) or 'none'}")

    # notch-edge pins: on the boundary, clear of the obstructions at their end
    band = round(EDGE_BAND_UM * units)
    in_notch = []
    edge_pins = {}
    for pin, shapes in sorted(macro.pins.items()):
        for layer, shape in shapes:
            if not (db.Region(shape) & notch_region).is_empty():
                in_notch.append(pin)
            box = shape.bbox()
            if box.left == bbox.left or box.right == bbox.right or box.bottom == bbox.bottom or box.top == bbox.top:
                continue
            for edge in notch_edges(bbox, notch):
                if box.enlarged(band, band).touches(edge):
                    edge_pins.setdefault(pin, []).append((layer, shape, edge))
    report("pins in notch", not in_notch, f"{len(in_notch)} pins with a shape in the notch {sorted(set(in_notch))}")

    apart = []
    closed = []
    for pin, items in sorted(edge_pins.items()):
        segments = [(layer, touching_segment(shape, edge)) for layer, shape, edge in items]
        segments = [(layer, segment) for layer, segment in segments if segment is not None]
        if not segments:
            apart.append(pin)
            continue
        for layer, segment in segments:
            opening = db.Region(segment.enlarged(spacings[layer], spacings[layer])) - notch_region
            if not (opening & by_layer.get(layer, db.Region())).is_empty():
                closed.append(pin)
    report("notch pins on the boundary", edge_pins and not apart,
           f"{len(edge_pins)} pins within {EDGE_BAND_UM:g} um of a notch edge, {len(apart)} apart from it"
           f"{' ' + str(apart[:4]) if apart else ''}")
    report("notch pins reached", edge_pins and not closed and not apart,
           f"{len(edge_pins) - len(apart) - len(closed)} with no obstruction within the layer's wide spacing "
           f"of their end, {len(closed)} closed{' ' + str(closed[:4]) if closed else ''}")

    # every routing layer blocked over the L but for those openings
    allowed = db.Region()
    for pin, items in edge_pins.items():
        for layer, shape, edge in items:
            segment = touching_segment(shape, edge)
            if segment is not None:
                allowed.insert(segment.enlarged(spacings[layer], spacings[layer]))
    uncovered = []
    for layer in routing_layers(tech_lef):
        gap = outline - by_layer.get(layer, db.Region()) - allowed
        if not gap.is_empty():
            uncovered.append(f"{layer} {area_um2(gap, units):.1f} um2")
    report("cover", not uncovered, f"routing layers open inside the L: {', '.join(uncovered) or 'none'}")

    print(f"check_lef_notch: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
