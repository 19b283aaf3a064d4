# Cells and area of the synthesized netlist by unit, with the register copies and the scan swap

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict


def fail(message):
    sys.exit(f"size_report: {message}")


# Rows of the table, in order. A named cell's unit comes from the first pattern that matches
# its instance name, except that every clock gate, inside a unit or a store wrapper too, has
# the clock gates' row. Only registers, macros and clock gates keep their names in the flat
# netlist, so every gate is counted with the unit of its loads (attribute_gates).
CLOCK_GATES = r"(\S*\.)?u_(\w+_)?clkgate\."
UNITS = [
    ("frontend", "front end", r"u_frontend\."),
    ("kernel0", "kernel, lane 0", r"u_xform\.lanes\[0\]\.present\.u_kernel\."),
    ("kernel1", "kernel, lane 1", r"u_xform\.lanes\[1\]\.present\.u_kernel\."),
    ("mmse0", "equalizer, lane 0", r"u_xform\.lanes\[0\]\.present\.u_mmse\."),
    ("mmse1", "equalizer, lane 1", r"u_xform\.lanes\[1\]\.present\.u_mmse\."),
    ("slicer0", "slicer, lane 0", r"u_xform\.lanes\[0\]\.present\.u_slicer\."),
    ("slicer1", "slicer, lane 1", r"u_xform\.lanes\[1\]\.present\.u_slicer\."),
    ("xform_lane0", "transform control", r"u_xform\.(lanes\[0\]\.|\w+\[0\]\[\d+\]\$)"),
    ("xform_lane1", "transform control", r"u_xform\.(lanes\[1\]\.|\w+\[1\]\[\d+\]\$)"),
    ("xform", "transform control", r"u_xform\."),
    ("padding", "padding rebuild", r"u_padding\."),
    ("seq", "sequencer", r"u_seq\."),
    ("output", "output", r"u_output\."),
    ("ahb", "AHB slave and bridge", r"(u_ahb|u_bridge|u_fabric_rstsync)\."),
    ("regs", "register file", r"u_regs\."),
    ("clock_gates", "clock gates", CLOCK_GATES),
    ("stores", "store request merge", r"u_stores\.(?!u_\w+\.u_macro$)"),
    ("top", "top level", r"(u_core_rstsync\.|core_rst_n\$|port_rst_n\$)"),
    ("macros", "SRAM macros", r"u_stores\.u_\w+\.u_macro$"),
]
UNIT_ORDER = [key for key, _, _ in UNITS]

# Output ports vote for the unit that drives them.
PORT_UNITS = [
    (r"(fr_|cir_)", "frontend"),
    (r"sym_", "output"),
    (r"(hrdata|hreadyout|hresp)", "ahb"),
    (r"scan_out", "top"),
]

# Registers that the RTL writes as copies of another, to cut its loads, as selects and shifts
# or as multiplier operands. Each pattern is one family, and its groups name the instance of
# the family (the lane, say). Within an instance every flop beyond the first with the same D
# and clock is a copy. A register that loads on an enable feeds its own output back into its D,
# so the copies of such a family ("bit") are the flops beyond the first with the same bit.
KERNEL = r"(u_xform\.lanes\[\d\]\.present\.u_kernel)\."
LANE = r"(u_xform\.lanes\[\d\]\.present)\."
MMSE = r"(u_xform\.lanes\[\d\]\.present\.u_mmse)\."
COPY_FAMILIES = [
    (KERNEL + r"inverse_control", "select"),
    (KERNEL + r"twiddle_route", "select"),
    (KERNEL + r"point_route", "select"),
    (KERNEL + r"shift_(?:re|im)_(?:low|middle|high)", "select"),
    (KERNEL + r"(?:operand_|constant_)?slot_a", "select"),
    (KERNEL + r"(?:point_position|operand_position|turn_position)", "select"),
    (KERNEL + r"control_first", "select"),
    (KERNEL + r"control_negate", "select"),
    (KERNEL + r"control_snapshot", "select"),
    (KERNEL + r"control_(?:load|direct)", "select"),
    (KERNEL + r"(drain1_pair2|drain2_output0|drain2_pair1|drain4_output0)", "select"),
    (KERNEL + r"(zero_first|zero_take_sum)", "select"),
    (KERNEL + r"round_(re|im)", "select"),
    (KERNEL + r"operand_(?:high|low)\[(\d)\]", "operand"),
    (KERNEL + r"constant_(?:bottom|middle|top)\[(\d)\]", "operand"),
    (LANE + r"read_select_2", "select"),
    (LANE + r"spectrum_select_2", "select"),
    (LANE + r"point_twiddle_(?:cos|sin)_(?:low|high)", "select"),
    (LANE + r"equalize_route", "select"),
    (LANE + r"source_(?:re|im)_(?:low|high)", "select"),
    (r"(u_xform)\.lanes\[\d\]\.present\.slicer_qam", "select", "bit"),
    (r"(u_xform)\.launch(?:_settings)?", "select"),
    (r"(u_xform)\.write_data_select\[(\d)\]", "select"),
    (r"(u_xform)\.pn_data_select\[(\d)\]", "select"),
    (MMSE + r"coarse_(re|im)_(?:25\[\d\]|zero_25)", "select"),
    (MMSE + r"fine_(re|im)_(?:26\[\d\]|range_26|zero_26)", "select"),
    (MMSE + r"(rr|ii|ir|ri|square_re|square_im)_(a|b)\[\d\]", "operand"),
    (MMSE + r"recip_(re|im)\[\d\]", "operand"),
    (MMSE + r"p(r|i)_(?:bottom|top)_23", "operand"),
    (r"(u_padding)\.(sum_i|sum_q|difference_i|difference_q)\[\d\]", "operand"),
]

SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        in_comment = False
        with opener(path, "rt") as handle:
            for line in handle:
                text = ""
                rest = line
                while rest:
                    if in_comment:
                        end = rest.find("*/")
                        if end < 0:
                            break
                        rest = rest[end + 2:]
                        in_comment = False
                    else:
                        start = rest.find("/*")
                        if start < 0:
                            text += rest
                            break
                        text += rest[:start]
                        rest = rest[start + 2:]
                        in_comment = True
                opens = text.count("{")
                header = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", text)
                if header:
                    kind, name = header.groups()
                    if kind == "cell":
                        cell = {"area": None, "outputs": set()}
                        cells[name] = cell
                    stack.append((kind, name))
                    opens -= 1
                stack.extend([("other", None)] * opens)
                for key, value in re.findall(r"\b(area|direction)\s*:\s*\"?([\w.]+)\"?", text):
                    kind, name = stack[-1] if stack else ("other", None)
                    if key == "area" and kind == "cell":
                        cell["area"] = float(value)
                    elif key == "direction" and kind in ("pin", "bus") and value == "output":
                        cell["outputs"].add(re.sub(r"\[.*", "", name))
                for _ in range(text.count("}")):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    stack.pop()
    return cells


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if part == "":
            continue
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxzXZ_]+", part):
            continue
        if not re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\[\d+\])?", part):
            return None
        nets.append(part)
    return nets


def read_netlist(path, library):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    outputs, cells = set(), []
    modules = 0
    line = 1
    counted = 0
    for match in re.finditer(r"[^;]*;|\S[^;]*$", text):
        statement = match.group(0)
        start = match.start() + len(statement) - len(statement.lstrip())
        line += text.count("\n", counted, start)
        counted = start
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "module":
            modules += 1
            if modules > 1:
                fail(f"line {line}: a second module; the netlist must be flat")
            continue
        if word in ("wire", "supply0", "supply1"):
            continue
        if word in ("input", "output"):
            declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+);$", statement, re.S)
            if not declared:
                fail(f"line {line}: cannot read the port declaration: {statement[:80]}")
            _, bus, high, low, names = declared.groups()
            for name in (name.strip() for name in names.split(",")):
                if bus:
                    bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    found = [f"{name}[{bit}]" for bit in bits]
                else:
                    found = [name]
                if word == "output":
                    outputs.update(found)
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", statement, re.S)
        if not instance:
            fail(f"line {line}: cannot classify: {statement[:80]}")
        master, name, body = instance.groups()
        if master not in library:
            fail(f"line {line}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            nets = split_connection(expression)
            if nets is None:
                fail(f"line {line}: cannot read the connection .{pin}({expression.strip()[:40]})")
            pins[pin] = nets
        cells.append({"master": master, "name": name.lstrip("\\"), "pins": pins, "line": line})
    if modules != 1:
        fail(f"{path} holds no module")
    return outputs, cells


def unit_of_name(name, line):
    if re.match(CLOCK_GATES, name):
        return "clock_gates"
    for key, _, pattern in UNITS:
        if re.match(pattern, name):
            return key
    fail(f"line {line}: instance {name} belongs to no unit")


def is_anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def attribute_gates(cells, library, outputs):
    # Each gate goes to the unit that holds most of its loads, and a macro's loads to the store
    # request merge. Gates are taken from the registers back, so that a gate's loads are
    # settled before the gate itself.
    loads = defaultdict(list)
    drivers = {}
    for index, cell in enumerate(cells):
        output_pins = library[cell["master"]]["outputs"]
        for pin, nets in cell["pins"].items():
            for net in nets:
                if pin in output_pins:
                    drivers.setdefault(net, []).append(index)
                else:
                    loads[net].append(index)

    port_unit = {}
    for port in outputs:
        for pattern, unit in PORT_UNITS:
            if re.match(pattern, port):
                port_unit[port] = unit
                break
        else:
            fail(f"output port {port} belongs to no unit")

    fanout = defaultdict(list)
    for net, sources in drivers.items():
        if len(sources) > 1:
            fail(f"net {net} has {len(sources)} drivers")
        for load in loads.get(net, []):
            fanout[sources[0]].append(load)
        if net in port_unit:
            fanout[sources[0]].append(port_unit[net])

    pending = {}
    users = defaultdict(list)
    ready = []
    for index, cell in enumerate(cells):
        if cell["unit"] is not None:
            continue
        waiting = 0
        for load in fanout[index]:
            if isinstance(load, int) and cells[load]["unit"] is None:
                users[load].append(index)
                waiting += 1
        pending[index] = waiting
        if waiting == 0:
            ready.append(index)

    shared = []
    while ready:
        index = ready.pop()
        votes = Counter()
        for load in fanout[index]:
            unit = cells[load]["unit"] if isinstance(load, int) else load
            votes["stores" if unit == "macros" else unit] += 1
        if not votes:
            cell = cells[index]
            fail(f"line {cell['line']}: gate {cell['name']} drives nothing, so it belongs to no unit")
        best = max(votes.values())
        winners = [unit for unit, count in votes.items() if count == best]
        cells[index]["unit"] = min(winners, key=UNIT_ORDER.index)
        if len(votes) > 1:
            shared.append(index)
        for user in users[index]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)

    left = [cells[index]["name"] for index, waiting in pending.items() if cells[index]["unit"] is None]
    if left:
        fail(f"{len(left)} gates sit on a loop of gates, {left[0]} among them")
    return shared


