"""Runs the platform's KLayout DRC deck over a whole GDS, or over boxes of it, and counts the markers by rule."""

import argparse
import collections
import fnmatch
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"
# metal, via and pad layers of the platform's layer map
CONDUCTORS = [19, 20, 21, 96] + [10 * n for n in range(3, 10)] + [10 * n + 5 for n in range(2, 10)]
DRAWN, PIN = 0, 251
FINISHED = "DRC DECK FINISHED"
# ACTIVE.LUP.1 looks 30 um from each device for a tap.
LATCHUP_REACH = 30.0

layout = None
taps = []


def load(gds, top_name, tap_pattern):
    """Reads the layout once, with pin shapes counted as metal, and finds the taps."""
    global layout, taps
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds} has no cell {top_name}")
    for layer in CONDUCTORS:
        pins = layout.find_layer(layer, PIN)
        if pins is None:
            continue
        drawn = layout.layer(layer, DRAWN)
        for cell in layout.each_cell():
            cell.shapes(drawn).insert(cell.shapes(pins))
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, tap_pattern):
            taps.append((instance.cell_index, instance.cplx_trans, instance.dbbox()))
    return top


def cut(top, window, margin, path):
    """Writes every shape that reaches into the window and its margin whole, so that no cut edge reads as a fault.
    Taps within latch-up reach are added, since the rule would otherwise miss them."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(margin, margin)
    reach = zone.enlarged(LATCHUP_REACH, LATCHUP_REACH)
    nearby = [(index, trans) for index, trans, box in taps if box.overlaps(reach) and not box.overlaps(zone)]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN:
            continue
        shapes = cell.shapes(part.layer(info.layer, DRAWN))
        shapes.insert(db.Region(top.begin_shapes_rec_touching(index, zone.to_itype(layout.dbu))))
        for tap, trans in nearby:
            shapes.insert(db.Region(layout.cell(tap).begin_shapes_rec(index)).transformed(trans))
    part.write(str(path))


def write_deck(path, patterns):
    """The deck as the platform has it, flat and on one thread. With rule patterns, only the outputs of
    those rules stay, with the derived layers that they use."""
    text = ElementTree.parse(DECK).findtext("text")
    text = re.sub(r"^(deep|flat|threads\(.*|tiles\(.*|tile_borders\(.*|no_borders.*|verbose\(.*)$", "", text, flags=re.M)
    if patterns:
        text = select(text, patterns)
    path.write_text(text + f'\nputs "{FINISHED}"\n')


def select(text, patterns):
    """Keeps the lines of the rule section that the chosen outputs need: each statement there is one line."""
    lines = text.splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith('info("DRC section")'))
    end = next(number for number, line in enumerate(lines) if line.startswith("if OFFGRID"))
    assigned, wanted = collections.defaultdict(list), []
    for number in range(start + 1, end):
        line = lines[number]
        target = re.match(r"^\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=[^=]", line)
        if target:
            for name in re.split(r"\s*,\s*", target.group(1)):
                assigned[name].append(number)
        output = re.search(r'\.output\(\s*"([^"]*)"\s*,?\s*(?:"([^"]*)")?', line)
        if output and any(fnmatch.fnmatch(rule_name(output.group(1), output.group(2) or ""), pattern) for pattern in patterns):
            wanted.append(number)
    if not wanted:
        raise ValueError(f"no rule of the deck matches {', '.join(patterns)}")
    keep, todo = set(), list(wanted)
    while todo:
        number = todo.pop()
        if number in keep:
            continue
        keep.add(number)
        # A name may be assigned again further down: the use takes the last assignment before it.
        for word in set(re.findall(r"\b[a-z_]\w*\b", lines[number])):
            earlier = [line for line in assigned.get(word, []) if line < number]
            if earlier:
                todo.append(earlier[-1])
    return "\n".join(lines[:start + 1] + [lines[number] for number in sorted(keep)] + lines[end:])


def rule_name(name, description):
    """The deck leaves M1.S.2 without a name and runs some names into their descriptions."""
    name = name.strip().strip("'\"").strip() or description.strip()
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def read_report(report, top_name):
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top_name or root.find("items") is None:
        raise ValueError(f"{report} is no report on {top_name}")
    names = {}
    for entry in root.iterfind(".//categories/category"):
        name = entry.findtext("name") or ""
        names[name] = rule_name(name, entry.findtext("description") or "")
    markers = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        xs, ys = zip(*points) if points else ((0.0,), (0.0,))
        rule = names.get(category) or rule_name(category, "")
        markers.append((rule, round(min(xs), 4), round(min(ys), 4), round(max(xs), 4), round(max(ys), 4)))
    return set(names.values()), markers


def check(job):
    """Runs the deck on one window: (window number, error or None, rules, markers that touch the window, seconds)."""
    number, window, top_name, margin, folder, deck = job
    start = time.monotonic()
    stem = folder / f"window{number}"
    gds, report, log = stem.with_suffix(".gds"), stem.with_suffix(".lyrdb"), stem.with_suffix(".log")
    if window is None:
        layout.write(str(gds))
    else:
        cut(layout.cell(top_name), window, margin, gds)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds.resolve()}", "-rd", f"report_file={report.resolve()}"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status or FINISHED not in text:
        lines = [line for line in text.splitlines() if "rror" in line]
        return number, f"the deck stopped (exit {status}): {' | '.join(lines[-2:]) or 'no message'}; see {log}", set(), [], 0
    try:
        rules, markers = read_report(report, top_name)
    except (OSError, ValueError, ElementTree.ParseError) as error:
        return number, f"no readable report: {error}", set(), [], 0
    if window is not None:
        markers = [marker for marker in markers if db.DBox(*marker[1:]).touches(window)]
    for path in (gds, report, log):
        path.unlink()
    return number, None, rules, markers, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="fde")
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"),
                        help="check only this box (um), in windows; may be repeated; default: the whole layout")
    parser.add_argument("--boxes", help="file of boxes to check, one 'X1 Y1 X2 Y2' a line (um)")
    parser.add_argument("--rules", help="comma-separated name patterns of the rules to run; default: all")
    parser.add_argument("--size", type=float, default=15.0, help="window size (um); 0 runs on the whole layout at once")
    parser.add_argument("--margin", type=float, default=1.0, help="context read around each window (um)")
    parser.add_argument("--jobs", type=int, default=4, help="windows checked at once, one thread each")
    parser.add_argument("--taps", default="TAPCELL*", help="name pattern of the tap cells")
    parser.add_argument("--baseline", help="markers.txt of an earlier run: its markers are listed apart and do not fail")
    parser.add_argument("--baseline-rules", action="store_true",
                        help="with --baseline, new markers of rules that the baseline breaks too do not fail either")
    parser.add_argument("--out", default="build/drc", help="folder for the deck, the failed windows and markers.txt")
    args = parser.parse_args()

    try:
        run(args)
    except Exception as error:
        # A check that cannot run must not read as one that found markers.
        print(f"drc_full: could not run: {type(error).__name__}: {error}")
        sys.exit(2)


def run(args):
    start = time.monotonic()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    deck = folder / "deck.drc"
    write_deck(deck, args.rules.split(",") if args.rules else [])
    top = load(args.gds, args.top, args.taps)

    # windows
    given = list(args.box)
    if args.boxes:
        given += [list(map(float, line.split())) for line in open(args.boxes) if line.strip()]
    boxes = [db.DBox(*box) for box in dict.fromkeys(map(tuple, given))] or [top.dbbox()]
    # Without a window size the whole layout goes to the deck in one run, as it was read; this
    # serves for a few rules at a time.
    whole = args.size <= 0 and not given
    windows = [None] if whole else []
    for box in [] if whole else boxes:
        columns, lines = max(1, math.ceil(box.width() / args.size - 1e-6)), max(1, math.ceil(box.height() / args.size - 1e-6))
        width, height = box.width() / columns, box.height() / lines
        for column in range(columns):
            for line in range(lines):
                left, bottom = box.left + column * width, box.bottom + line * height
                windows.append(db.DBox(left, bottom, left + width, bottom + height))
    jobs = [(number, window, args.top, args.margin, folder, deck) for number, window in enumerate(windows)]

    # The layout is read once; the workers are forked from here and share it.
    rules, markers, errors, busy = None, set(), [], 0.0
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for done, (number, error, found_rules, found, seconds) in enumerate(pool.imap_unordered(check, jobs), 1):
            if error:
                errors.append(f"window {number} {windows[number]}: {error}")
            elif rules is None:
                rules = found_rules
            elif found_rules != rules:
                errors.append(f"window {number} {windows[number]}: the deck ran {len(found_rules)} rules, not {len(rules)}")
            markers.update(found)
            busy += seconds
            if done % 50 == 0:
                print(f"drc_full: {done} of {len(windows)} windows, {time.monotonic() - start:.0f} s", flush=True)

    area = " + ".join(f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g})" for box in boxes)
    pieces = "the whole layout at once" if whole else f"{len(windows)} windows of up to {args.size:g} um"
    print(f"drc_full: {args.gds}, {area}, {pieces}, {len(rules or [])} rules, "
          f"{args.jobs} jobs: {time.monotonic() - start:.0f} s, {busy:.0f} s in windows")
    for error in errors:
        print(f"drc_full: {error}")

    known = set()
    if args.baseline:
        for line in open(args.baseline):
            rule, *box = line.split()
            known.add((rule, *map(float, box)))
    new = sorted(marker for marker in markers if marker not in known)
    counts, old = collections.Counter(marker[0] for marker in new), collections.Counter(marker[0] for marker in markers if marker in known)
    for rule in sorted(set(counts) | set(old)):
        print(f"{counts[rule]:8d}  {rule}" + (f"  (and {old[rule]} in the baseline)" if old[rule] else ""))
    with open(folder / "markers.txt", "w") as listing:
        for marker in sorted(markers):
            listing.write(f"{marker[0]} {marker[1]:.4f} {marker[2]:.4f} {marker[3]:.4f} {marker[4]:.4f}\n")
    print(f"{len(new):8d}  markers" + (" not in the baseline" if args.baseline else "") + f", all listed in {folder / 'markers.txt'}")

    # Rerouted wires take their neighbours' markers of the same rules along with them, so a
    # change of metal may rather be judged by the rules that it breaks.
    failing = new
    if args.baseline and args.baseline_rules:
        known_rules = {marker[0] for marker in known}
        failing = [marker for marker in new if marker[0] not in known_rules]
        print(f"{len(failing):8d}  markers of rules that the baseline does not break")

    if errors or not rules:
        sys.exit(2)
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
