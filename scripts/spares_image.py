#!/usr/bin/env python3
"""Picture of a layout's spare cells and port buffers: spares_image.py DEF PNG

Macros are grey, standard cells light grey, every spare island a red square, the revision ties
and their spares purple and the port buffers blue.
"""
import re
import sys

import numpy

from gates_image import SCALE, write_png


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
        x0, y0 = max(0, x * SCALE // units), max(0, y * SCALE // units)
        x1, y1 = max(x0 + 1, (x + w) * SCALE // units), max(y0 + 1, (y + h) * SCALE // units)
        image[max(0, height - y1):height - y0, x0:x1] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    macros, islands, revision, ports = [], {}, [], []
    cells = 0
    for name, master, x, y in pattern.findall(components):
        x, y = int(x), int(y)
        island = re.match(r"spare_(\d+)_", name)
        if master.startswith("fakeram"):
            macros.append((x, y))
        elif island:
            islands.setdefault(island.group(1), []).append((x, y))
        elif name.startswith("spare_revision_") or "rev_minor_tie" in name:
            revision.append((x, y))
        elif re.match(r"port_(in|out)_", name):
            ports.append((x, y))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            box(x, y, units // 2, units // 4, (215, 215, 215))
            cells += 1
    if len(macros) != 9 or not islands or len(revision) != 16 or not ports:
        sys.exit(f"spares_image: {len(macros)} macros, {len(islands)} islands, {len(revision)} revision ties "
                 f"and {len(ports)} port buffers in {def_path}")
    for x, y in macros:
        box(x, y, int(20.33 * units), int(166.6 * units), (170, 170, 170))
    for members in islands.values():
        x = sum(p[0] for p in members) // len(members)
        y = sum(p[1] for p in members) // len(members)
        box(x - 2 * units, y - 2 * units, 4 * units, 4 * units, (220, 20, 20))
    for x, y in revision:
        box(x - units, y - units, 2 * units, 2 * units, (140, 30, 160))
    for x, y in ports:
        box(x - units, y - units, 2 * units, 2 * units, (30, 80, 220))
    write_png(png_path, image)
    print(f"spares_image: {len(islands)} islands, {len(revision)} revision ties and spares, "
          f"{len(ports)} port buffers, {cells} other cells")


if __name__ == "__main__":
    main()
