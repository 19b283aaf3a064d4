#!/usr/bin/env python3
"""Store images for the transform engine testbench, pass by pass, from the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fde_model as model  # noqa: E402

POINTS = model.POINTS
WORDS = 2048
STORE_A, STORE_B, STORE_C = 0, 1, 2
OP_FFT, OP_IFFT, OP_EQUALIZE = 0, 1, 2
LAST_NONE, LAST_SLICE, LAST_ESTIMATE, LAST_WINDOW = 0, 1, 2, 3

# name, op, home, partner, shifts, zero limit, last op, window, copy, channel, qam, c, scale,
# floor
CASES = [
    ("fft_y", OP_FFT, STORE_A, STORE_B, (1, 1, 1, 1, 1, 1), POINTS, LAST_NONE, 0, 0, 0, 0, 0, 13,
     0),
    ("fft_h", OP_FFT, STORE_C, STORE_B, (0, 0, 0, 0, 0, 0), 590, LAST_NONE, 595, 1, 1, 0, 0, 11,
     0),
    ("equalize", OP_EQUALIZE, STORE_C, STORE_B, (0, 0, 0, 0, 0, 0), POINTS, LAST_NONE, 0, 0, 0,
     0, 52000, 16, 0),
    ("ifft_slice16", OP_IFFT, STORE_B, STORE_C, (1, 1, 1, 1, 1, 1), POINTS, LAST_SLICE, 0, 0, 1,
     1, 0, 15, 0),
    ("ifft_slice32", OP_IFFT, STORE_B, STORE_C, (1, 1, 1, 1, 1, 1), POINTS, LAST_SLICE, 0, 0, 3,
     2, 0, 15, 0),
    ("fft_estimate", OP_FFT, STORE_B, STORE_C, (1, 1, 1, 1, 1, 1), POINTS, LAST_ESTIMATE, 0, 0, 0,
     0, 300, 14, 0),
    ("ifft_window", OP_IFFT, STORE_B, STORE_C, (2, 2, 2, 2, 2, 2), POINTS, LAST_WINDOW, 945, 0, 4,
     0, 0, 17, 0),
    ("fft_plain0", OP_FFT, STORE_B, STORE_C, (0, 0, 0, 0, 0, 0), POINTS, LAST_NONE, 0, 0, 0, 0, 0,
     7, 0),
    ("ifft_full", OP_IFFT, STORE_C, STORE_A, (1, 1, 1, 1, 1, 1), POINTS, LAST_NONE, 0, 0, 0, 0, 0,
     17, 0),
    ("ifft_mixed", OP_IFFT, STORE_A, STORE_C, (0, 3, 1, 2, 0, 1), 420, LAST_WINDOW, 420, 0, 2, 0,
     0, 12, 0),
    ("ifft_window_floor", OP_IFFT, STORE_B, STORE_C, (2, 2, 2, 2, 2, 2), POINTS, LAST_WINDOW, 945,
     0, 5, 0, 0, 10, 7),
]

# The same window pass at every other floor, so that each bit of the decoded mask is tested at
# the level where it changes.
# Floors from 10 up take smaller pass shifts, so that their spectrum fits in 18 bits.
CASES += [
    ("ifft_window_floor%d" % floor, OP_IFFT, STORE_B, STORE_C, (2,) * 6 if floor < 10 else (1,) * 6,
     POINTS, LAST_WINDOW, 945, 0, 5, 0, 0, 10, floor)
    for floor in range(1, 16) if floor != 7
]

# The CIR's transform copies its taps to P at every floor, a few taps short of the window, on
# every channel's P region in turn.
CASES += [
    ("fft_h_floor%d" % floor, OP_FFT, STORE_C, STORE_B, (0,) * 6, 940, LAST_NONE, 945, 1,
     floor % 6, 0, 0, 10, floor)
    for floor in range(1, 16)
]

# Full-scale points with shifts of 0 to 2 drive every pass of both lanes past both bounds of the
# kernel output, so this case is kept in tests/cases and checked with +saturation.
SATURATION_CASES = [
    ("kernel_saturation", OP_FFT, STORE_A, STORE_B, (0, 0, 1, 0, 1, 2), POINTS, LAST_NONE, 0, 0, 0,
     0, 0, 18, 0),
]
SATURATION_FOLDER = "kernel_saturation"
BOUNDS = (131071, -131072)

# A case with a floor takes the spectrum of chosen taps instead of random points. Within the
# window, half of the parts sit on the four values around the floor bounds and three tenths
# inside the floor. Scale sets the random taps past the window.
FLOOR_EDGE_SHARE = 0.5
FLOOR_INSIDE_SHARE = 0.3


def random_points(rng, bits):
    limit = 1 << (bits - 1)
    return (rng.integers(-limit, limit, POINTS, dtype=np.int64),
            rng.integers(-limit, limit, POINTS, dtype=np.int64))


def words(re, im):
    re = np.asarray(re, dtype=np.int64) & 0x3FFFF
    im = np.asarray(im, dtype=np.int64) & 0x3FFFF
    return (im << 18) | re


def write_image(path, values, note):
    with open(path, "w") as out:
        out.write("// %s\n" % note)
        for value in values:
            out.write("%09x\n" % int(value))


def floor_edges(floor):
    bound = 1 << floor
    return (-bound - 1, -bound, bound - 1, bound)


def floor_spectrum(rng, floor, window, shifts, scale):
    """Spectrum whose IFFT gives taps on both sides of both floor bounds, give or take rounding."""
    bound = 1 << floor
    taps = []
    for _ in range(2):
        draw = rng.random(window)
        edge = rng.choice(floor_edges(floor), window)
        inside = rng.integers(-bound, bound, window)
        outside = rng.integers(bound + 1, 4 * bound, window) * rng.choice((-1, 1), window)
        part = np.where(draw < FLOOR_EDGE_SHARE, edge,
                        np.where(draw < FLOOR_EDGE_SHARE + FLOOR_INSIDE_SHARE, inside, outside))
        beyond = random_points(rng, scale)[0][window:]
        taps.append(np.concatenate([part, beyond]))
    spectrum = np.fft.fft(taps[0] + 1j * taps[1]) * 2.0 ** sum(shifts) / POINTS
    re = np.round(spectrum.real).astype(np.int64)
    im = np.round(spectrum.imag).astype(np.int64)
    if max(np.abs(re).max(), np.abs(im).max()) >= 1 << 17:
        sys.exit("floor spectrum is over 18 bits")
    return re, im


def floor_taps(rng, floor, window, scale):
    """Taps on both sides of both floor bounds within the window, random points past it."""
    bound = 1 << floor
    outside_limit = min(4 * bound, (1 << 17) - 1)
    taps = []
    for _ in range(2):
        draw = rng.random(window)
        edge = rng.choice(floor_edges(floor), window)
        inside = rng.integers(-bound, bound, window)
        outside = rng.integers(bound + 1, outside_limit + 1, window) * rng.choice((-1, 1), window)
        part = np.where(draw < FLOOR_EDGE_SHARE, edge,
                        np.where(draw < FLOOR_EDGE_SHARE + FLOOR_INSIDE_SHARE, inside, outside))
        beyond = random_points(rng, scale)[0][window:]
        taps.append(np.concatenate([part, beyond]))
    return taps[0], taps[1]


def check_floor(name, re, im, window, floor, pass_index=5):
    """The taps that meet the floor must decide it on each bound, in both parts and lanes.

    The window pass meets it in the order it writes, the copy in the order the first pass reads.
    """
    reads, writes = model.pass_points(pass_index)
    order = reads if pass_index == 0 else writes
    lane = np.zeros(POINTS, dtype=np.int64)
    lane[order[1::2].reshape(-1)] = 1
    lane = lane[:window]
    re = re[:window]
    im = im[:window]
    bound = 1 << floor
    lines = []
    for value in floor_edges(floor):
        counts = []
        for part_name, part, other in (("re", re, im), ("im", im, re)):
            deciding = (part == value) & (other >= -bound) & (other < bound)
            for lane_index in (0, 1):
                count = int(np.sum(deciding & (lane == lane_index)))
                if count == 0:
                    sys.exit("%s: no tap at %+d in %s on lane %d with the other part inside" % (
                        name, value, part_name, lane_index))
                counts.append(count)
        lines.append("%s: %d taps at %+d in re and %d in im with the other part inside" % (
            name, counts[0] + counts[1], value, counts[2] + counts[3]))
    inside = [(part >= -bound) & (part < bound) for part in (re, im)]
    mixed = [int(np.sum(inside[0] & ~inside[1])), int(np.sum(~inside[0] & inside[1]))]
    if min(mixed) == 0:
        sys.exit("%s: no tap with one part inside the floor and the other outside" % name)
    lines.append("%s: %d taps with re inside and im outside, %d the other way round, %d cleared" % (
        name, mixed[0], mixed[1], int(np.sum(inside[0] & inside[1]))))
    return lines


def step_images(case, rng):
    """Initial stores, the PN store before and after, and the store written by every pass."""
    name, op, home, partner, shifts, zero_limit, last_op, window, copy, chan, qam, c, scale, floor = case
    stores = [words(*random_points(rng, 18)) for _ in range(3)]
    pn = rng.integers(0, 1 << 36, (3, WORDS), dtype=np.int64)
    pn_initial = pn.copy()
    if floor and copy:
        data = floor_taps(rng, floor, window, scale)
    elif floor:
        data = floor_spectrum(rng, floor, window, shifts, scale)
    else:
        data = random_points(rng, scale)
    stores[home] = words(*data)
    passes = []

    if op == OP_EQUALIZE:
        y = random_points(rng, scale)
        stores[STORE_A] = words(*y)
        result = model.mmse(*y, *data, c)
        passes.append((partner, words(*result)))
        return stores, pn_initial, pn, passes

    y = random_points(rng, scale)
    if last_op == LAST_ESTIMATE:
        stores[STORE_A] = words(*y)
    re, im = data
    re = re.copy()
    im = im.copy()
    re[zero_limit:] = 0
    im[zero_limit:] = 0
    if copy:
        if floor:
            for line in check_floor(name, re, im, window, floor, pass_index=0):
                print(line)
        taps = model.tap_floor(re[:window], im[:window], floor)
        for n in range(window):
            macro = (chan + n % 2) % 3
            address = (chan // 3) * 1024 + (n % 2) * 512 + n // 2
            pn[macro, address] = words(taps[0][n], taps[1][n])
    for pass_index in range(6):
        re, im = model.transform_pass(re, im, pass_index, op == OP_IFFT, shifts[pass_index])
        target = partner if pass_index % 2 == 0 else home
        if pass_index == 5:
            if last_op == LAST_SLICE:
                re, im = model.slicer(re, im, qam)
            elif last_op == LAST_ESTIMATE:
                re, im = model.mmse(*y, re, im, c)
            elif last_op == LAST_WINDOW:
                if floor:
                    for line in check_floor(name, re, im, window, floor):
                        print(line)
                re = re.copy()
                im = im.copy()
                re[window:] = 0
                im[window:] = 0
                re, im = model.tap_floor(re, im, floor)
        passes.append((target, words(re, im)))
    return stores, pn_initial, pn, passes


def parts(image):
    image = np.asarray(image, dtype=np.int64)
    re = image & 0x3FFFF
    im = image >> 18
    return [np.where(part >= 1 << 17, part - (1 << 18), part) for part in (re, im)]


def check_bounds(name, passes):
    """Every pass, lane and part of a saturation case must hold outputs at both bounds."""
    lines = []
    for pass_index, (_, image) in enumerate(passes):
        _, writes = model.pass_points(pass_index)
        lane = np.zeros(POINTS, dtype=np.int64)
        lane[writes[1::2].reshape(-1)] = 1
        counts = []
        for lane_index in (0, 1):
            for part_name, part in zip(("re", "im"), parts(image)):
                for bound in BOUNDS:
                    count = int(np.sum(part[lane == lane_index] == bound))
                    if count == 0:
                        sys.exit("%s pass %d lane %d %s: no output at %+d" % (
                            name, pass_index, lane_index, part_name, bound))
                    counts.append(count)
        lines.append("%s pass %d: %d outputs at +131071, %d at -131072" % (
            name, pass_index, sum(counts[0::2]), sum(counts[1::2])))
    return lines


def write_cases(folder, cases, seed, note, saturating=False):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(seed)
    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        listing.write("# %s\n" % note)
        for case in cases:
            name, op, home, partner, shifts, zero_limit, last_op, window, copy, chan, qam, c, _, floor = case
            stores, pn_initial, pn, passes = step_images(case, rng)
            if saturating:
                for line in check_bounds(name, passes):
                    print(line)
            write_image(os.path.join(folder, name + "_stores.hex"), np.concatenate(stores), note)
            write_image(os.path.join(folder, name + "_pn_before.hex"), pn_initial.reshape(-1), note)
            write_image(os.path.join(folder, name + "_pn_after.hex"), pn.reshape(-1), note)
            expected = np.concatenate([image for _, image in passes])
            write_image(os.path.join(folder, name + "_passes.hex"), expected, note)
            shift_field = sum(s << (2 * p) for p, s in enumerate(shifts))
            targets = "".join(str(target) for target, _ in passes)
            line = "%s %d %d %d %d %d %d %d %d %d %d %d %d %s" % (
                name, op, home, partner, shift_field, zero_limit, last_op, window, copy, chan, qam,
                c, len(passes), targets)
            if floor:
                line += " %d" % floor
            listing.write(line + "\n")
    print("wrote %d cases to %s" % (len(cases), folder))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--saturation":
        folder = sys.argv[2] if len(sys.argv) > 2 else os.path.normpath(os.path.join(
            os.path.dirname(os.path.abspath(__file__)), "..", "cases", SATURATION_FOLDER))
        write_cases(folder, SATURATION_CASES, 20261220,
                    "generated by tests/xform/make_vectors.py --saturation from the reference model",
                    saturating=True)
    else:
        folder = sys.argv[1] if len(sys.argv) > 1 else "."
        write_cases(folder, CASES, 20261219,
                    "generated by tests/xform/make_vectors.py from the reference model")


if __name__ == "__main__":
    main()
