#!/usr/bin/env python3
"""Sign-off power of rxdsp by class of cell and by unit, for one run or two side by side."""

import argparse
import collections
import json
import os
import re
import shutil
import sys
import tempfile
import textwrap
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOLERANCE = 0.001

CLASSES = ["tree", "clock gates", "mux chain", "flops", "hold buffers", "repair buffers",
           "logic", "spares", "SRAMs", "physical"]

CLOCK_PORTS = ("clk_sa", "clk_sb", "clk_scan", "clk_host")
TEST_MUX_PREFIXES = ("u_clock_mux.u_test_mux_", "u_host_test_mux.")
TREE_ROOTS = {"u_clock_mux.u_or": "clk_core", "u_host_test_mux.u_output": "host clock"}
TABLE_SRAMS = ("u_error_table[0].u_buffer.u_macro", "u_error_table[1].u_buffer.u_macro",
               "u_phase_table.u_macro")

PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode|lpflow_decapkapwr)_\d+$")
TIE_CELL = re.compile(r"__conb_\d+$")
SYNTHESIZED_NAME = re.compile(r"_\d+_$")
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(
    r"(rebuffer|split|wire|max_length|load_slew|max_cap|input|output|antload|antbuf|"
    r"read_buffer|macro_input)\d*$")
ANTENNA_LOAD_NAME = re.compile(r"antload\d+$")
RESTRUCTURED_NAME = re.compile(r"(remap|clone)\d+$")
SCAN_NAME = re.compile(r"scan_(lockup|out_gate)_[\d_]+$")

# units by the first part of the instance name
UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", "lane 4", "capture", "dump buffer",
              "sequencer", "error stage", "phase stage", "tables", "result FIFO",
              "host and registers", "clock mux", "resets", "scan", "lanes, shared", "clock tree",
              "spares", "shared logic", "flow", "physical"]
UNIT_OF_TOP = {
    "u_capture_unit": "capture",
    "u_dump": "dump buffer",
    "u_sequencer": "sequencer",
    "u_error": "error stage",
    "u_phase": "phase stage",
    "u_table_port": "tables",
    "u_phase_table": "tables",
    "u_result_fifo": "result FIFO",
    "u_host": "host and registers",
    "u_core_regs": "host and registers",
    "u_side_sync": "host and registers",
    "u_clock_mux": "clock mux",
    "u_host_test_mux": "clock mux",
    "u_core_reset": "resets",
    "u_host_reset": "resets",
    "u_core_reset_host": "resets",
    "u_host_reset_core": "resets",
    "u_host_reset_port": "resets",
    "u_core_reset_port": "resets",
}
UNIT_OF_ARRAY = {"u_lane": None, "u_capture": "capture", "u_error_table": "tables"}


class Failure(Exception):
    pass


# Liberty

def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\"),]*)[^)]*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|clock|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
        stack = []
        with open(path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                opened = line.count("{")
                match = group.match(line)
                if match:
                    stack.append((match.group(1), match.group(2).strip()))
                    opened -= 1
                    kind, name = stack[-1]
                    if len(stack) == 2 and kind == "cell":
                        cells[name] = {"pins": {}, "clocks": set(), "sequential": False,
                                       "gate": False, "memory": False}
                    elif len(stack) == 3 and stack[1][0] == "cell":
                        cell = cells[stack[1][1]]
                        if kind in ("pin", "bus"):
                            cell["pins"][name] = {"direction": None, "function": None}
                        elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                            cell["sequential"] = True
                        elif kind == "memory":
                            cell["memory"] = True
                stack.extend([("", "")] * opened)
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                match = attribute.match(line)
                if not match or len(stack) < 2 or stack[1][0] != "cell":
                    continue
                key, value = match.group(1), match.group(2).strip()
                cell = cells[stack[1][1]]
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["gate"] = True
                elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                    pin = cell["pins"][stack[2][1]]
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        cell["clocks"].add(stack[2][1])
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
        cell["buffer"] = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
            function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function == inputs[0]:
                cell["buffer"] = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["buffer"] = "inverter"
    return cells


def liberty_paths(run):
    script = os.path.join(run, "power", "power.tcl")
    if not os.path.isfile(script):
        raise Failure(f"no {script}, which names the run's Liberty files")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", open(script).read())
    if not match:
        raise Failure(f"{script} names no Liberty files")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


# netlist

def read_netlist(path, liberty):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)\s*,?")
    element = re.compile(r"\\\S+|[^\s,{}]+")
    cells = {}
    pins = {}
    driver = {}
    loads = collections.defaultdict(list)
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path} holds more than one module, and only a flat netlist is read")
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, high, low, names = match.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                bits = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    if direction == "input":
                        driver[bit] = (None, bit)
                    else:
                        loads[bit].append((None, bit))
            continue
        if keyword == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"unread statement in {path}: {statement[:80]}")
        cell, name, body = match.groups()
        name = name.replace("\\", "")
        if cell not in liberty:
            raise Failure(f"{name} in the netlist is a {cell}, which none of the run's Liberty files holds")
        cells[name] = cell
        pins[name] = []
        if connection.sub("", body).strip():
            raise Failure(f"unread connections of {name} in {path}")
        for pin, expression in connection.findall(body):
            if pin not in liberty[cell]["pins"]:
                raise Failure(f"{name} ({cell}) has a pin {pin} that its Liberty lacks")
            direction = liberty[cell]["pins"][pin]["direction"]
            for net in element.findall(expression):
                net = net.replace("\\", "")
                if re.match(r"\d+'[bhd]", net):
                    continue
                pins[name].append((pin, net, direction))
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not cells:
        raise Failure(f"no cells in {path}")
    return {"cells": cells, "pins": pins, "driver": driver, "loads": loads}


