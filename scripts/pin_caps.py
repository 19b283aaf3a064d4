#!/usr/bin/env python3
"""Prints the pin capacitance of every input of a Liberty timing model, bus bits gathered, and
with --bound fails on any input above its bound."""

import argparse
import collections
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--bound", action="append", default=[], metavar="PATTERN=FF",
                        help="largest capacitance of the inputs that match PATTERN; the first match counts")
    args = parser.parse_args()

    bounds = []
    for item in args.bound:
        pattern, _, value = item.partition("=")
        bounds.append((pattern, float(value)))

    over = []
    for liberty in args.liberty:
        text = open(liberty).read()
        groups = collections.OrderedDict()
        for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n\s*\}', text, re.S):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if not direction or direction.group(1) != "input":
                continue
            capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
            if not capacitance:
                sys.exit(f"pin_caps: input {name} has no capacitance in {liberty}")
            base = re.sub(r"\[\d+\]$", "", name)
            groups.setdefault(base, []).append((name, float(capacitance.group(1))))
        if not groups:
            sys.exit(f"pin_caps: no input pin in {liberty}")

        unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(\w+)"?\s*\)', text)
        scale = {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()] * float(unit.group(1)) if unit else 1.0
        print(liberty)
        print(f"{'input':16s} {'bits':>4s} {'min fF':>8s} {'max fF':>8s} {'bound':>6s}")
        for base, pins in groups.items():
            values = [value * scale for _, value in pins]
            bound = next((value for pattern, value in bounds if fnmatch.fnmatchcase(base, pattern)), None)
            print(f"{base:16s} {len(pins):4d} {min(values):8.2f} {max(values):8.2f} "
                  f"{'' if bound is None else f'{bound:6.2f}'}")
            if bound is not None:
                over += [f"{liberty}: {name} {value * scale:.2f} fF, bound {bound:.2f}"
                         for name, value in pins if value * scale > bound]

    if over:
        print(f"pin_caps: {len(over)} inputs above their bound")
        for line in over:
            print(f"  {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
