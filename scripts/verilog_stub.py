#!/usr/bin/env python3
"""Writes the port declarations of a netlist's top module as an empty module, the block's
Verilog stub for the receiver top."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_][\w$]*\s+\\?\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        sys.exit(f"verilog_stub: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    declared = {name for _, _, name in declarations}
    missing = [name for name in names if name not in declared]
    if not declarations or missing:
        sys.exit(f"verilog_stub: ports without a declaration: {' '.join(missing) or 'all'}")

    lines = ["// Ports of the fde block, written by make views (scripts/verilog_stub.py) from the routed netlist",
             "(* blackbox *)",
             f"module {args.top} ("]
    lines += [f"    {name}{',' if index + 1 < len(names) else ''}" for index, name in enumerate(names)]
    lines.append(");")
    lines.append("")
    for direction, width, name in declarations:
        lines.append(f"{direction} {width or ''}{name};".replace("  ", " "))
    lines += ["", "endmodule", ""]
    open(args.output, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
