#!/usr/bin/env python3
"""Power of a layout by kind and by unit, and what the clock gates save, from the power
step's table by instance and the netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}\s*(?:\[\d+\])?"

SRAM = re.compile(r"RM_IHPSG13_\w+")
PAD = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+")
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)")

# Cells that pass a clock on, from input pin to output pin
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), {"A": "X"}),
    (re.compile(r"sg13g2_inv_\d+"), {"A": "Y"}),
    (re.compile(r"sg13g2_mux2_\d+"), {"A0": "X", "A1": "X"}),
    (GATE, {"CLK": "GCLK"}),
]

# Units by instance path, first match wins
UNITS = [
    ("window queue", "u_core.u_front_end.u_trigger.u_window_queue."),
    ("front end: baseline, stitcher, trigger", "u_core.u_front_end."),
    ("ADC capture and FIFO", "u_core.u_adc_capture."),
    ("waveform store", "u_core.u_waveform_store."),
    ("solver control", "u_core.u_solver.u_control."),
    ("solver kernel registers", "u_core.u_solver.u_kernel."),
    ("solver residual ring", "u_core.u_solver.u_ring."),
] + [(f"solver lane {lane}", f"u_core.u_solver.gen_lane[{lane}].") for lane in range(8)] + [
    ("solver adder tree", "u_core.u_solver.u_adder_tree."),
    ("solver projection", "u_core.u_solver.u_projection."),
    ("solver, its own level", "u_core.u_solver."),
    ("coefficient store", "u_core.u_coefficient_store."),
    ("kernel library", "u_core.u_kernel_library."),
    ("reciprocal table", "u_core.u_reciprocal_table."),
    ("hit writer", "u_core.u_hit_writer."),
    ("output buffer", "u_core.u_output_buffer."),
    ("link framer", "u_core.u_link_framer."),
    ("register file", "u_core.u_register_file."),
    ("SPI", "u_core.u_spi_slave."),
    ("core level: resets, busy, scan outputs", "u_core."),
]

# Cells that the layout flow adds, by the names it gives them
FLOW_NAMES = [
    ("repair buffers", re.compile(r"(rebuffer|fanout|remap|load_slew|max_cap|max_length|split|wire)\d+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("scan chain buffers", re.compile(r"scan_split_buffer_\d+")),
    ("spare cells", re.compile(r"spare_\w+")),
    ("antenna diodes", re.compile(r"ANTENNA_\d+")),
    ("fill cells", re.compile(r"FILLER_\w+")),
]


class BreakdownError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_instances(path):
    """{instance: (cell, internal, switching, leakage)} in W."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not a table of power by instance")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except (ValueError, IndexError):
            raise BreakdownError(f"{path}:{number}: unread line")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError(f"{path}:{number}: fields do not add up")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_netlist(path, top):
    """{instance: (cell, {pin: net})} with bus pins bit by bit."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise BreakdownError(f"{path}: no module {top}")
    instances = {}
    pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    for found in pattern.finditer(module.group(1)):
        cell = found.group(1)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            connection = pin.group(2).strip()
            if connection.startswith("{"):
                nets = re.findall(NET, connection[1:-1])
                for index, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{len(nets) - 1 - index}]"] = plain(net)
            elif connection:
                pins[pin.group(1)] = plain(connection)
        instances[plain(found.group(2))] = (cell, pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances in {top}")
    return instances


def passing(cell):
    for pattern, arcs in PASSING:
        if pattern.fullmatch(cell):
            return arcs
    return None


def trace_clocks(netlist, clock_ports):
    """Clock cells with whether they sit behind a clock gate, the registers and SRAMs that
    each clock reaches with the same flag, and the nets of the clock network."""
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    roots = []
    for port in clock_ports:
        pads = [name for name, (cell, pins) in netlist.items() if PAD.fullmatch(cell) and pins.get("pad") == port
                and "p2c" in pins]
        if len(pads) != 1:
            raise BreakdownError(f"clock {port}: {len(pads)} input pads on its port")
        roots.append((pads[0], netlist[pads[0]][1]["p2c"]))

    cells, sinks, nets, other = {}, {}, set(), set()
    queue = [(net, False) for _, net in roots]
    while queue:
        net, gated = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads[net]:
            cell = netlist[name][0]
            arcs = passing(cell)
            if arcs and pin in arcs.values() or PAD.fullmatch(cell):
                continue
            if arcs and pin in arcs:
                cells[name] = gated
                output = netlist[name][1].get(arcs[pin])
                if output:
                    queue.append((output, gated or bool(GATE.fullmatch(cell))))
            elif REGISTER.fullmatch(cell) or SRAM.fullmatch(cell):
                sinks[name] = gated
            elif not PHYSICAL.fullmatch(cell):
                other.add(name)
    return [pad for pad, _ in roots], cells, sinks, other


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(text).ljust(width) if column == 0 else str(text).rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def power_rows(groups, total, order, count=True):
    rows = []
    for label in order:
        if label not in groups:
            continue
        cells, internal, switching, leakage = groups[label]
        row = [label] + ([cells] if count else []) + [milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                                                       milliwatts(internal + switching + leakage),
                                                       f"{100 * (internal + switching + leakage) / total:.1f}%"]
        rows.append(row)
    return rows


def add(groups, label, cells, internal, switching, leakage):
    entry = groups.setdefault(label, [0, 0.0, 0.0, 0.0])
    entry[0] += cells
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power by instance from scripts/power.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--clocks", nargs="+", default=["clk", "adc_clk", "spi_sclk"], help="clock ports")
    parser.add_argument("--title", default="", help="the run that the figures come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        instances = read_instances(args.instances)
        netlist = read_netlist(args.netlist, args.top)
        clock_pads, clock_cells, sinks, clock_as_data = trace_clocks(netlist, args.clocks)
    except BreakdownError as error:
        print(f"power breakdown: cannot run: {error}")
        return 1

    # Every cell with pins must have its power, and the other way round.
    missing = [name for name in netlist if name not in instances]
    if missing:
        print(f"power breakdown: {len(missing)} instances of the netlist have no power, such as {missing[:3]}: FAIL")
        return 1
    total = sum(internal + switching + leakage for _, internal, switching, leakage in instances.values())

    # A clock pad's switching is that of the clock's first net, so it goes with the clock network.
    kinds, units, flow, clock = {}, {}, {}, {}
    unnamed = []
    for name, (cell, internal, switching, leakage) in instances.items():
        if name in clock_pads:
            add(kinds, "pads", 1, internal, 0.0, leakage)
            add(units, "pads", 1, internal, 0.0, leakage)
            add(kinds, "clock network", 0, 0.0, switching, 0.0)
            add(units, "clock network: buffers, gates, muxes and nets", 0, 0.0, switching, 0.0)
            add(clock, "above the gates", 0, 0.0, switching, 0.0)
            continue

        if name in clock_cells:
            kind = "clock network"
            side = "clock gates" if GATE.fullmatch(cell) else "below the gates" if clock_cells[name] else "above the gates"
            add(clock, side, 1, internal, switching, leakage)
        elif SRAM.fullmatch(cell):
            kind = "SRAMs"
        elif PAD.fullmatch(cell):
            kind = "pads"
        elif REGISTER.fullmatch(cell):
            kind = "registers"
        elif PHYSICAL.fullmatch(cell):
            kind = "fill, antenna diodes and ties"
        else:
            kind = "combinational"
        add(kinds, kind, 1, internal, switching, leakage)

        if name in clock_cells:
            unit = "clock network: buffers, gates, muxes and nets"
        elif PAD.fullmatch(cell):
            unit = "pads"
        else:
            unit = next((label for label, prefix in UNITS if name.startswith(prefix)), None)
        if unit is None:
            unit = "no unit"
            label = next((label for label, pattern in FLOW_NAMES if pattern.fullmatch(name)), None)
            if label is None:
                unnamed.append(name)
                label = "others, listed below"
            add(flow, label, 1, internal, switching, leakage)
        add(units, unit, 1, internal, switching, leakage)

    summed = sum(internal + switching + leakage for _, internal, switching, leakage in kinds.values())
    if abs(summed - total) > 1e-9 + 1e-6 * total:
        print(f"power breakdown: the kinds add up to {summed} W of {total} W: FAIL")
        return 1

    # Clock gating: registers behind a gate, and their power
    registers = [name for name, (cell, *_) in instances.items() if REGISTER.fullmatch(cell)]
    gated = [name for name in registers if sinks.get(name)]
    unclocked = [name for name in registers if name not in sinks]
    gating = {}
    for name in registers:
        label = ("behind a clock gate" if sinks.get(name) else
                 "on an ungated clock" if name in sinks else "reached by no clock")
        _, internal, switching, leakage = instances[name]
        add(gating, label, 1, internal, switching, leakage)

    lines = []
    if args.title:
        lines += [f"Power of {args.title}, at the typical corner, {total * 1e3:.3f} mW in all.", ""]
    headers = ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"]
    kind_order = ["clock network", "registers", "combinational", "SRAMs", "pads", "fill, antenna diodes and ties"]
    totals = [sum(group[index] for group in kinds.values()) for index in range(4)]
    lines += [table(headers, power_rows(kinds, total, kind_order) +
                    [["total", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                      milliwatts(total), "100.0%"]]), ""]
    lines += ["The clock network holds the buffers, inverters, clock gates and muxes that the clocks "
              f"({', '.join(args.clocks)}) pass from their pads to the registers and SRAMs, and the switching of "
              "every net among them, the pads' first nets included. A register's own clock pin is counted "
              "with the registers.", ""]

    unit_order = [label for label, _ in UNITS] + ["clock network: buffers, gates, muxes and nets", "pads", "no unit"]
    lines += [table(["Unit"] + headers[1:], power_rows(units, total, unit_order)), ""]
    lines += ["Cells of no unit, by the names that the layout flow gives them:", ""]
    lines += [table(["Cells of no unit"] + headers[1:],
                    power_rows(flow, total, [label for label, _ in FLOW_NAMES] + ["others, listed below"])), ""]
    if unnamed:
        lines += ["Others: " + ", ".join(sorted(unnamed)) + ".", ""]

    lines += [table(["Registers"] + headers[1:],
                    power_rows(gating, total, ["behind a clock gate", "on an ungated clock", "reached by no clock"])),
              ""]
    clock_total = sum(sum(group[1:]) for group in clock.values())
    rows = power_rows(clock, total, ["above the gates", "clock gates", "below the gates"])
    for row in rows:
        value = sum(clock[row[0]][1:])
        row[-1] = f"{100 * value / clock_total:.1f}%"
    lines += [table(["Clock network"] + headers[1:-1] + ["Of clock"], rows), ""]
    lines += [f"{len(gated)} of {len(registers)} registers ({100 * len(gated) / len(registers):.1f}%) take their "
              "clock through a clock gate. Above the gates lie the trunk and the buffers from the clock pads to "
              "the gates and to the ungated registers and SRAMs, and below them the buffers of the gated branches.",
              ""]
    if clock_as_data:
        lines += ["Cells that a clock reaches as data: " + ", ".join(sorted(clock_as_data)) + ".", ""]
    if unclocked:
        lines += [f"{len(unclocked)} registers are reached by no clock.", ""]

    text = "\n".join(lines)
    Path(args.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
