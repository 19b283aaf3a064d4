#!/usr/bin/env python3
"""Counts wrong symbols of x' against the symbols sent, frame by frame after the padding is cleared."""

import argparse
import sys
import traceback

import numpy as np

import fde_model as fm
import gen_cases as cases

# random channels: main path at delay 0, echoes this far below it, noise a rail in 12-bit units
ECHO_DB = (1.0, 8.0)
ECHOES = 4
NOISE = 5.0
QAM_NAMES = ("4-QAM", "16-QAM", "32-QAM", "64-QAM")

# disturbed channels: 16-QAM with the exact CIR, one frame of eight disturbed
DISTURBED_FRAME = 3
DISTURBED_FRAMES = 8
INTERFERENCE = (100, 600.0)
CHANGED_DELAYS = (150, 480, 800)
DISTURBANCES = (
    ("a", ECHO_DB, "noise 30 LSB a rail"),
    ("b", ECHO_DB, "100 samples of 600 LSB a rail on the head"),
    ("c", (3.0, 20.0), "noise 60 LSB a rail"),
    ("d", ECHO_DB, "channel changed from this frame on"),
)


def judge(steps, sent, qam):
    """MER in dB and the number of wrong decisions of x' against the sent symbols."""
    reference = (np.asarray(sent[0]) + 1j * np.asarray(sent[1])) * 945 / 64
    measured = np.asarray(steps["x_ref"][0]) + 1j * np.asarray(steps["x_ref"][1])
    mer = 10 * np.log10(np.mean(np.abs(reference) ** 2)
                        / np.mean(np.abs(measured - reference) ** 2))
    decided = fm.slicer(*steps["x_ref"], qam)
    expected = fm.slicer(np.round(reference.real), np.round(reference.imag), qam)
    wrong = (decided[0] != expected[0]) | (decided[1] != expected[1])
    return mer, int(np.count_nonzero(wrong))


def case_figures(run):
    """Per channel of a generated run, (PN mode, QAM mode, [(MER, wrong symbols), ...])."""
    channels = {}
    for result in run.results:
        steps = result["steps"]
        if steps is None:
            continue
        qam = run.block.channels[result["chan"]].qam
        entry = channels.setdefault(result["chan"], (result["burst"]["pn"], qam, []))
        entry[2].append(judge(steps, result["burst"]["symbols"], qam))
    return channels


def random_taps(rng, length, echo_db=ECHO_DB, delays=None):
    """A main path and echoes echo_db below it, by default ECHOES at random delays below L."""
    if delays is None:
        delays = np.sort(rng.choice(np.arange(1, length), ECHOES, replace=False))
    taps = np.zeros(delays[-1] + 1, dtype=complex)
    taps[0] = 1.0
    levels = rng.uniform(*echo_db, len(delays))
    taps[delays] = 10 ** (-levels / 20) * np.exp(2j * np.pi * rng.uniform(size=len(delays)))
    return taps / np.sqrt(np.sum(np.abs(taps) ** 2))


def exact_cir(taps, length):
    estimate = np.zeros(length, dtype=complex)
    estimate[:taps.size] = taps
    return cases.to_12bit(estimate * cases.CIR_UNIT)


def equalize(pn_mode, qam, bursts, cirs):
    """Figures of each burst through one channel of the block from reset."""
    block = fm.Block()
    block.write(fm.REGISTER_EPS, cases.EXACT_EPS)
    block.write(0x100, qam)
    block.write(0x104, cases.EXACT_SIG)
    block.write(fm.REGISTER_CTRL, 0x701)
    figures = []
    for burst, cir in zip(bursts, cirs):
        steps = block.frame(0, pn_mode, burst["re"][:burst["count"]],
                            burst["im"][:burst["count"]], fm.burst_beats(pn_mode), *cir, 2400)
        figures.append(judge(steps, burst["symbols"], qam))
    return figures


