"""Layout picture: macros grey, standard cells coloured by unit.

openroad -python flow/layout_picture.py DATABASE PICTURE [WIDTH] [BASE]

With BASE, a patch picture: the cells that BASE lacks in red over the base
in pale grey, with a straight line for each connection of a new cell.
"""
import re
import struct
import sys
import zlib

import odb

database, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
base_database = sys.argv[4] if len(sys.argv) > 4 else None

# Unit colours, matched on the flat instance name
units = [
    (r"^u_scoreboard\.g_bank\\?\[(\d+)\\?\]", None),
    (r"^u_scoreboard\.u_crossbar\.g_bank\\?\[(\d+)\\?\]", None),
    (r"^u_scoreboard\.g_ingress", (230, 160, 40)),
    (r"^u_scoreboard\.u_tile", (200, 60, 160)),
    (r"^u_scoreboard\.(u_scanner|u_reissue)", (120, 80, 200)),
    (r"^u_scoreboard\.", (160, 160, 60)),
    (r"^(u_ahb|u_request_fifo|u_response_fifo|u_link)", (40, 170, 170)),
    (r"^(u_regs|u_desc|u_post|u_egress)", (60, 150, 60)),
]
bank_colours = [(40, 90, 220), (220, 70, 60), (60, 180, 90), (150, 90, 40), (90, 60, 170), (200, 150, 30),
                (30, 160, 200), (200, 90, 150)]
clock_and_repair = (150, 150, 150)
macro_fill = (70, 70, 70)
background = (255, 255, 255)
core_line = (0, 0, 0)


def colour_of(name):
    for pattern, colour in units:
        match = re.match(pattern, name)
        if match:
            if colour is None:
                return bank_colours[int(match.group(1)) % len(bank_colours)]
            return colour
    return clock_and_repair


db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [bytearray(background * width) for _ in range(height)]


def fill(box, colour, shrink=0):
    left = int((box.xMin() - die.xMin()) * scale) + shrink
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale) - shrink)
    top = height - int((box.yMax() - die.yMin()) * scale) + shrink
    bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale) - shrink)
    row_bytes = bytes(colour) * (right - left)
    for y in range(max(0, top), min(height, bottom)):
        pixels[y][3 * left:3 * right] = row_bytes


def outline(box, colour):
    left = int((box.xMin() - die.xMin()) * scale)
    right = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    top = max(0, height - int((box.yMax() - die.yMin()) * scale))
    bottom = min(height - 1, height - int((box.yMin() - die.yMin()) * scale))
    for y in (top, bottom):
        pixels[y][3 * left:3 * right] = bytes(colour) * (right - left)
    for y in range(top, bottom + 1):
        pixels[y][3 * left:3 * left + 3] = bytes(colour)
        pixels[y][3 * right:3 * right + 3] = bytes(colour)


def line(a, b, colour):
    (x0, y0), (x1, y1) = a, b
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        if 0 <= x < width and 0 <= y < height:
            pixels[y][3 * x:3 * x + 3] = bytes(colour)


def centre(box):
    return (int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale),
            height - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale))


outline(block.getCoreArea(), core_line)

new_names = set()
if base_database:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base_database)
    base_names = {instance.getName() for instance in base_db.getChip().getBlock().getInsts()}
    new_names = {instance.getName() for instance in block.getInsts()} - base_names

# Standard cells first, macros on top
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or not instance.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    if base_database:
        if instance.getName() not in new_names:
            fill(instance.getBBox(), (225, 225, 225))
        continue
    fill(instance.getBBox(), colour_of(instance.getName()))

if base_database:
    for instance in block.getInsts():
        if instance.getName() not in new_names:
            continue
        for iterm in instance.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if iterm.isOutputSignal():
                for load in net.getITerms():
                    if load.getInst().getName() != instance.getName() and not load.isOutputSignal():
                        line(centre(instance.getBBox()), centre(load.getInst().getBBox()), (240, 150, 150))
    for instance in block.getInsts():
        if instance.getName() in new_names:
            box = instance.getBBox()
            fill(box, (200, 0, 0), shrink=-1)
    print("new cells", len(new_names))

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), (150, 150, 150) if base_database else macro_fill)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
                       (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
print("wrote", picture, width, "x", height)
