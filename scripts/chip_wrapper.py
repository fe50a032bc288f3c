# ============================================================================
# chip_wrapper.py
# Chip-side wrapper of the block for the view read-back
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="timing model of the block")
parser.add_argument("--block", default="nisyros_mac")
parser.add_argument("--top", default="nisyros_mac_chip")
parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="the driving cell of the block's constraints")
parser.add_argument("--bare", action="store_true", help="block pins straight to ports of the same names")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    print(f"chip_wrapper: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Block ports from the model
# ----------------------------------------------------------------------------

text = open(args.liberty).read()
if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(args.block), text):
    fail(f"{args.liberty} has no cell {args.block}")

ports = defaultdict(dict)
directions = {}
for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name) or re.fullmatch(r"(\w+)()", name)
    base, index = match.group(1), match.group(2)
    if base in directions and directions[base] != direction:
        fail(f"{base} has bits of both directions")
    directions[base] = direction
    ports[base][index] = name

if not ports:
    fail(f"no pins read from {args.liberty}")

# Chip registers: the PCS ports on core_clk, the fabric ports on the
# forwarded clock. Clocks, resets, link status and test pins go straight
# to the wrapper's own ports.
def side(base):
    if base.startswith("pcs_") and base != "pcs_link_up":
        return "core_clk"
    if base.startswith("fab_") and base not in ("fab_clk_out", "fab_rst_n"):
        return "fab_clk_out"
    return None


for needed in ("core_clk", "fab_clk_out"):
    if needed not in ports:
        fail(f"the model has no pin {needed}")

# ----------------------------------------------------------------------------
# Bare wrapper
# ----------------------------------------------------------------------------

if args.bare:
    with open(args.output, "w") as out:
        out.write(f"// Bare wrapper of {args.block}, written by scripts/chip_wrapper.py from {args.liberty}\n")
        out.write(f"module {args.top} (\n")
        declarations = []
        for base in sorted(ports):
            indices = [int(index) for index in ports[base] if index != ""]
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            declarations.append(f"  {directions[base]} {width}{base}")
        out.write(",\n".join(declarations) + "\n);\n")
        out.write(f"  {args.block} u_block (\n")
        out.write(",\n".join(f"    .{base}({base})" for base in sorted(ports)))
        out.write("\n  );\nendmodule\n")
    print(f"chip_wrapper: bare wrapper of {len(ports)} buses")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def bits(base):
    indices = ports[base]
    if "" in indices:
        return [("", base)]
    return [(index, f"{base}[{index}]") for index in sorted(indices, key=int, reverse=True)]


def wire(base, index, suffix):
    return f"{base}_{index}_{suffix}" if index != "" else f"{base}_{suffix}"


# The chip's core_clk tree to its PCS registers has a port of its own, so
# that its arrival can be set apart from the block's clock pin. The
# forwarded clock reaches the fabric registers through one root buffer.
top_ports = [("input", "chip_core_clk_tree")]
declarations = []
cells = []
connections = []
registers = 0

for base in sorted(ports):
    direction = directions[base]
    clock = side(base)
    pin_nets = []
    for index, name in bits(base):
        block_net = wire(base, index, "pin")
        pin_nets.append(block_net)
        declarations.append(f"  wire {block_net};")
        if clock is None:
            top = f"chip_{block_net[:-4]}"
            top_ports.append((("input" if direction == "input" else "output"), top))
            if direction == "input":
                connections.append(f"  assign {block_net} = {top};")
            else:
                connections.append(f"  assign {top} = {block_net};")
            continue
        register = wire(base, index, "reg")
        clock_net = "chip_core_clk_tree" if clock == "core_clk" else "chip_fab_clk"
        outside = f"chip_{wire(base, index, 'io')}"
        registers += 1
        if direction == "input":
            launched = wire(base, index, "launch")
            declarations.append(f"  wire {launched};")
            top_ports.append(("input", outside))
            cells.append(f"  {args.flop} {register} (.CLK({clock_net}), .D({outside}), .QN({launched}));")
            cells.append(f"  {args.buffer} {wire(base, index, 'drive')} (.A({launched}), .Y({block_net}));")
        else:
            top_ports.append(("output", outside))
            cells.append(f"  {args.flop} {register} (.CLK({clock_net}), .D({block_net}), .QN({outside}));")
    connections.append(f"    .{base}({{{', '.join(pin_nets)}}})" if len(pin_nets) > 1 or bits(base)[0][0] != ""
                       else f"    .{base}({pin_nets[0]})")

instance_ports = [line for line in connections if line.startswith("    .")]
assigns = [line for line in connections if not line.startswith("    .")]

with open(args.output, "w") as out:
    out.write(f"// Chip-side wrapper of {args.block}, written by scripts/chip_wrapper.py from {args.liberty}\n")
    out.write(f"module {args.top} (\n")
    out.write(",\n".join(f"  {direction} {name}" for direction, name in top_ports))
    out.write("\n);\n")
    out.write("\n".join(declarations) + "\n")
    out.write("  wire chip_fab_clk;\n")
    out.write("\n".join(assigns) + "\n")
    out.write(f"  {args.buffer} fab_clk_root (.A(fab_clk_out_pin), .Y(chip_fab_clk));\n")
    out.write("\n".join(cells) + "\n")
    out.write(f"  {args.block} u_block (\n")
    out.write(",\n".join(instance_ports))
    out.write("\n  );\nendmodule\n")

print(f"chip_wrapper: {len(ports)} buses, {registers} chip registers, {len(top_ports)} wrapper ports")
