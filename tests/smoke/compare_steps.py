"""Compares the smoke run's store dumps with the model's intermediates of the same frame."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fde_model as model  # noqa: E402

POINTS = model.POINTS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith(("#", "//")):
                continue
            values.append(None if "x" in line.lower() else int(line, 16))
    return values


def frame_settings(registers, chan):
    return {"qam": registers.get(0x100 + 0x10 * chan, 0) & 3,
            "sigma2": registers.get(0x104 + 0x10 * chan, 0),
            "eps": registers.get(0x00C, 0),
            "floor": (registers.get(0x000, 0) >> 8) & 0xF}


def frame_inputs(case_dir, frame):
    beats = hex_lines(os.path.join(case_dir, "frame_%s.beats" % frame))
    chan = (beats[0] >> 50) & 7
    pn_mode = (beats[0] >> 48) & 3
    samples_re, samples_im = [], []
    for beat in beats:
        for slot in range(2):
            samples_re.append(signed(beat >> (24 * slot), 12))
            samples_im.append(signed(beat >> (24 * slot + 12), 12))
    taps = hex_lines(os.path.join(case_dir, "frame_%s.cir" % frame))
    cir_re = [signed(tap, 12) for tap in taps]
    cir_im = [signed(tap >> 12, 12) for tap in taps]
    return chan, pn_mode, samples_re, samples_im, cir_re, cir_im


def words(pair):
    re_part, im_part = (np.asarray(x, dtype=np.int64) for x in pair)
    return [((int(b) & 0x3FFFF) << 18) | (int(a) & 0x3FFFF) for a, b in zip(re_part, im_part)]


def compare_frame(case_dir, frame, dump_dir, context, registers):
    chan, pn_mode, samples_re, samples_im, cir_re, cir_im = frame_inputs(case_dir, frame)
    settings = frame_settings(registers, chan)
    length = model.PN_LENGTHS[pn_mode]
    # The smoke cases carry no framing errors, so a channel's padding is valid whenever its
    # previous frame had the same PN mode.
    q_re = q_im = None
    if chan in context and context[chan][0] == pn_mode:
        q_re, q_im = context[chan][1]
    steps = model.equalize_frame(samples_re, samples_im, cir_re, cir_im, pn_mode, settings["qam"],
                                 settings["sigma2"], settings["eps"], q_re, q_im,
                                 floor=settings["floor"])
    context[chan] = (pn_mode, steps["q"])

    # P holds the taps that the padding is rebuilt from, the floored CIR, from step 2 on
    steps["p_taps"] = model.tap_floor(steps["cir"][0][:length], steps["cir"][1][:length],
                                      settings["floor"])

    # dump label, store, model intermediate, points compared
    checks = [
        ("step1_start", "A", "y_tilde", POINTS),
        ("step1_start", "B", "head", length),
        ("step1_start", "C", "cir", min(len(cir_re), length)),
        ("step2_start", "A", "Y", POINTS),
        ("step3_start", "C", "H", POINTS),
        ("step3_start", "P", "p_taps", length),
        ("step4_start", "B", "X", POINTS),
        ("step5_start", "B", "x_hat", POINTS),
        ("step6_start", "B", "H_est", POINTS),
        ("step7_start", "B", "h_ref", POINTS),
        ("step8_start", "B", "H_ref", POINTS),
        ("step9_start", "C", "X_ref", POINTS),
        ("output_start", "C", "x_ref", POINTS),
        ("padding_done", "P", "q", length),
    ]
    offsets = {"A": 0, "B": POINTS, "C": 2 * POINTS, "P": 3 * POINTS}
    first_bad = None
    print("frame %s, channel %d, PN mode %d, q %s" % (frame, chan, pn_mode,
                                                     "used" if q_re is not None else "zero"))
    for label, store, name, count in checks:
        path = os.path.join(dump_dir, "%s_%s.hex" % (frame, label))
        if not os.path.exists(path):
            print("  %-13s %s %-8s no dump" % (label, store, name))
            first_bad = first_bad or label
            continue
        dump = hex_lines(path)
        got = dump[offsets[store]:offsets[store] + count]
        want = words(steps[name])[:count]
        bad = [n for n in range(count) if got[n] != want[n]]
        state = "ok"
        if bad:
            shown = "x" if got[bad[0]] is None else "%09x" % got[bad[0]]
            state = "%d differ, first n=%d got %s want %09x" % (len(bad), bad[0], shown,
                                                               want[bad[0]])
        print("  %-13s %s %-8s %s" % (label, store, name, state))
        if bad and first_bad is None:
            first_bad = "%s (%s in %s)" % (label, name, store)
    return first_bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case_dir")
    parser.add_argument("dump_dir")
    args = parser.parse_args()

    context = {}
    registers = {}
    frames = 0
    status = 0
    with open(os.path.join(args.case_dir, "events.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "write":
                registers[int(fields[1], 16)] = int(fields[2], 16)
            elif fields and fields[0] == "frame":
                frames += 1
                first_bad = compare_frame(args.case_dir, fields[1], args.dump_dir, context,
                                          registers)
                if first_bad:
                    print("frame %s: first difference at %s" % (fields[1], first_bad))
                    status = 1
    if frames == 0:
        print("no frame in events.txt")
        return 1
    if status == 0:
        print("all steps match")
    return status


if __name__ == "__main__":
    sys.exit(main())
