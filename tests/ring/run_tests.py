#!/usr/bin/env python3
# ============================================================================
# run_tests.py : build and run the ring unit testbench
# ============================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TESTS = [
    "basic", "registers", "wrap", "full", "host_reset", "sdram_reset", "cluster_reset",
    "hold_done_full", "host_reset_after_done", "sdram_reset_seq0", "orphan",
    "enable_during_packet", "enable_during_burst", "enable_near_sizing", "pointer_wrap",
]

SOURCES = [
    "rtl/pkg/wf_pkg.sv",
    "rtl/lib/wf_sync_bits.sv", "rtl/lib/wf_reset_sync.sv", "rtl/lib/wf_async_fifo.sv",
    "rtl/ring/wf_ring_records.sv", "rtl/ring/wf_sdram_ctrl.sv", "rtl/ring/wf_ring_stage.sv", "rtl/ring/wf_ring_core.sv",
    "rtl/ring/wf_ring_host.sv", "rtl/ring/wf_ring.sv",
    "tb/primitives/ODDRX1F.sv",
]

# Part figures and read round trip of the board (External Interface Timing,
# section 2.6)
BOARD = ["-DRING_SDRAM_MODEL", "-DRING_BOARD", "-DRING_T_AC=5.4", "-DRING_T_OH=1.8",
         "-DRING_BOARD_MIN=4.371", "-DRING_BOARD_MAX=7.049"]

# Configuration: extra sources, defines, and whether its tests must pass. The
# stand-in checks the command rules the controller relies on; the project's
# SDRAM model adds the part's timing and its data valid window, and with the
# board's round trip it must reject the capture settings that miss it.
CONFIGURATIONS = {
    "standin":     (["tests/ring/sdram_standin.sv"], [], True),
    "model":       (["tb/sdram_model.sv"], ["-DRING_SDRAM_MODEL"], True),
    "board":       (["tb/sdram_model.sv"], BOARD + ["-DRING_CAPTURE_NS=1.4", "-DRING_READ_LATENCY=5"], True),
    "old_phase":   (["tb/sdram_model.sv"], BOARD + ["-DRING_CAPTURE_NS=4.0", "-DRING_READ_LATENCY=4"], False),
    "old_latency": (["tb/sdram_model.sv"], BOARD + ["-DRING_CAPTURE_NS=1.4", "-DRING_READ_LATENCY=4"], False),
}

# A configuration that must fail runs only these
REJECTED_TESTS = ["basic"]


def build(name, build_dir):
    extra_sources, defines, _ = CONFIGURATIONS[name]
    obj = build_dir / name
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O2", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY",
               "-Wno-ZERODLY", "--top-module", "tb_ring", "-Mdir", str(obj)] + defines
    command += [str(ROOT / source) for source in SOURCES + extra_sources + ["tests/ring/tb_ring.sv"]]
    log = build_dir / f"verilator_{name}.log"
    with open(log, "w") as out:
        built = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    return obj / "Vtb_ring" if built.returncode == 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/ring/tb")
    parser.add_argument("--config", choices=sorted(CONFIGURATIONS), action="append")
    parser.add_argument("tests", nargs="*", default=TESTS)
    args = parser.parse_args()
    configs = args.config or list(CONFIGURATIONS)

    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for config in configs:
        must_pass = CONFIGURATIONS[config][2]
        tests = args.tests if must_pass else [name for name in REJECTED_TESTS if name in args.tests]
        binary = build(config, build_dir)
        if binary is None:
            print(f"{config}: build failed, see {build_dir / f'verilator_{config}.log'}")
            failed += max(len(tests), 1)
            continue
        for name in tests:
            try:
                result = subprocess.run([str(binary), f"+test={name}"],
                                        capture_output=True, text=True, timeout=900)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "time out"
            (build_dir / f"{config}_{name}.log").write_text(output)
            clean = f"PASS {name}" in output and "FAIL" not in output and "ERROR" not in output
            summary = [line for line in output.splitlines() if line.startswith("test ")]
            if must_pass:
                ok = clean
            else:
                # Rejected by the testbench's own data checks, not by a crash
                ok = not clean and " FAIL: " in output and "time out" not in output
                summary = [f"rejected as it must be: {line.strip()}" for line in output.splitlines()
                           if " FAIL: " in line][:1] or summary
            print(f"{'PASS' if ok else 'FAIL'}  {config:11s} {name:24s} {summary[0] if summary else ''}",
                  flush=True)
            if not ok:
                shown = [line.strip() for line in output.splitlines()
                         if "FAIL" in line or "stand-in" in line or "ERROR" in line]
                if not must_pass:
                    shown = ["the board's round trip did not fail these capture settings"] + shown
                for line in shown[:12]:
                    print(f"      {line}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
