#!/usr/bin/env python3
"""Placement picture of a saved stage, run as: openroad -python -exit scripts/placement_image.py ODB PNG"""
import struct
import sys
import zlib

import odb

COLOURS = {
    "die": (255, 255, 255), "logic": (170, 170, 170), "flop": (60, 110, 200), "buffer": (230, 140, 40),
    "macro": (90, 90, 90), "macro_edge": (20, 20, 20), "hard": (210, 40, 40), "soft": (240, 200, 40),
    "region": (40, 160, 70), "pin": (0, 0, 0),
}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = 1600
scale = width / die.dx()
height = max(int(die.dy() * scale), 1)
pixels = [[COLOURS["die"]] * width for _ in range(height)]
print(f"image: {block.getName()} at {width} x {height} pixels", flush=True)


def fill(box, colour, outline=False):
    x0 = max(int((box.xMin() - die.xMin()) * scale), 0)
    x1 = min(max(int((box.xMax() - die.xMin()) * scale), x0 + 1), width)
    y0 = max(int((die.yMax() - box.yMax()) * scale), 0)
    y1 = min(max(int((die.yMax() - box.yMin()) * scale), y0 + 1), height)
    for y in range(y0, y1):
        row = pixels[y]
        for x in range(x0, x1):
            if not outline or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                row[x] = colour


# Cells by kind, then macros, keep-outs, regions and pins on top
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith(("SDF", "DFF")):
        kind = "flop"
    elif inst.getName().startswith(("place", "input", "output", "rebuffer", "split", "wire", "max_", "hold")):
        kind = "buffer"
    else:
        kind = "logic"
    if inst.isPlaced():
        fill(inst.getBBox(), COLOURS[kind])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), COLOURS["macro"])
        fill(inst.getBBox(), COLOURS["macro_edge"], outline=True)
for blockage in block.getBlockages():
    fill(blockage.getBBox(), COLOURS["soft" if blockage.isSoft() else "hard"], outline=True)
for region in block.getRegions():
    for box in region.getBoundaries():
        fill(box, COLOURS["region"], outline=True)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(odb.Rect(box.xMin() - 300, box.yMin() - 300, box.xMax() + 300, box.yMax() + 300), COLOURS["pin"])

# Write the PNG
raw = b"".join(b"\0" + bytes(channel for pixel in row for channel in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))
print(f"image: written {sys.argv[2]}", flush=True)
