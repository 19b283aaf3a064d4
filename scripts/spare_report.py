#!/usr/bin/env python3
"""Spare cells of a layout: islands, kinds, area and the reach from every standard cell."""

import argparse
import collections
import math

import numpy
import re
import subprocess
import sys

ISLAND = re.compile(r"^spare_(\d+)_([a-z0-9]+)_\d+$")
REVISION = re.compile(r"^spare_revision_(\d+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def settings_lefs():
    script = "source flow/settings.tcl; puts [concat $cell_lefs $macro_lefs]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Yields (name, cell, x, y) of every placed component, in microns."""
    units = 1000.0
    inside = False
    entry = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            entry = ""
            if match:
                name = match.group(1).replace("\\", "")
                yield name, match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
    if not inside:
        sys.exit(f"spare_report: no COMPONENTS in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout with the spare cells")
    parser.add_argument("--cells", help="layout whose standard cells are measured (default: the same)")
    args = parser.parse_args()

    sizes = lef_sizes(settings_lefs())
    islands = collections.defaultdict(list)
    kinds = collections.defaultdict(set)
    revision = []
    spare_area = 0.0
    spare_count = 0
    logic = []
    logic_area = 0.0
    for name, cell, x, y in components(args.def_file):
        if cell not in sizes:
            sys.exit(f"spare_report: no LEF size for {cell}")
        width, height = sizes[cell]
        centre = (x + width / 2, y + height / 2)
        island = ISLAND.match(name)
        if island:
            islands[island.group(1)].append(centre)
            if island.group(2) != "tie":
                kinds[island.group(2)].add(island.group(1))
        elif REVISION.match(name):
            revision.append((name, cell, centre))
        elif not NOT_LOGIC.match(cell) and cell not in ("fakeram7_2048x39",):
            logic.append(centre)
            logic_area += width * height
            continue
        else:
            continue
        spare_area += width * height
        spare_count += 1
    if not islands:
        sys.exit(f"spare_report: no spare islands in {args.def_file}")

    if args.cells:
        logic = []
        logic_area = 0.0
        for name, cell, x, y in components(args.cells):
            if ISLAND.match(name) or REVISION.match(name) or NOT_LOGIC.match(cell) or cell == "fakeram7_2048x39":
                continue
            width, height = sizes[cell]
            logic.append((x + width / 2, y + height / 2))
            logic_area += width * height
    if not logic:
        sys.exit("spare_report: no standard cells to measure")

    centres = {key: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for key, points in islands.items()}
    spread = max(math.dist(point, centres[key]) for key, points in islands.items() for point in points)

    print(f"islands {len(islands)}, spare cells {spare_count} ({spare_count - len(revision)} in islands, "
          f"{len(revision)} beside the revision ties)")
    print(f"spare area {spare_area:.1f} um2, {100 * spare_area / logic_area:.2f}% of {logic_area:.1f} um2 "
          f"of standard cells ({len(logic)} cells)")
    print(f"island spread: every spare within {spread:.1f} um of its island's centre")
    # Manhattan distance from each cell's centre to the k nearest island centres that hold the
    # kind: a fix that needs k gates of one kind reaches that far for the last of them.
    cells = numpy.array(logic)
    depth = 4
    worst = {}
    print(f"{'kind':8s} {'islands':>7s}  greatest distance um to the 1st to {depth}th nearest island")
    for kind in sorted(kinds):
        members = tuple(sorted(kinds[kind]))
        if members not in worst:
            places = numpy.array([centres[key] for key in members])
            nearest = numpy.full((len(cells), depth), numpy.inf)
            for x, y in places:
                distance = numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)
                nearest = numpy.sort(numpy.column_stack([nearest, distance]), axis=1)[:, :depth]
            worst[members] = nearest.max(axis=0)
        print(f"{kind:8s} {len(members):7d}  " + "  ".join(f"{value:6.1f}" for value in worst[members]))

    # cells that each island is the nearest to
    keys = sorted(centres)
    places = numpy.array([centres[key] for key in keys])
    best = numpy.full(len(cells), numpy.inf)
    owner = numpy.zeros(len(cells), dtype=int)
    for index, (x, y) in enumerate(places):
        distance = numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)
        closer = distance < best
        best[closer] = distance[closer]
        owner[closer] = index
    counts = numpy.bincount(owner, minlength=len(keys))
    print(f"cells served by each island as the nearest: median {int(numpy.median(counts))}, "
          f"most {int(counts.max())}, {int((counts == 0).sum())} islands serve none, "
          f"{int((counts < 50).sum())} serve fewer than 50")
    return 0


if __name__ == "__main__":
    sys.exit(main())
