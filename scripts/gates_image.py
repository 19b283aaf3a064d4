#!/usr/bin/env python3
"""Picture of a layout's clock gates and what they clock: gates_image.py DEF PNG

Macros are grey, the registers behind each equalizer lane's gate blue and green, other
registers dark grey, clock buffers orange and every clock gate a red square.
"""
import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per micron


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1:3]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = die[2] * SCALE // units + 1
    height = die[3] * SCALE // units + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (250, 250, 250)

    def box(x, y, w, h, colour):
        x0, y0 = x * SCALE // units, y * SCALE // units
        x1, y1 = max(x0 + 1, (x + w) * SCALE // units), max(y0 + 1, (y + h) * SCALE // units)
        image[height - y1:height - y0, x0:x1] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    macros, gates, counts = [], [], {"lane 0": 0, "lane 1": 0, "other": 0, "clock buffer": 0}
    for name, master, x, y in pattern.findall(components):
        x, y = int(x), int(y)
        if master.startswith("fakeram"):
            macros.append((x, y))
        elif master.startswith("ICG"):
            gates.append((x, y))
        elif re.match(r"(SDF|DFF)", master):
            if name.startswith("u_xform.lanes\\[0\\].present.u_mmse."):
                box(x, y, units // 2, units // 2, (40, 90, 220))
                counts["lane 0"] += 1
            elif name.startswith("u_xform.lanes\\[1\\].present.u_mmse."):
                box(x, y, units // 2, units // 2, (30, 160, 60))
                counts["lane 1"] += 1
            else:
                box(x, y, units // 2, units // 2, (150, 150, 150))
                counts["other"] += 1
        elif name.startswith("clkbuf") or name.startswith("clkload"):
            box(x, y, units, units, (240, 140, 20))
            counts["clock buffer"] += 1
    if len(macros) != 9 or len(gates) < 15:
        sys.exit(f"gates_image: {len(macros)} macros and {len(gates)} clock gates in {def_path}")
    for x, y in macros:
        box(x, y, int(20.33 * units), int(166.6 * units), (200, 200, 200))
    for x, y in gates:
        box(x - 2 * units, y - 2 * units, 4 * units, 4 * units, (220, 20, 20))
    write_png(png_path, image)
    print(f"gates_image: {len(gates)} clock gates, " + ", ".join(f"{v} {k}" for k, v in counts.items()))


if __name__ == "__main__":
    main()
