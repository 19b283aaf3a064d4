#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in through the SI pins to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+$")


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]

    cells = {}
    pins = {}
    loads = defaultdict(list)
    driver = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        name = name.strip()
        cells[name] = cell
        pins[name] = {}
        for pin, expression in CONNECTION.findall(connections):
            nets = [net.strip() for net in expression.strip("{} \n").split(",") if net.strip()]
            if len(nets) == 1:
                pins[name][pin] = nets[0]
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, pins, loads, driver


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def enable_nets(cells, pins, loads):
    """Nets that carry scan_en with its own polarity, through its buffer tree."""
    found = set()
    pending = [("scan_en", 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            found.add(net)
        for inst, pin in loads[net]:
            cell = cells[inst]
            if pin == "A" and cell.startswith(("BUF", "HB")):
                pending.append((pins[inst]["Y"], inverted))
            elif pin == "A" and cell.startswith(("INV", "CKINV")):
                pending.append((pins[inst]["Y"], 1 - inverted))
    return found


def scan_stops(net, cells, pins, loads, enabled):
    """SI pins and scan_out ports that a net reaches through buffers, inverters and AND
    gates whose other inputs are scan_en, with the inversion on the way and whether such
    a gate was passed."""
    stops = []
    pending = [(net, 0, False)]
    seen = set()
    while pending:
        net, inverted, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), inverted, gated))
        for inst, pin in loads[net]:
            cell = cells[inst]
            if is_scan_flop(cell):
                if pin == "SI":
                    stops.append(("flop", inst, inverted, gated))
            elif pin == "A" and cell.startswith(("BUF", "HB")):
                pending.append((pins[inst]["Y"], inverted, gated))
            elif pin == "A" and cell.startswith(("INV", "CKINV")):
                pending.append((pins[inst]["Y"], 1 - inverted, gated))
            elif cell.startswith("AND"):
                others = [other for name, other in pins[inst].items() if name not in ("Y", pin)]
                if others and all(other in enabled for other in others):
                    pending.append((pins[inst]["Y"], inverted, True))
    return stops


def clock_port(inst, cells, pins, driver):
    """The clock port behind a flop, through the clock tree and clock gates."""
    net = pins[inst].get("CLK")
    for _ in range(64):
        if net in ("clk", "hclk"):
            return net
        if net not in driver:
            return "?"
        source = driver[net][0]
        cell = cells[source]
        if cell.startswith("ICG"):
            net = pins[source].get("CLK")
        elif cell.startswith(("BUF", "INV", "CKINV", "HB")):
            net = pins[source].get("A")
        else:
            return "?"
    return "?"


def trace(chain, cells, pins, loads, enabled, on_chain):
    """Returns the flops of one chain, its inversion parity and its faults."""
    flops = []
    parity = 0
    net = f"scan_in[{chain}]"
    while True:
        stops = scan_stops(net, cells, pins, loads, enabled)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not stops:
            return flops, parity, [f"chain {chain} ends at {where} after {len(flops)} flops, short of scan_out"]
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            return flops, parity, [f"chain {chain} forks after {where}: {names}"]
        kind, target, inverted, gated = stops[0]
        parity ^= inverted
        if not flops and not gated:
            return flops, parity, [f"chain {chain} has no AND with scan_en after scan_in"]
        if kind == "port":
            if target != chain:
                return flops, parity, [f"chain {chain} comes out at scan_out[{target}]"]
            if not gated:
                return flops, parity, [f"chain {chain} has no AND with scan_en before scan_out"]
            return flops, parity, []
        if target in on_chain:
            return flops, parity, [f"chain {chain} reaches {target}, already on chain {on_chain[target]}"]
        on_chain[target] = chain
        flops.append(target)
        parity ^= 1
        net = pins[target]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hclk-chain", type=int, default=15)
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--order", help="flop names of each chain, in shift order")
    args = parser.parse_args()

    cells, pins, loads, driver = parse_netlist(args.netlist)
    enabled = enable_nets(cells, pins, loads)
    on_chain = {}
    faults = []
    rows = []
    orders = []

    for chain in range(args.chains):
        flops, parity, chain_faults = trace(chain, cells, pins, loads, enabled, on_chain)
        faults += chain_faults
        domains = sorted({clock_port(flop, cells, pins, driver) for flop in flops})
        expected = "hclk" if chain == args.hclk_chain else "clk"
        if domains != [expected]:
            faults.append(f"chain {chain} is clocked by {', '.join(domains) or 'nothing'}, not {expected}")
        if chain_faults:
            rows.append((chain, -1, -1, expected))
        else:
            rows.append((chain, len(flops), parity, expected))
        orders.append(flops)

    # Spare flops stand apart: their clock, D, SI and SE are tied low and they are on no chain.
    spares = [inst for inst, cell in cells.items() if is_scan_flop(cell) and SPARE_FLOP.match(inst)]
    for inst in spares:
        if inst in on_chain:
            faults.append(f"spare flop {inst} is on chain {on_chain[inst]}")
        for pin in ("CLK", "D", "SI", "SE"):
            source = driver.get(pins[inst].get(pin), ("", ""))
            if not cells.get(source[0], "").startswith("TIELO"):
                faults.append(f"spare flop {inst} has {pin} on {pins[inst].get(pin)}, not on a tie cell")

    # every other scan flop on a chain, every scan and test enable on scan_en
    scan_flops = [inst for inst, cell in cells.items() if is_scan_flop(cell) and inst not in spares]
    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops not reached from a scan_in, such as {missing[0]}")
    for kind, prefix in (("scan flops", "SDF"), ("clock gates", "ICG")):
        loose = [inst for inst, cell in cells.items()
                 if cell.startswith(prefix) and inst not in spares and pins[inst].get("SE") not in enabled]
        if loose:
            faults.append(f"{len(loose)} {kind} with SE off scan_en, such as {loose[0]}")
    unscanned = sorted(inst for inst, cell in cells.items() if is_flop(cell) and not is_scan_flop(cell))
    stray = [inst for inst in unscanned if "_rstsync." not in inst]
    if stray:
        faults.append(f"{len(stray)} flops without scan outside the reset synchronizers, such as {stray[0]}")

    with open(args.out, "w") as handle:
        for chain, length, parity, domain in rows:
            handle.write(f"{chain} {length} {parity} {domain}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain, flops in enumerate(orders):
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")

    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'parity':>6}")
    for chain, length, parity, domain in rows:
        if length < 0:
            print(f"{chain:>5} {domain:>5} {'broken':>6} {'-':>6}")
        else:
            print(f"{chain:>5} {domain:>5} {length:>6} {parity:>6}")
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}; spare flops, tied and on no chain: {len(spares)}")
    print(f"flops without scan: {len(unscanned)}")
    for inst in unscanned:
        print(f"  {inst}")
    for fault in faults:
        print(f"TRACE FAULT: {fault}")
    print("TRACE FAIL" if faults else "TRACE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
