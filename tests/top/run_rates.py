#!/usr/bin/env python3
# ============================================================================
# run_rates.py : packet cycle and engine rate runs of tb_top
# ============================================================================

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Settings of every stimulus
SETTINGS = "set W 64\nset L_MAX 4096\nset D_RX 164\nset SLICE_SHIFT {shift}\n"

# Packet cycle: the bridge is stalled for the first 4 ms while periodic markers
# every 64 ticks fill region 0 and, in the second case, a timing-system sync
# every 64 ticks sends status records to region 1. Both go on for 250 us after
# the stall, so the ring writes while the packets are measured. Each run uses
# a seed of its own and an oscillator offset, so the phases of the host, SDRAM
# and cluster clocks differ between runs.
PACKET_STALL_US = 4000
PACKET_END = 170_000
PACKET_SYNC_STEP = 64
PACKET_INTERVALS = 13
PACKET_BYTES = 2040
REQUIRED_MB_S = 144.0
OSC_PPM = [-45, -30, -15, 0, 10, 20, 35, 45]
MODES = {"markers": "region 0", "both": "regions 0 and 1", "load": "region 0, 144 MB/s written"}

# Under load: a mixed stream at 6 Mhit/s on all eight sensors, 144 MB/s of
# records, fills region 0 while the bridge is stalled for the first 350 us
# and goes on for 250 us after it
LOAD_STALL_US = 350
LOAD_DURATION = 24_000

# Engine rate: X-ray photons of 1 to 6 hits on sensor 0 alone for about 450 us,
# or on all eight sensors at the 6 Mhit/s of the requirements
ENGINE_DURATION = 19_000
ENGINE_CASES = [
    # slice shift, sensors, Mhit/s per sensor, seeds
    (11, 1, 11.0, 16),
    (12, 1, 9.0, 16),
    (12, 1, 9.5, 16),
    (12, 1, 10.0, 16),
    (12, 1, 10.5, 16),
    (12, 1, 11.5, 16),
    (13, 1, 9.5, 16),
    (13, 1, 10.5, 16),
    (12, 8, 6.0, 2),
    (13, 8, 6.0, 2),
    (14, 8, 6.0, 2),
]


def build(build_dir):
    script = (f'root="{ROOT}"; build="{build_dir}"; source "{ROOT}/tests/top/build.sh"; '
              'build_testbench && build_generator')
    return subprocess.run(["bash", "-c", script]).returncode == 0


# Writes base.stim and returns the sent rate per sensor, or None on a failure
def generate(build_dir, base, options):
    generator = subprocess.run([str(build_dir / "model" / "wf_stream_gen"), f"+seed={base.name}",
                                f"+out={base}"] + options, capture_output=True, text=True)
    sent = re.search(r"sent rate per sensor ([\d.]+) Mhit/s mean", generator.stdout)
    return float(sent.group(1)) if generator.returncode == 0 and sent else None