# classes

def output_nets(netlist, name):
    return [net for pin, net, direction in netlist["pins"][name] if direction == "output"]


def input_nets(netlist, name, liberty):
    cell = liberty[netlist["cells"][name]]
    return [net for pin, net, direction in netlist["pins"][name]
            if direction == "input" and (not cell["gate"] or pin in cell["clocks"])]


def mux_chain(netlist, liberty):
    cells = netlist["cells"]
    starts = [name for name in cells if name.startswith(TEST_MUX_PREFIXES)]
    roots = [name for name in TREE_ROOTS if name in cells]
    if len(starts) != 9 or len(roots) != len(TREE_ROOTS):
        raise Failure(f"the clock muxes are not where the RTL puts them ({len(starts)} test mux cells, "
                      f"roots {', '.join(roots) or 'none'})")

    def passes(name):
        cell = liberty[cells[name]]
        return cell["gate"] or not (cell["sequential"] or cell["memory"])

    ahead = set(starts)
    work = list(starts)
    while work:
        name = work.pop()
        for net in output_nets(netlist, name):
            for load, pin in netlist["loads"][net]:
                if load is None or load in ahead or not passes(load):
                    continue
                if liberty[cells[load]]["gate"] and pin not in liberty[cells[load]]["clocks"]:
                    continue
                ahead.add(load)
                work.append(load)

    behind = set(roots)
    work = list(roots)
    while work:
        name = work.pop()
        for net in input_nets(netlist, name, liberty):
            source = netlist["driver"].get(net, (None, None))[0]
            if source is None or source in behind or not passes(source):
                continue
            behind.add(source)
            work.append(source)
    return ahead & behind


def clock_tree(netlist, liberty, chain):
    cells = netlist["cells"]
    clock_nets = set(port for port in CLOCK_PORTS if port in netlist["driver"])
    if len(clock_nets) != len(CLOCK_PORTS):
        raise Failure("the netlist lacks a clock port of " + ", ".join(CLOCK_PORTS))
    work = list(clock_nets)
    while work:
        net = work.pop()
        for load, pin in netlist["loads"][net]:
            if load is None:
                continue
            cell = liberty[cells[load]]
            if not (cell["buffer"] or load in chain or (cell["gate"] and pin in cell["clocks"])):
                continue
            for out in output_nets(netlist, load):
                if out not in clock_nets:
                    clock_nets.add(out)
                    work.append(out)

    tree = set()
    for name, cell in cells.items():
        if liberty[cell]["buffer"] and name not in chain and \
                any(net in clock_nets for net in input_nets(netlist, name, liberty)):
            tree.add(name)

    # Drop every candidate with a load other than a clock pin, a clock mux
    # input, another candidate or an antenna load, until none is left to drop.
    # Antenna repair hangs unconnected buffers (antload) on clock nets too.
    changed = True
    while changed:
        changed = False
        for name in sorted(tree):
            nets = output_nets(netlist, name)
            good = bool(nets)
            for net in nets:
                for load, pin in netlist["loads"][net] or [(None, None)]:
                    if load is None:
                        good = False
                    elif not (load in tree or load in chain or pin in liberty[cells[load]]["clocks"]
                              or ANTENNA_LOAD_NAME.match(load)):
                        good = False
            if not good:
                tree.discard(name)
                changed = True
    return tree


