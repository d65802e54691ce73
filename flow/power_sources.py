#!/usr/bin/env python3
"""Print the supply pins of a floorplan DEF as sign-off's [power] sources."""

import argparse
import re
import sys


def supply_points(def_text, net):
    """Placed pin origins of a special net, in um, in the order of the DEF."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M).group(1)
    points = []
    for pin in re.split(r"\n\s*- ", pins):
        if not re.match(rf"{net} \+ NET {net} ", pin.strip()):
            continue
        for layer, x, y in re.findall(r"\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin, re.S):
            points.append((layer, int(x) / units, int(y) / units))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()

    print("# printed by flow/power_sources.py from the floorplan DEF")
    for net in ("VPWR", "VGND"):
        points = sorted(set(supply_points(text, net)), key=lambda point: (point[1], point[2]))
        if not points:
            sys.exit(f"power_sources: no pin of {net} in {args.def_file}")
        entries = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points]
        print(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            print("  " + ", ".join(entries[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
