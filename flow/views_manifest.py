"""List of the hand-off files with their sizes, checksums and contents."""

import argparse
import hashlib
import pathlib
import re
import sys

RC = {"ss_100C_1v60": "maximum", "ff_n40C_1v95": "minimum", "tt_025C_1v80": "nominal"}

CONTENTS = [
    (r"rxdsp\.gds", lambda m: "layout, standard cells and SRAMs merged"),
    (r"rxdsp\.lef", lambda m: "abstract: outline, pins, obstructions"),
    (r"rxdsp\.v", lambda m: "routed netlist without supply pins or physical cells"),
    (r"rxdsp_pg\.v", lambda m: "routed netlist with supply pins and every cell"),
    (r"rxdsp_(func_a100|func_a|func_b|scan_shift)\.sdc", lambda m: f"constraints of mode {m[1]}, stand-alone"),
    (r"rxdsp_(func_a100|func_a|func_b|scan_shift)_(\w+)\.lib",
     lambda m: f"timing model of mode {m[1]} at {m[2]}"),
    (r"rxdsp_(\w+)\.spef", lambda m: f"parasitics at {m[1]}, {RC[m[1]]} RC"),
    (r"switchover_rtl\.rpt", lambda m: "clock switchover on the RTL"),
    (r"switchover_(ss|ff)\.rpt", lambda m: f"clock switchover on the routed netlist at {m[1]}"),
    (r"check\.txt", lambda m: "verdicts of the views' own checks"),
]


def contents(name):
    for pattern, describe in CONTENTS:
        match = re.fullmatch(pattern, name)
        if match:
            return describe(match)
    raise SystemExit(f"views_manifest: no description for {name}")


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout-run", default="")
    parser.add_argument("--signoff-run", default="")
    parser.add_argument("--design", default="rxdsp")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [name for name in args.files if not (args.folder / name).is_file()]
    if missing:
        raise SystemExit(f"views_manifest: missing {' '.join(missing)}")

    print(f"{args.design} hand-off views")
    print(f"commit {args.commit}, layout run {args.layout_run or 'not named'},"
          f" sign-off run {args.signoff_run or 'not named'}")
    print()
    rows = [(name, (args.folder / name).stat().st_size, checksum(args.folder / name), contents(name))
            for name in args.files]
    width = max(len(name) for name, *_ in rows)
    for name, size, digest, text in rows:
        print(f"{name:<{width}}  {size:>11,}  {digest}  {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