def classify(name, cell, netlist, liberty, chain, tree):
    if name.startswith("spare_"):
        return "spares" if cell in liberty else None
    if PHYSICAL_CELL.search(cell):
        return "physical"
    if cell not in liberty:
        return None
    library = liberty[cell]
    if library["memory"] or cell.startswith("sky130_sram_"):
        return "SRAMs"
    if name not in netlist["cells"]:
        return None
    if name in chain:
        return "mux chain"
    if name in tree:
        return "tree"
    if library["gate"]:
        return "clock gates"
    if library["sequential"]:
        return "flops"
    if TIE_CELL.search(cell):
        return "physical"
    flat = "." not in name
    if library["buffer"] and flat and HOLD_NAME.match(name):
        return "hold buffers"
    if library["buffer"] and flat and REPAIR_NAME.match(name):
        return "repair buffers"
    if not flat or SYNTHESIZED_NAME.match(name) or RESTRUCTURED_NAME.match(name) or SCAN_NAME.match(name):
        return "logic"
    return None


# units

def unit_of_name(name):
    top = name.split(".", 1)[0]
    if top in UNIT_OF_TOP and "." in name:
        return UNIT_OF_TOP[top]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", top)
    if match and match.group(1) in UNIT_OF_ARRAY and "." in name:
        return UNIT_OF_ARRAY[match.group(1)] or f"lane {match.group(2)}"
    if SCAN_NAME.match(name):
        return "scan"
    return None


def reached_units(netlist, named, flat, forward):
    """Units of the named cells that each flat cell reaches through other flat cells."""
    reached = {}
    for start in flat:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reached and not done:
                continue
            neighbours = []
            if forward:
                for net in output_nets(netlist, name):
                    neighbours.extend(load for load, pin in netlist["loads"][net] if load is not None)
            else:
                for pin, net, direction in netlist["pins"][name]:
                    if direction == "input" and net in netlist["driver"]:
                        source = netlist["driver"][net][0]
                        if source is not None:
                            neighbours.append(source)
            if not done:
                reached[name] = None
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours if other in flat and other not in reached)
                continue
            units = set()
            for other in neighbours:
                if other in named:
                    units.add(named[other])
                elif other in flat and reached.get(other):
                    units |= reached[other]
            reached[name] = frozenset(units)
    return reached


def assign_units(instances, classes, netlist):
    units = {}
    named = {}
    for name in netlist["cells"]:
        unit = unit_of_name(name)
        if unit and classes[name] != "spares":
            named[name] = unit
    flat = set(name for name in netlist["cells"]
               if name not in named and classes[name] not in ("tree", "spares")
               and (classes[name] != "physical" or TIE_CELL.search(netlist["cells"][name])))
    ahead = reached_units(netlist, named, flat, True)
    behind = reached_units(netlist, named, flat, False)
    for name, cell in instances:
        kind = classes[name]
        if kind == "tree":
            units[name] = "clock tree"
        elif kind == "spares":
            units[name] = "spares"
        elif name in named:
            units[name] = named[name]
        elif unit_of_name(name):
            units[name] = unit_of_name(name)
        elif name not in flat:
            units[name] = "physical"
        else:
            reach = ahead.get(name) or behind.get(name) or frozenset()
            if len(reach) == 1:
                units[name] = next(iter(reach))
            elif reach and all(unit.startswith("lane ") for unit in reach):
                units[name] = "lanes, shared"
            elif kind in ("logic", "physical"):
                units[name] = "shared logic"
            else:
                units[name] = "flow"
    return units


# tree detail

