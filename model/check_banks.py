#!/usr/bin/env python3
"""Exhaustive bank-conflict check of every access that moves two points a cycle."""

import argparse
import sys

import numpy as np

import fde_model as fm

CHANNELS = 6
ACCUMULATORS = 32


def natural_bank(n):
    return np.asarray(n) % 2


def digit_sum_bank(n):
    n = np.asarray(n)
    n1 = n % 4
    n2 = (11 * n) % 27
    n3 = n % 5
    n4 = n % 7
    return (n1 + n2 + n3 + n4) % 2


class Check:
    def __init__(self, bank):
        self.bank = bank
        self.rows = []
        self.timelines = {}
        self.missing = []
        self.map_faults = []

    def pn_macro(self, channel, n):
        return (channel + self.bank(n)) % 3

    def pairs(self, timeline, name, first, second, macro):
        """Mark the cycles of a timeline whose two accesses land in one macro.

        Accesses of one timeline share its cycle numbers, so a cycle counts once however many
        of its access pairs collide. -1 marks an idle slot.
        """
        first = np.asarray(first)
        second = np.asarray(second)
        both = (first >= 0) & (second >= 0)
        clash = both & (macro(np.maximum(first, 0)) == macro(np.maximum(second, 0)))
        self.rows.append([timeline + " " + name, first.size, int(both.sum()), int(clash.sum())])
        if timeline in self.timelines:
            self.timelines[timeline] |= clash
        else:
            self.timelines[timeline] = clash.copy()

    def covers(self, name, indices, expected):
        seen = np.sort(np.asarray(indices)[np.asarray(indices) >= 0])
        if seen.size != expected.size or not np.array_equal(seen, np.sort(expected)):
            self.missing.append(name)


