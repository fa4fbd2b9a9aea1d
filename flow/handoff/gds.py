# Merged GDS of the slice

import argparse
import glob
import hashlib
import os
import shutil
import sys

import klayout.db as kdb


def say(text):
    print(f"gds: {text}", flush=True)


def fail(text):
    print(f"gds: FAIL: {text}", flush=True)
    sys.exit(1)


def content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances()


def digest(layout, cell):
    lines = []
    for instance in cell.each_inst():
        lines.append(f"{instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb}")
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            lines.append(f"{info.layer}/{info.datatype} {shape}")
    lines.sort()
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def is_empty(layout, cell):
    shapes, instances = content(layout, cell)
    return not shapes and instances == 0


def instance_counts(layout, top):
    counts = {}
    for index in top.called_cells():
        counts[layout.cell(index).name] = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        name = iterator.inst_cell().name
        counts[name] = counts.get(name, 0) + 1
        iterator.next()
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("top_gds")
parser.add_argument("partition_gds")
parser.add_argument("out")
parser.add_argument("--top", default="rem_slice")
parser.add_argument("--partition", default="rem_cluster")
parser.add_argument("--kit-gds", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/gds"))
args = parser.parse_args()

# Read the top's GDS
layout = kdb.Layout()
layout.read(args.top_gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"{args.top_gds} has top cells {tops}, not {args.top} alone")
say(f"read {args.top_gds}: {layout.cells()} cells")

# Merge the partition's own GDS where the top holds an empty reference
if not layout.has_cell(args.partition):
    fail(f"{args.top_gds} holds no {args.partition}")
merged = False
if is_empty(layout, layout.cell(args.partition)):
    say(f"{args.partition} is an empty reference, merging {args.partition_gds}")
    # Replace cells of the same name rather than add to them, so the kit's
    # cells that both files hold are not drawn twice
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.partition_gds, options)
    merged = True

# Compare the partition's instances and shapes with its own GDS
partition = kdb.Layout()
partition.read(args.partition_gds)
if not partition.has_cell(args.partition):
    fail(f"{args.partition_gds} holds no {args.partition}")
inside = content(layout, layout.cell(args.partition))
if digest(layout, layout.cell(args.partition)) != digest(partition, partition.cell(args.partition)):
    fail(f"{args.partition} in the merged GDS differs from {args.partition_gds}")
say(f"{args.partition} equals {args.partition_gds}: {sum(inside[0].values())} shapes on {len(inside[0])} layers, {inside[1]} instances")

# Check every cell for content
# The kit ships LEF and Liberty for its fakeram and fakeregfile macros and no
# layout, so those cells can only stay empty references, to be replaced by the
# memories' own layouts. Any other empty cell, or an empty macro that the kit
# does have a layout for, fails.
kit_cells = set()
for path in sorted(glob.glob(os.path.join(args.kit_gds, "*.gds"))):
    kit = kdb.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
if not kit_cells:
    fail(f"no GDS found in {args.kit_gds}")
counts = instance_counts(layout, layout.cell(args.top))
empty = sorted(name for name in counts if is_empty(layout, layout.cell(name)))
wrong = [name for name in empty if name in kit_cells or not name.startswith(("fakeram", "fakeregfile"))]
if wrong:
    fail(f"empty cells that should have a layout: {', '.join(wrong)}")
for name in empty:
    say(f"{name}: {counts[name]} instances, an empty reference (the kit has no layout of it)")
say(f"{args.partition}: {counts.get(args.partition, 0)} instances with content")
say(f"{len(counts) - len(empty)} of {len(counts)} cells under {args.top} have content")

# Write the merged GDS
if merged:
    layout.write(args.out)
else:
    shutil.copyfile(args.top_gds, args.out)
say(f"wrote {args.out}")
