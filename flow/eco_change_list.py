#!/usr/bin/env python3
"""The change list of rxdsp-eco1 for a routed base: which spare pins join which nets.

The base's nets are found by their function. Every net of the routed netlist
is simulated on 256 random states of the registers, with the address
registers drawn near the addresses that matter, and a net is taken when its
values equal those of the wanted function of the registers. Among equal
nets, the nearest to the cluster that uses it is taken, among those whose
driver can take the spare pin and the wire at the slow corner. The
equivalence check of rxdsp-eco1 proves the result; this only finds the nets.
"""

import argparse
import bisect
import itertools
import random
import re
import sys

LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SLOW_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# load estimates at ss against the limits of the constraints and Liberty
MAX_TRANSITION = 0.75
MARGIN = 0.7
# Against sign-off's extraction of r125, the estimates of its changed nets
# that took over half their limits were between 7% under and 40% over in
# load and slew. A term that no net of the base brings within MARGIN may
# take up to STRETCH, which keeps it under 0.91 of its limits.
STRETCH = 0.85
# Sign-off's extraction gave r125's new met1 to met3 wires 0.21 to 0.22 fF/um,
# and their routes ran about 1.2 times the distance between the pins.
WIRE_CAP = 0.00022
DETOUR = 1.2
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


class Library:
    """Pin capacitances, load limits and output transitions of the slow corner."""

    def __init__(self, path):
        text = open(path).read()
        self.capacitance = {}
        self.limit = {}
        self.tables = {}
        for cell in re.finditer(r'cell \("sky130_fd_sc_hd__(\w+)"\)', text):
            end = text.find('cell ("', cell.end())
            body = text[cell.end() : end if end > 0 else len(text)]
            for pin in re.finditer(r'(?<!pg_)pin \("(\w+)"\)\s*\{', body):
                key = (cell.group(1), pin.group(1))
                rest = body[pin.end() :]
                stop = re.search(r'\bpin \("', rest)
                rest = rest[: stop.start()] if stop else rest
                direction = re.search(r'direction : "(\w+)"', rest)
                if not direction or key in self.capacitance or key in self.limit:
                    continue
                if direction.group(1) == "input":
                    values = re.findall(r"^\s*(?:rise_|fall_)?capacitance : ([\d.]+)", rest, re.M)
                    self.capacitance[key] = max(float(value) for value in values)
                elif direction.group(1) == "output":
                    limit = re.search(r"max_capacitance : ([\d.]+)", rest)
                    if limit:
                        self.limit[key] = float(limit.group(1))
                    self.tables[key] = [self.table(group) for group in
                                        re.findall(r'(?:rise|fall)_transition \("\w+"\) \{(.*?)\}', rest, re.S)
                                        if "index_2" in group]

    @staticmethod
    def table(group):
        def numbers(text):
            return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]

        first = numbers(re.search(r"index_1\(([^)]*)\)", group).group(1))
        second = numbers(re.search(r"index_2\(([^)]*)\)", group).group(1))
        values = numbers(re.search(r"values\((.*?)\);", group, re.S).group(1))
        return first, second, [values[k : k + len(second)] for k in range(0, len(values), len(second))]

    def transition(self, key, load):
        """Worst output transition at a load, with an input at the slew budget."""
        def span(index, value):
            k = max(0, min(len(index) - 2, bisect.bisect(index, value) - 1))
            return k, (value - index[k]) / (index[k + 1] - index[k])

        worst = 0.0
        for first, second, rows in self.tables.get(key, []):
            i, u = span(first, MARGIN * MAX_TRANSITION)
            j, w = span(second, load)
            low = rows[i][j] + w * (rows[i][j + 1] - rows[i][j])
            high = rows[i + 1][j] + w * (rows[i + 1][j + 1] - rows[i + 1][j])
            worst = max(worst, low + u * (high - low))
        return worst


