#!/usr/bin/env python3
"""Hierarchical names of the flops that the reset race bench watches, as Verilog macros."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLOP = re.compile(r"__[a-z]*df[a-z]*_\d+$")

SINGLE = {
    "PROBE_REQUEST_FIRST": r"u_core_regs\.u_sync_request\.stage1_q",
    "PROBE_PERFORM": r"u_core_regs\.perform_q",
    "PROBE_POINT_OPEN": r"u_sequencer\.point_open",
    "PROBE_READ_EN": r"u_sequencer\.read_en",
    "PROBE_HOST_ACK": r"u_host\.ack_q",
}

# macro, name with the bit index as {}, width
VECTOR = {
    "PROBE_POINT_COUNT": (r"u_host\.point_count_q\[{}\]", 16),
    "PROBE_RESERVED": (r"u_sequencer\.reserved\[{}\]", 6),
}

# The toggle's last synchronizer stage feeds the count, whatever the number of stages.
STAGES = re.compile(r"^u_host\.u_sync_point_done\.stage(\d)_q(\$|$)")


def reference(name):
    if name.startswith("\\"):
        return f"dut.{name} .Q"
    return f"dut.{name}.Q"


def find(flops, pattern, macro):
    name_pattern = re.compile(f"^{pattern}(\\$|$)")
    found = [name for bare, name in flops if name_pattern.search(bare)]
    if len(found) != 1:
        sys.exit(f"race_probes: {len(found)} flops for {macro} ({pattern}), need one")
    return found[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: race_probes.py NETLIST OUTPUT.svh")
    netlist, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()
    flops = [(name.lstrip("\\"), name) for cell, name in INSTANCE.findall(text) if FLOP.search(cell)]
    if not flops:
        sys.exit(f"race_probes: no flops in {netlist}")

    lines = []
    for macro, pattern in SINGLE.items():
        name = find(flops, pattern, macro)
        lines.append(f"`define {macro} {reference(name)}\n")
        print(f"race_probes: {macro} = {name}")

    for macro, (pattern, width) in VECTOR.items():
        bits = [reference(find(flops, pattern.format(bit), macro)) for bit in reversed(range(width))]
        lines.append(f"`define {macro} {{{', '.join(bits)}}}\n")
        print(f"race_probes: {macro} = {width} flops of {pattern.format('i')}")

    stages = sorted((int(match.group(1)), name) for bare, name in flops if (match := STAGES.search(bare)))
    if not stages or [number for number, _ in stages] != list(range(1, len(stages) + 1)):
        sys.exit(f"race_probes: the point-done synchronizer's stages are {[number for number, _ in stages]}")
    lines.append(f"`define PROBE_TOGGLE_SYNCED {reference(stages[-1][1])}\n")
    print(f"race_probes: PROBE_TOGGLE_SYNCED = {stages[-1][1]} (stage {stages[-1][0]} of {len(stages)})")

    with open(output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