def check_maps(check):
    points = np.arange(fm.POINTS)
    words = points // 2
    working = check.bank(points) * 2048 + words
    if np.unique(working).size != fm.POINTS or words.max() >= 2048:
        check.map_faults.append(f"working store map, {fm.POINTS - np.unique(working).size} "
                                "samples share a word")

    locations = []
    for channel in range(CHANNELS):
        n = np.arange(945)
        word = (channel // 3) * 1024 + check.bank(n) * 512 + n // 2
        locations.append(check.pn_macro(channel, n) * 2048 + word)
    locations = np.concatenate(locations)
    if np.unique(locations).size != locations.size:
        check.map_faults.append(f"PN store map, {locations.size - np.unique(locations).size} "
                                "samples share a word")


def check_passes(check):
    for direction in ("forward", "inverse"):
        for pass_index in range(6):
            reads, writes = fm.lane_order(pass_index)
            name = f"pass {pass_index} {direction}"
            check.pairs(name + " reads", "lanes", *reads, check.bank)
            check.pairs(name + " writes", "lanes", *writes, check.bank)
            check.covers(name + " reads", np.concatenate(reads), np.arange(fm.POINTS))
            check.covers(name + " writes", np.concatenate(writes), np.arange(fm.POINTS))

    # fused last pass
    _, writes = fm.lane_order(5)
    check.pairs("step 5 last pass", "writes", *writes, check.bank)
    check.pairs("step 5 last pass", "Y reads", *writes, check.bank)

    # the CIR's copy to P in the first pass of step 2, in read order
    reads, _ = fm.lane_order(0)
    for length in fm.PN_LENGTHS.values():
        lane0, lane1 = (np.where((r >= 0) & (r < length), r, -1) for r in reads)
        check.covers(f"CIR copy PN{length}", np.concatenate([lane0, lane1]), np.arange(length))
        for channel in range(CHANNELS):
            check.pairs(f"step 2 first pass PN{length} channel {channel}", "CIR copy to P",
                        lane0, lane1, lambda n, c=channel: check.pn_macro(c, n))


def check_frontend(check):
    for length in fm.PN_LENGTHS.values():
        samples = fm.POINTS + length
        beats = (samples + 1) // 2
        even = 2 * np.arange(beats)
        odd = np.where(even + 1 < samples, even + 1, -1)
        check.covers(f"front end PN{length} samples", np.concatenate([even, odd]),
                     np.arange(samples))

        head = (even < length) & (odd >= 0) & (odd < length)
        body = (even >= length) & (even < fm.POINTS)
        pad = even >= fm.POINTS
        pad_even = np.where(pad, even - fm.POINTS, -1)
        pad_odd = np.where(pad & (odd >= 0), odd - fm.POINTS, -1)
        for channel in range(CHANNELS):
            timeline = f"front end PN{length} channel {channel}"
            check.pairs(timeline, "q reads from P",
                        np.where(head, even, -1), np.where(head, odd, -1),
                        lambda n, c=channel: check.pn_macro(c, n))
            check.pairs(timeline, "head writes to B",
                        np.where(head, even, -1), np.where(head, odd, -1), check.bank)
            check.pairs(timeline, "body writes to A",
                        np.where(body, even, -1), np.where(body, odd, -1), check.bank)
            check.pairs(timeline, "head reads from B", pad_even, pad_odd, check.bank)
            check.pairs(timeline, "folded writes to A", pad_even, pad_odd, check.bank)


def check_equalizer(check):
    even = 2 * np.arange(fm.POINTS // 2)
    for step in ("step 3", "step 8"):
        check.pairs(step, "Y reads", even, even + 1, check.bank)
        check.pairs(step, "channel estimate reads", even, even + 1, check.bank)
        check.pairs(step, "result writes", even, even + 1, check.bank)
        check.covers(f"{step} bins", np.concatenate([even, even + 1]), np.arange(fm.POINTS))


def check_padding(check):
    for length in fm.PN_LENGTHS.values():
        taps = 2 * np.arange((length + 1) // 2)
        second = np.where(taps + 1 < length, taps + 1, -1)
        groups = -(-length // ACCUMULATORS)
        check.covers(f"padding PN{length} taps", np.concatenate([taps, second]),
                     np.arange(length))
        check.covers(f"padding PN{length} outputs",
                     np.concatenate([taps, second]), np.arange(length))
        for channel in range(CHANNELS):
            macro = lambda n, c=channel: check.pn_macro(c, n)
            timeline = f"padding PN{length} channel {channel}"
            check.pairs(timeline + " accumulation", "h' reads from P",
                        np.tile(taps, groups), np.tile(second, groups), macro)
            check.pairs(timeline + " gather", "q writes to B", taps, second, check.bank)
            check.pairs(timeline + " copy", "q reads from B", taps, second, check.bank)
            check.pairs(timeline + " copy", "q writes to P", taps, second, macro)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", choices=("natural", "digit-sum"), default="natural",
                        help="bank function under test (digit-sum is known to be wrong)")
    parser.add_argument("--verbose", action="store_true", help="print every access class")
    args = parser.parse_args()

    bank = natural_bank if args.bank == "natural" else digit_sum_bank
    check = Check(bank)
    check_maps(check)
    check_passes(check)
    check_frontend(check)
    check_equalizer(check)
    check_padding(check)

    for name, total, both, clash in check.rows:
        if args.verbose or clash:
            print(f"{name:62s} {total:6d} cycles {both:6d} paired {clash:6d} colliding")
    cycles = sum(mask.size for mask in check.timelines.values())
    colliding = sum(int(mask.sum()) for mask in check.timelines.values())
    print(f"bank function {args.bank}: {len(check.rows)} access pairs in "
          f"{len(check.timelines)} timelines, {cycles} cycles, {colliding} colliding cycles")
    for fault in check.map_faults:
        print("address map not one to one: " + fault)
    if check.missing:
        print("not fully enumerated: " + ", ".join(sorted(set(check.missing))))
    if check.missing or check.map_faults or colliding:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