def routes(path):
    """Routed wiring of every net of the DEF, by plain name."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    return {plain(name): body for name, body in re.findall(r"^\s*- (\S+)(.*?;)\s*$", section, re.M | re.S)}


def wire_length(body):
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        last = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", segment):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / 1000


class Loads:
    """Estimated load and slew of a net's driver once spare pins join it."""

    def __init__(self, netlist, library, places, wiring):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.wiring = wiring
        self.lengths = {}

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def driver(self, pins):
        for instance, pin in pins:
            if (self.master(instance), pin) in self.library.tables:
                return instance, pin
        return None

    def pins(self, net):
        return [(name, pin) for name, pin in self.netlist.loads.get(net, []) if name in self.netlist.cells]

    def distance(self, one, other):
        (x, y), (u, v) = self.places[one], self.places[other]
        return (abs(x - u) + abs(y - v)) / 1000

    def estimate(self, pins, base_pins=(), base_net=None):
        """Load (pF), transition (ns) and limit (pF) of a net with these pins.

        A net of the base keeps its routed length and each new pin adds a
        wire from the nearest pin of the base; a new net is a star from its
        driver.
        """
        source = self.driver(pins)
        if source is None:
            return 0.0, 0.0, None
        key = (self.master(source[0]), source[1])
        load = sum(self.library.capacitance.get((self.master(name), pin), 0.0) for name, pin in pins
                   if (name, pin) != source)
        placed = [name for name, _ in base_pins if name in self.places]
        length = 0.0
        if base_net:
            if base_net not in self.lengths:
                self.lengths[base_net] = wire_length(self.wiring.get(plain(base_net), ""))
            length = self.lengths[base_net]
        for name, pin in pins:
            if (name, pin) in base_pins or name not in self.places:
                continue
            anchors = placed or [source[0]]
            length += DETOUR * min(self.distance(name, anchor) for anchor in anchors)
        load += WIRE_CAP * length
        return load, self.library.transition(key, load), self.library.limit.get(key)

    @staticmethod
    def share(load, transition, limit):
        return max(load / limit, transition / MAX_TRANSITION) if limit else float("inf")

    def added(self, net, instance, pin):
        base_pins = self.pins(net)
        return self.share(*self.estimate(base_pins + [(instance, pin)], base_pins, net))

    def fits(self, net, instance, pin):
        return self.added(net, instance, pin) <= MARGIN

    def fits_new(self, source, load):
        return self.share(*self.estimate([source, load])) <= MARGIN

    def check(self, changes):
        """The largest share of a limit that a changed net takes, and its name."""
        moved = {(instance, pin): net for instance, pin, net in changes}
        touched = set(moved.values())
        touched.update(self.netlist.cells[instance][1][pin] for instance, pin in moved
                       if pin in self.netlist.cells[instance][1])
        worst = (0.0, None)
        for net in touched:
            base_pins = [pin for pin in self.pins(net) if pin not in moved]
            pins = base_pins + [pin for pin, other in moved.items() if other == net]
            load, transition, limit = self.estimate(pins, base_pins, net if base_pins else None)
            if limit is not None:
                worst = max(worst, (self.share(load, transition, limit), plain(net)))
        return worst


def locations(path):
    places = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[plain(name)] = (int(x), int(y))
    return places


def spare_cells(places):
    """Free gates of every cluster by use: NANDs (the a21oi with B1 and the
    o21ai with A2 left on the tie count as NANDs), NORs, the mux and the
    inverters, each with its input pins and output."""
    clusters = {}
    for name in places:
        match = re.match(r"spare_(c\d+)_tie$", name)
        if match:
            clusters[match.group(1)] = {}
    shapes = [("nand", "nand0", ("A", "B"), "Y"), ("nand", "nand1", ("A", "B"), "Y"),
              ("nand", "aoi0", ("A1", "A2"), "Y"), ("nand", "oai0", ("A1", "B1"), "Y"),
              ("nor", "nor0", ("A", "B"), "Y"), ("nor", "nor1", ("A", "B"), "Y"),
              ("mux", "mux0", ("S", "A0", "A1"), "X"),
              ("inv", "inv0", ("A",), "Y"), ("inv", "inv1", ("A",), "Y")]
    for cluster, gates in clusters.items():
        for kind, cell, inputs, output in shapes:
            if f"spare_{cluster}_{cell}" in places:
                gates.setdefault(kind, []).append((f"spare_{cluster}_{cell}", inputs, output))
    return clusters


