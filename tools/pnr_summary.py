#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py : clocks, worst paths and timing verdict of nextpnr runs
# ============================================================================
"""Summarize a nextpnr-ecp5 report as Markdown, or judge whole runs against
the clock plan for a release."""

import argparse
import json
import math
import re
import shlex
import sys
from pathlib import Path

# Clock net pattern, name, target in MHz
CLOCKS = [
    (r"clk_ts|CLKOS.*lower_left|u_pll_timing_left.*CLKOS", "ts", 40.0),
    (r"eclk_left", "eclk_left", 200.0),
    (r"eclk_right", "eclk_right", 200.0),
    (r"word_left", "word_left", 100.0),
    (r"word_right", "word_right", 100.0),
    (r"clk_cluster", "cluster", 90.0),
    (r"clk_sdram_capture", "sdram_capture", 125.0),
    (r"clk_sdram(?!_capture)", "sdram", 125.0),
    (r"ft_clk|clk_host", "host", 100.0),
    (r"osc_clk|clk_osc", "osc", 40.0),
    (r"ref_clk", "ref", 40.0),
]

RESOURCES = [
    ("TRELLIS_COMB", "LUT4 and carry cells"),
    ("TRELLIS_FF", "flip-flops"),
    ("TRELLIS_RAMW", "distributed RAM write ports"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "multipliers"),
    ("ALU54B", "ALU54B"),
    ("TRELLIS_IO", "I/O"),
    ("EHXPLLL", "PLL"),
    ("DCCA", "global clock buffers"),
    ("ECLKSYNCB", "edge clock syncs"),
    ("CLKDIVF", "clock dividers"),
    ("DELAYF", "input delays"),
    ("IOLOGIC", "I/O registers"),
    ("SIOLOGIC", "I/O registers, simple"),
]

# ----------------------------------------------------------------------------
# What nextpnr-ecp5 0.11.1 writes
# ----------------------------------------------------------------------------

SECTIONS = {"critical_paths", "fmax", "utilization"}
STEP_TYPES = {"clk-to-clk", "clk-skew", "clk-to-q", "source", "logic", "routing", "setup", "hold"}
EVENT = re.compile(r"(?:posedge|negedge) (.+)")

# Every log line is blank, carries one of the three prefixes, or is the closing count
LOG_LINE = re.compile(r"(?:(Info|Warning|ERROR):(?: (.*))?|(\d+) warnings?, (\d+) errors?)")
HOLD = "Hold/min time violation"
FINISHED = "Program finished normally."

# Options a release run may carry, with the number of values each takes. Any
# other option fails the run, since several turn a timing error into a warning
# (--timing-allow-fail, --ignore-rel-clk), let pins go unplaced
# (--lpf-allow-unconstrained), skip a step, or run a script that can change
# the settings.
RELEASE_OPTIONS = {
    "--85k": 0, "--package": 1, "--speed": 1, "--json": 1, "--lpf": 1, "--placer": 1,
    "--router": 1, "--seed": 1, "--threads": 1, "--report": 1, "--write": 1, "--textcfg": 1,
    "--log": 1, "--sdf": 1, "--quiet": 0, "--tmg-ripup": 0, "--router2-tmg-ripup": 0,
    "--placer-heap-alpha": 1, "--placer-heap-beta": 1, "--placer-heap-critexp": 1,
    "--placer-heap-timingweight": 1,
}

CHECKS = ["exit status", "options", "log", "report", "clocks", "fmax", "crossings"]


class Unreadable(Exception):
    pass


def clock_name(net):
    for pattern, name, target in CLOCKS:
        if re.search(pattern, net):
            return name, target
    return None, None


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{where} is not a number: {value!r}")
    return float(value)


def keys(item, expected, where):
    if not isinstance(item, dict) or set(item) != expected:
        found = sorted(item) if isinstance(item, dict) else type(item).__name__
        raise Unreadable(f"{where} has {found}, not {sorted(expected)}")


