#!/usr/bin/env python3
# ============================================================================
# compare_power_groups.py
# Own power groups against the sign-off report
# ============================================================================

import argparse
import json
import sys
import tomllib

# Largest difference of each judged figure, as a share of the report's
CELL_TOLERANCE = 0.10
MACRO_TOLERANCE = 0.01
LEAKAGE_TOLERANCE = 0.05
WINDOW_TOLERANCE = 0.02


def read_groups(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if words:
            groups[words[0]] = words[1:]
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    try:
        groups = read_groups(args.groups)
        report = json.load(open(args.report))["figures"]
        limits = tomllib.load(open(args.limits, "rb"))
        own = {name: float(groups[name][0]) for name in
               ("workload_ns", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw")}
        master, count = groups["macro"][0], int(groups["macro"][1])
        added_mw = count * limits.get("power", {}).get("macro_mw", {}).get(master, 0.0)
        signed = {name: float(report[name]) for name in own}
        signed["macro_power_mw"] -= added_mw
        signed_total = float(report["power_mw"])
    except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"POWER GROUPS FAIL: cannot read the inputs ({error})")
        return 1

    # The report's macro group holds the Liberty power and the added power
    # of each macro. The added part is shown apart, so that the rest can be
    # set against the Liberty power of the own session.
    cells = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    own["cell_power_mw"] = sum(own[name] for name in cells)
    signed["cell_power_mw"] = sum(signed[name] for name in cells)
    closing = signed["cell_power_mw"] + signed["macro_power_mw"] + added_mw

    print(f"Own figures at corner {groups['corner'][0]}, "
          f"{groups['annotated_pins'][0]} of {groups['annotated_pins'][1]} pins with activity")
    print(f"{'figure':<24} {'own':>10} {'sign-off':>10} {'change':>8} {'limit':>7}  verdict")
    tolerances = {"workload_ns": WINDOW_TOLERANCE, "clock_power_mw": CELL_TOLERANCE,
                  "sequential_power_mw": CELL_TOLERANCE, "combinational_power_mw": CELL_TOLERANCE,
                  "cell_power_mw": CELL_TOLERANCE, "macro_power_mw": MACRO_TOLERANCE,
                  "leakage_power_mw": LEAKAGE_TOLERANCE, "internal_power_mw": None,
                  "switching_power_mw": None}
    failed = 0
    for name, tolerance in tolerances.items():
        change = own[name] / signed[name] - 1.0 if signed[name] else float("inf")
        if tolerance is None:
            verdict, limit = "shown", ""
        else:
            verdict = "PASS" if abs(change) <= tolerance else "FAIL"
            limit = f"{100 * tolerance:.0f}%"
            failed += verdict == "FAIL"
        print(f"{name:<24} {own[name]:>10.3f} {signed[name]:>10.3f} {100 * change:>+7.1f}% {limit:>7}  {verdict}")
    print(f"{'macro_added_mw':<24} {'':>10} {added_mw:>10.3f}   ({count} x {master} from the limits)")
    print(f"{'power_mw':<24} {'':>10} {signed_total:>10.3f}   (cells, macros and added part: {closing:.3f})")

    if abs(closing - signed_total) > 0.001 * signed_total:
        failed += 1
        print(f"FAIL power_mw: the groups add up to {closing:.3f} mW, not {signed_total:.3f} mW")
    if failed:
        print(f"POWER GROUPS FAIL: {failed} figures apart")
        return 1
    print(f"POWER GROUPS PASS: standard cells {own['cell_power_mw']:.3f} mW against {signed['cell_power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
