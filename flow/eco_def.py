#!/usr/bin/env python3
"""DEF steps of the metal-only ECO: hold the routed nets, then splice the new routes back."""

import argparse
import re
import sys

# default widths of the routing layers, from the technology LEF
DEFAULT_WIDTHS = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}


def read_sections(path):
    """The DEF as text before SPECIALNETS, the special nets, the nets, and the rest."""
    text = open(path).read()
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not special or not nets or special.end() > nets.start():
        sys.exit(f"{path}: SPECIALNETS and NETS not found in that order")
    return text[: special.start()], special.group(1), text[special.end() : nets.start()], nets.group(1), text[nets.end() :]


def entries(section):
    """Each net of a section as its name and text, up to and with its closing ';'."""
    found = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", section, re.M | re.S):
        found.append((match.group(1), match.group(0).strip()))
    return found


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def special_routing(name, routing):
    """Regular wiring as special wiring of the layers' default widths. A
    regular path is extended by half its width at each end, which special
    wiring does only when told. RECT patches are returned apart."""
    words = tokens(routing)
    statements = []
    rects = []
    index = 0
    layer = None
    current = []
    last_point = None

    def finish():
        # a statement that only anchors a RECT carries no shape of its own
        points = sum(1 for item in current if item.startswith("("))
        if current and (points > 1 or not current[-1].startswith("(")):
            statements.append(" ".join(current))

    while index < len(words):
        word = words[index]
        if word in ("+", "ROUTED", "FIXED", "COVER"):
            index += 1
            continue
        if word == "NEW" or (layer is None and word in DEFAULT_WIDTHS):
            if word == "NEW":
                index += 1
            finish()
            layer = words[index]
            if layer not in DEFAULT_WIDTHS:
                sys.exit(f"net {name}: unknown layer {layer}")
            width = DEFAULT_WIDTHS[layer]
            current = [layer, str(width)]
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1 : close]
            x = last_point[0] if values[0] == "*" else int(values[0])
            y = last_point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else DEFAULT_WIDTHS[layer] // 2
            current.append(f"( {x} {y} {extension} )")
            last_point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2 : close])
            x, y = last_point
            rects.append((layer, f"( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )"))
            index = close + 1
            continue
        if word == "TAPER":
            # back to the default rule, whose widths the clock rule shares
            index += 1
            continue
        if word in ("MASK", "TAPERRULE", "STYLE", "VIRTUAL"):
            sys.exit(f"net {name}: {word} in its wiring is not handled")
        # a via at the last point
        current.append(word)
        index += 1
    finish()
    return statements, rects


def hold(args):
    head, special, middle, nets, tail = read_sections(args.patched)

    # The clock nets' rule widens spacing only, so their wires keep the
    # default widths.
    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", head):
        if DEFAULT_WIDTHS.get(layer) != int(width):
            sys.exit(f"a non-default rule sets {layer} to {width}, not the default width")
    changed = set(open(args.changed).read().split())
    kept = []
    converted = []
    patches = []
    for name, text in entries(nets):
        if name in changed:
            kept.append(text)
            continue
        match = re.search(r"\+ ROUTED", text)
        if not match:
            converted.append(text.rstrip(";").rstrip() + " ;")
            continue
        connections = text[: match.start()]
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections)
        routing = text[match.start() :].rstrip(";")
        statements, rects = special_routing(name, routing)
        patches.extend(rects)
        if statements:
            body = "\n      NEW ".join(statements)
            converted.append(f"{connections.rstrip()}\n      + ROUTED {body} ;")
        else:
            converted.append(f"{connections.rstrip()} ;")
    missing = changed - {name for name, _ in entries(nets)}
    if missing:
        sys.exit(f"changed nets not in {args.patched}: {' '.join(sorted(missing))}")
    # The reader drops special rectangles narrower than the layer's width, so
    # the held nets' patches become layer blockages, which the router keeps
    # its spacing from just the same.
    blockages = re.search(r"^BLOCKAGES (\d+) ;\n", head, re.M)
    if not blockages:
        sys.exit(f"{args.patched}: no BLOCKAGES section")
    lines = "".join(f"    - LAYER {layer} RECT {box} ;\n" for layer, box in patches)
    head = (head[: blockages.start()] + f"BLOCKAGES {int(blockages.group(1)) + len(patches)} ;\n" + lines
            + head[blockages.end() :])
    special_count = len(entries(special)) + len(converted)
    with open(args.output, "w") as handle:
        handle.write(head)
        handle.write(f"SPECIALNETS {special_count} ;\n{special}")
        for text in converted:
            handle.write(f"    {text}\n")
        handle.write("END SPECIALNETS\n")
        handle.write(middle)
        handle.write(f"NETS {len(kept)} ;\n")
        for text in kept:
            handle.write(f"    {text}\n")
        handle.write("END NETS\n")
        handle.write(tail)
    print(f"eco hold: {len(converted)} nets held as special wiring, {len(patches)} of their patches as "
          f"blockages, {len(kept)} nets left to route")


def splice(args):
    head, special, middle, nets, tail = read_sections(args.patched)
    routed = dict(entries(read_sections(args.routed)[3]))
    changed = set(open(args.changed).read().split())
    out = []
    count = 0
    for name, text in entries(nets):
        if name in changed:
            if name not in routed:
                sys.exit(f"net {name} missing from {args.routed}")
            pins = len(re.findall(r"\(", routed[name].split("+")[0]))
            if "+ ROUTED" not in routed[name] and pins >= 2:
                sys.exit(f"net {name} was not routed")
            text = routed[name]
            count += 1
        out.append(text)
    with open(args.output, "w") as handle:
        handle.write(head)
        handle.write(f"SPECIALNETS {len(entries(special))} ;\n{special}END SPECIALNETS\n")
        handle.write(middle)
        handle.write(f"NETS {len(out)} ;\n")
        for text in out:
            handle.write(f"    {text}\n")
        handle.write("END NETS\n")
        handle.write(tail)
    print(f"eco splice: {count} nets take their new routes")


def route_check(args):
    """The router's report, with each violation that touches a changed net.
    The held nets are special wiring and their patches blockages here, so
    the router also reports their shapes against each other, which the base
    has clean in the real layout."""
    changed = set(open(args.changed).read().split())
    text = open(args.report).read()
    found = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text)
    if text.strip() and not found:
        sys.exit(f"{args.report}: no violation could be read")
    ours = [item for item in found if any(source[4:] in changed for source in item[1].split() if source.startswith("net:"))]
    for kind, sources, box in ours:
        print(f"eco route: {kind} between {sources} at {box}")
    print(f"eco route: {len(ours)} violations on the changed nets, {len(found) - len(ours)} among the held shapes alone")
    return 1 if ours else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("hold")
    step.add_argument("patched")
    step.add_argument("changed")
    step.add_argument("output")
    step = sub.add_parser("check")
    step.add_argument("report")
    step.add_argument("changed")
    step = sub.add_parser("splice")
    step.add_argument("patched")
    step.add_argument("routed")
    step.add_argument("changed")
    step.add_argument("output")
    args = parser.parse_args()
    if args.step == "hold":
        hold(args)
    elif args.step == "check":
        sys.exit(route_check(args))
    else:
        splice(args)


if __name__ == "__main__":
    main()
