#!/usr/bin/env python3
"""Power of a sign-off run by class, unit, register bank and macro, and the clock tree's shape.

Reads the sign-off's power/instances.tsv, activity/activity.tcl and report.json from the
run's folder, and the routed netlist that it judged.
"""
import argparse
import collections
import json
import re
import sys

CYCLE_RATE = 2.0 / 0.882e-9
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

UNITS = [
    (r"^u_xform\.lanes\[(\d)\]\.present\.u_mmse\.", "equalizer lane {}"),
    (r"^u_xform\.lanes\[(\d)\]\.present\.u_kernel\.", "kernel lane {}"),
    (r"^u_xform\.lanes\[(\d)\]\.present\.u_slicer\.", "slicer lane {}"),
    (r"^u_xform\.lanes\[(\d)\]\.present\.(mmse_b|mmse_c_lane|u_mmse_clkgate)", "equalizer lane {}"),
    (r"^u_xform\.", "transform control"),
    (r"^u_stores\.u_([abcp])\d\.u_macro$", "store {}"),
    (r"^u_stores\.", "store gates"),
    (r"^u_frontend\.", "front end"),
    (r"^u_padding\.", "padding"),
    (r"^u_output\.", "output"),
    (r"^u_seq\.", "sequencer"),
    (r"^u_regs\.", "registers"),
    (r"^u_(ahb|bridge|fabric_rstsync)\.", "AHB slave and bridge"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*[g.upper() for g in match.groups()])
    return None


def sequential(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell) is not None


def read_netlist(path):
    """Cells with their pin connections, from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        cells[name.lstrip("\\").strip()] = (cell, {p: n.strip() for p, n in pins.items()})
    return cells


def bank_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off's run folder, such as build/signoff/fde")
    parser.add_argument("netlist", help="the routed netlist that the run judged")
    parser.add_argument("--banks", type=int, default=25, help="register banks to list")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            sys.exit(f"power_report: {key} missing from {args.run}/report.json")
    rows = []
    with open(f"{args.run}/power/instances.tsv") as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"]:
            sys.exit("power_report: instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], float(fields[-1])))
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    if not activity:
        sys.exit("power_report: no activity read")
    cells = read_netlist(args.netlist)
    if len(cells) < len(rows) // 2:
        sys.exit(f"power_report: only {len(cells)} cells read from {args.netlist}")

    # Classes, from the sign-off's own figures
    print("Class                       mW")
    macro_adder = figures["macro_power_mw"] - sum(w for _, c, w in rows if c.startswith("fakeram")) * 1e3
    for label, key in (("macros", "macro_power_mw"), ("flops", "sequential_power_mw"),
                       ("clock network", "clock_power_mw"), ("combinational", "combinational_power_mw"),
                       ("total", "power_mw"), ("leakage (in the above)", "leakage_power_mw")):
        print(f"{label:24s} {figures[key]:7.2f}")
    print(f"{'macro adder (in macros)':24s} {macro_adder:7.2f}")

    # Nets and their drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: from clk through buffers, inverters and gates to the sinks
    clock_cells = {}
    sinks = []
    frontier = [("clk", 0, None)]
    while frontier:
        net, level, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if cell.startswith("ICG") and pin == "CLK":
                clock_cells[name] = (level + 1, cell)
                frontier.append((cells[name][1]["GCLK"], level + 1, name))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A":
                clock_cells[name] = (level + 1, cell)
                frontier.append((cells[name][1]["Y"], level + 1, gate))
            else:
                sinks.append((name, cell, level, gate))
    power_of = {name: w for name, _, w in rows}
    buffers = [n for n, (_, c) in clock_cells.items() if not c.startswith("ICG")]
    gates = [n for n, (_, c) in clock_cells.items() if c.startswith("ICG")]
    gated = [s for s in sinks if s[3] is not None]
    levels = collections.Counter(s[2] for s in sinks)
    print()
    print(f"clock tree from clk: {len(buffers)} buffers and inverters, {len(gates)} gates, "
          f"{len(sinks)} sinks, {len(gated)} ({100.0 * len(gated) / max(len(sinks), 1):.1f}%) behind a gate")
    print("sink levels (cells from clk): " + ", ".join(f"{k}: {v}" for k, v in sorted(levels.items())))
    print(f"tree cells' power {1e3 * sum(power_of.get(n, 0.0) for n in clock_cells):.2f} mW "
          f"(buffers {1e3 * sum(power_of.get(n, 0.0) for n in buffers):.2f}, "
          f"gates {1e3 * sum(power_of.get(n, 0.0) for n in gates):.2f})")
    print()
    print("gate                                          sinks  open %")
    behind = collections.Counter(s[3] for s in gated)
    for gate in sorted(gates):
        enable = activity.get(f"{gate}.ENA", (0.0, float("nan")))[1]
        clocked = activity.get(f"{gate}.GCLK", (float("nan"), 0.0))[0] / CYCLE_RATE
        print(f"{gate:44s} {behind[gate]:6d}  {100 * clocked:6.1f}")

    # Units: flops and gates by name; other cells by the unit of the flops they feed
    unit = {}
    for name, (cell, _) in cells.items():
        label = unit_of(name)
        if label and (sequential(cell) or cell.startswith(("ICG", "fakeram"))):
            unit[name] = label
    for name in clock_cells:
        gate = name if name in gates else None
        unit.setdefault(name, "clock tree")
    pending = [n for n in cells if n not in unit]
    fed = {}
    for name in pending:
        seen = set()
        stack = [name]
        found = collections.Counter()
        while stack and len(seen) < 400:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in cells[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for load, _ in loads.get(net, []):
                    if load in unit and load not in clock_cells:
                        found[unit[load]] += 1
                    elif load not in unit:
                        stack.append(load)
        fed[name] = found.most_common(1)[0][0] if found else "ports and ties"
    unit.update(fed)
    totals = collections.defaultdict(lambda: [0.0, 0.0, 0, 0])
    for name, cell, watts in rows:
        if cell.startswith(("FILLER", "DECAP", "TAP")):
            continue
        label = unit.get(name, "unmatched")
        entry = totals[label]
        if sequential(cell) or cell.startswith("fakeram"):
            entry[0] += watts
            entry[2] += sequential(cell)
        else:
            entry[1] += watts
            entry[3] += 1
    print()
    print("unit                     flops   own mW  other cells  their mW   total mW")
    for label, (own, other, flops, others) in sorted(totals.items(), key=lambda item: -sum(item[1][:2])):
        print(f"{label:22s} {flops:7d} {1e3 * own:8.2f} {others:12d} {1e3 * other:9.2f} {1e3 * (own + other):10.2f}")
    print(f"{'macro adder':22s} {'':7s} {macro_adder:8.2f}")

    # Register banks: clock-running cycles against cycles with a changed bit
    # The busiest bit of a bank bounds from below the cycles in which the bank loads a new
    # value.
    banks = collections.defaultdict(list)
    for name, cell, watts in rows:
        if sequential(cell):
            banks[bank_of(name)].append((name, watts))
    activity_of = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for bank, members in banks.items():
        label = unit_of(members[0][0]) or "top level"
        busiest = max(activity.get(f"{n}.QN", activity.get(f"{n}.Q", (0.0, 0.0)))[0] for n, _ in members)
        entry = activity_of[label]
        for name, _ in members:
            entry[0] += 1
            entry[1] += activity.get(f"{name}.CLK", (0.0,))[0] / CYCLE_RATE
            entry[2] += busiest * 0.882e-9
    print()
    print("unit                     flops  clocked %  changed %")
    for label, (count, clocked, changed) in sorted(activity_of.items(), key=lambda item: -item[1][0]):
        print(f"{label:22s} {count:7d} {100 * clocked / count:10.1f} {100 * changed / count:10.1f}")
    print()
    print("register bank                                              bits  power uW  clocked %  busiest bit %  mean bit %")
    ranked = sorted(banks.items(), key=lambda item: -sum(w for _, w in item[1]))
    for bank, members in ranked[:args.banks]:
        clocked, busiest, mean = [], 0.0, 0.0
        for name, _ in members:
            clocked.append(activity.get(f"{name}.CLK", (float("nan"),))[0] / CYCLE_RATE)
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] * 0.882e-9
            busiest = max(busiest, output)
            mean += output / len(members)
        print(f"{bank:58s} {len(members):5d} {1e6 * sum(w for _, w in members):9.1f} "
              f"{100 * max(clocked):9.1f} {100 * busiest:14.2f} {100 * mean:11.2f}")

    # Macros: clock-running cycles against accessed cycles
    print()
    print("macro                      clocked %  accessed %  power mW")
    for name, cell, watts in rows:
        if cell.startswith("fakeram"):
            clocked = activity.get(f"{name}.clk", (float("nan"),))[0] / CYCLE_RATE
            accessed = activity.get(f"{name}.ce_in", (0.0, float("nan")))[1]
            print(f"{name:26s} {100 * clocked:9.1f} {100 * accessed:11.1f} {1e3 * watts:9.2f}")


if __name__ == "__main__":
    main()