def tree_detail(netlist, liberty, tree, chain, power):
    cells = netlist["cells"]
    top_of = {}
    for name in tree:
        current = name
        arm = None
        seen = set()
        while True:
            if arm is None and re.fullmatch(r"clk_core_\w+_buffer", current):
                arm = current
            net = input_nets(netlist, current, liberty)[0]
            source = netlist["driver"].get(net, (None, net))[0]
            if source in tree and source not in seen:
                seen.add(current)
                current = source
                continue
            break
        if source is None:
            label = f"port {net}"
        elif source in TREE_ROOTS:
            label = TREE_ROOTS[source]
            if label == "clk_core":
                label += f", {arm} arm" if arm else ", trunk"
        elif liberty[cells[source]]["gate"]:
            label = f"gated, {source.split('.')[0]}"
        else:
            label = f"behind {source}"
        top_of[name] = label
    by_root = collections.defaultdict(lambda: [0, 0.0])
    for name, label in top_of.items():
        by_root[label][0] += 1
        by_root[label][1] += power[name]

    # tree cells whose clock pins all lie on the given macros, through
    # clock gates too
    def only_on(targets):
        memo = {}

        def walk(name):
            if name in memo:
                return memo[name]
            memo[name] = False
            sinks = set()
            good = True
            for net in output_nets(netlist, name):
                for load, pin in netlist["loads"][net]:
                    gate = load is not None and liberty[cells[load]]["gate"] and load not in chain \
                        and pin in liberty[cells[load]]["clocks"]
                    if load in tree or gate:
                        below = walk(load)
                        if below is False:
                            good = False
                        else:
                            sinks |= below
                    elif load in targets and pin in liberty[cells[load]]["clocks"]:
                        sinks.add(load)
                    else:
                        good = False
            memo[name] = frozenset(sinks) if good and sinks else False
            return memo[name]

        return {name: walk(name) for name in tree if walk(name)}

    srams = set(name for name in cells if liberty[cells[name]]["memory"])
    tables = only_on(set(TABLE_SRAMS) & srams)
    any_sram = only_on(srams)
    return by_root, tables, any_sram


# run

def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"no instance table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} has an unexpected header: {' '.join(header)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
            except ValueError:
                raise Failure(f"{path} line {line_number} is unreadable: {line.strip()[:80]}")
    return rows


