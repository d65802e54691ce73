#!/usr/bin/env python3
"""The change list of rxdsp-eco1 for a routed base: which spare pins join which nets.

The base's nets are found by their function. Every net of the routed netlist
is simulated on 256 random states of the registers, with the address
registers drawn near the addresses that matter, and a net is taken when its
values equal those of the wanted function of the registers. Among equal
nets, the one nearest the cluster that uses it is taken. The equivalence
check of rxdsp-eco1 proves the result; this only finds the nets.
"""

import argparse
import itertools
import random
import re
import sys

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SAMPLES = 256
ALL = (1 << SAMPLES) - 1

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
SEQUENTIAL = re.compile(r"^(s?dfr|s?dfs|s?dfx|s?dfb|s?edf|dlx|dlr|sdlclkp|dlclkp|conb)")
ADDRESS = re.compile(r"^(u_core_regs\.cmd_addr_q|u_host\.addr_q)\[(\d+)\]")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def cell_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'cell \("sky130_fd_sc_hd__(\w+)"\)', text):
        end = text.find('cell ("', cell.end())
        body = text[cell.end() : end if end > 0 else len(text)]
        for pin in re.finditer(r'pin \("(\w+)"\)\s*\{', body):
            rest = body[pin.end() :]
            stop = rest.find('pin ("')
            function = re.search(r'function\s*:\s*"([^"]+)"', rest[: stop if stop > 0 else len(rest)])
            if function:
                expression = function.group(1).replace("!", "~ ")
                expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'v["\1"]', expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, "f", "eval")
    return functions


