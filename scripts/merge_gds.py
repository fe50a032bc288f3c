# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the cell layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--stub", action="append", default=[], help="macro drawn as its outline only")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"gds: FAIL {message}")


def captured(action):
    """Runs action and returns what it printed on standard output and error."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = {number: os.dup(number) for number in (1, 2)}
    with tempfile.TemporaryFile(mode="w+") as log:
        for number in saved:
            os.dup2(log.fileno(), number)
        try:
            result = action()
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for number, copy in saved.items():
                os.dup2(copy, number)
                os.close(copy)
        log.seek(0)
        text = log.read()
    return result, text.splitlines()


# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the folder of the DEF. A DEF
# read from any other folder then loses every LEF via with a warning only, so
# the LEF list is replaced by absolute paths here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
lefdef.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
_, messages = captured(lambda: layout.read(args.def_file, options))

# The DEF is in nanometres and the kit's GDS in quarters of one, so the
# reader's note on the unit is expected. Every other warning fails.
expected = re.compile(r"DEF UNITS does not match reader DBU")
warnings = [line.strip() for line in messages if re.match(r"\s*(warning|error)", line, re.IGNORECASE)]
for line in messages:
    if line.strip() and line.strip() not in warnings:
        print(line)
for line in warnings:
    print(f"gds: reader said: {line}")
    message = re.sub(r"\s*\(line=.*\)$", "", line)
    if expected.search(message):
        continue
    if re.search(r"\bvias?\b", message, re.IGNORECASE):
        fail(f"a via was dropped: {message}")
    elif re.search(r"macro|foreign|cell", message, re.IGNORECASE):
        fail(f"a cell is missing: {message}")
    else:
        fail(f"unexpected reader warning: {message}")

if not layout.has_cell(args.top):
    print(f"gds: FAIL the DEF has no cell {args.top}")
    sys.exit(1)
top = layout.cell(args.top)

# ----------------------------------------------------------------------------
# Macro stubs
# ----------------------------------------------------------------------------

# The LEF size of each stub macro, in microns
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro in args.stub and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

outline_layer = layout.layer(100, 0)
stubs = []
for name in args.stub:
    if not layout.has_cell(name):
        continue
    cell = layout.cell(name)
    if not cell.bbox().empty():
        fail(f"{name} has a layout, but is listed as a stub")
        continue
    if name not in sizes:
        fail(f"{name} has no SIZE in the LEF files given")
        continue
    width, height = sizes[name]
    cell.shapes(outline_layer).insert(db.DBox(0, 0, width, height))
    stubs.append(name)

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------

via_prefix = lefdef.via_cellname_prefix or "VIA_"
masters = collections.Counter()
vias_in_gds = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    count = instance.cell_inst.size()
    if name.startswith(via_prefix):
        vias_in_gds[name[len(via_prefix):]] += count
    else:
        masters[name] += count

empty = sorted(name for name in masters if layout.cell(name).bbox().empty())
for name in empty:
    fail(f"{name} has no layout ({masters[name]} instances)")

# ----------------------------------------------------------------------------
# Via count
# ----------------------------------------------------------------------------

# Every via that the DEF's routing places must come out as one via cell.
via_names = set()
for path in args.lef:
    with open(path) as lef:
        via_names.update(match.group(1) for match in re.finditer(r"^VIA\s+(\S+)", lef.read(), re.MULTILINE))

vias_in_def = collections.Counter()
section = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section in ("NETS", "SPECIALNETS"):
            for before, word in zip(words, words[1:]):
                if before == ")" and word in via_names:
                    vias_in_def[word] += 1

total_def = sum(vias_in_def.values())
total_gds = sum(vias_in_gds.values())
print(f"gds: vias in the DEF {total_def}, in the GDS {total_gds}, of {len(vias_in_def)} kinds")
if total_def == 0:
    fail("the DEF places no via")
for name in sorted(set(vias_in_def) | set(vias_in_gds)):
    if vias_in_def[name] != vias_in_gds[name]:
        fail(f"via {name}: {vias_in_def[name]} in the DEF, {vias_in_gds[name]} in the GDS")

# ----------------------------------------------------------------------------
# Pins as drawn metal
# ----------------------------------------------------------------------------

# The DEF reader draws the block's pins on the pin datatype alone, which the
# DRC deck does not read, so a wire of the next level could stop short of a
# pin and still pass. Each pin shape is copied to the drawn datatype.
mapped = {}
for entry in lefdef.layer_map.to_string().splitlines():
    match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", entry)
    if match:
        mapped[match.group(1)] = (int(match.group(2)), int(match.group(3)))
copied = 0
for name, (layer, datatype) in sorted(mapped.items()):
    if not name.endswith(".PIN") or name[:-4] not in mapped:
        continue
    shapes = top.shapes(layout.layer(layer, datatype))
    if shapes.is_empty():
        continue
    region = db.Region(shapes)
    top.shapes(layout.layer(*mapped[name[:-4]])).insert(region)
    copied += region.count()
    print(f"gds: {name} {layer}/{datatype}: {region.count()} pin shapes copied to {mapped[name[:-4]][0]}/{mapped[name[:-4]][1]}")
if copied == 0:
    fail("the DEF gave no pin shapes")

# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

others = [cell.name for cell in layout.top_cells() if cell.name != args.top]
for name in others:
    layout.delete_cell_rec(layout.cell(name).cell_index())
if others:
    print(f"gds: unused cells deleted: {len(others)}")

layout.write(args.output)

check = db.Layout()
check.read(args.output)
tops = [cell.name for cell in check.top_cells()]
if tops != [args.top]:
    fail(f"the written GDS has the top cells {tops}")

print(f"gds: top {args.top}, {len(masters)} masters, {sum(masters.values())} instances")
print(f"gds: stubs drawn as outline only: {' '.join(stubs) or 'none'}")
print(f"gds: reader warnings {len(warnings)}")
print(f"gds: {'FAIL' if failures else 'PASS'} {args.output}")
sys.exit(1 if failures else 0)