def macro_allowance(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    allowance = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            raise Failure(f"no sign-off configuration {path}")
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        allowance.update(data.get("power", {}).get("macro_mw", {}))
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(os.path.join(REPO, name))
    return allowance


POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def analyse(run, netlist_path, label, config, table_path=None, table_only=False):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"no {report_path}")
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    present = [key for key in POWER_FIGURES if isinstance(figures.get(key), (int, float))]
    if table_only and present:
        raise Failure(f"{report_path} has power figures, so --table-only does not apply")
    if not table_only:
        for key in POWER_FIGURES:
            if key not in present:
                raise Failure(f"{report_path} has no figure {key}")
    config = config or os.path.join(REPO, "signoff", f"{report.get('name', 'rxdsp')}.toml")
    allowance = macro_allowance(config)

    liberty = read_liberty(liberty_paths(run))
    netlist = read_netlist(netlist_path, liberty)
    rows = read_table(table_path or os.path.join(run, "power", "instances.tsv"))
    errors = []

    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        errors.append("the instance table names an instance twice")
    table_cells = {row[0]: row[1] for row in rows}
    missing = [name for name in netlist["cells"] if name not in table_cells]
    if missing:
        errors.append(f"{len(missing)} netlist cells are not in the instance table, first {missing[0]}")
    for name, cell in table_cells.items():
        if name in netlist["cells"] and netlist["cells"][name] != cell:
            errors.append(f"{name} is a {cell} in the instance table and a {netlist['cells'][name]} in the netlist")

    chain = mux_chain(netlist, liberty)
    tree = clock_tree(netlist, liberty, chain)
    classes = {}
    for name, cell, *_ in rows:
        kind = classify(name, cell, netlist, liberty, chain, tree)
        if kind is None:
            where = "in the netlist" if name in netlist["cells"] else "not in the netlist"
            errors.insert(0, f"{name} ({cell}, {where}) fits no class")
        elif "." in name and kind != "spares" and not unit_of_name(name):
            errors.append(f"{name} lies in {name.split('.')[0]}, which is in no unit")
        classes[name] = kind
    if errors:
        more = f"\nand {len(errors) - 20} more" if len(errors) > 20 else ""
        raise Failure("\n".join(errors[:20]) + more)

    tree_named = [name for name in netlist["cells"] if name.startswith("clkbuf_") and name not in tree]
    units = assign_units([(row[0], row[1]) for row in rows], classes, netlist)
    unknown = sorted(name for name in units if units[name] not in UNIT_ORDER)
    if unknown:
        raise Failure(f"{len(unknown)} instances have no unit, first {unknown[0]}")

    power = {row[0]: row[5] * 1e3 for row in rows}
    groups = collections.defaultdict(float)
    for name, cell, *_ in rows:
        if classes[name] in ("tree", "clock gates", "mux chain"):
            groups["clock"] += power[name]
        elif classes[name] == "SRAMs":
            groups["macro"] += power[name]
        elif cell in liberty and liberty[cell]["sequential"]:
            groups["sequential"] += power[name]
        else:
            groups["combinational"] += power[name]
    by_class = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    by_unit = {unit: [0, 0.0] for unit in UNIT_ORDER}
    unit_class = collections.defaultdict(float)
    for name, cell, internal, switching, leakage, total in rows:
        entry = by_class[classes[name]]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        by_unit[units[name]][0] += 1
        by_unit[units[name]][1] += total * 1e3
        unit_class[units[name], classes[name]] += total * 1e3

    srams = [(name, cell) for name, cell, *_ in rows if classes[name] == "SRAMs"]
    missing_allowance = sorted(set(cell for name, cell in srams if cell not in allowance))
    if missing_allowance:
        raise Failure(f"{config} sets no power.macro_mw for {', '.join(missing_allowance)}")
    allowance_mw = sum(allowance[cell] for name, cell in srams)
    unit_allowance = collections.defaultdict(float)
    for name, cell in srams:
        unit_allowance[units[name]] += allowance[cell]

    by_root, tables, any_sram = tree_detail(netlist, liberty, tree, chain, power)
    sram_rows = {name: (units[name], total * 1e3, internal * 1e3, allowance[cell])
                 for name, cell, internal, switching, leakage, total in rows if classes[name] == "SRAMs"}
    ties = collections.Counter(units[name] for name, cell, *_ in rows
                               if classes[name] == "physical" and TIE_CELL.search(cell))
    # A run whose power check stopped after writing its instance table has
    # no power figures, so the table's own sums with the allowance stand in.
    if table_only:
        figures = dict(figures)
        sram_liberty = by_class["SRAMs"][4]
        column_sums = [sum(row[index] for row in rows) * 1e3 for index in (2, 3, 4)]
        figures["power_mw"] = sum(row[5] for row in rows) * 1e3 + allowance_mw
        figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"] = column_sums
        for key in ("clock", "sequential", "combinational"):
            figures[key + "_power_mw"] = groups[key]
        figures["macro_power_mw"] = sram_liberty + allowance_mw
    return {
        "label": label, "run": run, "netlist": netlist_path, "config": config, "figures": figures,
        "table_only": table_only,
        "rows": len(rows), "by_class": by_class, "by_unit": by_unit, "unit_class": unit_class,
        "allowance": allowance_mw, "allowance_each": {cell: allowance[cell] for name, cell in srams},
        "unit_allowance": unit_allowance, "sram_count": len(srams),
        "table_sum": sum(row[5] for row in rows) * 1e3,
        "column_sums": [sum(row[index] for row in rows) * 1e3 for index in (2, 3, 4)],
        "by_root": by_root, "tables": tables, "any_sram": any_sram, "power": power,
        "tree_named": tree_named, "chain": sorted(chain), "sram_rows": sram_rows, "ties": ties,
        "groups": groups,
    }


# checks

def checks(result):
    figures = result["figures"]
    class_sum = sum(entry[4] for entry in result["by_class"].values())
    unit_sum = sum(entry[1] for entry in result["by_unit"].values())
    sram_liberty = result["by_class"]["SRAMs"][4]
    lines = []
    failed = False
    pairs = [
        ("classes against the instance table", class_sum, result["table_sum"]),
        ("units against the instance table", unit_sum, result["table_sum"]),
    ]
    if result["table_only"]:
        lines.append("  note  report.json holds no power figures, so the groups and the total are the "
                     "instance table's sums with the allowance, compared with no sign-off figure")
    else:
        pairs += sign_off_pairs(result, class_sum, sram_liberty)
    for text, value, reference in pairs:
        difference = value - reference
        relative = abs(difference) / reference if reference else abs(difference)
        status = "ok" if relative <= TOLERANCE else "FAIL"
        failed |= status == "FAIL"
        lines.append(f"  {status:4}  {text}: {value:.4f} against {reference:.4f} mW, "
                     f"difference {difference:+.2e} mW ({relative * 100:.5f} %)")
    if result["table_only"]:
        return lines, failed

    # The sign-off draws the line between clock and combinational cells a
    # little differently (an idle side gate of the mux), so these only inform.
    for key in ("clock", "sequential", "combinational"):
        value = result["groups"][key]
        reference = figures[key + "_power_mw"]
        lines.append(f"  info  classes as {key}: {value:.4f} against {key}_power_mw {reference:.4f} mW, "
                     f"difference {value - reference:+.4f} mW")
    return lines, failed


