# ============================================================================
# compare_readback.py
# Chip wrapper slacks against the flat block's
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--references", required=True, help="reference arrival file, CORNER in its name")
parser.add_argument("--budgets", default="core_clk=380,fab_clk_out=940")
args = parser.parse_args()

budgets = {name: float(value) for name, value in (item.split("=") for item in args.budgets.split(","))}
chip_clocks = {"pcs": "core_clk", "fab": "fab_clk_out"}
flat_clocks = {"core_clk": "core_clk", "fab_clk_out": "fab_clk_out"}


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


def read(path, fields):
    references = {}
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words or line.startswith("#") or words[0] in ("clock_entry", "fabric"):
            continue
        if words[0] == "reference":
            references[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "slack" and len(words) == 4 + fields:
            slacks[(words[1], words[3])] = (words[2], [float(word) for word in words[4:]])
        else:
            fail(f"unparsed line in {path}: {line}")
    if fields and not slacks:
        fail(f"no slack in {path}")
    if not fields and not references:
        fail(f"no reference arrival in {path}")
    return references, slacks


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

misses = []
rows = []
for corner in args.corners:
    _, flat = read(f"{args.folder}/flat_{corner}.txt", 3)
    flat_references, _ = read(args.references.replace("CORNER", corner), 0)
    wrapper_references, wrapper = read(f"{args.folder}/wrapper_{corner}.txt", 1)
    if set(flat) != set(wrapper):
        fail(f"{corner}: the wrapper and the flat block time different ports")

    # Each port's residual, kept by bus as the largest in size
    buses = {}
    for (port, check), (direction, (flat_slack, crpr, drive)) in sorted(flat.items()):
        bus = re.sub(r"\[\d+\]$", "", port)
        clock = chip_clocks[bus[:3]]
        budget = budgets[clock]
        chip_late, chip_early = wrapper_references[clock]
        block_late, block_early = flat_references[flat_clocks[clock]]

        # The wrapper lacks the flat session's pessimism removal and input
        # driving cells, and its registers take the chip clock's own arrival.
        expected = -abs(crpr)
        if direction == "input":
            expected += drive if check == "setup" else -drive
            expected += -(chip_late - block_late) if check == "setup" else chip_early - block_early
        else:
            expected += chip_early - block_early if check == "setup" else -(chip_late - block_late)
        wrapper_slack = wrapper[(port, check)][1][0]
        residual = wrapper_slack - flat_slack - expected
        entry = buses.setdefault((bus, check), {"direction": direction, "budget": budget, "flat": flat_slack,
                                                "wrapper": wrapper_slack, "worst": None})
        entry["flat"] = min(entry["flat"], flat_slack)
        entry["wrapper"] = min(entry["wrapper"], wrapper_slack)
        if entry["worst"] is None or abs(residual) > abs(entry["worst"][0]):
            entry["worst"] = (residual, port, -abs(crpr), expected + abs(crpr))

    for (bus, check), entry in sorted(buses.items()):
        residual, port, crpr, clock = entry["worst"]
        tolerance = max(3.0, 0.02 * entry["budget"])
        state = "ok" if abs(residual) <= tolerance else "MISS"
        rows.append((corner, bus, entry["direction"], check, entry["flat"], entry["wrapper"], crpr, clock,
                     residual, tolerance, state, port))
        if state == "MISS":
            misses.append(f"{corner} {bus} {check} {residual:+.1f} ps at {port}")

print(f"{'corner':<6} {'bus':<22} {'dir':<6} {'check':<5} {'flat':>7} {'wrapper':>7} "
      f"{'crpr':>6} {'clock':>6} {'residual':>8} {'limit':>5}       port")
for corner, bus, direction, check, flat_slack, wrapper_slack, crpr, clock, residual, tolerance, state, port in rows:
    print(f"{corner:<6} {bus:<22} {direction:<6} {check:<5} {flat_slack:7.1f} {wrapper_slack:7.1f} "
          f"{crpr:6.1f} {clock:6.1f} {residual:+8.1f} {tolerance:5.1f} {state:<4}  {port}")

largest = max(abs(row[8]) for row in rows)
if misses:
    print(f"readback: FAIL {len(misses)} of {len(rows)} figures beyond their limit ({', '.join(misses[:6])})")
    sys.exit(1)
print(f"readback: PASS {len(rows)} figures, largest residual {largest:.1f} ps")