def random_channel(pn_mode, qam, cir_error_db, frames, seed):
    rng = np.random.default_rng(seed)
    length = fm.PN_LENGTHS[pn_mode]
    link = cases.Link(rng, cir_error_db=cir_error_db, taps=random_taps(rng, length),
                      noise_rms=NOISE)
    bursts = link.bursts([(pn_mode, qam, 1.0)] * frames)
    cirs = [link.cir(length) for _ in bursts]
    return link, equalize(pn_mode, qam, bursts, cirs)


class ChangingLink(cases.Link):
    """A link whose channel becomes later_taps from sample change of the air stream on."""

    def __init__(self, rng, taps, later_taps, change):
        super().__init__(rng, cir_error_db=None, taps=taps, noise_rms=NOISE)
        self.later_taps = later_taps
        self.change = change

    def through(self, air):
        before = np.convolve(air, self.taps)[:air.size]
        after = np.convolve(air, self.later_taps)[:air.size]
        return np.where(np.arange(air.size) < self.change, before, after)


def disturbed_channel(kind, echo_db, pn_mode, seed):
    """16-QAM from reset over random taps with one frame disturbed as kind says."""
    rng = np.random.default_rng(seed)
    length = fm.PN_LENGTHS[pn_mode]
    taps = random_taps(rng, length, echo_db)
    frames = [(pn_mode, 1, 1.0)] * DISTURBED_FRAMES
    cirs = [exact_cir(taps, length)] * DISTURBED_FRAMES
    link = cases.Link(rng, cir_error_db=None, taps=taps, noise_rms=NOISE)
    if kind == "a":
        frames[DISTURBED_FRAME] = (pn_mode, 1, 1.0, 30.0)
    elif kind == "b":
        count, level = INTERFERENCE
        noise = np.full(fm.POINTS + length, NOISE)
        start = int(rng.integers(0, length - count + 1))
        noise[start:start + count] = level
        frames[DISTURBED_FRAME] = (pn_mode, 1, 1.0, noise)
    elif kind == "c":
        frames[DISTURBED_FRAME] = (pn_mode, 1, 1.0, 60.0)
    else:
        # The later delays are PN945's scaled to L. The change is at the disturbed frame's
        # first body sample, so its head sees the header before it through the new channel.
        delays = [round(delay * length / 945) for delay in CHANGED_DELAYS]
        later = random_taps(rng, length, echo_db, delays)
        change = length + DISTURBED_FRAME * (fm.POINTS + length)
        link = ChangingLink(rng, taps, later, change)
        cirs[DISTURBED_FRAME:] = [exact_cir(later, length)] * (DISTURBED_FRAMES - DISTURBED_FRAME)
    return link, equalize(pn_mode, 1, link.bursts(frames), cirs)


def clean_from(figures):
    """The first frame from which no symbol is wrong, or None."""
    clean = len(figures)
    while clean > 0 and figures[clean - 1][1] == 0:
        clean -= 1
    return clean if clean < len(figures) else None