def sign_off_pairs(result, class_sum, sram_liberty):
    figures = result["figures"]
    return [
        ("classes and allowance against power_mw", class_sum + result["allowance"], figures["power_mw"]),
        ("internal against internal_power_mw", result["column_sums"][0], figures["internal_power_mw"]),
        ("switching against switching_power_mw", result["column_sums"][1], figures["switching_power_mw"]),
        ("leakage against leakage_power_mw", result["column_sums"][2], figures["leakage_power_mw"]),
        ("SRAMs and allowance against macro_power_mw", sram_liberty + result["allowance"],
         figures["macro_power_mw"]),
    ]


# printing

LABEL = 44


def number(value, digits=3, width=10):
    return f"{value:{width}.{digits}f}"


def sram_sum(result, key):
    return sum(result["power"][name] for name in result[key])


def class_rows(result):
    rows = [(kind, *result["by_class"][kind]) for kind in CLASSES]
    rows.append(("SRAM allowance", result["sram_count"], 0.0, 0.0, 0.0, result["allowance"]))
    return rows


def unit_rows(result):
    rows = []
    for unit in UNIT_ORDER:
        count, total = result["by_unit"][unit]
        allowance = result["unit_allowance"].get(unit, 0.0)
        if count:
            rows.append((unit, count, total + allowance, allowance))
    return rows


def root_rows(result):
    return [(label, *result["by_root"][label]) for label in sorted(result["by_root"])]


def sram_clock_rows(result):
    rows = []
    groups = collections.defaultdict(list)
    for name, sinks in result["tables"].items():
        groups[", ".join(sorted(sink.split(".")[0] for sink in sinks))].append(name)
    for key in sorted(groups):
        rows.append((f"only {key}", len(groups[key]),
                     sum(result["power"][name] for name in groups[key])))
    rows.append(("the three tables together", len(result["tables"]), sram_sum(result, "tables")))
    rows.append(("any of the SRAMs", len(result["any_sram"]), sram_sum(result, "any_sram")))
    return rows


def print_single(result):
    figures = result["figures"]
    power = figures["power_mw"]
    print(f"{result['label']}: {result['run']}")
    print(f"  netlist {result['netlist']}")
    workload = f"{figures['workload_ns']:.1f} ns" if "workload_ns" in figures else "not in report.json"
    print(f"  workload {workload}, {result['rows']} instances")
    print()

    title = "Group (instance table and allowance)" if result["table_only"] else "Sign-off group (report.json)"
    print(f"{title:{LABEL}}{'mW':>10}")
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        mark = " *" if key == "macro" else ""
        print(f"  {key:{LABEL - 2}}{number(figures[key + '_power_mw'])}{mark}")
    print(f"  {'total (power_mw)':{LABEL - 2}}{number(power)}")
    print()

    print(f"{'Class':{LABEL}}{'count':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'mW':>10}{'share':>8}")
    for kind, count, internal, switching, leakage, total in class_rows(result):
        mark = " *" if "SRAM" in kind else ""
        parts = "" if kind == "SRAM allowance" else number(internal) + number(switching) + number(leakage)
        print(f"  {kind:{LABEL - 2}}{count:8d}{parts:30}{number(total)}{total / power * 100:7.1f}%{mark}")
    print(f"  {'total':{LABEL - 2}}{result['rows']:8d}{'':30}{number(power)}")
    print()

    groups = {"flops": "flops", "logic": "logic", "hold buffers": "buffers", "repair buffers": "buffers",
              "SRAMs": "SRAMs"}
    print(f"{'Unit':{LABEL}}{'count':>8}{'flops':>10}{'logic':>10}{'buffers':>10}{'SRAMs':>10}{'other':>10}"
          f"{'mW':>10}{'share':>8}")
    for unit, count, total, allowance in unit_rows(result):
        parts = collections.defaultdict(float)
        for kind in CLASSES:
            parts[groups.get(kind, "other")] += result["unit_class"].get((unit, kind), 0.0)
        parts["SRAMs"] += allowance
        mark = " *" if allowance else ""
        print(f"  {unit:{LABEL - 2}}{count:8d}"
              + "".join(number(parts[key]) for key in ("flops", "logic", "buffers", "SRAMs", "other"))
              + f"{number(total)}{total / power * 100:7.1f}%{mark}")
    print()

    for title, rows in (("Clock tree by root", root_rows(result)),
                        ("Tree cells that clock SRAMs alone", sram_clock_rows(result))):
        print(f"{title:{LABEL}}{'count':>8}{'mW':>10}")
        for label, count, total in rows:
            print(f"  {label:{LABEL - 2}}{count:8d}{number(total)}")
        print()

    print(f"{'SRAM':{LABEL}}{'unit':>8}{'internal':>10}{'Liberty':>10}{'allowance':>10}")
    for name in sorted(result["sram_rows"]):
        unit, total, internal, allowance = result["sram_rows"][name]
        print(f"  {name:{LABEL - 2}}{unit:>8}{number(internal)}{number(total)}{number(allowance)} *")
    print()
    print_notes([result])


