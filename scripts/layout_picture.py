# Placement picture of a level

import struct
import sys
import zlib

import numpy as np
from openroad import Design, Tech

database, output = sys.argv[1], sys.argv[2]
pixels_per_um = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0

colors = {
    "macro": (60, 90, 200),
    "flop": (220, 40, 40),
    "gate": (240, 200, 0),
    "buffer": (40, 170, 60),
    "tap": (200, 200, 200),
    "logic": (120, 120, 120),
    "blockage": (230, 230, 250),
    "pin": (255, 0, 255),
    "clock": (0, 120, 255),
}

# read the database
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * pixels_per_um) + 1
height = int(die.dy() / dbu * pixels_per_um) + 1
image = np.full((height, width, 3), 255, np.uint8)
print(f"layout_picture: {block.getName()}, {width} x {height} pixels")


def paint(bbox, color):
    x0 = int(bbox.xMin() / dbu * pixels_per_um)
    x1 = max(x0 + 1, int(bbox.xMax() / dbu * pixels_per_um))
    y0 = int(bbox.yMin() / dbu * pixels_per_um)
    y1 = max(y0 + 1, int(bbox.yMax() / dbu * pixels_per_um))
    image[height - y1:height - y0, x0:x1] = color


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("SDFH", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV")):
        return "buffer"
    if name.startswith("TAP"):
        return "tap"
    if name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "logic"


# paint cells, blockages and pins
# fill and decap cells are left white, so that the picture shows where the logic lies, and the cells
# that drive a clock net (tree buffers, delay chains, clock gates) are drawn in blue
def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


clock_cells = 0
for inst in block.getInsts():
    cell_kind = kind(inst.getMaster())
    if cell_kind != "macro" and drives_clock(inst):
        cell_kind = "clock"
        clock_cells += 1
    if cell_kind != "fill":
        paint(inst.getBBox(), colors[cell_kind])
print(f"layout_picture: {clock_cells} cells drive a clock net")
for obstruction in block.getObstructions():
    paint(obstruction.getBBox(), colors["blockage"])
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            x = int((shape.xMin() + shape.xMax()) / 2 / dbu * pixels_per_um)
            y = int((shape.yMin() + shape.yMax()) / 2 / dbu * pixels_per_um)
            image[max(0, height - y - 2):height - y + 2, max(0, x - 2):x + 2] = colors["pin"]

# write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind_code, data):
    return struct.pack(">I", len(data)) + kind_code + data + struct.pack(">I", zlib.crc32(kind_code + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
with open(output, "wb") as file:
    file.write(png)
print(f"layout_picture: wrote {output}")
