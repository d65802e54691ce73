#!/usr/bin/env python3
"""Deliberate test bug: scales the wire resistance and capacitance of one net
in a SPEF file in place, so that a clock branch behind it arrives late."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stretch_clock_net.py SPEF NET FACTOR")
    path, net, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as handle:
        lines = handle.readlines()

    # the net's index in the name map, if the file has one
    names = {net}
    for line in lines:
        match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
        if match and match.group(2) == net:
            names.add(f"*{match.group(1)}")
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    inside = False
    section = None
    scaled = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            inside = words[1] in names
            section = None
            if inside:
                words[2] = f"{float(words[2]) * factor:g}"
                lines[index] = " ".join(words) + "\n"
            continue
        if not inside:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            inside = False
        elif section in ("*CAP", "*RES") and words[0].isdigit():
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[index] = " ".join(words) + "\n"
            scaled += 1

    if scaled == 0:
        sys.exit(f"stretch_clock_net: no parasitics of net {net} in {path}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"stretch_clock_net: {scaled} values of {net} scaled by {factor:g} in {path}")


if __name__ == "__main__":
    main()