def run_bench(build_dir, name, stimulus, options):
    out = build_dir / "rates" / name
    command = [str(build_dir / "top" / "tb_top"), f"+stim={stimulus}", f"+hits={out}.hits",
               f"+windows={out}.windows", f"+records={out}.records", f"+other={out}.other"] + options
    with open(f"{out}.log", "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            log.write("run_rates: time-out\n")
    return Path(f"{out}.log").read_text()


def bench_result(text):
    match = re.search(r"^tb_top: (\d+) checks passed, (\d+) failed", text, re.M)
    return (int(match.group(1)), int(match.group(2))) if match else None


# ============================================================================
# Packet cycle
# ============================================================================

def packet_run(build_dir, mode, index):
    name = f"packets_{mode}_{index + 1}"
    stimulus = build_dir / "rates" / f"{name}.stim"
    packet_log = build_dir / "rates" / f"{name}.packets"
    options = [f"+seed={index + 1}", f"+osc_ppm={OSC_PPM[index]}", f"+packet_log={packet_log}",
               "+timeout_us=12000"]
    result = {"name": name, "mode": mode, "osc_ppm": OSC_PPM[index], "error": None}
    if mode == "load":
        if generate(build_dir, stimulus.with_suffix(""),
                    ["+kind=mixed", "+sensors=8", "+rate=6000000", f"+duration={LOAD_DURATION}"]) is None:
            result["error"] = "stream generator failed"
            return result
        options.append(f"+stall_first_us={LOAD_STALL_US}")
    else:
        lines = [SETTINGS.format(shift=11)]
        if mode == "both":
            lines += [f"sync {tick}\n" for tick in range(640, PACKET_END - 640, PACKET_SYNC_STEP)]
        lines.append(f"end {PACKET_END}\n")
        stimulus.write_text("".join(lines))
        options += ["+marker_period=64", f"+stall_first_us={PACKET_STALL_US}"]
    text = run_bench(build_dir, name, stimulus, options)
    counts = bench_result(text)
    if counts is None or counts[1] != 0:
        result["error"] = f"testbench failed ({counts}), see {name}.log"
        return result

    # Starts of full packets after the bridge is freed
    starts = []
    freed = False
    for line in packet_log.read_text().splitlines():
        if line.startswith("# bridge free"):
            freed = True
            continue
        if line.startswith("#") or not freed:
            continue
        at, region, length = line.split()
        if int(length) == 510:
            starts.append((float(at), int(region)))
    if len(starts) < PACKET_INTERVALS + 1:
        result["error"] = f"{len(starts)} full packets after the bridge was freed"
        return result
    starts = starts[:PACKET_INTERVALS + 1]
    regions = [region for _, region in starts]
    wanted = [regions[0] ^ (k % 2) for k in range(len(regions))] if mode == "both" else [0] * len(regions)
    if regions != wanted:
        result["error"] = f"regions {regions} of the measured packets, not the backlog of this case"
        return result
    gaps = [b[0] - a[0] for a, b in zip(starts, starts[1:])]
    result["mean_us"] = sum(gaps) / len(gaps) / 1000.0
    result["min_us"] = min(gaps) / 1000.0
    result["max_us"] = max(gaps) / 1000.0
    result["mb_s"] = PACKET_BYTES / result["mean_us"]
    if result["mb_s"] < REQUIRED_MB_S:
        result["error"] = f"{result['mb_s']:.1f} MB/s is below {REQUIRED_MB_S} MB/s"
    return result


def packets(build_dir, jobs):
    runs = [(mode, index) for mode in MODES for index in range(len(OSC_PPM))]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda run: packet_run(build_dir, *run), runs))
    print(f"| Backlog | Run | Oscillator ppm | Start to start, mean of {PACKET_INTERVALS} (us) "
          "| Shortest and longest (us) | MB/s |")
    print("|---|---|---|---|---|---|")
    failed = 0
    for result in results:
        backlog = MODES[result["mode"]]
        if result["error"]:
            failed += 1
            print(f"| {backlog} | {result['name']} | {result['osc_ppm']} | FAIL: {result['error']} | | |")
            continue
        print(f"| {backlog} | {result['name']} | {result['osc_ppm']} | {result['mean_us']:.3f} | "
              f"{result['min_us']:.2f} to {result['max_us']:.2f} | {result['mb_s']:.1f} |")
    for mode in MODES:
        means = [r["mean_us"] for r in results if r["mode"] == mode and not r["error"]]
        if means:
            print(f"{mode}: mean start to start {min(means):.3f} to {max(means):.3f} us, "
                  f"{PACKET_BYTES / max(means):.1f} to {PACKET_BYTES / min(means):.1f} MB/s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed


# ============================================================================
# Engine rate
# ============================================================================

def engine_run(build_dir, shift, sensors, rate, seed):
    name = f"engine_k{shift}_s{sensors}_{rate:.1f}_{seed}".replace(".", "p")
    base = build_dir / "rates" / name
    result = {"case": (shift, sensors, rate), "name": name, "error": None}
    result["sent"] = generate(build_dir, base,
                              ["+kind=xray", f"+sensors={sensors}", f"+rate={rate * 1e6:.0f}",
                               f"+slice_shift={shift}", "+w=64", "+l_max=4096", f"+duration={ENGINE_DURATION}"])
    if result["sent"] is None:
        result["error"] = "stream generator failed"
        return result
    text = run_bench(build_dir, name, f"{base}.stim", [f"+seed={seed}"])
    counts = bench_result(text)
    drops = re.search(r"hits dropped at full FIFOs and peak FIFO level, per sensor:((?: \d+/\d+){8})", text)
    if counts is None or drops is None:
        result["error"] = f"no result, see {name}.log"
        return result
    pairs = [tuple(int(v) for v in pair.split("/")) for pair in drops.group(1).split()]
    result["drops"] = sum(d for d, _ in pairs)
    result["peak"] = max(p for _, p in pairs)
    # A dropped hit fails two checks, the drop and its lost word, and nothing
    # else may fail
    if counts[1] != 2 * result["drops"]:
        result["error"] = f"{counts[1]} checks failed with {result['drops']} drops, see {name}.log"
    elif sensors == 8 and result["drops"] != 0:
        result["error"] = f"{result['drops']} hits dropped at the 6 Mhit/s of the requirements"
    return result


def engine(build_dir, jobs):
    runs = [(shift, sensors, rate, seed) for shift, sensors, rate, seeds in ENGINE_CASES
            for seed in range(1, seeds + 1)]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda run: engine_run(build_dir, *run), runs))
    print("| Slice shift | Sensors | Requested Mhit/s | Sent Mhit/s per sensor | Runs | Runs with drops "
          "| Hits dropped per run | Lowest sent rate with drops | Peak FIFO level |")
    print("|---|---|---|---|---|---|---|---|---|")
    failed = 0
    for shift, sensors, rate, _ in ENGINE_CASES:
        group = [r for r in results if r["case"] == (shift, sensors, rate)]
        bad = [r for r in group if r["error"]]
        failed += len(bad)
        for r in bad:
            print(f"FAIL {r['name']}: {r['error']}")
        good = [r for r in group if not r["error"]]
        if not good:
            continue
        lossy = [r for r in good if r["drops"] > 0]
        drops = [r["drops"] for r in lossy]
        sent = [r["sent"] for r in good]
        print(f"| {shift} | {sensors} | {rate:.1f} | {min(sent):.2f} to {max(sent):.2f} | {len(good)} | "
              f"{len(lossy)} | {f'{min(drops)} to {max(drops)}' if lossy else '0'} | "
              f"{min(r['sent'] for r in lossy) if lossy else '-'} | {max(r['peak'] for r in good)} |")
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["packets", "engine"])
    parser.add_argument("--build", default="build/tb-rates")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    build_dir = Path(args.build).resolve()
    (build_dir / "rates").mkdir(parents=True, exist_ok=True)
    if not build(build_dir):
        print("FAIL build of tb_top or the stream generator")
        print("0 passed, 1 failed")
        return 1
    failed = packets(build_dir, args.jobs) if args.what == "packets" else engine(build_dir, args.jobs)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
