#!/usr/bin/env python3
"""Checks that the refined output x' is closer to the sent symbols than the first equalization."""

import argparse
import sys
import traceback

import numpy as np

import fde_model as fm
import gen_cases as cases

# tap floor of CTRL that the specification recommends
FLOOR = 7

# A path this strong must keep its tap in h'.
PATH_DB = -30.0

# PN mode, QAM mode, SNR, channel: None for the bench's channel (three to eight paths within
# L / 2), a number for paths within that many taps, "diffuse" for a main path and a tail of 40
# weak paths within L / 2
SCENARIOS = (
    (0, 1, 27.0, None),
    (1, 3, 30.0, None),
    (2, 1, 27.0, None),
    (1, 1, 27.0, 594),
    (2, 1, 27.0, 944),
    (0, 1, 27.0, "diffuse"),
    (1, 3, 30.0, "diffuse"),
    (2, 1, 27.0, "diffuse"),
)


def diffuse(rng, length, count=40, mean_db=-36.0):
    """A main path and count Rayleigh paths of mean_db each within L / 2, unit total power."""
    taps = np.zeros(length // 2, dtype=complex)
    taps[0] = 1.0
    delays = np.sort(rng.choice(np.arange(1, length // 2), count, replace=False))
    taps[delays] = (10 ** (mean_db / 20) * (rng.normal(size=count) + 1j * rng.normal(size=count))
                    / np.sqrt(2))
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def make_link(rng, snr_db, cir_error_db, spread, length=None):
    if spread is None:
        taps = None
    elif spread == "diffuse":
        taps = diffuse(rng, length)
    else:
        taps = cases.multipath(rng, 2 * (spread + 1))
    return cases.Link(rng, snr_db=snr_db, cir_error_db=cir_error_db, taps=taps)


def run_channel(pn_mode, qam, snr_db, spread, cir_error_db, frames, seed, floor):
    rng = np.random.default_rng(seed)
    link = make_link(rng, snr_db, cir_error_db, spread, fm.PN_LENGTHS[pn_mode])
    block = fm.Block()
    block.write(fm.REGISTER_EPS, cases.EPS)
    block.write(0x100, qam)
    block.write(0x104, link.sigma2())
    block.write(fm.REGISTER_CTRL, 1 | (floor << 8))

    delays = np.nonzero(np.abs(link.taps) ** 2 >= 10 ** (PATH_DB / 10))[0]
    figures = []
    cut = 0
    length = fm.PN_LENGTHS[pn_mode]
    for burst in link.bursts([(pn_mode, qam, 1.0)] * frames):
        cir_re, cir_im = link.cir(length)
        steps = block.frame(0, pn_mode, burst["re"][:burst["count"]],
                            burst["im"][:burst["count"]], fm.burst_beats(pn_mode),
                            cir_re, cir_im, 2400)
        h_re, h_im = steps["h_ref"]
        cut += np.count_nonzero((h_re[delays] == 0) & (h_im[delays] == 0))
        figures.append((steps["used_q"], cases.error_db(steps["slicer_in"], burst["symbols"]),
                        cases.error_db(steps["x_ref"], burst["symbols"])))
    return link, figures, delays.size, cut


def settled(figures, settle):
    values = np.array([figure[1:] for figure in figures[settle:]])
    return 10 * np.log10(np.mean(10 ** (values / 10), axis=0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cir-error-db", type=float, default=-25.0,
                        help="error energy of the correlator's CIR relative to the channel")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--settle", type=int, default=4,
                        help="frames left out while the rebuilt padding converges")
    parser.add_argument("--floor", type=int, default=FLOOR, help="tap floor written to CTRL")
    args = parser.parse_args()

    failures = []
    print(f"correlator CIR error {args.cir_error_db:.1f} dB, error figures are EVM against "
          f"the symbols sent, tap floor {args.floor} against floor 0")
    for index, (pn_mode, qam, snr_db, spread) in enumerate(SCENARIOS):
        seed = 200 + index
        _, plain, _, _ = run_channel(pn_mode, qam, snr_db, spread, args.cir_error_db,
                                     args.frames, seed, 0)
        link, figures, paths, cut = run_channel(pn_mode, qam, snr_db, spread,
                                                args.cir_error_db, args.frames, seed,
                                                args.floor)
        name = f"PN{fm.PN_LENGTHS[pn_mode]} {['4', '16', '32', '64'][qam]}-QAM"
        print(f"\n{name}, SNR {snr_db:.0f} dB, {np.count_nonzero(link.taps)} paths over "
              f"{link.taps.size} taps, {paths} of them at {PATH_DB:.0f} dB or more")
        print("frame  padding  first (step 4)  refined (x')")
        for frame, (used, first, refined) in enumerate(figures):
            print(f"{frame:5d}  {'used' if used else 'zero':7s}  {first:11.2f} dB  "
                  f"{refined:9.2f} dB")
        first_plain, refined_plain = settled(plain, args.settle)
        first, refined = settled(figures, args.settle)
        gain_plain = first_plain - refined_plain
        gain = first - refined
        print(f"frames {args.settle} to {args.frames - 1}, floor 0: first {first_plain:.2f} dB, "
              f"refined {refined_plain:.2f} dB, gain {gain_plain:+.2f} dB")
        print(f"frames {args.settle} to {args.frames - 1}, floor {args.floor}: first "
              f"{first:.2f} dB, refined {refined:.2f} dB, gain {gain:+.2f} dB, "
              f"path taps cleared {cut}")
        if gain <= 0:
            failures.append(f"{name}: the refinement is {-gain:.2f} dB worse")
        if pn_mode != 2 and spread is None and gain < gain_plain:
            failures.append(f"{name}: gain {gain:.2f} dB below {gain_plain:.2f} dB at floor 0")
        if cut:
            failures.append(f"{name}: the floor cleared {cut} taps of paths at "
                            f"{PATH_DB:.0f} dB or more")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


# A crash exits with 2, so that it is not taken for the listed miss, which exits with 1.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
