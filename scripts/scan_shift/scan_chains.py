#!/usr/bin/env python3
"""Scan chain lengths traced through a flat netlist from scan_in to scan_out."""

import argparse
import re
import sys

CHAINS = 6

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)

SCAN_FLOP = re.compile(r"__s(edf|df)")
FLOP = re.compile(r"__(s?e?df\w+)$")
SPARE = re.compile(r"\\?spare_")
LATCH = re.compile(r"__dl(x|r)")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_")
AND_GATE = re.compile(r"__and2_")


class ChainError(Exception):
    pass


def net_name(token):
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        for cell, name, body in INSTANCE.findall(text):
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                if not net:
                    continue
                net = net_name(net)
                self.pins[name][pin] = net
                self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.aliases.setdefault(net_name(source), []).append(net_name(target))
        if not self.cells:
            raise ChainError("no kit cell instances in the netlist")

    def fanout(self, net, test_mode):
        """Nets one buffer, inverter or test_mode gate on from net, each with inversion and gating."""
        reached = [(alias, False, False) for alias in self.aliases.get(net, [])]
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            pins = self.pins[name]
            if BUFFER.search(cell) and pin == "A" and "X" in pins:
                reached.append((pins["X"], False, False))
            elif INVERTER.search(cell) and pin == "A" and "Y" in pins:
                reached.append((pins["Y"], True, False))
            elif AND_GATE.search(cell) and pin in ("A", "B") and "X" in pins:
                other = pins.get("B" if pin == "A" else "A")
                if other in test_mode:
                    reached.append((pins["X"], False, True))
        return reached

    def copies(self, net):
        """The net and every net that buffers and pairs of inverters drive from it."""
        seen = {(net, False)}
        frontier = [(net, False)]
        while frontier:
            current, parity = frontier.pop()
            for reached, inverted, _ in self.fanout(current, set()):
                state = (reached, parity ^ inverted)
                if state not in seen:
                    seen.add(state)
                    frontier.append(state)
        return {name for name, parity in seen if not parity}


def trace(netlist, chain, test_mode):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.loads and start not in netlist.aliases:
        raise ChainError(f"chain {chain}: {start} drives nothing")

    flops = []
    lockups = 0
    buffers = 0
    inverted = False
    gated = False
    net = start
    visited = set()
    while True:
        # next element behind buffers, inverters and the scan_out gate
        found = []
        frontier = [(net, inverted, 0, False)]
        seen = {net}
        while frontier:
            current, parity, depth, through_gate = frontier.pop()
            if current == end:
                found.append(("out", None, parity, depth, through_gate))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", name, parity, depth, through_gate))
                elif LATCH.search(cell) and pin == "D" and "clkp" not in cell:
                    found.append(("latch", name, parity, depth, through_gate))
            for reached, flips, gate in netlist.fanout(current, test_mode):
                if reached not in seen:
                    seen.add(reached)
                    frontier.append((reached, parity ^ flips, depth + 1, through_gate or gate))
        if not found:
            raise ChainError(f"chain {chain}: stops at net {net} after {len(flops)} flops")
        scan_elements = [item for item in found if item[0] in ("flop", "out")]
        if len(scan_elements) > 1 or (not scan_elements and len(found) > 1):
            names = ", ".join(item[1] or "scan_out" for item in found[:4])
            raise ChainError(f"chain {chain}: {len(found)} ways on from net {net} ({names})")
        kind, name, inverted, depth, through_gate = scan_elements[0] if scan_elements else found[0]
        if kind == "out":
            gated = through_gate
            buffers += depth - int(gated)
            break
        buffers += depth
        if name in visited:
            raise ChainError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        if kind == "flop":
            flops.append(name)
        else:
            lockups += 1
        net = netlist.pins[name].get("Q")
        if net is None:
            raise ChainError(f"chain {chain}: {name} has no Q connection")
    return {
        "chain": chain,
        "length": len(flops),
        "lockups": lockups,
        "buffers": buffers,
        "inverted": int(inverted),
        "gated": int(gated),
        "first": flops[0].lstrip("\\") if flops else "-",
        "last": flops[-1].lstrip("\\") if flops else "-",
    }


def flow_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+flops\s+(\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flow-chains", help="the flow's chain report, compared with the trace")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
        # Spare flops are scan flops in no chain, so they are counted apart.
        spares = {}
        for name, cell in netlist.cells.items():
            match = FLOP.search(cell)
            if match and SPARE.match(name):
                spares[match.group(1)] = spares.get(match.group(1), 0) + 1
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(spares.items()))
        print(f"scan_chains: spare flops set aside: {kinds or 0}")

        test_mode = netlist.copies("test_mode")
        chains = [trace(netlist, chain, test_mode) for chain in range(CHAINS)]
        scan_flops = sum(
            1 for name, cell in netlist.cells.items() if SCAN_FLOP.search(cell) and not SPARE.match(name)
        )
        stitched = sum(chain["length"] for chain in chains)
        if stitched != scan_flops:
            raise ChainError(f"the chains hold {stitched} of {scan_flops} scan flops")
        if args.flow_chains:
            expected = flow_lengths(args.flow_chains)
            for chain in chains:
                if expected.get(chain["chain"]) != chain["length"]:
                    raise ChainError(
                        f"chain {chain['chain']}: traced {chain['length']} flops, "
                        f"the flow reports {expected.get(chain['chain'])}"
                    )
    except (OSError, ChainError) as error:
        print(f"scan_chains: {error}")
        return 1

    with open(args.output, "w") as handle:
        for chain in chains:
            line = " ".join(f"{key} {value}" for key, value in chain.items())
            handle.write(line + "\n")
            print(f"scan_chains: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
