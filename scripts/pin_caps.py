#!/usr/bin/env python3
"""Prints the pin capacitance of every input of a Liberty timing model, bus bits gathered."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    args = parser.parse_args()

    text = open(args.liberty).read()
    groups = collections.OrderedDict()
    for name, body in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n\s*\}', text, re.S):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        if not direction or direction.group(1) != "input":
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        if not capacitance:
            sys.exit(f"pin_caps: input {name} has no capacitance")
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append((name, float(capacitance.group(1))))
    if not groups:
        sys.exit(f"pin_caps: no input pin in {args.liberty}")

    unit = re.search(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(\w+)"?\s*\)', text)
    scale = {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()] * float(unit.group(1)) if unit else 1.0
    print(f"{'input':16s} {'bits':>4s} {'min fF':>8s} {'max fF':>8s}")
    for base, pins in groups.items():
        values = [value * scale for _, value in pins]
        print(f"{base:16s} {len(pins):4d} {min(values):8.2f} {max(values):8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