def show(name, figures):
    mer = " ".join(f"{value:5.1f}" for value, _ in figures)
    wrong = " ".join(f"{count:5d}" for _, count in figures)
    print(f"{name}\n  MER dB  {mer}\n  wrong   {wrong}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channels", type=int, default=8, help="random channels per PN mode")
    parser.add_argument("--frames", type=int, default=6, help="frames per random channel")
    parser.add_argument("--qam", type=int, default=1, help="QAM mode of the random channels")
    parser.add_argument("--disturbed", type=int, default=8,
                        help="disturbed channels per case and PN mode")
    args = parser.parse_args()
    failures = []

    # generated cases, against the symbols sent
    # from each channel's second frame on, the one after its padding was cleared, leaving out
    # the channel's disturbed frame
    bar = 1
    for make in (cases.padding,):
        run = make()
        for chan, (pn_mode, qam, figures) in sorted(case_figures(run).items()):
            name = f"{run.name} channel {chan}, PN{fm.PN_LENGTHS[pn_mode]} {QAM_NAMES[qam]}"
            show(name, figures)
            disturbed = run.disturbed.get(chan)
            late = sum(count for frame, (_, count) in enumerate(figures)
                       if frame >= bar and frame != disturbed)
            if late:
                aside = "" if disturbed is None else f", frame {disturbed} aside"
                failures.append(f"{name}: {late} wrong symbols from frame {bar} on{aside}")

    # random channels, half with the exact CIR and half with the correlator's error
    print(f"\nrandom channels: {ECHOES + 1} paths below L, echoes {ECHO_DB[0]:.0f} to "
          f"{ECHO_DB[1]:.0f} dB below the main path, {QAM_NAMES[args.qam]}, "
          f"{args.frames} frames from reset")
    print("mode    CIR      first frame with no wrong symbol from there on, per channel")
    for pn_mode, length in fm.PN_LENGTHS.items():
        for cir_error_db in (None, -25.0):
            starts = []
            for index in range(args.channels // 2):
                seed = 500 + 100 * pn_mode + 10 * (cir_error_db is None) + index
                link, figures = random_channel(pn_mode, args.qam, cir_error_db, args.frames,
                                               seed)
                start = clean_from(figures)
                starts.append("-" if start is None else str(start))
                late = sum(count for _, count in figures[1:])
                if late:
                    delays = ", ".join(str(delay) for delay in np.nonzero(link.taps)[0])
                    failures.append(f"PN{length} channel {seed} (paths at {delays}): {late} "
                                    f"wrong symbols from frame 1 on, "
                                    f"{[count for _, count in figures]}")
            cir = "exact" if cir_error_db is None else f"{cir_error_db:.0f} dB"
            print(f"PN{length:<4d}  {cir:7s}  {' '.join(starts)}")

    # disturbed channels, judged after the disturbed frame
    print(f"\ndisturbed channels: {ECHOES + 1} paths below L, 16-QAM, exact CIR, noise "
          f"{NOISE:.0f} LSB a rail, {DISTURBED_FRAMES} frames from reset, frame "
          f"{DISTURBED_FRAME} disturbed")
    for kind, echo_db, what in DISTURBANCES:
        print(f"{kind}  echoes {echo_db[0]:.0f} to {echo_db[1]:.0f} dB, {what}")
    print(f"case  mode    wrong in frame {DISTURBED_FRAME}  first frame with no wrong symbol "
          f"from there on, per channel")
    for number, (kind, echo_db, _) in enumerate(DISTURBANCES):
        for pn_mode, length in fm.PN_LENGTHS.items():
            starts = []
            disturbed = []
            for index in range(args.disturbed):
                seed = 2000 + 1000 * number + 100 * pn_mode + index
                link, figures = disturbed_channel(kind, echo_db, pn_mode, seed)
                start = clean_from(figures)
                starts.append("-" if start is None else str(start))
                disturbed.append(figures[DISTURBED_FRAME][1])
                late = [count for _, count in figures[DISTURBED_FRAME + 1:]]
                if sum(late):
                    delays = ", ".join(str(delay) for delay in np.nonzero(link.taps)[0])
                    if isinstance(link, ChangingLink):
                        delays += ", then " + ", ".join(
                            str(delay) for delay in np.nonzero(link.later_taps)[0])
                    failures.append(f"case {kind} PN{length} channel {seed} (paths at {delays}): "
                                    f"{sum(late)} wrong symbols after frame {DISTURBED_FRAME}, "
                                    f"{[count for _, count in figures]}")
            spread = f"{min(disturbed)} to {max(disturbed)}"
            print(f"{kind:4s}  PN{length:<4d}  {spread:16s}  {' '.join(starts)}")

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS")
    return 0


# A crash exits with 2, so that it is not taken for a listed miss, which exits with 1.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
