#!/usr/bin/env python3
"""Hierarchical names of clk_core and CLK_SEL in a flat rxdsp netlist, as Verilog macros."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# instance name, cell name, output pin
PROBES = {
    "PROBE_CLK_CORE": (re.compile(r"^u_clock_mux\.u_or$"), re.compile(r"__nand2_"), "Y"),
    "PROBE_CLK_SEL": (re.compile(r"^u_host\.clk_sel_q(\$|$)"), re.compile(r"__s?df"), "Q"),
}


def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_probes.py NETLIST OUTPUT.svh")
    netlist, output = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    lines = []
    for macro, (name_pattern, cell_pattern, pin) in PROBES.items():
        found = [
            (cell, name)
            for cell, name in INSTANCE.findall(text)
            if name_pattern.search(name.lstrip("\\")) and cell_pattern.search(cell)
        ]
        if len(found) != 1:
            sys.exit(f"netlist_probes: {len(found)} instances for {macro} in {netlist}, need one")
        cell, name = found[0]
        lines.append(f"`define {macro} {reference(name, pin)}\n")
        print(f"netlist_probes: {macro} = {cell} {name} pin {pin}")

    with open(output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
