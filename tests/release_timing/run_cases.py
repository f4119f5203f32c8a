#!/usr/bin/env python3
# ============================================================================
# run_cases.py : the release timing check on hand-written runs
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECKER = HERE.parent.parent / "tools" / "pnr_summary.py"
CASES = HERE.parent / "cases" / "release_timing"
RUN_FILES = ("nextpnr.status", "nextpnr.log", "report.json")

# Each case is the good run with the files of its folder put in their place,
# less the files named here. Case, files removed, failed checks, text expected
RUNS = [
    ("good", [], [], "Verdict: met, every check passed"),
    ("hold", [], ["exit status", "log"],
     "hold: ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_word_left'"),
    ("hold_exit_zero", [], ["log"],
     "hold: ERROR: Hold/min time violation for path 'posedge $glbnet$clk_sdram_capture'"),
    ("exit_status", [], ["exit status"], "nextpnr exited with status 1"),
    ("missing_clock", [], ["clocks"], "cluster is missing from the report"),
    ("lost_constraint", [], ["clocks"], "ts timed at 12.00 MHz, below its 40.0 MHz target"),
    ("unknown_net", [], ["clocks"], "clock net not in the clock plan: $glbnet$clk_spare"),
    ("fmax_miss", [], ["exit status", "log", "fmax"], "cluster misses 90.0 MHz: 88.31 MHz"),
    ("allow_fail", [], ["options", "log", "fmax"], "not accepted for a release: --timing-allow-fail"),
    ("allow_unconstrained", [], ["options", "log"], "pin left unconstrained: IO 'lamp[0]'"),
    ("crossing", [], ["crossings"], "sdram_capture to sdram: 8.47 ns > 8.00 ns"),
    ("log_unreadable", [], ["log"], "line 7 unreadable: Routing 4411 arcs"),
    ("log_truncated", [], ["log"], "the log ends without 'Program finished normally.'"),
    ("report_unreadable", [], ["report", "clocks", "fmax", "crossings"], "detailed_net_timings"),
    ("status_missing", ["nextpnr.status"], ["exit status", "options"], "No such file"),
    ("status_interrupted", [], ["exit status", "options"], "no exit status, the run did not finish"),
]

# Committed seed, run of seeds 1 onwards, release passes, text expected
RELEASES = [
    ("1", ["good", "hold", "missing_clock", "good"], True,
     "Release timing: met on the committed seed 1 (other seeds met: 4)"),
    ("1", ["hold", "good", "good", "good"], False, "the committed seed 1 is not met"),
    ("1", ["good", "hold", "exit_status", "allow_fail"], False, "no other seed is met"),
    ("1", ["good", "good", "good"], False, "only 2 other seeds, three are needed"),
    ("5", ["good", "good", "good", "good"], False, "the committed seed 5 was not run"),
]


def build_run(case, removed, folder):
    folder.mkdir(parents=True)
    for name in RUN_FILES:
        shutil.copy(CASES / "good" / name, folder / name)
    if case != "good":
        overlay = sorted((CASES / case).glob("*")) if (CASES / case).is_dir() else []
        if not overlay and not removed:
            raise ValueError(f"case {case} does not differ from the good run")
        for path in overlay:
            if path.name not in RUN_FILES:
                raise ValueError(f"case {case} has an unknown file {path.name}")
            shutil.copy(path, folder / path.name)
    for name in removed:
        (folder / name).unlink()


def run_checker(arguments):
    result = subprocess.run([sys.executable, str(CHECKER)] + arguments,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="run the release timing check on the written cases")
    parser.add_argument("--build", required=True, help="folder for the assembled runs")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    if build.exists():
        shutil.rmtree(build)
    folders = {}
    for case, removed, checks, text in RUNS:
        folders[case] = build / case
        build_run(case, removed, folders[case])

    listed = {case for case, *rest in RUNS}
    unlisted = sorted(path.name for path in CASES.iterdir() if path.is_dir() and path.name not in listed)

    passed = failed = 0

    def record(ok, message):
        nonlocal passed, failed
        print(f"{'ok  ' if ok else 'FAIL'} {message}")
        passed += ok
        failed += not ok

    for name in unlisted:
        record(False, f"{name}: case folder not in the table")

    for case, removed, checks, text in RUNS:
        status, output = run_checker(["--check", "1", str(folders[case])])
        verdicts = [line for line in output.splitlines() if line.startswith("Verdict: ")]
        expected = (f"Verdict: not met, decided by {', '.join(checks)}" if checks
                    else "Verdict: met, every check passed")
        ok = (status == (1 if checks else 0) and verdicts == [expected] and text in output
              and "Traceback" not in output)
        record(ok, f"{case}: exit {status}, {verdicts[0] if verdicts else 'no verdict'}")
        if not ok:
            print(f"     expected exit {1 if checks else 0}, '{expected}' and '{text}'")
            print("\n".join("     " + line for line in output.splitlines()[-14:]))

    status, output = run_checker([str(folders["report_unreadable"] / "report.json")])
    record(status == 2 and "report unreadable" in output,
           f"summary of an unreadable report: exit {status}")

    for index, (committed, cases, passes, text) in enumerate(RELEASES):
        checks = []
        for seed, case in enumerate(cases, 1):
            checks += ["--check", str(seed), str(folders[case])]
        status, output = run_checker(["--committed", committed] + checks)
        ok = status == (0 if passes else 1) and text in output and "Traceback" not in output
        record(ok, f"release {index + 1}, committed {committed} of {' '.join(cases)}: exit {status}")
        if not ok:
            print(f"     expected '{text}'")
            print("\n".join("     " + line for line in output.splitlines()[-4:]))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
