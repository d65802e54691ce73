#!/usr/bin/env python3
"""Report of the reset race simulations, from their logs."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

CORE_PERIOD = 11.111
HOST_PERIOD = 20.0

# case, number, reset, running clock, period, trials per offset, title
CASES = {
    "fifo": ("1", "host", "clk_core", CORE_PERIOD, 1, "FIFO full, a pass waiting"),
    "write": ("2", "host", "clk_core", CORE_PERIOD, 4, "FREQ, SETUP, COMMIT, CONTROL write performed"),
    "table": ("3", "host", "clk_core", CORE_PERIOD, 1, "table write performed"),
    "clk_sel": ("4", "core", "clk_host", HOST_PERIOD, 1, "CLK_SEL read answered"),
    "count": ("4", "core", "clk_host", HOST_PERIOD, 1, "point-done counted in POINT_COUNT"),
}

TRIAL = re.compile(r"^RACE TRIAL (\S+) (\S+) (-?[0-9.]+) (PASS|FAIL) ?(.*)$")
PLAN = re.compile(r"^RACE PLAN (\S+) step ([0-9.]+) ns period ([0-9.]+) ns offsets (\d+) part (\d+) of (\d+)$")
END = re.compile(r"^RACE END (\S+) part (\d+) trials (\d+) failed (\d+) bench_errors (\d+)$")
NOTE = re.compile(r"^RACE NOTE (\S+) (\S+) (-?[0-9.]+) [0-9.]+ ns: (.*)$")
ALIGN = re.compile(r"^RACE ALIGN (.*)$")
UNAPPLIED = re.compile(r"^simulate: (\d+) SDF entries not applied")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--parts", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--time-limit", type=int, required=True)
    args = parser.parse_args()
    work = Path(args.work)

    problems = []
    rows = []
    alignments = set()
    examples = []
    failing = []
    for name in args.cases.split():
        number, reset, clock, period, per_offset, title = CASES[name]
        offsets = math.floor(period / args.step + 1e-6)
        planned = offsets * per_offset
        trials = []
        notes = {}
        for part in range(args.parts):
            log = work / f"{name}_{part}.log"
            status_file = work / f"{name}_{part}.status"
            if not log.exists() or not status_file.exists():
                problems.append(f"{name} part {part}: no log or no status")
                continue
            status = status_file.read_text().strip()
            if status in ("124", "137"):
                problems.append(f"{name} part {part}: the simulation ran out of time after {args.time_limit} s")
            elif status != "0":
                problems.append(f"{name} part {part}: the simulation ended with status {status}, see {log}")
            ended = False
            planned_here = None
            for line in log.read_text(errors="replace").splitlines():
                if match := TRIAL.match(line):
                    trials.append(match.groups())
                elif match := NOTE.match(line):
                    notes.setdefault(match.groups()[1:3], []).append(match.group(4))
                elif match := PLAN.match(line):
                    planned_here = int(match.group(4))
                elif match := END.match(line):
                    ended = True
                    if match.group(5) != "0":
                        problems.append(f"{name} part {part}: {match.group(5)} bench errors")
                elif match := ALIGN.match(line):
                    alignments.add(match.group(1))
                elif match := UNAPPLIED.match(line):
                    problems.append(f"{name} part {part}: {match.group(1)} SDF entries not applied")
                elif line.startswith("RACE BENCH FAIL"):
                    problems.append(f"{name} part {part}: {line[len('RACE BENCH FAIL'):].strip()}")
                elif line.startswith("simulate: stopped"):
                    problems.append(f"{name} part {part}: {line}")
            if planned_here != offsets:
                problems.append(f"{name} part {part}: the bench planned {planned_here} offsets, not {offsets}")
            if not ended:
                problems.append(f"{name} part {part}: the simulation did not reach its end")
        if len(trials) != planned:
            problems.append(f"{name}: {len(trials)} trials ran, {planned} were planned")
        failed = [trial for trial in trials if trial[3] == "FAIL"]
        by_item = Counter(trial[1] for trial in failed)
        outcomes = Counter(f"{trial[1]} {word}" for trial in trials if trial[3] == "PASS"
                           for word in ("taken", "dropped") if word in trial[4].split())
        rows.append((number, title, reset, clock, period, len(trials), len(failed), by_item, outcomes, name))
        for trial in sorted(failed, key=lambda trial: (trial[1], float(trial[2]))):
            messages = notes.get((trial[1], trial[2]), [trial[4]])
            failing.append(f"  {name:<8} {trial[1]:<8} {float(trial[2]):>8.3f}  {'; '.join(messages)}")
        if failed:
            failed.sort(key=lambda trial: float(trial[2]))
            offsets_failed = ", ".join(f"{float(trial[2]):.3f}" for trial in failed[:12])
            more = f" and {len(failed) - 12} more" if len(failed) > 12 else ""
            examples.append(f"Case {number} ({name}) failed at offsets {offsets_failed}{more} ns, for example:\n"
                            f"  {failed[0][1]} at {float(failed[0][2]):.3f} ns: {failed[0][4]}")

    failures = sum(row[6] for row in rows)
    verdict = "PASS" if not problems and failures == 0 else "FAIL"

    lines = ["Reset race of rxdsp", ""]
    lines.append(f"Netlist: {args.netlist}")
    lines.append(f"SDF: {args.sdf}, corner {args.corner}")
    lines.append(f"Step: {args.step:.3f} ns over one cycle of the running clock, offsets from the edge of the event")
    lines.append("Trials: four at each offset in case 2 (FREQ, SETUP, COMMIT, CONTROL), one in the others")
    lines.append(f"Simulations: {args.parts} a case, {args.seconds} s in all")
    lines.append("")
    header = f"{'Case':<5} {'Event':<46} {'Reset':<6} {'Swept over':<16} {'Trials':>7} {'Failed':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for number, title, reset, clock, period, count, failed, by_item, outcomes, _ in rows:
        swept = f"{clock} {period:.3f} ns"
        lines.append(f"{number:<5} {title:<46} {reset:<6} {swept:<16} {count:>7} {failed:>7}")
        if outcomes:
            lines.append(f"{'':<5}   passed: " + ", ".join(f"{key} {n}" for key, n in sorted(outcomes.items())))
        if by_item:
            lines.append(f"{'':<5}   failed: " + ", ".join(f"{item} {n}" for item, n in sorted(by_item.items())))
    lines.append("")
    if alignments:
        lines.append("Alignment, from the flops in the netlist:")
        lines.extend(f"  {text}" for text in sorted(alignments))
        lines.append("")
    lines.extend(examples)
    if examples:
        lines.append("")
    if failing:
        lines.append("Failed trials (case, event, offset in ns, messages):")
        lines.extend(failing)
        lines.append("")
    for problem in problems:
        lines.append(f"Problem: {problem}")
    lines.append(f"Verdict: {verdict}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    summary = ", ".join(f"{row[9]} {row[5]} trials {row[6]} failed" for row in rows)
    if verdict == "PASS":
        print(f"reset_race: PASS, {summary}")
        return 0
    reason = f"{len(problems)} problems" if problems else f"{failures} trials failed"
    print(f"reset_race: FAIL, {reason}: {summary}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
