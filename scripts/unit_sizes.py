#!/usr/bin/env python3
"""Cells and registers of each unit in the flat synthesized netlist of rxdsp.

Registers and instantiated cells keep their hierarchical names, so they are
counted by the unit that their name begins with. The other cells have
names of the synthesis tool's own, and each is counted with the unit whose
registers, macro pins or output ports it feeds through other such cells. A
cell that feeds more than one unit is counted as shared. The SRAM macros
are left out.

Usage: python3 scripts/unit_sizes.py NETLIST
"""

import collections
import re
import sys

# output pins of the sky130_fd_sc_hd cells and the SRAM macros
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "SUM", "COUT", "GCLK"}
OUTPUT_PREFIXES = ("dout0", "dout1")

# unit groups of the implementation plan's size table, by instance prefix
GROUPS = [
    ("capture", r"u_capture_unit|u_capture\[\d\]"),
    ("sequencer", r"u_sequencer"),
    ("lanes", r"u_lane\[\d\]"),
    ("dump buffer", r"u_dump"),
    ("table port", r"u_table_port|u_error_table\[\d\]|u_phase_table"),
    ("error-term stage", r"u_error"),
    ("phase stage", r"u_phase"),
    ("result FIFO", r"u_result_fifo"),
    ("core registers", r"u_core_regs"),
    ("host port, crossings, clock mux",
     r"u_host|u_clock_mux|u_host_test_mux|u_\w*reset\w*|u_side_sync"),
]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def unit_of(name):
    match = re.match(r"(u_[A-Za-z_]+(?:\[\d+\])?)", name)
    return match.group(1) if match else None


def group_of(unit):
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, unit):
            return group
    raise SystemExit(f"unit {unit} belongs to no group")


def main(argv):
    if len(argv) != 2:
        raise SystemExit(__doc__)
    text = open(argv[1]).read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, port = match.groups()
        if high is None:
            outputs.add(port)
        else:
            for bit in range(int(low), int(high) + 1):
                outputs.add(f"{port}[{bit}]")

    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.replace("\\", "").strip()
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES):
                drives[name].append(net)
            else:
                loads[net].append(name)
    if not cells:
        raise SystemExit(f"no cells read from {argv[1]}")

    named = {name: unit_of(name) for name in cells if unit_of(name)}
    memo = {}

    def reached(name):
        """Units that a cell of the tool's own naming feeds."""
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        units = set()
        for net in drives[name]:
            if net in outputs:
                units.add("ports")
            for load in loads[net]:
                if load in named:
                    units.add(named[load])
                else:
                    units |= reached(load)
        memo[name] = frozenset(units)
        return memo[name]

    counts = collections.Counter()
    registers = collections.Counter()
    for name, master in cells.items():
        if "sram" in master:
            continue
        if name in named:
            group = group_of(named[name])
            if re.search(r"__(s?df|s?edf|dl[xr])", master):
                registers[group] += 1
        else:
            units = reached(name) - {"ports"} or reached(name)
            groups = {group_of(unit) for unit in units if unit != "ports"}
            group = groups.pop() if len(groups) == 1 else ("ports" if units == {"ports"} else "shared")
        counts[group] += 1

    print(f"{'unit':34s} {'cells':>7s} {'registers':>9s}")
    for group, _ in GROUPS + [("shared", ""), ("ports", "")]:
        if counts[group] or registers[group]:
            print(f"{group:34s} {counts[group]:7d} {registers[group]:9d}")
    print(f"{'total':34s} {sum(counts.values()):7d} {sum(registers.values()):9d}")


if __name__ == "__main__":
    main(sys.argv)
