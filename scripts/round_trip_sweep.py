#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODES = ("both ways", "one way")
WINDOW_LINE = re.compile(r"round trip, (both ways|one way): (\d+) windows of \d+ cycles after \d+, "
                         r"(\S+) Gb/s sent \(lowest window (\S+)\), \S+ Gb/s received; windows:(.*)$")
FIGURE_LINE = re.compile(r"^FIGURE round_trip_tx_gbps (\S+)$")


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


ap = argparse.ArgumentParser(description="Rate of the round_trip bench run over seeds, both ways and one way.")
ap.add_argument("bench", help="built bench binary")
ap.add_argument("seeds", help="seed list, for example 1-32 or 3,5,9-12")
ap.add_argument("--jobs", type=int, default=4, help="runs at once, 4 at most")
ap.add_argument("--period-ns", default="0.74", help="core clock period of the run")
ap.add_argument("--logs", default="build/round_trip_sweep", help="folder for the run logs")
ap.add_argument("--timeout", type=int, default=900, help="seconds before a run is stopped")
ap.add_argument("--windows", type=int, default=8, help="windows of the both-ways phase (the bench's own run takes 4)")
args = ap.parse_args()

seeds = seed_list(args.seeds)
jobs = max(1, min(args.jobs, 4))
os.makedirs(args.logs, exist_ok=True)


# ONE RUN
# A run measures both ways first and then one way, so each seed gives both rows.
def run(seed):
    log = os.path.join(args.logs, f"seed_{seed}.log")
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", args.bench,
               "+verilator+seed+1", "+test=round_trip", f"+seed={seed}", f"+round_trip_windows={args.windows}",
               f"+period_ns={args.period_ns}"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except (OSError, subprocess.SubprocessError) as error:
        with open(log, "a") as out:
            out.write(f"\n{error}\n")
        status = None
    seconds = time.monotonic() - start
    rows, problem = parse(open(log, errors="replace").read().splitlines(), status)
    return seed, rows, problem, seconds, log


def parse(lines, status):
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if status != 0:
        return {}, f"exit status {status}: " + (lines[-1].strip()[:120] if lines else "no output")
    if not own or own[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in own):
        return {}, "no BENCH PASS at the end: " + (own[-1][:120] if own else "empty log")

    rows = {}
    for line in own:
        match = WINDOW_LINE.search(line)
        if not match:
            continue
        mode, count, mean, lowest, windows = match.groups()
        try:
            values = [float(value) for value in windows.split()]
            mean = float(mean)
            lowest = float(lowest)
        except ValueError:
            return {}, f"{mode}: figures do not parse: {line.strip()[:160]}"
        if not values or len(values) != int(count):
            return {}, f"{mode}: {len(values)} window figures for {count} windows"
        if abs(min(values) - lowest) > 0.005:
            return {}, f"{mode}: lowest window {lowest} is not the least of{windows}"
        if mode in rows:
            return {}, f"{mode}: measured twice"
        rows[mode] = (values, mean, lowest)

    missing = [mode for mode in MODES if mode not in rows]
    if missing:
        return {}, "no window line for " + " and ".join(missing)

    # The figure that sign-off reads is the lower mean of the two modes.
    figures = [float(match.group(1)) for match in map(FIGURE_LINE.match, own) if match]
    lower = min(rows[mode][1] for mode in MODES)
    if len(figures) != 1 or abs(figures[0] - lower) > 0.005:
        return {}, f"FIGURE round_trip_tx_gbps {figures} does not match the lower mean {lower:.2f}"
    return rows, None


# SWEEP
print(f"round_trip on {args.bench}: {len(seeds)} seeds, {jobs} at once, logs in {args.logs}", flush=True)
results = []
failures = []
with ThreadPoolExecutor(max_workers=jobs) as pool:
    for seed, rows, problem, seconds, log in pool.map(run, seeds):
        if problem:
            failures.append(f"seed {seed}: {problem} ({log})")
            print(f"FAIL seed {seed}: {problem}", flush=True)
        else:
            results.append((seed, rows, seconds))

# TABLE
if results:
    print()
    print(f"{'seed':>5}  {'mode':<9}  {'mean':>7}  {'lowest':>7}  {'time s':>6}  windows (Gb/s)")
    for seed, rows, seconds in results:
        for mode in MODES:
            values, mean, lowest = rows[mode]
            windows = " ".join(f"{value:.2f}" for value in values)
            print(f"{seed:>5}  {mode:<9}  {mean:7.2f}  {lowest:7.2f}  {seconds:6.1f}  {windows}")

    # LOWEST PER MODE
    print()
    for mode in MODES:
        mean_seed = min(results, key=lambda result: result[1][mode][1])
        low_seed = min(results, key=lambda result: result[1][mode][2])
        short = sum(1 for result in results if result[1][mode][2] < 256.0)
        every = sorted(value for result in results for value in result[1][mode][0])
        print(f"{mode}: lowest mean {mean_seed[1][mode][1]:.2f} Gb/s (seed {mean_seed[0]}), lowest window "
              f"{low_seed[1][mode][2]:.2f} Gb/s (seed {low_seed[0]}), {short} of {len(results)} seeds with a "
              f"window below 256; the lowest five of {len(every)} windows: "
              + " ".join(f"{value:.2f}" for value in every[:5]))
    times = [result[2] for result in results]
    print(f"run time: {min(times):.1f} to {max(times):.1f} s, mean {sum(times) / len(times):.1f} s per run")

if failures:
    print()
    for failure in failures:
        print("FAIL " + failure)
    sys.exit(f"round_trip_sweep: {len(failures)} of {len(seeds)} runs failed or did not parse")