def event_net(event, where):
    if event == "<async>":
        return None
    match = EVENT.fullmatch(event) if isinstance(event, str) else None
    if not match:
        raise Unreadable(f"{where} is not a clock event: {event!r}")
    return match.group(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    keys(report, SECTIONS, f"{path}")

    fmax = {}
    if not isinstance(report["fmax"], dict):
        raise Unreadable("fmax is not a table of clock nets")
    for net, figures in report["fmax"].items():
        keys(figures, {"achieved", "constraint"}, f"fmax of {net}")
        fmax[net] = (number(figures["achieved"], f"achieved fmax of {net}"),
                     number(figures["constraint"], f"constraint of {net}"))

    utilization = {}
    if not isinstance(report["utilization"], dict):
        raise Unreadable("utilization is not a table of cell types")
    for cell, figures in report["utilization"].items():
        keys(figures, {"used", "available"}, f"utilization of {cell}")
        if not all(isinstance(figures[key], int) and figures[key] >= 0 for key in figures):
            raise Unreadable(f"utilization of {cell} is not two counts: {figures}")
        utilization[cell] = (figures["used"], figures["available"])

    paths = []
    if not isinstance(report["critical_paths"], list):
        raise Unreadable("critical_paths is not a list")
    for index, path in enumerate(report["critical_paths"]):
        where = f"critical path {index}"
        keys(path, {"from", "to", "path"}, where)
        source = event_net(path["from"], f"{where} start")
        sink = event_net(path["to"], f"{where} end")
        if not isinstance(path["path"], list):
            raise Unreadable(f"{where} has no list of steps")
        delay = 0.0
        for step_index, step in enumerate(path["path"]):
            if not isinstance(step, dict) or step.get("type") not in STEP_TYPES:
                raise Unreadable(f"{where} step {step_index} has no known type")
            delay += number(step.get("delay"), f"{where} step {step_index} delay")
        paths.append((path["from"], path["to"], source, sink, delay))

    return fmax, utilization, paths


def read_status(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or not lines[0].startswith("command "):
        raise Unreadable(f"{path}: first line is not the nextpnr command")
    if len(lines) == 1:
        raise Unreadable(f"{path}: no exit status, the run did not finish")
    exit_line = re.fullmatch(r"exit (\d+)", lines[1])
    if len(lines) != 2 or not exit_line:
        raise Unreadable(f"{path}: second line is not 'exit N' or more lines follow")
    return lines[0][len("command "):], int(exit_line.group(1))


def read_options(command):
    try:
        words = shlex.split(command)
    except ValueError as error:
        raise Unreadable(f"command: {error}")
    if not words or Path(words[0]).name != "nextpnr-ecp5":
        raise Unreadable(f"command is not a nextpnr-ecp5 run: {command[:60]}")
    refused = []
    index = 1
    while index < len(words):
        option = words[index].split("=", 1)[0]
        if option not in RELEASE_OPTIONS:
            refused.append(words[index])
            index += 1
            continue
        values = 0 if "=" in words[index] else RELEASE_OPTIONS[option]
        index += 1 + values
    if index > len(words):
        refused.append(f"{words[-1]} without its value")
    return refused


def read_log(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    failures = []
    finished = False
    for line_number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LOG_LINE.fullmatch(line)
        if not match:
            failures.append(f"line {line_number} unreadable: {line[:80]}")
            continue
        level, text = match.group(1), (match.group(2) or "").strip()
        if match.group(3) is not None:
            if int(match.group(4)):
                failures.append(f"line {line_number}: {line}")
        elif HOLD in text:
            failures.append(f"line {line_number}: hold: {level}: {text}")
        elif level == "ERROR":
            failures.append(f"line {line_number}: error: {text}")
        elif level == "Warning" and text.startswith("Max frequency for") and "(FAIL at" in text:
            failures.append(f"line {line_number}: setup failure allowed: {text}")
        elif level == "Warning" and "is unconstrained in LPF" in text:
            failures.append(f"line {line_number}: pin left unconstrained: {text}")
        elif level == "Info" and text == FINISHED:
            finished = True
    if not finished:
        failures.append(f"the log ends without '{FINISHED}'")
    return failures


# ----------------------------------------------------------------------------
# Clock plan checks on a readable report
# ----------------------------------------------------------------------------

def plan_checks(fmax, paths):
    clocks, setup, crossings = [], [], []
    seen = set()
    for net, (achieved, constraint) in sorted(fmax.items()):
        name, target = clock_name(net)
        if name is None:
            clocks.append(f"clock net not in the clock plan: {net}")
            continue
        seen.add(name)
        if round(constraint, 2) < target:
            clocks.append(f"{name} timed at {constraint:.2f} MHz, below its {target:.1f} MHz target")
        if achieved < target:
            setup.append(f"{name} misses {target:.1f} MHz: {achieved:.2f} MHz")
    for pattern, name, target in CLOCKS:
        if name not in seen:
            clocks.append(f"{name} is missing from the report")

    for start, end, source, sink, delay in paths:
        for net in (source, sink):
            if net is not None and clock_name(net)[0] is None:
                clocks.append(f"clock net not in the clock plan: {net}")
        if source is None or sink is None:
            continue
        (source_name, source_target), (sink_name, sink_target) = clock_name(source), clock_name(sink)
        if source_name and sink_name and source_name != sink_name:
            budget = 1000.0 / max(source_target, sink_target)
            if delay > budget:
                crossings.append(f"{source_name} to {sink_name}: {delay:.2f} ns > {budget:.2f} ns")
    return list(dict.fromkeys(clocks)), setup, crossings


def tables(title, fmax, utilization, paths):
    lines = [f"### {title}", "", "| Clock | Net | Target MHz | Constraint MHz | Achieved MHz | Met |",
             "|---|---|---|---|---|---|"]
    seen = set()
    for net, (achieved, constraint) in sorted(fmax.items()):
        name, target = clock_name(net)
        seen.add(name)
        target_text = f"{target:.1f}" if target else "?"
        met = "yes" if target and achieved >= target else "no"
        lines.append(f"| {name or '?'} | `{net}` | {target_text} | {constraint:.2f} | {achieved:.2f} | {met} |")
    for pattern, name, target in CLOCKS:
        if name not in seen:
            lines.append(f"| {name} | missing | {target:.1f} | | | no |")

    lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
    for key, label in RESOURCES:
        if key in utilization:
            used, available = utilization[key]
            lines.append(f"| {label} ({key}) | {used} | {available} |")

    lines += ["", "| From | To | Delay ns | Budget ns |", "|---|---|---|---|"]
    for start, end, source, sink, delay in paths:
        budget = ""
        source_name, source_target = clock_name(source) if source else (None, None)
        sink_name, sink_target = clock_name(sink) if sink else (None, None)
        if source_name and sink_name and source_name != sink_name:
            budget = f"{1000.0 / max(source_target, sink_target):.2f}"
        lines.append(f"| {start} | {end} | {delay:.2f} | {budget} |")
    return lines


# ----------------------------------------------------------------------------
# One run and the release
# ----------------------------------------------------------------------------

def judge(title, folder):
    """Return the Markdown record of one run and the checks it failed."""
    folder = Path(folder)
    results = {}
    lines = []

    try:
        command, status = read_status(folder / "nextpnr.status")
        results["exit status"] = [] if status == 0 else [f"nextpnr exited with status {status}"]
        try:
            results["options"] = [f"not accepted for a release: {word}" for word in read_options(command)]
        except Unreadable as error:
            results["options"] = [str(error)]
    except Unreadable as error:
        results["exit status"] = [str(error)]
        results["options"] = ["not run, no command recorded"]

    try:
        results["log"] = read_log(folder / "nextpnr.log")
    except Unreadable as error:
        results["log"] = [str(error)]

    try:
        fmax, utilization, paths = read_report(folder / "report.json")
        results["report"] = []
        results["clocks"], results["fmax"], results["crossings"] = plan_checks(fmax, paths)
        lines += tables(title, fmax, utilization, paths)
    except Unreadable as error:
        results["report"] = [str(error)]
        for check in ("clocks", "fmax", "crossings"):
            results[check] = ["not run, report unreadable"]
        lines += [f"### {title}"]

    lines += ["", "| Check | Result | Detail |", "|---|---|---|"]
    for check in CHECKS:
        failures = results[check]
        detail = "; ".join(failures[:5]) + (f"; {len(failures) - 5} more" if len(failures) > 5 else "")
        lines.append(f"| {check} | {'fail' if failures else 'pass'} | {detail.replace('|', '/')} |")
    failed = [check for check in CHECKS if results[check]]
    lines += ["", f"Verdict: not met, decided by {', '.join(failed)}" if failed
              else "Verdict: met, every check passed", ""]
    return lines, failed


def release(runs, committed):
    seeds = [seed for seed, folder in runs]
    lines, met = [], {}
    for seed, folder in runs:
        record, failed = judge(f"Seed {seed}", folder)
        lines += record
        met[seed] = not failed

    others = [seed for seed in seeds if seed != committed]
    problems = []
    if len(set(seeds)) != len(seeds):
        problems.append("a seed is given twice")
    if committed not in met:
        problems.append(f"the committed seed {committed} was not run")
    elif not met[committed]:
        problems.append(f"the committed seed {committed} is not met")
    if len(set(others)) < 3:
        problems.append(f"only {len(set(others))} other seeds, three are needed")
    others_met = [seed for seed in others if met[seed]]
    if not others_met:
        problems.append("no other seed is met")

    met_text = ", ".join(others_met) or "none"
    if problems:
        lines.append(f"Release timing: not met, {'; '.join(problems)} (other seeds met: {met_text})")
    else:
        lines.append(f"Release timing: met on the committed seed {committed} (other seeds met: {met_text})")
    return lines, not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", help="report JSON to summarize")
    parser.add_argument("--title", default="Place and route")
    parser.add_argument("--check", nargs=2, action="append", metavar=("SEED", "FOLDER"),
                        help="judge the run in FOLDER (nextpnr.status, nextpnr.log, report.json)")
    parser.add_argument("--committed", metavar="SEED",
                        help="apply the release rule to the --check runs")
    arguments = parser.parse_args()

    if bool(arguments.report) == bool(arguments.check):
        parser.error("give either a report or --check runs")

    if arguments.report:
        try:
            fmax, utilization, paths = read_report(arguments.report)
        except Unreadable as error:
            print(f"report unreadable: {error}")
            return 2
        print("\n".join(tables(arguments.title, fmax, utilization, paths)))
        failures = [failure for group in plan_checks(fmax, paths) for failure in group]
        if failures:
            print("\nFailures:")
            print("\n".join(f"- {failure}" for failure in failures))
        return 0

    if arguments.committed is not None:
        lines, passed = release(arguments.check, arguments.committed)
    elif len(arguments.check) == 1:
        seed, folder = arguments.check[0]
        lines, failed = judge(f"Seed {seed}", folder)
        passed = not failed
    else:
        parser.error("several --check runs need --committed")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
