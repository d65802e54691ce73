#!/usr/bin/env python3
"""Switchover report from the edge trace of the switchover bench."""

import argparse
import bisect
import sys

FS_PER_NS = 1_000_000
PERIOD = {"A": 11_111_000, "B": 15_625_000}
SLOW_PERIOD = PERIOD["B"]
RESOLUTION = 100
SWITCH_LIMIT = 8 * SLOW_PERIOD
TOLERANCE = 2_000
MAX_OFFSET = 5 * FS_PER_NS
RUN_EDGES = 3


def ns(value):
    return value / FS_PER_NS


def set_period_a(period_ns):
    """Pulse target for clk_sa at the period that the bench ran."""
    global SOURCE_PULSE, PULSE_TARGET
    PERIOD["A"] = round(period_ns * FS_PER_NS)
    # The narrower pulse of either source is half of clk_sa's period, as the
    # bench drives it. SDF delays come in steps of 0.1 ps, which is all the
    # allowance the bar gets.
    SOURCE_PULSE = {"A": PERIOD["A"] // 2, "B": PERIOD["B"] // 2}
    PULSE_TARGET = min(SOURCE_PULSE.values())


class TraceError(Exception):
    pass


def read_trace(path):
    trace = {"A": [], "B": [], "C": [], "S": [], "D": [], "R": None, "END": None, "TIMEOUT": [], "notes": []}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("simulate: "):
                trace["notes"].append(line[len("simulate: "):].strip())
                continue
            words = line.split()
            if not words or words[0] not in trace:
                continue
            try:
                time = round(float(words[1]) * FS_PER_NS)
            except (IndexError, ValueError):
                raise TraceError(f"unreadable trace line: {line.strip()}")
            if words[0] in ("R", "END"):
                trace[words[0]] = time
            else:
                value = words[2].lower() if len(words) > 2 else ""
                trace[words[0]].append((time, value))
    if trace["R"] is None or trace["END"] is None:
        raise TraceError("the trace has no reset release or no end")
    return trace


def rising(events, start):
    return [time for time, value in events if value == "1" and time >= start]


def settled_run(edges, source_rises, period):
    """The edges at the end of a window that come from one source at a fixed delay."""

    def offset(edge):
        index = bisect.bisect_right(source_rises, edge) - 1
        return edge - source_rises[index] if index >= 0 else None

    if not edges:
        return [], None
    reference = offset(edges[-1])
    if reference is None or reference > MAX_OFFSET:
        return [], None
    run = [edges[-1]]
    for edge in reversed(edges[:-1]):
        this = offset(edge)
        if this is None or abs(this - reference) > TOLERANCE:
            break
        if abs(run[-1] - edge - period) > TOLERANCE:
            break
        run.append(edge)
    return run[::-1], reference


def analyse(trace, switches):
    problems = list(trace["notes"])
    release = trace["R"]
    end = trace["END"]
    if trace["TIMEOUT"]:
        time, value = trace["TIMEOUT"][0]
        problems.append(f"the switch to side {'B' if value == '1' else 'A'} at {ns(time):.3f} ns did not complete")

    # clk_core edges after reset release
    core = [(time, value) for time, value in trace["C"] if time >= release]
    unknown = [time for time, value in core if value not in ("0", "1")]
    if unknown:
        problems.append(f"clk_core unknown {len(unknown)} times after reset, first at {ns(unknown[0]):.3f} ns")
    core = [(time, value) for time, value in core if value in ("0", "1")]
    core_rises = [time for time, value in core if value == "1"]
    source_rises = {side: rising(trace[side], 0) for side in ("A", "B")}

    # one window from reset release and one from each select change
    windows = [("reset to A", release, "A")]
    previous = "A"
    for time, value in trace["S"]:
        if value not in ("0", "1"):
            problems.append(f"select unknown at {ns(time):.3f} ns")
            continue
        side = "B" if value == "1" else "A"
        if side == previous:
            problems.append(f"select repeats side {side} at {ns(time):.3f} ns")
        windows.append((f"{previous} to {side}", time, side))
        previous = side

    rows = {}
    steady = []
    delays = {"A": [], "B": []}
    late = []
    for index, (direction, start, side) in enumerate(windows):
        stop = windows[index + 1][1] if index + 1 < len(windows) else end
        row = rows.setdefault(direction, {"switches": 0, "high": None, "low": None, "worst": None, "failed": 0})
        row["switches"] += 1
        edges = [time for time in core_rises if start <= time < stop]
        run, delay_to_probe = settled_run(edges, source_rises[side], PERIOD[side])
        if len(run) < RUN_EDGES:
            row["failed"] += 1
            problems.append(f"{direction} at {ns(start):.3f} ns: side {side} not seen running on clk_core")
            continue
        delays[side].append(delay_to_probe)
        delay = run[0] - start
        if row["worst"] is None or delay > row["worst"]:
            row["worst"] = delay
        if direction != "reset to A" and delay > SWITCH_LIMIT:
            row["failed"] += 1
            late.append((start, delay))
        steady.append((run[0] + PERIOD[side], run[-1], side))

    # pulses, each counted in the window in which it starts
    starts = [start for _, start, _ in windows]
    pulses = []
    for (time, value), (next_time, next_value) in zip(core, core[1:]):
        if next_value == value:
            continue
        width = next_time - time
        window = windows[bisect.bisect_right(starts, time) - 1][0]
        level = "high" if value == "1" else "low"
        pulses.append((window, level, time, width))
        row = rows[window]
        if row[level] is None or width < row[level]:
            row[level] = width

    # settled pulses of each source, for its duty-cycle distortion
    settled = {"A": {"high": [], "low": []}, "B": {"high": [], "low": []}}
    for _, level, time, width in pulses:
        for first, last, side in steady:
            if first <= time and time + width <= last:
                settled[side][level].append(width)
                break

    bar = PULSE_TARGET - RESOLUTION
    for window, level, time, width in pulses:
        if width < bar:
            rows[window]["failed"] += 1
    narrow = [pulse for pulse in pulses if pulse[3] < bar]
    if narrow:
        window, level, time, width = narrow[0]
        problems.append(f"{len(narrow)} pulses under {ns(PULSE_TARGET):.4f} ns, first {level} {ns(width):.4f} ns at {ns(time):.3f} ns")

    if late:
        start, delay = late[0]
        problems.append(f"{len(late)} switches over {ns(SWITCH_LIMIT):.3f} ns, first {ns(delay):.3f} ns at {ns(start):.3f} ns")
    for direction in ("A to B", "B to A"):
        count = rows.get(direction, {"switches": 0})["switches"]
        if count != switches:
            problems.append(f"{direction}: {count} switches, {switches} expected")
    return rows, bar, settled, delays, problems


def write_report(path, rows, bar, settled, delays, problems, source, seed, verdict):
    def figure(value, digits=3):
        return "-" if value is None else f"{ns(value):.{digits}f}"

    def delay_range(side):
        values = delays[side]
        return "-" if not values else f"{ns(min(values)):.3f} to {ns(max(values)):.3f} ns"

    lines = [
        "Clock switchover of clk_core",
        "",
        f"Design: {source}",
        f"Seed: {seed}",
        f"Period of clk_sa: {ns(PERIOD['A']):.3f} ns",
        f"Pulse target: {ns(PULSE_TARGET):.4f} ns, the narrower pulse of either source "
        f"(clk_sa {ns(SOURCE_PULSE['A']):.4f} ns high and low, clk_sb {ns(SOURCE_PULSE['B']):.4f} ns)",
        f"Switch limit: {ns(SWITCH_LIMIT):.3f} ns, 8 cycles of clk_sb",
        f"Delay from the source pin to the mux output: clk_sa {delay_range('A')}, clk_sb {delay_range('B')}",
        "",
        f"{'Source':<8} {'Pin ns':>8} {'High ns':>9} {'Low ns':>9} {'DCD ns':>8}",
    ]
    for side, name in (("A", "clk_sa"), ("B", "clk_sb")):
        high = settled[side]["high"]
        low = settled[side]["low"]
        if high and low:
            distortion = (max(high) - min(low)) / 2
            lines.append(f"{name:<8} {ns(SOURCE_PULSE[side]):>8.4f} {figure(min(high), 4):>9} {figure(min(low), 4):>9} "
                         f"{ns(distortion):>+8.4f}")
        else:
            lines.append(f"{name:<8} {ns(SOURCE_PULSE[side]):>8.4f} {'-':>9} {'-':>9} {'-':>8}")
    lines += [
        "",
        "High and Low are the narrowest settled pulses of each source at clk_core, and DCD is half",
        "the difference between the widest high and the narrowest low pulse (positive: high widened).",
        "",
        f"{'Direction':<12} {'Switches':>8} {'High ns':>9} {'Low ns':>9} {'Worst ns':>9} {'Cycles':>7}  Verdict",
    ]
    for direction in ("A to B", "B to A", "reset to A"):
        row = rows.get(direction)
        if row is None:
            continue
        cycles = "-" if row["worst"] is None else f"{row['worst'] / SLOW_PERIOD:.2f}"
        state = "FAIL" if row["failed"] or row["worst"] is None else "PASS"
        lines.append(
            f"{direction:<12} {row['switches']:>8} {figure(row['high'], 4):>9} {figure(row['low'], 4):>9} "
            f"{figure(row['worst'], 2):>9} {cycles:>7}  {state}"
        )
    lines.append("")
    lines.append("The reset row has no switch limit. Its time runs from the release of rst_core_n.")
    lines.extend(f"Problem: {problem}" for problem in problems)
    lines.append(f"Verdict: {verdict}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--switches", type=int, default=100)
    parser.add_argument("--source", default="RTL")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-a", type=float, default=11.111, help="clk_sa's period in ns")
    parser.add_argument("--simulator-status", type=int, default=0)
    parser.add_argument("--delays", action="store_true", help="the netlist carries SDF delays")
    args = parser.parse_args()
    set_period_a(args.period_a)

    try:
        trace = read_trace(args.log)
        rows, bar, settled, delays, problems = analyse(trace, args.switches)
    except (OSError, TraceError) as error:
        reason = f"no result: {error}, simulator status {args.simulator_status}"
        with open(args.report, "w") as handle:
            handle.write(f"Clock switchover of clk_core\n\nDesign: {args.source}\nProblem: {reason}\nVerdict: FAIL\n")
        print(f"switchover: FAIL, {reason}")
        return 1
    if args.simulator_status != 0:
        problems.append(f"the simulator ended with status {args.simulator_status}")
    # An SDF that matched no instance would leave every delay at zero.
    if args.delays and not any(delays["A"] + delays["B"]):
        problems.append("no delay from a source pin to the mux output: the SDF was not applied")

    verdict = "FAIL" if problems else "PASS"
    write_report(args.report, rows, bar, settled, delays, problems, args.source, args.seed, verdict)

    parts = []
    for direction in ("A to B", "B to A"):
        row = rows.get(direction)
        if row is None:
            continue
        worst = "-" if row["worst"] is None else f"{ns(row['worst']):.1f} ns ({row['worst'] / SLOW_PERIOD:.2f} cycles)"
        high = "-" if row["high"] is None else f"{ns(row['high']):.4f}"
        low = "-" if row["low"] is None else f"{ns(row['low']):.4f}"
        parts.append(f"{direction} {row['switches']}x: narrowest high {high} low {low} ns, worst {worst}")
    print(f"switchover: {verdict}, {'; '.join(parts)}; target {ns(PULSE_TARGET):.4f} ns, limit {ns(SWITCH_LIMIT):.0f} ns")
    for problem in problems[:10]:
        print(f"  {problem}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