def find_copies(cells):
    families = [re.compile(pattern + r"(?:\[(\d+)\])?\$") for pattern, *_ in COPY_FAMILIES]
    members = defaultdict(list)
    matched = Counter()
    for cell in cells:
        if "D" not in cell["pins"] or "CLK" not in cell["pins"]:
            continue
        for number, family in enumerate(families):
            found = family.match(cell["name"])
            if found:
                members[(number, found.groups()[:-1])].append((found.groups()[-1], cell))
                matched[number] += 1
                break
    for number, (pattern, *_) in enumerate(COPY_FAMILIES):
        if matched[number] == 0:
            fail(f"no register matches the copy family {pattern}")

    kinds = Counter()
    for (number, _), group in members.items():
        by_bit = COPY_FAMILIES[number][2:] == ("bit",)
        seen = set()
        for bit, cell in group:
            source = bit if by_bit else tuple(cell["pins"]["D"])
            key = (source, tuple(cell["pins"]["CLK"]))
            if key in seen:
                cell["copy"] = True
                kinds[COPY_FAMILIES[number][1]] += 1
            else:
                seen.add(key)
    return kinds


def default_libraries():
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = "source flow/settings.tcl; puts [concat $slow_libs $macro_libs]"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                env=environment, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the Liberty files from flow/settings.tcl: {error}")
    return result.stdout.split()


def table_line(width, title, cells, registers, adders, area, share):
    return f"{title:<{width}}  {cells:>6}  {registers:>9}  {adders:>11}  {area:>9}  {share:>6}"