def print_notes(results):
    configs = sorted(set(os.path.relpath(result["config"], REPO) for result in results))
    each = sorted(set(item for result in results for item in result["allowance_each"].items()))
    notes = [
        "* SRAM power rests on the SRAMs' typical-only Liberty view and is an estimate. That view "
        "charges the same energy for every edge on clk0 and clk1, whether the port is selected or not. "
        f"The allowance is power.macro_mw of {' and '.join(configs)} "
        f"({', '.join(f'{cell} {value:g} mW' for cell, value in each)}), which the sign-off adds to each "
        "instance and the instance table leaves out.",
        "Units: cells with hierarchical names go by the first part of the name. A cell with a flat name "
        "(synthesis, repair, hold) goes to the one unit that its loads reach through other flat cells, "
        "or failing loads, its drivers. Cells reaching several lanes and nothing else count as "
        "\"lanes, shared\", other synthesized cells reaching several units as \"shared logic\" and "
        "buffers of the flow as \"flow\". The clock tree is a unit of its own.",
        "The tree runs from the clock ports to clock pins and to the test muxes' clock inputs. The mux "
        "chain runs from the test muxes to clk_core and holds the host clock's test mux too.",
    ]
    for result in results:
        ties = ", ".join(f"{count} {unit}" for unit, count in sorted(result["ties"].items()))
        notes.append(f"{result['label']}: {len(result['chain'])} cells in the mux chain. Tie cells outside "
                     f"the spares are counted as physical ({ties}).")
        if result["tree_named"]:
            notes.append(f"{result['label']}: {len(result['tree_named'])} clkbuf_ cells are not on the "
                         f"tree by their loads, first {result['tree_named'][0]}.")
    for note in notes:
        print(textwrap.fill(note, 100, subsequent_indent="  "))
    print()


