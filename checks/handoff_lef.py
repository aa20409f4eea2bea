#!/usr/bin/env python3
"""Hand-off LEF of the L"""

import re
import sys

# write_abstract_lef obstructs the whole bounding box on every layer that the block uses. The top is
# an L, so each of those rectangles is replaced by the rectangles of the L, which leaves the notch free.


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def die_polygon(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words and words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if units is None:
                    fail(f"{def_path}: no UNITS ahead of DIEAREA")
                return points, units
            if words and words[0] in ("COMPONENTS", "NETS"):
                break
    fail(f"{def_path}: no DIEAREA")


# Cut a rectilinear polygon into horizontal slabs
def rectangles(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0, x1, y1)]
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0] and a[1] != b[1]]
    ys = sorted({y for _, low, high in vertical for y in (low, high)})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        crossings = sorted(x for x, bottom, top in vertical if bottom <= low and top >= high)
        if len(crossings) % 2:
            fail("the die area is not a closed rectilinear polygon")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            slabs.append((left, low, right, high))
    return slabs


lef_in, def_path, lef_out = sys.argv[1:4]
points, units = die_polygon(def_path)
if points[0] == points[-1] and len(points) > 2:
    points = points[:-1]
pieces = rectangles(points)
xs = [x for x, _ in points]
ys = [y for _, y in points]
box = tuple(f"{value / units:g}" for value in (min(xs), min(ys), max(xs), max(ys)))
print(f"handoff: die area of {len(points)} corners, {len(pieces)} rectangles")

with open(lef_in) as handle:
    lines = handle.readlines()
output = []
in_obstruction = False
replaced = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif words[:1] == ["END"] and in_obstruction:
        in_obstruction = False
    if in_obstruction and words[:1] == ["RECT"]:
        corners = tuple(f"{float(value):g}" for value in words[1:5])
        if corners == box:
            indent = line[: len(line) - len(line.lstrip())]
            for left, bottom, right, top in pieces:
                output.append(f"{indent}RECT  {left / units:g} {bottom / units:g} {right / units:g} {top / units:g} ;\n")
            replaced += 1
            continue
    output.append(line)
if replaced == 0:
    fail(f"{lef_in}: no obstruction covers the bounding box {' '.join(box)}")
with open(lef_out, "w") as handle:
    handle.writelines(output)
print(f"handoff: {replaced} bounding-box obstructions cut to the L in {lef_out}")
