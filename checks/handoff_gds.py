#!/usr/bin/env python3
"""Hand-off GDS check"""

import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def slice_cell(layout, path):
    cell = layout.cell("wsb_slice")
    if cell is None:
        fail(f"{path} has no cell wsb_slice")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 or cell.child_instances() == 0:
        fail(f"{path}: wsb_slice is empty ({shapes} shapes, {cell.child_instances()} instances), "
             "so the slice was not merged")
    return shapes, cell.child_instances()


# Check the assembled top: four slice instances with content
top_path, slice_path = sys.argv[1:3]
layout = kdb.Layout()
layout.read(top_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["wagga_sb"]:
    fail(f"{top_path}: top cells {tops}, expected wagga_sb alone")
top = layout.top_cells()[0]
copies = sum(1 for instance in top.each_inst() if instance.cell.name == "wsb_slice")
if copies != 4:
    fail(f"{top_path}: wagga_sb places wsb_slice {copies} times, expected 4")
shapes, instances = slice_cell(layout, top_path)
print(f"handoff: {top_path}: wagga_sb places wsb_slice 4 times, which holds {shapes} shapes and "
      f"{instances} cell instances")

# Check the slice's own GDS
layout = kdb.Layout()
layout.read(slice_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["wsb_slice"]:
    fail(f"{slice_path}: top cells {tops}, expected wsb_slice alone")
shapes, instances = slice_cell(layout, slice_path)
print(f"handoff: {slice_path}: wsb_slice holds {shapes} shapes and {instances} cell instances")
