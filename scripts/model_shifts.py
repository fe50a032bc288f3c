# ============================================================================
# model_shifts.py
# Derate shifts and estimate notes for a timing model
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="model as the layout tool wrote it")
parser.add_argument("--shifts", required=True)
parser.add_argument("--estimates", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"model_shifts: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Shifts by port
# ----------------------------------------------------------------------------

shifts = {}
for line in open(args.shifts):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) % 2 != 1:
        fail(f"unparsed shift line: {line.strip()}")
    shifts[fields[0].strip("{}")] = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}

estimates = open(args.estimates).read().split()

# Table of each timing group, and the shift key of each table
setup_keys = {"rise_constraint": "slack_max_rise", "fall_constraint": "slack_max_fall"}
hold_keys  = {"rise_constraint": "slack_min_rise", "fall_constraint": "slack_min_fall"}
late_keys  = {"cell_rise": "arrival_max_rise", "cell_fall": "arrival_max_fall"}
early_keys = {"cell_rise": "arrival_min_rise", "cell_fall": "arrival_min_fall"}
untouched  = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def table_keys(group):
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    kind = kind.group(1) if kind else "combinational"
    if kind in untouched:
        return None
    if kind == "setup_rising":
        return setup_keys
    if kind == "hold_rising":
        return hold_keys
    if kind in ("rising_edge", "combinational"):
        return early_keys if "sdf_cond" in group else late_keys
    fail(f"timing type {kind} has no rule")


def shift_values(match, offset):
    numbers = [float(value) + offset for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(2))]
    rows = match.group(2).split("\\")
    counts = [len(re.findall(r"-?[\d.]+(?:e-?\d+)?", row)) for row in rows]
    text = []
    position = 0
    for count in counts:
        text.append('"' + ",".join(f"{value:.2f}" for value in numbers[position:position + count]) + '"')
        position += count
    return match.group(1) + ",\\\n ".join(text) + ")"


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

text = open(args.model).read()
pin_pattern = re.compile(r'pin\("([^"]+)"\)\s*\{')
timing_pattern = re.compile(r"timing\(\)\s*\{")
moved = 0
pieces = []
position = 0
for pin in pin_pattern.finditer(text):
    name = pin.group(1)
    end = text.find('pin("', pin.end())
    end = len(text) if end < 0 else end
    body = text[pin.start():end]
    port_shifts = shifts.get(name, {})
    groups = []
    last = 0
    for timing in timing_pattern.finditer(body):
        depth = 0
        for index in range(timing.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            if depth == 0:
                break
        group = body[timing.start():index + 1]
        keys = table_keys(group)
        if keys:
            for table, key in keys.items():
                if key not in port_shifts:
                    continue
                pattern = re.compile(r"(%s\(\w+\)\s*\{\s*values\()([^)]*)\)" % table)
                group, count = pattern.subn(lambda match: shift_values(match, port_shifts[key]), group)
                moved += count
        groups.append(body[last:timing.start()] + group)
        last = index + 1
    groups.append(body[last:])
    pieces.append(text[position:pin.start()] + "".join(groups))
    position = end
pieces.append(text[position:])
text = "".join(pieces)

missing = [name for name in shifts if not re.search(r'pin\("%s"\)' % re.escape(name), text)]
if missing:
    fail(f"shifted ports missing from the model: {', '.join(missing[:5])}")
if moved == 0:
    fail("no arc was moved")

notes = [f"/* Arcs moved port by port to the routed block at {args.corner} with its derates, without clock uncertainty. */"]
if estimates:
    notes.append(f"/* Estimate at {args.corner}: arcs of {' '.join(estimates)} pass through {args.macro}, which has a typical view only. */")
else:
    notes.append(f"/* No arc passes through {args.macro}, whose typical view stands in at {args.corner}. */")

with open(args.output, "w") as out:
    out.write("\n".join(notes) + "\n" + text)
print(f"model_shifts: {moved} tables moved over {len(shifts)} ports, {len(estimates)} ports through {args.macro}")
