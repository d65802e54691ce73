#!/usr/bin/env python3
"""Report of the latency runs, with each figure's worst case against its bound."""

import argparse
import pathlib
import re
import sys

# name, clock, bound (None for a figure that is reported only), unit
BOUNDS = [
    ("host_read_to_ack", "sa", 3, "clk_host cycles"),
    ("host_read_to_ack", "sb", 3, "clk_host cycles"),
    ("host_read_with_release", "sa", 6, "clk_host cycles"),
    ("host_read_with_release", "sb", 6, "clk_host cycles"),
    ("host_write_to_ack", "sa", 3, "clk_host cycles"),
    ("host_write_to_ack", "sb", 3, "clk_host cycles"),
    ("host_write_with_release", "sa", 6, "clk_host cycles"),
    ("host_write_with_release", "sb", 6, "clk_host cycles"),
    ("clk_sel_switch_write_to_ack", "sa", 3, "clk_host cycles"),
    ("clk_sel_switch_write_to_ack", "sb", 3, "clk_host cycles"),
    ("clk_sel_switch_write_with_release", "sa", 6, "clk_host cycles"),
    ("clk_sel_switch_write_with_release", "sb", 6, "clk_host cycles"),
    ("core_read_to_ack", "sa", 8, "clk_host cycles"),
    ("core_read_to_ack", "sb", 9, "clk_host cycles"),
    ("core_read_with_release", "sa", 11, "clk_host cycles"),
    ("core_read_with_release", "sb", 12, "clk_host cycles"),
    ("core_write_to_ack", "sa", 8, "clk_host cycles"),
    ("core_write_to_ack", "sb", 9, "clk_host cycles"),
    ("core_write_with_release", "sa", 11, "clk_host cycles"),
    ("core_write_with_release", "sb", 12, "clk_host cycles"),
    ("table_read_to_ack", "sa", 11, "clk_host cycles"),
    ("table_read_to_ack", "sb", 13, "clk_host cycles"),
    ("table_read_with_release", "sa", 14, "clk_host cycles"),
    ("table_read_with_release", "sb", 16, "clk_host cycles"),
    ("table_write_to_ack", "sa", 10, "clk_host cycles"),
    ("table_write_to_ack", "sb", 12, "clk_host cycles"),
    ("table_write_with_release", "sa", 13, "clk_host cycles"),
    ("table_write_with_release", "sb", 15, "clk_host cycles"),
    ("record_start_host_cycles", "sa", 6, "clk_host cycles after reg_req"),
    ("record_start_host_cycles", "sb", 6, "clk_host cycles after reg_req"),
    ("record_start_before_ack_ns", "sa", None, "ns before reg_ack"),
    ("record_start_before_ack_ns", "sb", None, "ns before reg_ack"),
    ("point_period_core_cycles", "sa", 514, "clk_core cycles"),
    ("point_period_core_cycles", "sb", 514, "clk_core cycles"),
    ("point_count_host_edges", "sa", 5, "clk_host edges"),
    ("point_count_host_edges", "sb", 5, "clk_host edges"),
    ("d_after_last_read_core_cycles", "sa", 9, "clk_core cycles"),
    ("d_after_last_read_core_cycles", "sb", 9, "clk_core cycles"),
    ("last_result_after_d_first_harmonic", "sa", 64, "clk_core cycles"),
    ("last_result_after_d_first_harmonic", "sb", 64, "clk_core cycles"),
    ("last_result_after_d_other_harmonic", "sa", 64, "clk_core cycles"),
    ("last_result_after_d_other_harmonic", "sb", 64, "clk_core cycles"),
    ("host_status_after_switch_host_edges", "sa", 3, "clk_host edges"),
    ("host_status_after_switch_host_edges", "sb", 3, "clk_host edges"),
    ("core_status_after_switch_core_edges", "sa", 3, "clk_core edges"),
    ("core_status_after_switch_core_edges", "sb", 3, "clk_core edges"),
    ("switch_shown_after_ack_ns", "sa", None, "ns"),
    ("switch_shown_after_ack_ns", "sb", None, "ns"),
    ("host_status_after_host_reset_host_edges", "sa", 5, "clk_host edges"),
    ("host_status_after_host_reset_host_edges", "sb", 5, "clk_host edges"),
    ("host_status_first_read_after_host_reset", "sa", None, "HOST_STATUS[2:1]"),
    ("host_status_first_read_after_host_reset", "sb", None, "HOST_STATUS[2:1]"),
    ("host_status_after_core_reset_host_edges", "sa", 6, "clk_host edges"),
    ("host_status_after_core_reset_host_edges", "sb", 6, "clk_host edges"),
    ("host_status_after_core_reset_ns", "sa", 120.0, "ns"),
    ("host_status_after_core_reset_ns", "sb", 120.0, "ns"),
    ("core_in_reset_from_host_edge", "sa", 3, "clk_host edges"),
    ("core_in_reset_from_host_edge", "sb", 3, "clk_host edges"),
    ("core_in_reset_until_host_edge", "sa", 2, "clk_host edges"),
    ("core_in_reset_until_host_edge", "sb", 2, "clk_host edges"),
    ("host_reset_assert_host_edges", "sa", 3, "clk_host edges"),
    ("host_reset_assert_host_edges", "sb", 3, "clk_host edges"),
    ("host_reset_assert_host_ns", "sa", 60.0, "ns"),
    ("host_reset_assert_host_ns", "sb", 60.0, "ns"),
    ("core_reset_assert_host_edges", "sa", 3, "clk_host edges"),
    ("core_reset_assert_host_edges", "sb", 3, "clk_host edges"),
    ("core_reset_assert_host_ns", "sa", 60.0, "ns"),
    ("core_reset_assert_host_ns", "sb", 60.0, "ns"),
    ("host_reset_assert_core_edges", "sa", 3, "clk_core edges"),
    ("host_reset_assert_core_edges", "sb", 3, "clk_core edges"),
    ("host_reset_assert_core_ns", "sa", 33.333, "ns"),
    ("host_reset_assert_core_ns", "sb", 46.875, "ns"),
]

