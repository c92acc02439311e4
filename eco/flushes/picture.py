import os
import struct
import sys
import zlib

import numpy
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DATABASE"])
block = database.getChip().getBlock()
names = open(os.environ["ROUTE_NETS"]).read().split()
out_path = os.environ["PICTURE"]
pixel = 20

touched = [block.findNet(name) for name in names]
if None in touched:
    sys.exit("picture: a rerouted net is missing")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = box.getTechLayer() if not box.isVia() else None
            yield (layer.getName() if layer else "via"), box.xMin(), box.yMin(), box.xMax(), box.yMax()


# area of the rerouted nets with a margin
boxes = [shape for net in touched for shape in wire_shapes(net)]
margin = 1000
x_low = min(box[1] for box in boxes) - margin
y_low = min(box[2] for box in boxes) - margin
x_high = max(box[3] for box in boxes) + margin
y_high = max(box[4] for box in boxes) + margin
width = (x_high - x_low) // pixel + 1
height = (y_high - y_low) // pixel + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def paint(box, color):
    _, x1, y1, x2, y2 = box
    if x2 < x_low or x1 > x_high or y2 < y_low or y1 > y_high:
        return
    left = max(0, (x1 - x_low) // pixel)
    right = min(width, (x2 - x_low) // pixel + 1)
    top = max(0, (y_high - y2) // pixel)
    bottom = min(height, (y_high - y1) // pixel + 1)
    image[top:bottom, left:right] = color


# other nets grey by layer, rerouted nets in colour, one colour a net
greys = {"M2": (205, 205, 205), "M3": (180, 180, 180), "M4": (150, 150, 150), "M5": (120, 120, 120),
         "M6": (95, 95, 95), "via": (70, 70, 70)}
for net in block.getNets():
    if net.isSpecial() or net in touched:
        continue
    for box in wire_shapes(net):
        paint(box, greys.get(box[0], (215, 215, 215)))
colours = [(228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0), (166, 86, 40),
           (247, 129, 191), (0, 160, 160), (200, 160, 0), (20, 20, 200)]
for index, net in enumerate(touched):
    for box in wire_shapes(net):
        paint(box, colours[index % len(colours)])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
with open(out_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
legend = ", ".join(f"{name} {colours[index % len(colours)]}" for index, name in enumerate(names))
print(f"picture: {width} x {height} pixels of {pixel} nm, x {x_low / 1000:.3f} to {x_high / 1000:.3f} um, "
      f"y {y_low / 1000:.3f} to {y_high / 1000:.3f} um; {legend}")
