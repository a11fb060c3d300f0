import os
import struct
import zlib

import odb

env = os.environ
scale = float(env.get("IMAGE_PX_PER_UM", "1"))
db = odb.dbDatabase.create()
odb.read_db(db, env["STAGE_IN"])
block = db.getChip().getBlock()
die = block.getDieArea()
width = int(die.dx() / 1000 * scale) + 1
height = int(die.dy() / 1000 * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)

colours = {
    "die": (250, 250, 245),
    "partition": (190, 190, 200),
    "pin_edge": (60, 60, 140),
    "cell": (120, 170, 120),
    "crossing_bus_1": (210, 60, 60),
    "crossing_bus_3": (230, 150, 30),
    "downlink_input": (40, 90, 220),
    "ru_egress": (60, 170, 90),
    "credit_loop": (150, 40, 170),
    "pin": (0, 0, 0),
}


def fill(box, colour):
    x1 = max(0, int(box[0] / 1000 * scale))
    x2 = min(width, max(x1 + 1, int(box[2] / 1000 * scale)))
    y1 = max(0, int(box[1] / 1000 * scale))
    y2 = min(height, max(y1 + 1, int(box[3] / 1000 * scale)))
    line = bytes(colour) * (x2 - x1)
    for y in range(y1, y2):
        row = (height - 1 - y) * width
        pixels[3 * (row + x1):3 * (row + x2)] = line


fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), colours["die"])

# partitions, with their pin edge drawn dark
edge = int(1.5 * 1000)
for inst in block.getInsts():
    if not inst.isBlock():
        continue
    box = inst.getBBox()
    fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colours["partition"])
    if inst.getOrient() == "MX":
        fill((box.xMin(), box.yMax() - edge, box.xMax(), box.yMax()), colours["pin_edge"])
    else:
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMin() + edge), colours["pin_edge"])

# standard cells by placement group
for inst in block.getInsts():
    if inst.isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    if inst.getMaster().isEndCap():
        continue
    group = odb.dbStringProperty_find(inst, "placement_group")
    colour = colours[group.getValue()] if group else colours["cell"]
    box = inst.getBBox()
    fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour)

# top pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            fill((x - 500, y - 500, x + 500, y + 500), colours["pin"])

raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(env["STAGE_OUT"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