def address_terms(netlist, bits, constant, is_held):
    """Nets equal to the AND of some address bits at their values in constant,
    or to its inverse, as (net, positive, bits). Each bit must matter in the
    samples, so that a bit is never claimed by chance."""
    literals = [bit if (constant >> index) & 1 else ~bit & ALL for index, bit in enumerate(bits)]

    def conjunction(indices):
        result = ALL
        for index in indices:
            result &= literals[index]
        return result

    terms = []
    for net, value in netlist.values.items():
        if value in (0, ALL) or plain(net).startswith("spare_") or is_held(net):
            continue
        for positive, wanted in ((True, value), (False, ~value & ALL)):
            inside = [index for index, literal in enumerate(literals) if not wanted & ~literal & ALL]
            if not inside or conjunction(inside) != wanted:
                continue
            if any(conjunction([index for index in inside if index != other]) == wanted for other in inside):
                continue
            terms.append((net, positive, frozenset(inside)))
    return terms


def build(signals, gates, wanted, name):
    """The AND of signals, each (net, positive), from one cluster's gates with
    the fewest of them: the lines and the result (net, positive), or None."""
    kinds = ("nand", "nor", "mux", "inv")
    moves = {
        "nand": lambda p, q: (p - 2, q + 1) if p >= 2 else None,
        "nor": lambda p, q: (p + 1, q - 2) if q >= 2 else None,
        "mux": lambda p, q: (p, q - 1) if p and q else None,
        "mux and": lambda p, q: (p - 1, q) if p >= 2 else None,
        "inv positive": lambda p, q: (p - 1, q + 1) if p else None,
        "inv negative": lambda p, q: (p + 1, q - 1) if q else None,
    }
    start = (sum(1 for _, positive in signals if positive), sum(1 for _, positive in signals if not positive),
             tuple(len(gates.get(kind, [])) for kind in kinds))
    plans = {start: []}
    queue = [start]
    goal = None
    for p, q, free in queue:
        if p + q == 1 and (p == 1) in wanted:
            goal = (p, q, free)
            break
        for move, step in moves.items():
            kind = kinds.index(move.split()[0])
            after = step(p, q)
            if after is None or not free[kind]:
                continue
            state = after + (free[:kind] + (free[kind] - 1,) + free[kind + 1 :],)
            if state not in plans:
                plans[state] = plans[(p, q, free)] + [move]
                queue.append(state)
    if goal is None:
        return None

    positive = [net for net, sign in signals if sign]
    negative = [net for net, sign in signals if not sign]
    lines = []
    unused = {kind: list(gates.get(kind, [])) for kind in kinds}
    plan = plans[goal]
    for number, move in enumerate(plan, 1):
        cell, inputs, output = unused[move.split()[0]].pop(0)
        sign = move in ("nor", "mux", "mux and", "inv negative")
        result = f"eco1_{name}" + ("" if sign else "_n") if number == len(plan) else f"eco1_{name}_part{number}"
        if move == "nand":
            pairs = [(inputs[0], positive.pop(0)), (inputs[1], positive.pop(0))]
        elif move == "nor":
            pairs = [(inputs[0], negative.pop(0)), (inputs[1], negative.pop(0))]
        elif move == "mux":
            pairs = [(inputs[0], negative.pop(0)), (inputs[1], positive.pop(0))]
        elif move == "mux and":
            pairs = [(inputs[0], positive.pop(0)), (inputs[2], positive.pop(0))]
        else:
            pairs = [(inputs[0], (positive if move == "inv positive" else negative).pop(0))]
        lines += [(cell, pin, net) for pin, net in pairs] + [(cell, output, result)]
        (positive if sign else negative).append(result)
    result = (positive + negative)[0]
    return lines, (result, bool(positive))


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
    wiring = routes(args.defn)
    loads = Loads(netlist, Library(f"{args.pdk_root}/{SLOW_LIBERTY}"), places, wiring)

    # A net that gains a pin is routed again on li1 to met3, so one that runs
    # on met4 would change a held mask: only nets without met4 are taken.
    held = {name for name, body in wiring.items() if re.search(r"\bmet4\b|M3M4", body)}

    def is_held(net):
        return plain(net) in held

    def distance(net, instance):
        pins = [places[name] for name, _ in netlist.loads.get(net, []) if name in places]
        x, y = places[instance]
        return min((abs(u - x) + abs(v - y) for u, v in pins), default=float("inf"))

    # Of the nets that compute a function, the nearest to the spare pin whose
    # driver still keeps within MARGIN at ss is taken, or else the least
    # loaded within STRETCH where the term cannot be built another way.
    def nearest_net(nets, instance, pin, what, required=True):
        shares = {net: loads.added(net, instance, pin) for net in nets if not is_held(net)}
        fitting = [net for net, share in shares.items() if share <= MARGIN]
        if fitting:
            return min(fitting, key=lambda net: distance(net, instance))
        if not required:
            return None
        best = min(shares, key=shares.get, default=None)
        if best is None or shares[best] > STRETCH:
            reason = "can drive a spare pin there" if shares else "without met4"
            sys.exit(f"no net of the base that computes {what} {reason}")
        return best

    def copies(register):
        q = netlist.cells[netlist.register(register)][1]["Q"]
        return [q] + netlist.equal(netlist.values[q])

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

    # Where the read data register's old next state is 0 under every access of
    # CORE_STATUS, the core cluster's mux takes the register there instead.
    status_read = access & is_address(command, 0x104)
    rdata12 = netlist.register("u_core_regs.rdata_q[12]")
    rdata12_d = netlist.d_net("u_core_regs.rdata_q[12]")
    status_pin = ("mux0", "S") if not netlist.values[rdata12_d] & status_read else ("aoi0", "A2")

    s, c, h = sequencer, core, host
    pick = {
        "pass_due_n": nearest_net(netlist.equal(~pass_due & ALL), f"spare_{s}_xor0", "A", "pass_due inverted",
                                  required=False),
        "pass_start": nearest_net(netlist.equal(pass_start), f"spare_{s}_nor0", "B", "pass_start"),
        "control_write": nearest_net(netlist.equal(control_write), f"spare_{c}_oai0", "A2", "a CONTROL write",
                                     required=False),
        "status_read": nearest_net(netlist.equal(status_read), f"spare_{c}_{status_pin[0]}", status_pin[1],
                                   "a register access of CORE_STATUS"),
        "rdata12_d": rdata12_d,
    }

    # At CONFIG's address the host port's local answer is the port idle, so a
    # net that is 1 only when idle and equals idle there serves as well.
    config = is_address(host_address, 0x001)
    answers = [net for net, value in netlist.values.items() if net in netlist.drivers and value & config
               and not value & ~idle & ALL and value & config == idle & config]
    pick["idle"] = nearest_net(netlist.equal(idle) + answers, f"spare_{h}_nand0", "A", "the host port idle")

    # CONFIG[8] is added at the B1 input of the o21ai that gives the host read
    # data register's next state, whose own drive is too small for a longer net.
    rdata8_driver = netlist.drivers[netlist.d_net("u_host.rdata_q[8]")]
    if not rdata8_driver[0].startswith("o21ai") or rdata8_driver[2] != "Y":
        sys.exit(f"u_host.rdata_q[8] is driven by {rdata8_driver[0]}, not an o21ai")
    rdata8_gate = next(name for name, (master, pins) in netlist.cells.items() if pins is rdata8_driver[1])
    pick["rdata8_b1"] = rdata8_driver[1]["B1"]
    for name in ("rdata12_d", "rdata8_b1"):
        if is_held(pick[name]):
            sys.exit(f"{pick[name]}, which loses a pin, runs on met4")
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
        running_net = nearest_net(netlist.equal(running), f"spare_{s}_nor0", "A", "a pass running to its end",
                                  required=False)
        running_lines = []
        if running_net is None:
            # No net of the base that gives a running pass can drive the wire
            # to the cluster, so the cluster's mux selects read_en unless
            # read_last, with its other data input left on the tie.
            running_net = "eco1_pass_running"
            running_lines = [
                (f"spare_{s}_mux0", "S", nearest_net(copies("u_sequencer.read_last"), f"spare_{s}_mux0", "S",
                                                     "read_last")),
                (f"spare_{s}_mux0", "A0", nearest_net(copies("u_sequencer.read_en"), f"spare_{s}_mux0", "A0",
                                                      "read_en")),
                (f"spare_{s}_mux0", "X", running_net),
            ]
        point_open_net = nearest_net(copies("u_sequencer.point_open"), f"spare_{s}_nand0", "A", "point_open")
        pass_idle = ~(running | pass_start) & ALL
        if ~(point_open & pass_idle) & ALL != ~(pass_due & ~pass_start) & ALL:
            sys.exit("the wait term built from point_open, the running pass and pass_start is wrong")
        comment = ("wait term, in the sequencer's cluster: a point open with no pass running or\n"
                   "# starting, inverted, is 1 unless a pass is due and cannot start; buf_4\n"
                   "# drives it to the core registers")
        if running_lines:
            comment += (". The mux gives the running pass, read_en unless\n"
                        "# read_last, with its other data input on the tie.")
        wait_group = (comment, running_lines + [
            (f"spare_{s}_nor0", "A", running_net),
            (f"spare_{s}_nor0", "B", pick["pass_start"]),
            (f"spare_{s}_nor0", "Y", "eco1_pass_idle"),
            (f"spare_{s}_nand0", "A", point_open_net),
            (f"spare_{s}_nand0", "B", "eco1_pass_idle"),
            (f"spare_{s}_nand0", "Y", "eco1_wait_n_local"),
            (f"spare_{s}_buf0", "A", "eco1_wait_n_local"),
            (f"spare_{s}_buf0", "X", "eco1_wait_n"),
        ])

    # CONFIG's address is the AND of nets that each decode some of its bits.
    # It is decoded in the cluster where the fewest nets do it, each within
    # its driver's limits, and sent to the host cluster, through that
    # cluster's buf_4 where its own gate cannot drive the wire.
    terms = address_terms(netlist, host_address, 0x001, is_held)
    every_bit = frozenset(range(len(host_address)))
    rdata8_b1 = pick["rdata8_b1"]
    gates = spare_cells(places)
    options = []
    for d in sorted(gates):
        if d in (s, c):
            continue
        shares = {term: loads.added(term[0], f"spare_{d}_nand0", "A") for term in terms}
        cover = None
        for bar in (MARGIN, STRETCH):
            usable = [term for term in terms if shares[term] <= bar]
            for count in range(1, 5):
                found = [chosen for chosen in itertools.combinations(usable, count)
                         if frozenset().union(*(bits for _, _, bits in chosen)) == every_bit]
                if found:
                    cover = min(found, key=lambda chosen: (max(shares[term] for term in chosen),
                                                           sum(distance(net, f"spare_{d}_nand0")
                                                               for net, _, _ in chosen)))
                    break
            if cover:
                break
        if cover is None:
            continue
        signals = [(net, positive) for net, positive, _ in cover]
        host_gates = {kind: cells for kind, cells in gates[h].items() if kind != "mux"}
        if d == h:
            built = build([(pick["idle"], True)] + signals, host_gates, (True, False), "config_read")
            if built is None:
                continue
            lines, read = built
        else:
            built = build(signals, gates[d], (True, False), "config_address")
            if built is None:
                continue
            lines, address = built
            source = lines[-1][:2] if lines else None
            if source is None or not loads.fits_new(source, (f"spare_{h}_nand0", "A")):
                buffer = f"spare_{d}_buf0"
                if buffer not in places or not loads.fits_new((buffer, "X"), (f"spare_{h}_nand0", "A")):
                    continue
                far = (address[0] + "_far", address[1])
                lines += [(buffer, "A", address[0]), (buffer, "X", far[0])]
                address = far
            built = build([(pick["idle"], True), address], host_gates, (True, False), "config_read")
            if built is None:
                continue
            more, read = built
            lines += more
        options.append((len({net for _, _, net in lines}) + (d != h), d, lines, read))
    if not options:
        sys.exit("no cluster decodes CONFIG's address from nets of the base within their limits")
    _, decoder, config_read, read = min(options, key=lambda option: option[:2])

    if pick["control_write"] is not None:
        stalled_group = ("stalled register beside the core registers: next state is the wait term,\n"
                         "# or the register itself unless CONTROL is written", [
                             (f"spare_{c}_flop0", "Q", "eco1_stalled"),
                             (f"spare_{c}_inv0", "A", "eco1_stalled"),
                             (f"spare_{c}_inv0", "Y", "eco1_stalled_n"),
                             (f"spare_{c}_oai0", "A1", "eco1_stalled_n"),
                             (f"spare_{c}_oai0", "A2", pick["control_write"]),
                             (f"spare_{c}_oai0", "B1", "eco1_wait_n"),
                             (f"spare_{c}_oai0", "Y", "eco1_stalled_d"),
                             (f"spare_{c}_flop0", "D", "eco1_stalled_d"),
                         ])
    else:
        # Where no net of a CONTROL write can drive the wire, its inverse
        # keeps the register through two NANDs.
        no_write = nearest_net(netlist.equal(~control_write & ALL), f"spare_{c}_nand0", "B",
                               "no CONTROL write")
        stalled_group = ("stalled register beside the core registers: next state is the wait term,\n"
                         "# or the register itself while CONTROL is not written", [
                             (f"spare_{c}_flop0", "Q", "eco1_stalled"),
                             (f"spare_{c}_nand0", "A", "eco1_stalled"),
                             (f"spare_{c}_nand0", "B", no_write),
                             (f"spare_{c}_nand0", "Y", "eco1_stalled_keep_n"),
                             (f"spare_{c}_nand1", "A", "eco1_stalled_keep_n"),
                             (f"spare_{c}_nand1", "B", "eco1_wait_n"),
                             (f"spare_{c}_nand1", "Y", "eco1_stalled_d"),
                             (f"spare_{c}_flop0", "D", "eco1_stalled_d"),
                         ])
    if status_pin[0] == "mux0":
        status_group = ("CORE_STATUS[12]: under a register access of CORE_STATUS the read data\n"
                        "# register's next state is the register, else its old one", [
                            (f"spare_{c}_mux0", "S", pick["status_read"]),
                            (f"spare_{c}_mux0", "A1", "eco1_stalled"),
                            (f"spare_{c}_mux0", "A0", pick["rdata12_d"]),
                            (f"spare_{c}_mux0", "X", "eco1_rdata12"),
                            (rdata12, "D", "eco1_rdata12"),
                        ])
    else:
        status_group = ("CORE_STATUS[12]: the register, under a register access of CORE_STATUS, is\n"
                        "# added into the read data register's next state", [
                            (f"spare_{c}_aoi0", "A1", "eco1_stalled"),
                            (f"spare_{c}_aoi0", "A2", pick["status_read"]),
                            (f"spare_{c}_aoi0", "B1", pick["rdata12_d"]),
                            (f"spare_{c}_aoi0", "Y", "eco1_rdata12_n"),
                            (f"spare_{c}_inv1", "A", "eco1_rdata12_n"),
                            (f"spare_{c}_inv1", "Y", "eco1_rdata12"),
                            (rdata12, "D", "eco1_rdata12"),
                        ])
    groups = [
        wait_group,
        stalled_group,
        status_group,
        (f"CONFIG[8]: CONFIG's address, decoded in {decoder}, and the port idle give a local\n"
         "# answer, which takes away the B1 term of the o21ai that gives the host read\n"
         "# data register's next state, so that it reads 1. Each mux's other data\n"
         "# input stays on the tie.", config_read + [
            (f"spare_{h}_mux0", "S", read[0]),
            (f"spare_{h}_mux0", "A1" if not read[1] else "A0", rdata8_b1),
            (f"spare_{h}_mux0", "X", "eco1_rdata8_term"),
            (rdata8_gate, "B1", "eco1_rdata8_term"),
        ]),
    ]
    nets = sorted({net for _, lines in groups for _, _, net in lines})
    used = sorted({s, c, h, decoder})
    ties = " ".join(f"spare_{cluster}_tie_lo" for cluster in used)
    for cluster in used:
        if is_held(f"spare_{cluster}_tie_lo"):
            sys.exit(f"spare_{cluster}_tie_lo runs on met4")

    # every changed net against its driver's limits
    worst = loads.check([line for _, lines in groups for line in lines])
    if worst[0] > STRETCH:
        sys.exit(f"the change would load {worst[1]} to {worst[0]:.2f} of its limit at ss")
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
          f"{decoder} (CONFIG's address), {len(nets)} nets connected, {len(used)} tie nets changed")
    print(f"eco change list: worst estimate {worst[1]} at {worst[0]:.2f} of its limit at ss")


if __name__ == "__main__":
    main()