def print_compare(first, second):
    power = (first["figures"]["power_mw"], second["figures"]["power_mw"])
    width = max(len(first["label"]), len(second["label"]), 9) + 2
    head = f"{first['label']:>{width}}{second['label']:>{width}}{'difference':>12}"
    counts = f"{'count':>9}{'count':>9}{'diff':>7}"
    print(f"{first['label']}: {first['run']}")
    print(f"{second['label']}: {second['run']}")
    print()

    def line(label, a, b, count_a=None, count_b=None, mark=""):
        text = f"  {label:{LABEL - 2}}{a:{width}.3f}{b:{width}.3f}{b - a:+12.3f}"
        if count_a is not None:
            text += f"{count_a:9d}{count_b:9d}{count_b - count_a:+7d}"
        print(text + mark)

    table_only = [result["label"] for result in (first, second) if result["table_only"]]
    if table_only:
        print(f"{' and '.join(table_only)}: groups and total are the instance table's sums with the allowance")
    print(f"{'Group, mW' if table_only else 'Sign-off group, mW':{LABEL}}{head}")
    for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        line(key, first["figures"][key + "_power_mw"], second["figures"][key + "_power_mw"],
             mark=" *" if key == "macro" else "")
    line("total (power_mw)", *power)
    workloads = [f"{result['figures']['workload_ns']:{width}.1f}" if "workload_ns" in result["figures"]
                 else f"{'n/r':>{width}}" for result in (first, second)]
    print(f"  {'workload ns':{LABEL - 2}}{''.join(workloads)}")
    print()

    print(f"{'Class, mW':{LABEL}}{head}{counts}")
    for row_a, row_b in zip(class_rows(first), class_rows(second)):
        line(row_a[0], row_a[5], row_b[5], row_a[1], row_b[1], " *" if "SRAM" in row_a[0] else "")
    line("total", *power, first["rows"], second["rows"])
    print()

    print(f"{'Unit, mW':{LABEL}}{head}{counts}")
    rows_a = {row[0]: row for row in unit_rows(first)}
    rows_b = {row[0]: row for row in unit_rows(second)}
    for unit in UNIT_ORDER:
        if unit in rows_a or unit in rows_b:
            a = rows_a.get(unit, (unit, 0, 0.0, 0.0))
            b = rows_b.get(unit, (unit, 0, 0.0, 0.0))
            line(unit, a[2], b[2], a[1], b[1], " *" if a[3] or b[3] else "")
    print()

    for title, rows in (("Clock tree by root, mW", root_rows),
                        ("Tree cells that clock SRAMs alone, mW", sram_clock_rows)):
        print(f"{title:{LABEL}}{head}{counts}")
        rows_a = {row[0]: row for row in rows(first)}
        rows_b = {row[0]: row for row in rows(second)}
        labels = list(rows_a) + [label for label in rows_b if label not in rows_a]
        if rows is sram_clock_rows:
            labels.sort(key=lambda label: (0 if label.startswith("only") else 1 if "three" in label else 2, label))
        for label in labels:
            a = rows_a.get(label, (label, 0, 0.0))
            b = rows_b.get(label, (label, 0, 0.0))
            line(label, a[2], b[2], a[1], b[1])
        print()

    print(f"{'SRAM, Liberty mW':{LABEL}}{head}")
    for name in sorted(set(first["sram_rows"]) | set(second["sram_rows"])):
        line(name, first["sram_rows"].get(name, (None, 0.0))[1], second["sram_rows"].get(name, (None, 0.0))[1],
             mark=" *")
    print()
    print_notes([first, second])


# the doctored table for --bad

def doctored_table(run, work):
    source = os.path.join(run, "power", "instances.tsv")
    target = os.path.join(work, "instances.tsv")
    replaced = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.rstrip("\n").split("\t")
            if replaced is None and SYNTHESIZED_NAME.match(fields[0]) and "__nand2_1" in fields[1]:
                fields[1] = "sky130_fd_sc_hd__nand2_frob"
                replaced = fields[0]
            writer.write("\t".join(fields) + "\n")
    if replaced is None:
        raise Failure(f"no nand2_1 in {source} to replace")
    print(f"bad: {replaced} made a sky130_fd_sc_hd__nand2_frob in a copy of the instance table")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (holding report.json and power/)")
    parser.add_argument("netlist", help="routed netlist of that run")
    parser.add_argument("--label", default=None)
    parser.add_argument("--config", default=None, help="sign-off configuration (default signoff/NAME.toml)")
    parser.add_argument("--compare", nargs=2, metavar=("RUN2", "NETLIST2"))
    parser.add_argument("--label2", default=None)
    parser.add_argument("--config2", default=None)
    parser.add_argument("--table-only", action="store_true",
                        help="the first run's power check stopped after its instance table")
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy of the instance table holding a cell of no class; must fail")
    args = parser.parse_args()

    work = None
    try:
        table = None
        if args.bad:
            work = tempfile.mkdtemp(prefix="power_breakdown_")
            table = doctored_table(args.run, work)
        label = args.label or os.path.basename(os.path.normpath(args.run))
        first = analyse(args.run, args.netlist, label, args.config, table, args.table_only)
        lines, failed = checks(first)
        if args.compare:
            label2 = args.label2 or os.path.basename(os.path.normpath(args.compare[0]))
            second = analyse(args.compare[0], args.compare[1], label2, args.config2)
            more, failed_second = checks(second)
            failed |= failed_second
            print_compare(first, second)
            print(f"Checks of {first['label']}")
            print("\n".join(lines))
            print(f"Checks of {second['label']}")
            print("\n".join(more))
        else:
            print_single(first)
            print("Checks")
            print("\n".join(lines))
    except Failure as failure:
        sys.stdout.flush()
        print(f"power_breakdown: FAIL\n{failure}", file=sys.stderr)
        return 1
    finally:
        if work:
            shutil.rmtree(work, ignore_errors=True)
    if failed:
        print("power_breakdown: FAIL, the sums disagree")
        return 1
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
