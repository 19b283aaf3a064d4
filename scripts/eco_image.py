#!/usr/bin/env python3
"""Picture of a metal-only ECO: eco_image.py DEF SUMMARY PNG --lef LEF... [--margin UM]

Draws the area around the nets that the ECO stage rerouted (the "nets rerouted" list of its
summary, metal_eco.txt): standard cells light grey, spare cells pale red, the spares that the
change used dark red, the cells on the rerouted nets blue, and the rerouted nets' wires by layer
(M1 and M2 green, M3 orange, M4 and up purple), drawn 0.1 um wide. The picture is 20 pixels
per micron.
"""
import argparse
import re

import numpy

from gates_image import write_png

SCALE = 20  # pixels per micron
LAYER_COLOURS = {"M1": (40, 160, 60), "M2": (40, 160, 60), "M3": (230, 130, 0)}
HIGH_LAYER = (130, 50, 180)


def parse_nets(summary_path):
    lines = open(summary_path).read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("nets rerouted:"))
    count = int(lines[start].split(":")[1])
    nets = [line.strip() for line in lines[start + 1:start + 1 + count]]
    if len(nets) != count or not all(nets):
        raise SystemExit(f"{summary_path}: the list of rerouted nets is not {count} names long")
    used = re.findall(r"^\s+gate \S+\s+(\S+)", "\n".join(lines), re.M)
    used += re.findall(r"^\s+drive\s+\S+ from (\S+)/", "\n".join(lines), re.M)
    return nets, used


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("summary")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEF files, for their sizes")
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for master, w, h in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[master] = (float(w), float(h))

    nets, used = parse_nets(args.summary)
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # wires and pins of the rerouted nets
    net_section = text[text.index("\nNETS "):text.index("END NETS")]
    blocks = {}
    for block in re.split(r"\n\s*- ", net_section)[1:]:
        name = block.split()[0]
        blocks[name] = block
    segments = []
    net_cells = set()
    for net in nets:
        block = blocks.get(def_name(net)) or blocks.get(net)
        if block is None:
            raise SystemExit(f"{args.def_path}: no net {net}")
        # the holding ties' nets reach every unused spare of an island, so they mark no cell
        if not re.fullmatch(r"spare_\d+_low_\d+", net):
            net_cells.update(inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]))
        for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d+) ([^\n]*)", block):
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            for a, b in zip(points, points[1:]):
                segments.append((layer, a, b))
    if not segments:
        raise SystemExit(f"{args.def_path}: the rerouted nets have no wires")

    xs = [p[0] for _, a, b in segments for p in (a, b)]
    ys = [p[1] for _, a, b in segments for p in (a, b)]
    margin = int(args.margin * units)
    left, right = min(xs) - margin, max(xs) + margin
    bottom, top = min(ys) - margin, max(ys) + margin
    width = (right - left) * SCALE // units + 1
    height = (top - bottom) * SCALE // units + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (250, 250, 250)

    def box(x0, y0, x1, y1, colour):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        c0 = max(0, (x0 - left) * SCALE // units)
        c1 = min(width, max(c0 + 1, (x1 - left) * SCALE // units))
        r0 = max(0, (y0 - bottom) * SCALE // units)
        r1 = min(height, max(r0 + 1, (y1 - bottom) * SCALE // units))
        if c1 > c0 and r1 > r0:
            image[height - r1:height - r0, c0:c1] = colour

    # cells, with their masters' sizes from the LEF (placed unflipped or flipped alike, since a
    # cell's box does not change with its orientation in a row)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        x, y = int(x), int(y)
        if x > right or y > top or x < left - 10 * units or y < bottom - 200 * units:
            continue
        if master not in sizes:
            raise SystemExit(f"{args.def_path}: no LEF size for {master}")
        cell_width, cell_height = (int(v * units) for v in sizes[master])
        plain = name.replace("\\", "")
        if plain in used:
            colour = (170, 20, 20)
        elif plain in net_cells or name in net_cells:
            colour = (40, 90, 200)
        elif plain.startswith("spare_"):
            colour = (240, 180, 180)
        elif master.startswith("fakeram"):
            colour = (150, 150, 150)
        else:
            colour = (215, 215, 215)
        inset = units // 100
        box(x + inset, y + inset, x + cell_width - inset, y + cell_height - inset, colour)

    half = 50 * units // 1000
    for layer, a, b in sorted(segments, key=lambda item: item[0]):
        colour = LAYER_COLOURS.get(layer, HIGH_LAYER)
        box(min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half,
            colour)
    write_png(args.png, image)
    print(f"{args.png}: {len(nets)} nets, {len(segments)} wire segments, "
          f"{(right - left) / units:.1f} x {(top - bottom) / units:.1f} um")


if __name__ == "__main__":
    main()
