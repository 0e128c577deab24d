"""Placement picture by unit: openroad -python flow/picture.py DB PNG [WIDTH_PX].

Each standard cell is drawn in the colour of its top-level unit, macros in
grey with their outline, so the picture shows where each unit sits in the strip.
"""
import struct
import sys
import zlib

import numpy as np
import odb
from openroad import Design, Tech

UNITS = {
    "u_west": (31, 119, 180), "u_east": (23, 190, 207), "u_seq": (214, 39, 40),
    "u_eng": (148, 103, 189), "u_dechirp": (255, 127, 14), "u_fft": (44, 160, 44),
    "u_cordic": (227, 119, 194), "u_newton": (188, 189, 34), "u_nco": (140, 86, 75),
    "u_cmac": (127, 127, 127), "u_ring": (0, 0, 0),
}
OTHER = (200, 200, 200)
MACRO = (90, 90, 90)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    db_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 2000
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width_px / die.dx()
    height_px = max(1, int(die.dy() * scale))
    image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

    def box(inst_box, colour, outline=False):
        x0 = int((inst_box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((inst_box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - inst_box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - inst_box.yMin()) * scale))
        if outline:
            image[y0:y1, x0:x1] = (235, 235, 235)
            image[y0:y1, x0:x0 + 2] = colour
            image[y0:y1, x1 - 2:x1] = colour
            image[y0:y0 + 2, x0:x1] = colour
            image[y1 - 2:y1, x0:x1] = colour
        else:
            image[y0:y1, x0:x1] = colour

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box(inst.getBBox(), MACRO, outline=True)
            continue
        if master.isFiller() or not inst.isPlaced():
            continue
        unit = inst.getName().split("/")[0]
        box(inst.getBBox(), UNITS.get(unit, OTHER))
    write_png(png_path, image)


main()