class Netlist:
    def __init__(self, path, functions, seed):
        self.cells = {}
        for master, name, body in INSTANCE.findall(open(path).read()):
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net}
            self.cells[plain(name)] = (master.replace("sky130_fd_sc_hd__", ""), pins)
        self.functions = functions
        self.values = {"1'b0": 0, "1'b1": ALL}
        self.drivers = {}
        self.loads = {}
        draw = random.Random(seed)

        # The core's and the host's address registers are drawn apart, so
        # that a decode of one is never taken for the other's.
        addresses = {}
        for register in ("u_core_regs.cmd_addr_q", "u_host.addr_q"):
            addresses[register] = []
            for _ in range(SAMPLES):
                address = draw.choice([0x104, 0x100, 0x001, 0x004, 0x105, 0x003])
                for _ in range(draw.choice([0, 0, 1, 1, 2])):
                    address ^= 1 << draw.randrange(12)
                addresses[register].append(address)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
            address = ADDRESS.match(name)
            if master.startswith("conb"):
                self.values[pins.get("HI", "")] = ALL
                self.values[pins.get("LO", "")] = 0
            elif master not in functions or SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if pin in ("Q", "Q_N", "GCLK") or pin.startswith("dout"):
                        if address and pin == "Q":
                            bit = int(address.group(2))
                            drawn = addresses[address.group(1)]
                            self.values[net] = sum(((a >> bit) & 1) << k for k, a in enumerate(drawn))
                        else:
                            self.values[net] = draw.getrandbits(SAMPLES)
            else:
                for pin in functions[master]:
                    if pin in pins:
                        self.drivers[pins[pin]] = (master, pins, pin)
        self.draw = draw
        sys.setrecursionlimit(200000)
        for net in list(self.drivers):
            self.value(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            self.values[net] = self.draw.getrandbits(SAMPLES)
            return self.values[net]
        master, pins, output = self.drivers[net]
        inputs = {pin: self.value(other) for pin, other in pins.items()
                  if pin != output and pin not in self.functions[master]}

        class Inputs(dict):
            def __missing__(self, key):
                return 0

        self.values[net] = eval(self.functions[master][output], {}, {"v": Inputs(inputs)}) & ALL
        return self.values[net]

    def register(self, prefix, pin="Q"):
        found = [name for name in self.cells if name.startswith(prefix) and pin in self.cells[name][1]
                 and self.cells[name][0].startswith(("df", "sdf", "edf", "sedf"))]
        if len(found) != 1:
            sys.exit(f"{len(found)} registers match {prefix}")
        return found[0]

    def q(self, prefix):
        return self.values[self.cells[self.register(prefix)][1]["Q"]]

    def d_net(self, prefix):
        return self.cells[self.register(prefix)][1]["D"]

    def equal(self, signature):
        return sorted(net for net, value in self.values.items()
                      if value == signature and net in self.drivers and not net.startswith("spare_"))


def upper_metal_nets(path):
    """Nets of the DEF whose wiring uses met4 or via3, which the ECO holds."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    found = set()
    for name, body in re.findall(r"^\s*- (\S+)(.*?;)\s*$", section, re.M | re.S):
        if re.search(r"\bmet4\b|M3M4", body):
            found.add(name)
    return found


def locations(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[plain(name)] = (int(x), int(y))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("defn", metavar="def")
    parser.add_argument("pdk_root")
    parser.add_argument("output")
    parser.add_argument("--base-name", default="the base")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, cell_functions(f"{args.pdk_root}/{LIBERTY}"), seed=1)
    places = locations(args.defn)
    held = upper_metal_nets(args.defn)

    # A net that gains a pin is routed again on li1 to met3, so one that runs
    # on met4 would change a held mask: only nets without met4 are taken.
    # A net whose driver is of the smallest drive (_0, _1) takes a spare
    # input and a wire to the cluster only if no stronger copy exists.
    def nearest_net(nets, spot, what, required=True):
        nets = [net for net in nets if net not in held]
        if not nets:
            if not required:
                return None
            sys.exit(f"no net of the base without met4 computes {what}")
        strong = [net for net in nets if net in netlist.drivers and not re.search(r"_[01]$", netlist.drivers[net][0])]
        nets = strong or nets

        def distance(net):
            pins = [places[name] for name, _ in netlist.loads.get(net, []) if name in places]
            return min(abs(x - spot[0]) + abs(y - spot[1]) for x, y in pins)

        return min(nets, key=distance)

    # clusters: the host registers' cluster, the core registers' and the
    # sequencer's, each the nearest with a flop on its domain
    clusters = {}
    for name in places:
        match = re.match(r"spare_(c\d+)_flop0$", name)
        if match:
            clusters[match.group(1)] = places[name]

    def nearest_cluster(register, exclude=()):
        spot = places[netlist.register(register)]
        return min((c for c in clusters if c not in exclude),
                   key=lambda c: abs(clusters[c][0] - spot[0]) + abs(clusters[c][1] - spot[1]))

    host = nearest_cluster("u_host.ack_q")
    core = nearest_cluster("u_core_regs.run_q", exclude=(host,))
    sequencer = nearest_cluster("u_sequencer.read_first", exclude=(host, core))

    # functions of the registers
    def bits(prefix, width):
        return [netlist.q(f"{prefix}[{index}]") for index in range(width)]

    def is_address(vector, constant):
        result = ALL
        for index, bit in enumerate(vector):
            result &= bit if (constant >> index) & 1 else ~bit & ALL
        return result

    command = bits("u_core_regs.cmd_addr_q", 12)
    table = is_address(command[10:12], 1) | is_address(command[8:12], 8)
    access = netlist.q("u_core_regs.perform_q") & ~table & ALL
    control_write = access & netlist.q("u_core_regs.cmd_write_q") & is_address(command, 0x100)
    point_open = netlist.q("u_sequencer.point_open")
    read_en = netlist.q("u_sequencer.read_en")
    read_last = netlist.q("u_sequencer.read_last")
    pass_due = point_open & ((~read_en & ALL) | read_last)

    # pass_start is read off read_en's next state: it loads 1 on a start and
    # holds otherwise, and no pass is due while a read runs to its end.
    running = read_en & ~read_last & ALL
    pass_start = netlist.value(netlist.d_net("u_sequencer.read_en")) & ~running & ALL
    if pass_start & ~pass_due & ALL:
        sys.exit("pass_start as found is not within pass_due")
    host_address = bits("u_host.addr_q", 12)
    idle = (netlist.q("u_host.req_q") & ~netlist.q("u_host.ack_q") & ~netlist.q("u_host.request_q")
            & ~netlist.q("u_host.u_sync_core_ack.stage2_q") & ALL)

    spot = {c: clusters[c] for c in (host, core, sequencer)}
    pick = {
        "pass_due_n": nearest_net(netlist.equal(~pass_due & ALL), spot[sequencer], "pass_due inverted",
                                  required=False),
        "pass_start": nearest_net(netlist.equal(pass_start), spot[sequencer], "pass_start"),
        "control_write": nearest_net(netlist.equal(control_write), spot[core], "a CONTROL write"),
        "status_read": nearest_net(netlist.equal(access & is_address(command, 0x104)), spot[core],
                                   "a register access of CORE_STATUS"),
        "idle": nearest_net(netlist.equal(idle), spot[host], "the host port idle"),
        "config": nearest_net(netlist.equal(is_address(host_address, 0x001)), spot[host], "CONFIG's address",
                              required=False),
    }

    # Where no single net decodes CONFIG, the fewest nets (up to four) that
    # decode adjoining fields of its address are taken, the widest high field
    # first.
    config_parts = None
    if pick["config"] is None:
        field_nets = {}

        def field_net(start, end):
            if (start, end) not in field_nets:
                nets = netlist.equal(is_address(host_address[start:end], 0x001 >> start))
                if end - start == 1 and (0x001 >> start) & 1:
                    nets.append(netlist.cells[netlist.register(f"u_host.addr_q[{start}]")][1]["Q"])
                field_nets[start, end] = nearest_net(nets, spot[host], f"bits {end - 1} to {start} of CONFIG's address",
                                                     required=False)
            return field_nets[start, end]

        for count in (2, 3, 4):
            for cuts in itertools.combinations(range(11, 0, -1), count - 1):
                bounds = (12,) + cuts + (0,)
                found = [field_net(bounds[k + 1], bounds[k]) for k in range(count)]
                if None not in found:
                    config_parts = found
                    config_bounds = bounds
                    break
            if config_parts:
                break
        if not config_parts:
            sys.exit("no four nets of the base without met4 decode CONFIG's address")
    rdata12 = netlist.register("u_core_regs.rdata_q[12]")
    pick["rdata12_d"] = netlist.d_net("u_core_regs.rdata_q[12]")

    # CONFIG[8] is added at the B1 input of the o21ai that gives the host read
    # data register's next state, whose own drive is too small for a longer net.
    rdata8_driver = netlist.drivers[netlist.d_net("u_host.rdata_q[8]")]
    if not rdata8_driver[0].startswith("o21ai") or rdata8_driver[2] != "Y":
        sys.exit(f"u_host.rdata_q[8] is driven by {rdata8_driver[0]}, not an o21ai")
    rdata8_gate = next(name for name, (master, pins) in netlist.cells.items() if pins is rdata8_driver[1])
    pick["rdata8_b1"] = rdata8_driver[1]["B1"]
    for name in ("rdata12_d", "rdata8_b1"):
        if pick[name] in held:
            sys.exit(f"{pick[name]}, which loses a pin, runs on met4")

    s, c, h = sequencer, core, host
    if pick["pass_due_n"] is not None:
        wait_group = ("wait term, in the sequencer's cluster: the inverted pass_due xor pass_start\n"
                      "# is 1 unless a pass is due and cannot start; buf_4 drives it to the core\n# registers", [
                          (f"spare_{s}_xor0", "A", pick["pass_due_n"]),
                          (f"spare_{s}_xor0", "B", pick["pass_start"]),
                          (f"spare_{s}_xor0", "X", "eco1_wait_n_local"),
                          (f"spare_{s}_buf0", "A", "eco1_wait_n_local"),
                          (f"spare_{s}_buf0", "X", "eco1_wait_n"),
                      ])
    else:
        # Where pass_due inverted runs on met4 or nowhere, the term is built
        # from a point being open, a pass running to its end and pass_start:
        # not due, or starting, is no point open, or running, or starting.
        running_net = nearest_net(netlist.equal(running), spot[sequencer], "a pass running to its end")
        point_open_net = netlist.cells[netlist.register("u_sequencer.point_open")][1]["Q"]
        if point_open_net in held:
            sys.exit(f"{point_open_net}, which gains a pin, runs on met4")
        idle_n = ~(running | pass_start) & ALL
        if ~(point_open & idle_n) & ALL != ~(pass_due & ~pass_start) & ALL:
            sys.exit("the wait term built from point_open, the running pass and pass_start is wrong")
        wait_group = ("wait term, in the sequencer's cluster: a point open with no pass running or\n"
                      "# starting, inverted, is 1 unless a pass is due and cannot start; buf_4\n"
                      "# drives it to the core registers", [
                          (f"spare_{s}_nor0", "A", running_net),
                          (f"spare_{s}_nor0", "B", pick["pass_start"]),
                          (f"spare_{s}_nor0", "Y", "eco1_pass_idle_n"),
                          (f"spare_{s}_nand0", "A", point_open_net),
                          (f"spare_{s}_nand0", "B", "eco1_pass_idle_n"),
                          (f"spare_{s}_nand0", "Y", "eco1_wait_n_local"),
                          (f"spare_{s}_buf0", "A", "eco1_wait_n_local"),
                          (f"spare_{s}_buf0", "X", "eco1_wait_n"),
                      ])
    if config_parts is None:
        config_read = [
            (f"spare_{h}_nand0", "A", pick["idle"]),
            (f"spare_{h}_nand0", "B", pick["config"]),
            (f"spare_{h}_nand0", "Y", "eco1_config_read_n"),
        ]
    else:
        # The a21oi keeps B1 and the o21ai A2 on the tie, each then a NAND.
        config_read = [
            (f"spare_{h}_nand0", "A", pick["idle"]),
            (f"spare_{h}_nand0", "B", config_parts[0]),
            (f"spare_{h}_nand0", "Y", "eco1_config_high_n"),
        ]
        if len(config_parts) == 2:
            config_read += [
                (f"spare_{h}_inv1", "A", "eco1_config_high_n"),
                (f"spare_{h}_inv1", "Y", "eco1_config_high"),
                (f"spare_{h}_oai0", "A1", "eco1_config_high"),
                (f"spare_{h}_oai0", "B1", config_parts[1]),
                (f"spare_{h}_oai0", "Y", "eco1_config_read_n"),
            ]
        else:
            config_read += [
                (f"spare_{h}_aoi0", "A1", config_parts[1]),
                (f"spare_{h}_aoi0", "A2", config_parts[2]),
                (f"spare_{h}_aoi0", "Y", "eco1_config_middle_n"),
                (f"spare_{h}_nor0", "A", "eco1_config_high_n"),
                (f"spare_{h}_nor0", "B", "eco1_config_middle_n"),
            ]
            if len(config_parts) == 3:
                config_read += [
                    (f"spare_{h}_nor0", "Y", "eco1_config_read"),
                    (f"spare_{h}_inv1", "A", "eco1_config_read"),
                    (f"spare_{h}_inv1", "Y", "eco1_config_read_n"),
                ]
            else:
                config_read += [
                    (f"spare_{h}_nor0", "Y", "eco1_config_upper"),
                    (f"spare_{h}_oai0", "A1", "eco1_config_upper"),
                    (f"spare_{h}_oai0", "B1", config_parts[3]),
                    (f"spare_{h}_oai0", "Y", "eco1_config_read_n"),
                ]

                # An inverted address bit that only a weak driver gives would
                # take a long wire to the cluster: the free inverter makes it
                # there from the address register itself.
                for k in range(1, 4):
                    start, end = config_bounds[k + 1], config_bounds[k]
                    driver = netlist.drivers.get(config_parts[k], ("",))[0]
                    if end - start == 1 and not (0x001 >> start) & 1 and re.search(r"_[01]$", driver):
                        register_q = netlist.cells[netlist.register(f"u_host.addr_q[{start}]")][1]["Q"]
                        if register_q in held:
                            continue
                        local = f"eco1_address{start}_n"
                        config_read = [(inst, pin, local if net == config_parts[k] else net)
                                       for inst, pin, net in config_read]
                        config_read += [
                            (f"spare_{h}_inv1", "A", register_q),
                            (f"spare_{h}_inv1", "Y", local),
                        ]
                        break
    groups = [
        wait_group,
        ("stalled register beside the core registers: next state is the wait term,\n"
         "# or the register itself unless CONTROL is written", [
            (f"spare_{c}_flop0", "Q", "eco1_stalled"),
            (f"spare_{c}_inv0", "A", "eco1_stalled"),
            (f"spare_{c}_inv0", "Y", "eco1_stalled_n"),
            (f"spare_{c}_oai0", "A1", "eco1_stalled_n"),
            (f"spare_{c}_oai0", "A2", pick["control_write"]),
            (f"spare_{c}_oai0", "B1", "eco1_wait_n"),
            (f"spare_{c}_oai0", "Y", "eco1_stalled_d"),
            (f"spare_{c}_flop0", "D", "eco1_stalled_d"),
        ]),
        ("CORE_STATUS[12]: the register, under a register access of CORE_STATUS, is\n"
         "# added into the read data register's next state", [
            (f"spare_{c}_aoi0", "A1", "eco1_stalled"),
            (f"spare_{c}_aoi0", "A2", pick["status_read"]),
            (f"spare_{c}_aoi0", "B1", pick["rdata12_d"]),
            (f"spare_{c}_aoi0", "Y", "eco1_rdata12_n"),
            (f"spare_{c}_inv1", "A", "eco1_rdata12_n"),
            (f"spare_{c}_inv1", "Y", "eco1_rdata12"),
            (rdata12, "D", "eco1_rdata12"),
        ]),
        ("CONFIG[8]: a local answer at CONFIG's address takes away the B1 term of\n"
         "# the o21ai that gives the host read data register's next state, which\n"
         "# then reads 1", config_read + [
            (f"spare_{h}_nand1", "A", pick["rdata8_b1"]),
            (f"spare_{h}_nand1", "B", "eco1_config_read_n"),
            (f"spare_{h}_nand1", "Y", "eco1_rdata8_term_n"),
            (f"spare_{h}_inv0", "A", "eco1_rdata8_term_n"),
            (f"spare_{h}_inv0", "Y", "eco1_rdata8_term"),
            (rdata8_gate, "B1", "eco1_rdata8_term"),
        ]),
    ]
    nets = sorted({net for _, lines in groups for _, _, net in lines})
    ties = " ".join(f"spare_{cluster}_tie_lo" for cluster in sorted((s, c, h)))
    for cluster in (s, c, h):
        if f"spare_{cluster}_tie_lo" in held:
            sys.exit(f"spare_{cluster}_tie_lo runs on met4")
    with open(args.output, "w") as handle:
        handle.write("# rxdsp-eco1: CORE_STATUS[12] (stalled) and CONFIG[11:8] = 1, from spare cells\n")
        handle.write(f"# on rxdsp's routed base. Generated by flow/eco_change_list.py from {args.base_name}.\n")
        handle.write("# Each line connects a pin to a net, which takes the pin off its old net (a\n")
        handle.write("# spare input off its cluster's tie). Nets named eco1_* are new; the others\n")
        handle.write("# are nets of the base, found by their function.\n")
        handle.write(f"# nets connected: {len(nets)}\n")
        handle.write(f"# tie nets changed: {ties}\n")
        for comment, lines in groups:
            handle.write(f"\n# {comment}\n")
            for inst, pin, net in lines:
                handle.write(f"connect {inst} {pin} {plain(net)}\n")
    print(f"eco change list: clusters {s} (sequencer), {c} (core registers), {h} (host registers), "
          f"{len(nets)} nets connected")


if __name__ == "__main__":
    main()
