"""Compare a design's hand-off abstract with its base's.

usage: compare_lef.py BASE_LEF NEW_LEF [--macro rxdsp] [--held met4,via3,met5,via4]

The abstracts are read as LEF text: the macro's class, origin, size,
symmetry and site, each pin's direction, use and shapes, and the
obstructions layer by layer. Every difference is printed. The comparison
fails when the macro is missing from either file, when a line inside the
macro cannot be read, when the outline or any pin differs, or when an
obstruction differs on a layer that the new design must hold; a difference
of obstructions on another layer, or of a pin's antenna figures, is stated
and does not fail it.
"""

import argparse
import sys

SIMPLE = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN")
PIN_SIMPLE = ("DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE")
PIN_ANTENNA = ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
               "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL",
               "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR")


class ReadError(Exception):
    pass


def statements(path, macro):
    """The macro's statements, each a list of words without the ';'.

    A statement ends at its ';', except PIN, PORT, OBS and END, which stand
    alone on their line.
    """
    found = False
    with open(path) as handle:
        words = []
        first = 0
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if not found:
                if line.split()[:2] == ["MACRO", macro]:
                    found = True
                continue
            if not words and line.split()[0] in ("PIN", "PORT", "OBS", "END") and ";" not in line:
                yield number, line.split()
                if line.split() == ["END", macro]:
                    return
                continue
            if not words:
                first = number
            words.extend(line.replace(";", " ; ").split())
            while ";" in words:
                cut = words.index(";")
                yield first, words[:cut]
                words = words[cut + 1:]
                first = number
    if not found:
        raise ReadError(f"{path}: no MACRO {macro}")
    raise ReadError(f"{path}: MACRO {macro} has no END")


def shape(words, number, path):
    kind = words[0]
    if kind not in ("RECT", "POLYGON"):
        raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
    values = words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    try:
        points = tuple(round(float(value) * 1000) for value in values)
    except ValueError:
        raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}") from None
    return (kind, points)


def read_macro(path, macro):
    head = {}
    pins = {}
    obstructions = {}
    state = "macro"
    pin = None
    layer = None
    for number, words in statements(path, macro):
        if state == "macro":
            if words[0] in SIMPLE:
                head[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"head": {}, "antenna": {}, "shapes": set()}
                if words[1] in pins:
                    raise ReadError(f"{path}:{number}: pin {words[1]} twice")
                pins[words[1]] = pin
                state = "pin"
            elif words[0] == "OBS":
                state = "obs"
            elif words == ["END", macro]:
                return head, pins, obstructions
            else:
                raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
        elif state == "pin":
            if words[0] in PIN_SIMPLE:
                pin["head"].setdefault(words[0], []).append(" ".join(words[1:]))
            elif words[0] in PIN_ANTENNA:
                pin["antenna"].setdefault(words[0], []).append(" ".join(words[1:]))
            elif words[0] == "PORT":
                state = "port"
                layer = None
            elif words[0] == "END" and len(words) == 2:
                state = "macro"
            else:
                raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
        elif state == "port":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "CLASS":
                pin["head"].setdefault("PORT CLASS", []).append(words[1])
            elif words == ["END"]:
                state = "pin"
            elif layer is not None:
                pin["shapes"].add((layer,) + shape(words, number, path))
            else:
                raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
        elif state == "obs":
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, set())
            elif words == ["END"]:
                state = "macro"
            elif layer is not None:
                obstructions[layer].add(shape(words, number, path))
            else:
                raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
    raise ReadError(f"{path}: MACRO {macro} has no END")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--macro", default="rxdsp")
    parser.add_argument("--held", default="met4,via3,met5,via4")
    args = parser.parse_args()
    held = set(filter(None, args.held.split(",")))

    try:
        base_head, base_pins, base_obs = read_macro(args.base, args.macro)
        new_head, new_pins, new_obs = read_macro(args.new, args.macro)
    except (OSError, ReadError) as error:
        print(f"compare_lef: cannot compare: {error}")
        print("compare_lef: FAIL")
        return 1

    failures = 0
    notes = 0
    for key in sorted(set(base_head) | set(new_head)):
        old, new = base_head.get(key), new_head.get(key)
        if old != new:
            print(f"DIFF  macro {key}: {old} -> {new}")
            failures += 1
    print(f"compare_lef macro: class {new_head.get('CLASS')}, size {new_head.get('SIZE')}, "
          f"{'same' if all(base_head.get(k) == new_head.get(k) for k in set(base_head) | set(new_head)) else 'different'}")

    added = sorted(set(new_pins) - set(base_pins))
    removed = sorted(set(base_pins) - set(new_pins))
    changed = []
    for name in sorted(set(base_pins) & set(new_pins)):
        old, new = base_pins[name], new_pins[name]
        if old["head"] != new["head"]:
            changed.append(name)
            print(f"DIFF  pin {name}: {old['head']} -> {new['head']}")
        elif old["shapes"] != new["shapes"]:
            changed.append(name)
            print(f"DIFF  pin {name}: shapes {sorted(old['shapes'] - new['shapes'])[:3]} -> "
                  f"{sorted(new['shapes'] - old['shapes'])[:3]}")
    for name in added:
        print(f"DIFF  pin {name} added")
    for name in removed:
        print(f"DIFF  pin {name} removed")
    failures += len(added) + len(removed) + len(changed)
    antenna = []
    for name in sorted(set(base_pins) & set(new_pins)):
        old, new = base_pins[name]["antenna"], new_pins[name]["antenna"]
        if old != new:
            antenna.append(name)
            keys = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
            print(f"NOTE  pin {name} antenna: " + "; ".join(f"{key} {old.get(key)} -> {new.get(key)}" for key in keys))
    if antenna:
        notes += 1
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    print(f"compare_lef pins: {len(base_pins)} in the base, {len(new_pins)} in the new abstract, "
          f"{shapes} shapes; {len(added)} added, {len(removed)} removed, {len(changed)} changed; "
          f"antenna figures differ on {len(antenna)}")

    if list(base_pins) != list(new_pins) and not added and not removed:
        print("NOTE  the pins stand in another order in the file, which LEF leaves free")

    for layer in sorted(set(base_obs) | set(new_obs)):
        old, new = base_obs.get(layer, set()), new_obs.get(layer, set())
        if old == new:
            print(f"compare_lef obstruction {layer}: {len(new)} shapes, same")
            continue
        word = "DIFF " if layer in held else "NOTE "
        print(f"{word} obstruction {layer}: {len(old - new)} shapes only in the base, "
              f"{len(new - old)} only in the new abstract")
        if layer in held:
            failures += 1
        else:
            notes += 1

    if failures:
        print(f"compare_lef: FAIL, {failures} differences")
        return 1
    print(f"compare_lef: PASS, outline and pins the same; {len(antenna)} pins with other antenna "
          f"figures; {notes - (1 if antenna else 0)} layers of obstructions differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
