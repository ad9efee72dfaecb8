# ------------------------------------------------------------------
# picture.py - layout picture with cells coloured by unit
# ------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/picture.py IN.odb OUT.png [width_px]

import struct
import sys
import zlib

import numpy as np
import odb

UNIT_COLOURS = {
    "u_apply":       (220, 60, 50),
    "u_inv":         (50, 90, 220),
    "u_pilot_acc":   (40, 170, 70),
    "u_coef_store":  (240, 150, 30),
    "u_regs":        (200, 60, 200),
    "u_pilot_store": (30, 190, 200),
}
TOP_COLOUR    = (120, 120, 120)
MACRO_COLOUR  = (70, 70, 70)
PHYSICAL      = (215, 215, 215)
OUTSIDE       = (255, 255, 255)
CORE          = (245, 245, 240)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900

die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(die.dy() * scale) + 1
image = np.zeros((height_px, width_px, 3), dtype=np.uint8)
image[:, :] = OUTSIDE


def fill(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    image[height_px - y1:height_px - y0, x0:x1] = colour


# Rows show the core outline
for row in block.getRows():
    fill(row.getBBox(), CORE)

# Cells
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        fill(inst.getBBox(), MACRO_COLOUR)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"):
        fill(inst.getBBox(), PHYSICAL)
        continue
    name = inst.getName()
    colour = TOP_COLOUR
    for prefix, unit_colour in UNIT_COLOURS.items():
        if name.startswith(prefix + "/") or name.startswith(prefix + "."):
            colour = unit_colour
            break
    fill(inst.getBBox(), colour)

# Signal pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, (0, 0, 0))

write_png(sys.argv[2], image)
print(f"wrote {sys.argv[2]} ({width_px} x {height_px})")