# the bound that --bad tightens by one cycle
BAD_FIGURE = ("table_read_to_ack", "sa")

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (sa|sb) (-?[0-9.]+)$")
RESULT_LINE = re.compile(r"^RESULT failures ([0-9]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--phases", required=True, type=int)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    problems = []
    values = {}
    for index in range(args.phases):
        log = args.work / f"phase_{index}.log"
        status_file = args.work / f"phase_{index}.status"
        if not log.is_file() or not status_file.is_file():
            problems.append(f"run {index} left no log")
            continue
        status = status_file.read_text().strip()
        result = None
        for line in log.read_text(errors="replace").splitlines():
            match = FIGURE_LINE.match(line)
            if match:
                values.setdefault((match[1], match[2]), []).append(float(match[3]))
                continue
            match = RESULT_LINE.match(line)
            if match:
                result = int(match[1])
            elif line.startswith("MISS "):
                problems.append(f"run {index}: {line}")
        if status != "0":
            problems.append(f"run {index} ended with simulator status {status}, see {log}")
        if result is None:
            problems.append(f"run {index} gave no result, see {log}")
        elif result != 0:
            problems.append(f"run {index} found {result} failures, see {log}")

    bounds = {(name, clock): (bound, unit) for name, clock, bound, unit in BOUNDS}
    if args.bad:
        bound, unit = bounds[BAD_FIGURE]
        bounds[BAD_FIGURE] = (bound - 1, unit)
    for key in values:
        if key not in bounds:
            problems.append(f"figure {key[0]} on {key[1]} has no entry in the report")

    source = "RTL" + (f", {BAD_FIGURE[0]} on {BAD_FIGURE[1]} bound one cycle tighter (bad input)" if args.bad else "")
    print(f"Latency of rxdsp, {source}, {args.phases} phase offsets of clk_sa and clk_sb to clk_host")
    print("sa: clk_core on clk_sa at 90 MHz, sb: clk_core on clk_sb at 64 MHz after a CLK_SEL switch")
    print()
    print(f"{'Figure':42s} {'Clock':5s} {'Count':>5s} {'Min':>9s} {'Max':>9s} {'Bound':>9s}  Unit")
    for name, clock, _, _ in BOUNDS:
        bound, unit = bounds[(name, clock)]
        samples = values.get((name, clock), [])
        bound_text = "-" if bound is None else f"{bound:g}"
        if not samples:
            print(f"{name:42s} {clock:5s} {0:5d} {'-':>9s} {'-':>9s} {bound_text:>9s}  {unit}")
            problems.append(f"no measurement of {name} on {clock}")
            continue
        low, high = min(samples), max(samples)
        mark = ""
        if bound is not None and high > bound + 1e-6:
            mark = "  EXCEEDS"
            problems.append(f"{name} on {clock} reaches {high:g} {unit}, bound {bound:g}")
        print(f"{name:42s} {clock:5s} {len(samples):5d} {low:9.3f} {high:9.3f} {bound_text:>9s}  {unit}{mark}")
    print()
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        count = len(problems)
        print(f"latency: FAIL, {count} problem{'' if count == 1 else 's'}; logs in {args.work}")
        return 1
    print(f"latency: PASS, every figure within its bound; logs in {args.work}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
