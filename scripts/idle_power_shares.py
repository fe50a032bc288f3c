# ============================================================================
# idle_power_shares.py
# Idle power of the routed block by part
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()


def fail(message):
    print(f"idle power shares: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Instance power rows: internal, switching, leakage, total (W), name
number = r"[-+0-9.eE]+"
row = re.compile(rf"^\s*({number})\s+({number})\s+({number})\s+({number})\s+(\S+)\s*$")
power = {}
with open(args.instances) as report:
    for line in report:
        if match := row.match(line):
            power[plain(match.group(5))] = float(match.group(4))
if not power:
    fail(f"no instance rows in {args.instances}")

clock_net = {}
with open(args.clocks) as listing:
    for line in listing:
        words = line.split()
        if len(words) != 2:
            fail(f"unparsed line in {args.clocks}: {line.strip()}")
        clock_net[plain(words[0])] = words[1]

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

# Ungated registers hang on the leaf buffers' nets (clock_leaf_net_<tap>),
# directly or through the tree below them.
parts = collections.defaultdict(lambda: [0, 0.0])
arrays = collections.defaultdict(lambda: [0, 0.0])
for name, watts in power.items():
    if name.endswith("u_macro"):
        continue
    if name in clock_net:
        part = "Ungated registers" if "clock_leaf_net_" in clock_net[name] else "Registers behind gates"
        array = re.sub(r"(\[\d+\])+", "", re.sub(r"\$.*", "", name))
        arrays[array][0] += 1
        arrays[array][1] += watts
    elif name.startswith("clkbuf") and "clock_leaf_net_" in name:
        part = "Tree buffers of the ungated registers"
    elif name.startswith(("clkbuf", "clock_")) or name.endswith(".u_icg"):
        part = "Other tree buffers, gates and trunk"
    else:
        part = "Logic, hold and port buffers, fill"
    parts[part][0] += 1
    parts[part][1] += watts

total = sum(watts for _, watts in parts.values())
print(f"{'part':48s} {'cells':>8s} {'mW':>8s}")
for part, (count, watts) in sorted(parts.items(), key=lambda item: -item[1][1]):
    print(f"{part:48s} {count:8d} {1000 * watts:8.3f}")
print(f"{'total, macros excluded':48s} {'':8s} {1000 * total:8.3f}")
print()
print(f"{'register array':48s} {'cells':>8s} {'mW':>8s}")
for array, (count, watts) in sorted(arrays.items(), key=lambda item: -item[1][1])[:args.top]:
    print(f"{array:48s} {count:8d} {1000 * watts:8.3f}")
