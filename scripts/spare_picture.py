# Spare cluster picture

# openroad -python scripts/spare_picture.py DATABASE PICTURE
# Draws the die with its standard cells in grey, the macros in blue and the
# spare cells in red, spares in use in yellow, at 4 pixels a micron.
import struct
import sys
import zlib

import numpy
import odb

SCALE = 4
COLOURS = {
    "cell": (190, 190, 190),
    "macro": (60, 80, 150),
    "spare": (220, 30, 30),
    "used": (250, 210, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def tied(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    return any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("TIE")
               for other in net.getITerms())


def in_use(inst):
    if inst.getMaster().getName().startswith("TIE"):
        return False
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            if iterm.getNet() is not None:
                return True
        elif not tied(iterm):
            return True
    return False


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    height = int(die.dy() / dbu * SCALE) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def paint(box, colour, grow=0):
        x0 = max(int(box.xMin() / dbu * SCALE) - grow, 0)
        x1 = min(int(box.xMax() / dbu * SCALE) + 1 + grow, width)
        y0 = max(int(box.yMin() / dbu * SCALE) - grow, 0)
        y1 = min(int(box.yMax() / dbu * SCALE) + 1 + grow, height)
        image[height - y1:height - y0, x0:x1] = COLOURS[colour]

    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith("TAPCELL"):
            continue
        if master.isBlock():
            paint(inst.getBBox(), "macro")
        elif inst.getName().startswith("spare_c"):
            spares.append(inst)
        else:
            paint(inst.getBBox(), "cell")

    # Spares are drawn last and larger than they are, so that each stands out.
    used = 0
    for inst in spares:
        active = in_use(inst)
        used += active
        paint(inst.getBBox(), "used" if active else "spare", grow=3 if active else 1)
    write_png(sys.argv[2], image)
    print(f"spare_picture: {len(spares)} spare cells, {used} in use, {width} x {height} pixels, saved {sys.argv[2]}")


main()
