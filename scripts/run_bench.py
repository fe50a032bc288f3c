#!/usr/bin/env python3
# ============================================================================
# run_bench.py
# Runs testbench runs and judges each one
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Judging a run
# ----------------------------------------------------------------------------

# Verilator closes a run with lines of its own that start with "- "
TRAILER = re.compile(r"^- ")
FAULT = re.compile(r"^(%Error|%Fatal|ERROR:|Error:|FATAL)|Assertion failed|assertion failed")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def judge(returncode, timed_out, text):
    lines = [line.rstrip() for line in text.splitlines()]
    bench_lines = [line for line in lines if line and not TRAILER.match(line)]
    if timed_out:
        return "FAIL", "time-out"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", next(line for line in lines if line.startswith("BENCH FAIL"))
    faults = [line for line in lines if FAULT.search(line)]
    if faults:
        return "FAIL", faults[0][:100]
    if returncode != 0:
        return "FAIL", f"exit {returncode}"
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "FAIL", "no BENCH PASS at the end"
    return "PASS", ""


def figures_of(text):
    found = {}
    for line in text.splitlines():
        match = FIGURE.match(line.strip())
        if match:
            found[match.group(1)] = match.group(2)
    return found


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------

def run_one(command, test, seed, extra, log_dir, timeout):
    words = command + [f"+test={test}", f"+seed={seed}"] + extra
    name = f"{test}_seed{seed}"
    log_path = os.path.join(log_dir, name + ".log")
    started = time.monotonic()
    timed_out = False
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text = result.stdout
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        returncode = -1
        timed_out = True
    except OSError as error:
        text = f"cannot start: {error}\n"
        returncode = -1
    seconds = time.monotonic() - started
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in words) + "\n")
        log.write(text)
    verdict, reason = judge(returncode, timed_out, text)
    return {"test": test, "seed": seed, "verdict": verdict, "reason": reason,
            "seconds": seconds, "figures": figures_of(text), "log": log_path}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="simulator command, without plusargs")
    parser.add_argument("--tests", required=True)
    parser.add_argument("--seeds", default="1", help="list, or a range such as 1-30")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--figures", help="file for the figures of every run")
    parser.add_argument("--summary", help="file for the verdict table")
    parser.add_argument("--matrix", action="store_true", help="print a test by seed table")
    args = parser.parse_args()

    seeds = []
    for item in args.seeds.split():
        if "-" in item:
            low, high = item.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(item))
    tests = args.tests.split()
    command = shlex.split(args.command)
    extra = args.plusargs.split()
    os.makedirs(args.logs, exist_ok=True)

    started = time.monotonic()
    jobs = [(test, seed) for test in tests for seed in seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, command, test, seed, extra, args.logs, args.timeout)
                   for test, seed in jobs]
        results = [future.result() for future in futures]
    wall = time.monotonic() - started

    # Verdicts
    table = []
    if args.matrix:
        width = max(len(test) for test in tests)
        table.append(f"{'run':<{width}}  " + " ".join(f"{seed:>2}" for seed in seeds))
        for test in tests:
            marks = []
            for seed in seeds:
                result = next(r for r in results if r["test"] == test and r["seed"] == seed)
                marks.append(" ." if result["verdict"] == "PASS" else " F")
            table.append(f"{test:<{width}}  " + " ".join(marks))
        table.append("")
    for result in results:
        if args.matrix and result["verdict"] == "PASS":
            continue
        table.append(f"{result['verdict']:<5} {result['test']:<16} seed {result['seed']:<3} "
                     f"{result['seconds']:6.1f} s  {result['reason']}")
    failed = [result for result in results if result["verdict"] != "PASS"]
    table.append(f"{len(results) - len(failed)} of {len(results)} runs pass, {wall:.1f} s wall")
    report = "\n".join(table) + "\n"
    sys.stdout.write(report)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(report)

    if args.figures:
        with open(args.figures, "w") as figures:
            for result in results:
                for name, value in sorted(result["figures"].items()):
                    figures.write(f"{result['test']} {result['seed']} {name} {value}\n")

    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
