#!/usr/bin/env python3
"""Self test of the reference model against numpy.fft and hand-worked rounding cases."""

import argparse
import sys

import numpy as np

import fde_model as fm


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def test_rounding(tally, offset):
    cases = [
        # value, shift, width, expected
        (3, 1, 18, 2), (-3, 1, 18, -2), (1, 1, 18, 1), (-1, 1, 18, -1),
        (2, 1, 18, 1), (-2, 1, 18, -1), (5, 2, 18, 1), (-5, 2, 18, -1),
        (6, 2, 18, 2), (-6, 2, 18, -2), (7, 0, 18, 7), (-7, 0, 18, -7),
        ((1 << 17) - 1, 0, 18, (1 << 17) - 1), (1 << 17, 0, 18, (1 << 17) - 1),
        (-(1 << 17) - 1, 0, 18, -(1 << 17)), ((1 << 30) + (1 << 11), 12, 18, (1 << 17) - 1),
        (4095 * 8 + 4, 3, 14, 4095 + 1), (-(8192 * 8 + 4), 3, 14, -8192),
        ((3 << 13) - (1 << 12), 13, 18, 3), (-(3 << 13) + (1 << 12), 13, 18, -3),
    ]
    for value, shift, width, expected in cases:
        got = int(fm.rs(value, shift + offset, width))
        tally.check(f"rs({value}, {shift}, {width})", got == expected, f"gave {got}")
    vector = fm.rs(np.array([3, -3, 5, -5]), np.array([1, 1, 0, 2]) + offset, 18)
    tally.check("rs per-element shifts", list(vector) == [2, -2, 5, -1], f"gave {list(vector)}")


def test_transform(tally, offset):
    rng = np.random.default_rng(11)
    re = np.round(rng.normal(scale=6000, size=fm.POINTS)).astype(np.int64)
    im = np.round(rng.normal(scale=6000, size=fm.POINTS)).astype(np.int64)
    signal = re + 1j * im
    for name, inverse, shifts in (("FFT of y", False, fm.SHIFTS_FFT_Y),
                                  ("IFFT of X", True, fm.SHIFTS_IFFT_X),
                                  ("IFFT of H'", True, fm.SHIFTS_IFFT_HEST)):
        used = tuple(shift + offset for shift in shifts)
        out_re, out_im = fm.transform(re, im, inverse, used)
        exact = np.fft.ifft(signal) * fm.POINTS if inverse else np.fft.fft(signal)
        exact /= 2.0 ** sum(shifts)
        error = np.abs(out_re + 1j * out_im - exact)
        rms = np.sqrt(np.mean(error ** 2))
        tally.check(f"{name} rms error", rms < 4.0, f"{rms:.2f}")
        tally.check(f"{name} peak error", error.max() < 16.0, f"{error.max():.2f}")

    # zero limit
    taps = (re + 1j * im) / 64
    out = fm.transform(np.round(taps.real), np.round(taps.imag), False, (0,) * 6,
                       zero_limit=420)
    clipped = np.round(taps.real) + 1j * np.round(taps.imag)
    clipped[420:] = 0
    exact = np.fft.fft(clipped)
    error = np.abs(out[0] + 1j * out[1] - exact)
    # Without shifts the first passes' rounding is amplified by the later passes' gain.
    tally.check("CIR transform zero limit", np.sqrt(np.mean(error ** 2)) < 16.0,
                f"{np.sqrt(np.mean(error ** 2)):.2f}")

    # every pass touches every point once
    for pass_index in range(6):
        reads, writes = fm.pass_points(pass_index)
        tally.check(f"pass {pass_index} reads", np.array_equal(np.sort(reads.ravel()),
                                                               np.arange(fm.POINTS)))
        tally.check(f"pass {pass_index} writes", np.array_equal(np.sort(writes.ravel()),
                                                                np.arange(fm.POINTS)))


def test_equalizer(tally):
    rng = np.random.default_rng(12)
    a = rng.integers(-(1 << 17), 1 << 17, size=(2, 20000))
    b = rng.integers(-(1 << 17), 1 << 17, size=(2, 20000))
    c = 1 << 19
    out = fm.mmse(a[0], a[1], b[0], b[1], c)
    exact = (a[0] + 1j * a[1]) * (b[0] - 1j * b[1]) * 2.0 ** 14 / (b[0] ** 2 + b[1] ** 2 + c)
    exact = np.clip(exact.real, -(1 << 17), (1 << 17) - 1) + 1j * np.clip(exact.imag, -(1 << 17),
                                                                          (1 << 17) - 1)
    error = np.abs(out[0] + 1j * out[1] - exact) - np.abs(exact) * 2.0 ** -13
    tally.check("MMSE error", error.max() < 1.0, f"{error.max():.2f}")
    tally.check("MMSE of zero", fm.mmse(5, 5, 0, 0, 0) == (0, 0))
    tally.check("MMSE unit channel", tuple(int(v) for v in fm.mmse(1000, -7, 1 << 14, 0, 0))
                == (1000, -7))


def test_slicer(tally):
    levels, bounds = fm.slicer_levels(1)
    tally.check("16-QAM table", (levels, bounds) == ([2392, 7176], [4785]))
    out = fm.slicer(np.array([4784, 4785, -4785, 0]), np.array([0, 0, 0, -1]), 1)
    tally.check("16-QAM boundary", list(out[0]) == [2392, 7176, -7176, 2392]
                and list(out[1]) == [2392, 2392, 2392, -2392])
    out = fm.slicer(np.array([9000, 8000, -9000]), np.array([8000, 9000, -9000]), 2)
    tally.check("32-QAM corners", list(out[0]) == [8416, 5050, -8416]
                and list(out[1]) == [5050, 8416, -5050])


def test_padding(tally):
    for pn_mode, period in ((0, 255), (1, 1023), (2, 511)):
        bits = fm.pn_bits(pn_mode)
        order = fm.PN_REGISTERS[pn_mode][0]
        extended = np.concatenate([bits, bits[:order]])
        states = {tuple(extended[k:k + order]) for k in range(period)}
        tally.check(f"PN mode {pn_mode} is an m-sequence", len(states) == period)
    chips = fm.pn_chips(0)
    tally.check("PN420 cyclic extension", np.array_equal(chips[:82], chips[255:337]))
    impulse = np.zeros(420, dtype=np.int64)
    impulse[0] = 1 << 14
    q_re, q_im = fm.padding_rebuild(impulse, impulse * 0, 0)
    tally.check("PN420 padding of a unit tap, both rails",
                np.array_equal(q_re, chips * (1 << 13)) and np.array_equal(q_im, chips * (1 << 13)))
    impulse = np.zeros(595, dtype=np.int64)
    impulse[0] = 1 << 14
    q_re, q_im = fm.padding_rebuild(impulse, impulse * 0, 1)
    tally.check("PN595 padding of a unit tap, I rail only",
                np.array_equal(q_re, fm.pn_chips(1) * (1 << 13)) and not q_im.any())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shift-error", type=int, default=0,
                        help="add this to every shift handed to the model, to see the test fail")
    args = parser.parse_args()

    tally = Tally()
    test_rounding(tally, args.shift_error)
    test_transform(tally, args.shift_error)
    test_equalizer(tally)
    test_slicer(tally)
    test_padding(tally)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