def main():
    parser = argparse.ArgumentParser(description="cells and area of the synthesized netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", help="Liberty file (default: flow/settings.tcl)")
    parser.add_argument("--layout", help="the final layout's netlist, for the cells that the layout adds by name")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib or default_libraries())
    for name, cell in library.items():
        if cell["area"] is None:
            fail(f"Liberty cell {name} has no area")
    outputs, cells = read_netlist(arguments.netlist, library)

    for cell in cells:
        cell["unit"] = None if is_anonymous(cell["name"]) else unit_of_name(cell["name"], cell["line"])
        cell["copy"] = False
    shared = attribute_gates(cells, library, outputs)
    copies = find_copies(cells)

    # sums by row, by kind of cell and by lane
    # The scan swap replaces every flop that has a scan twin by that twin, under its own name.
    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "adders": 0, "area": 0.0})
    kinds = Counter()
    lanes = defaultdict(Counter)
    scan_area = 0.0
    swapped = 0
    for cell in cells:
        master = cell["master"]
        area = library[master]["area"]
        register = "D" in cell["pins"] and "CLK" in cell["pins"]
        adder = master.startswith("FA")
        row = rows["copies" if cell["copy"] else cell["unit"]]
        row["cells"] += 1
        row["registers"] += register
        row["adders"] += adder
        row["area"] += area
        if cell["unit"] != "macros":
            kinds["registers" if register else "adders" if adder else "gates"] += area

        extra = 0.0
        twin = SCAN_TWIN.match(master)
        if twin:
            edge, size, flavour = twin.groups()
            scan = f"SDF{edge}x{size}_{flavour}"
            if scan not in library:
                fail(f"no scan twin {scan} for {cell['name']}")
            extra = library[scan]["area"] - area
            scan_area += extra
            swapped += 1

        if cell["unit"][-1].isdigit():
            lane = lanes[cell["unit"][-1]]
            lane["cells"] += 1
            lane["area"] += area
            lane["scan"] += extra

    # rows of one title merged, the copies after the register file
    titles = []
    merged = {}
    for key, title, _ in UNITS:
        if title not in merged:
            titles.append(title)
            merged[title] = Counter()
        merged[title].update(rows[key])
        if key == "regs":
            titles.append("register copies")
            merged["register copies"] = Counter(rows["copies"])
    macros = merged.pop("SRAM macros")
    titles.remove("SRAM macros")
    logic = Counter()
    for title in titles:
        logic.update(merged[title])
    swapped_area = logic["area"] + scan_area

    scan_title = "scan swap (flops to SDFH)"
    width = max(len(title) for title in titles + [scan_title])
    rule = table_line(width, "=" * width, "=" * 6, "=" * 9, "=" * 11, "=" * 9, "=" * 6)
    print(rule)
    print(table_line(width, "unit", "cells", "registers", "full adders", "area um2", "share"))
    print(rule)
    for title in titles:
        row = merged[title]
        if row["cells"]:
            print(table_line(width, title, f"{row['cells']:,}", f"{row['registers']:,}", f"{row['adders']:,}",
                             f"{row['area']:,.1f}", f"{100.0 * row['area'] / swapped_area:.1f}%"))
    print(table_line(width, scan_title, "0", ".", ".", f"{scan_area:,.1f}",
                     f"{100.0 * scan_area / swapped_area:.1f}%"))
    print(rule)
    print(table_line(width, "standard cells", f"{logic['cells']:,}", f"{logic['registers']:,}",
                     f"{logic['adders']:,}", f"{swapped_area:,.1f}", "100.0%"))
    print(table_line(width, "SRAM macros", f"{macros['cells']:,}", ".", ".", f"{macros['area']:,.1f}", "."))
    if arguments.layout:
        # Spare cells and port buffers are placed by name in the layout, outside synthesis.
        added = {"spare cells (layout)": Counter(), "port buffers (layout)": Counter()}
        instance = re.compile(r"^\s*(\w+)\s+\\?(spare_\S+|port_(?:in|out)_\S+)\s*\(")
        with open(arguments.layout) as handle:
            for line in handle:
                match = instance.match(line)
                if not match:
                    continue
                master, name = match.groups()
                if master not in library:
                    fail(f"no Liberty cell {master} for {name}")
                row = added["spare cells (layout)" if name.startswith("spare_") else "port buffers (layout)"]
                row["cells"] += 1
                row["registers"] += master.startswith("SDF")
                row["area"] += library[master]["area"]
        if not added["spare cells (layout)"]["cells"] or not added["port buffers (layout)"]["cells"]:
            fail(f"no spare cells or port buffers in {arguments.layout}")
        for title, row in added.items():
            print(table_line(width, title, f"{row['cells']:,}", f"{row['registers']:,}", "0",
                             f"{row['area']:,.1f}", f"{100.0 * row['area'] / swapped_area:.1f}%"))
    print(rule)
    print()

    before = logic["area"]
    print(f"netlist: {logic['cells'] + macros['cells']:,} cells, {logic['registers']:,} registers, "
          f"{before + macros['area']:,.1f} um2 with the macros before the scan swap")
    print(f"scan swap: {swapped:,} flops, {scan_area:,.1f} um2; standard cells after it {swapped_area:,.1f} um2")
    print(f"of the standard cells' {before:,.1f} um2 before the scan swap: "
          f"registers {kinds['registers']:,.1f} um2 ({100.0 * kinds['registers'] / before:.1f}%), "
          f"full adders {kinds['adders']:,.1f} um2 ({100.0 * kinds['adders'] / before:.1f}%)")
    print(f"gates with loads in more than one unit: {len(shared):,}, "
          f"{sum(library[cells[index]['master']]['area'] for index in shared):,.1f} um2")
    print(f"register copies: {sum(copies.values()):,} flops, {copies['select']:,} of selects and shifts, "
          f"{copies['operand']:,} of arithmetic operands")
    for number in sorted(lanes):
        lane = lanes[number]
        print(f"lane {number} (kernel, equalizer, slicer, its own registers in the transform control, "
              f"its copies): {lane['cells']:,} cells, {lane['area']:,.1f} um2, "
              f"{lane['area'] + lane['scan']:,.1f} um2 after the scan swap")


if __name__ == "__main__":
    main()
