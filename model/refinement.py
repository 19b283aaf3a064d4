#!/usr/bin/env python3
"""Checks that the refined output x' is closer to the sent symbols than the first equalization."""

import argparse
import sys
import traceback

import numpy as np

import fde_model as fm
import gen_cases as cases

SCENARIOS = (
    (0, 1, 27.0),
    (1, 3, 30.0),
    (2, 1, 27.0),
)


def run_channel(pn_mode, qam, snr_db, cir_error_db, frames, seed):
    rng = np.random.default_rng(seed)
    link = cases.Link(rng, snr_db=snr_db, cir_error_db=cir_error_db)
    block = fm.Block()
    block.write(fm.REGISTER_EPS, cases.EPS)
    block.write(0x100, qam)
    block.write(0x104, link.sigma2())
    block.write(fm.REGISTER_CTRL, 1)

    figures = []
    length = fm.PN_LENGTHS[pn_mode]
    for burst in link.bursts([(pn_mode, qam, 1.0)] * frames):
        cir_re, cir_im = link.cir(length)
        steps = block.frame(0, pn_mode, burst["re"][:burst["count"]],
                            burst["im"][:burst["count"]], fm.burst_beats(pn_mode),
                            cir_re, cir_im, 2400)
        figures.append((steps["used_q"], cases.error_db(steps["slicer_in"], burst["symbols"]),
                        cases.error_db(steps["x_ref"], burst["symbols"])))
    return link, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cir-error-db", type=float, default=-25.0,
                        help="error energy of the correlator's CIR relative to the channel")
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--settle", type=int, default=4,
                        help="frames left out while the rebuilt padding converges")
    args = parser.parse_args()

    worse = 0
    print(f"correlator CIR error {args.cir_error_db:.1f} dB, error figures are EVM against "
          "the symbols sent")
    for index, (pn_mode, qam, snr_db) in enumerate(SCENARIOS):
        link, figures = run_channel(pn_mode, qam, snr_db, args.cir_error_db, args.frames,
                                    200 + index)
        print(f"\nPN{fm.PN_LENGTHS[pn_mode]} {['4', '16', '32', '64'][qam]}-QAM, "
              f"SNR {snr_db:.0f} dB, {np.count_nonzero(link.taps)} paths over "
              f"{link.taps.size} taps")
        print("frame  padding  first (step 4)  refined (x')")
        for frame, (used, first, refined) in enumerate(figures):
            print(f"{frame:5d}  {'used' if used else 'zero':7s}  {first:11.2f} dB  "
                  f"{refined:9.2f} dB")
        settled = np.array([figure[1:] for figure in figures[args.settle:]])
        first, refined = 10 * np.log10(np.mean(10 ** (settled / 10), axis=0))
        verdict = "better" if refined < first else "worse"
        print(f"frames {args.settle} to {args.frames - 1}: first {first:.2f} dB, "
              f"refined {refined:.2f} dB, refinement {verdict} by {abs(first - refined):.2f} dB")
        worse += refined >= first

    print()
    if worse:
        print(f"FAIL: the refinement is not better in {worse} of {len(SCENARIOS)} cases")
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
