#!/usr/bin/env python3
"""Undo the doubling of cells in the top's merged GDS.

The layout tool's GDS writer reads the kit's cell GDS and the partition's GDS, which holds
its own copies of the kit cells and via cells that it uses, and joins cells of one name by
adding their shapes. A kit cell then holds its shapes twice, and a via cell that the top
and the partition both define under one name holds both definitions, so the partition is
no longer drawn as in its own GDS and the top's wires can touch metal that the database
doesn't have. This puts each kit cell back to the kit's shapes and each such via cell back
to the partition's; where the top's own definition differed, that is kept in a cell of
its own (fxs_top_NAME) to which the top's instances are moved. It fails when a cell does
not hold the definitions it should, or when a shape of a definition is missing."""

import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds-dedupe: {message}")


def shape_keys(layout, cell):
    keys = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            keys[(info.layer, info.datatype, str(shape))] += 1
    return keys


def set_shapes(target_layout, target, source_layout, source):
    for index in target_layout.layer_indexes():
        target.shapes(index).clear()
    for index in source_layout.layer_indexes():
        target.shapes(target_layout.layer(source_layout.get_info(index))).insert(source.shapes(index))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="merged GDS, rewritten in place")
parser.add_argument("--kit", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--partition", required=True, help="the partition's GDS")
parser.add_argument("--partition-cell", required=True)
arguments = parser.parse_args()

kit = db.Layout()
for path in arguments.kit:
    kit.read(path)
partition = db.Layout()
partition.read(arguments.partition)
merged = db.Layout()
merged.read(arguments.gds)
for layout in (kit, partition):
    if abs(merged.dbu - layout.dbu) > 1e-12:
        fail(f"database units differ: {merged.dbu} and {layout.dbu}")

top = merged.top_cell()
block = merged.cell(arguments.partition_cell)
if block is None:
    fail(f"no cell {arguments.partition_cell} in {arguments.gds}")
inside = {block.cell_index()} | set(block.called_cells())

restored = split = 0
for cell in list(merged.each_cell()):
    if cell.cell_index() in (top.cell_index(), block.cell_index()):
        continue
    kit_cell = kit.cell(cell.name)
    partition_cell = partition.cell(cell.name)
    if kit_cell is not None:
        have, want = shape_keys(merged, cell), shape_keys(kit, kit_cell)
        if have == want:
            continue
        if any(have[key] != 2 * count for key, count in want.items()) or sum(have.values()) != 2 * sum(want.values()):
            fail(f"kit cell {cell.name} holds neither the kit's shapes nor twice them")
        set_shapes(merged, cell, kit, kit_cell)
        restored += 1
    elif partition_cell is not None and cell.cell_index() in inside:
        have, want = shape_keys(merged, cell), shape_keys(partition, partition_cell)
        if have == want:
            continue
        rest = have - want
        if any(have[key] < count for key, count in want.items()):
            fail(f"{cell.name} lacks shapes of the partition's definition")
        if rest != want:
            # the top's own definition differs: it gets a cell of its own
            own = merged.create_cell(f"fxs_top_{cell.name}")
            for index in merged.layer_indexes():
                info = merged.get_info(index)
                left = collections.Counter({key: count for key, count in rest.items() if key[:2] == (info.layer, info.datatype)})
                for shape in cell.shapes(index).each():
                    key = (info.layer, info.datatype, str(shape))
                    if left[key] > 0:
                        own.shapes(index).insert(shape)
                        left[key] -= 1
            for parent in merged.each_cell():
                if parent.cell_index() in inside:
                    continue
                for instance in parent.each_inst():
                    if instance.cell_index == cell.cell_index():
                        instance.cell_index = own.cell_index()
            split += 1
        set_shapes(merged, cell, partition, partition_cell)
        restored += 1

# the partition's cells must now be drawn as in its own GDS
for index in partition.cell(arguments.partition_cell).called_cells():
    name = partition.cell(index).name
    source = kit.cell(name) or partition.cell(index)
    source_layout = kit if kit.cell(name) else partition
    if shape_keys(merged, merged.cell(name)) != shape_keys(source_layout, source):
        fail(f"{name} still differs from its definition")

merged.write(arguments.gds)
print(f"gds-dedupe: {restored} cells put back to one definition, {split} of them with the top's own "
      f"definition moved to a cell of its own, in {arguments.gds}")
