#!/usr/bin/env python3
"""Scan patterns of a STIL file on the final netlist, shifted at the pads and loaded directly into the cells."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stil as stil_reader  # noqa: E402
from check_scan_shift import CHAINS, SCAN_FLOP, ScanError, read_chains, read_netlist  # noqa: E402
from check_test_mode_capture import trace_links  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
PAD_ONLY = re.compile(r"^\s*(bondpad\w*|sg13g2_Corner|sg13g2_Filler\w*)\s+\S+\s*\(.*?\)\s*;[ \t]*\n", re.M | re.S)
SRAM = re.compile(r"RM_IHPSG13_\w+")
MISMATCHES_SHOWN = 12
PAD_VALUES = {"0": "L", "1": "H"}

# Period waveforms: (time in ns, action), in order within the 40 ns period
PROTOCOL_TIMING = {"clock_start": 0,
                   "events": [(0.0, "inputs"), (15.0, "strobe"), (20.0, "clock 1"), (30.0, "clock 0")]}
# Release 5.0: a 50% clock starting high, inputs 2 ns after its rising edge and the strobe 10 ns after its
# falling edge. Taken from the input change, a period is a falling and then a rising edge.
OLD_TIMING = {"clock_start": 1,
              "events": [(0.0, "inputs"), (18.0, "clock 0"), (28.0, "strobe"), (38.0, "clock 1")]}
PERIOD_NS = 40.0


class CheckError(Exception):
    pass


# Netlist

def read_raw(path, top):
    """Ports {name: width or None}, port order, and {instance: (cell, {pin: connection as written})}."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//.*", "", text)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    order = [name.strip() for name in module.group(1).split(",") if name.strip()]
    body = module.group(2)
    ports = {}
    for found in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in found.group(5).split(","):
            width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else None
            ports[name.strip()] = (found.group(1), width)
    if sorted(ports) != sorted(order):
        raise CheckError(f"{path}: the port list and the port declarations of {top} differ")
    cells = {}
    for found in re.finditer(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, name, pins = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "reg", "logic", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", pins):
            depth, index = 1, pin.end()
            while depth and index < len(pins):
                depth += {"(": 1, ")": -1}.get(pins[index], 0)
                index += 1
            expression = pins[pin.end():index - 1].strip()
            if expression:
                connections[pin.group(1)] = expression
        cells[name] = (cell, connections)
    return ports, order, cells


def port_bits(ports):
    """Every port bit by its STIL name, with direction."""
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
    return bits


def reference(expression):
    """A net of the top module as a hierarchical name below the instance dut."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return f"dut.{expression} "
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", expression):
        return f"dut.{expression}"
    raise CheckError(f"connection '{expression}' is no single net")


def sram_outputs(cells):
    """Nets on the A_DOUT buses of every SRAM macro, which the protocol treats as unknown."""
    nets = []
    for name, (cell, pins) in cells.items():
        if not SRAM.fullmatch(cell):
            continue
        bus = pins.get("A_DOUT", "")
        if bus.startswith("{"):
            parts = [part.strip() for part in bus.strip("{}").split(",")]
        else:
            parts = [bus] if bus else []
        nets += [part for part in parts if part and not re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", part)]
    return nets


class Design:
    """The netlist's chains as traced from the pads, checked against the chain list and the STIL."""

    def __init__(self, netlist, chains_file, top, stil):
        self.netlist = netlist
        self.top = top
        try:
            instances, assigns = read_netlist(netlist, top)
            flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.fullmatch(cell)}
            listed = read_chains(chains_file, flops)
        except ScanError as error:
            raise CheckError(str(error))
        self.ports, self.port_order, self.cells = read_raw(netlist, top)
        self.chains = []
        for chain in range(CHAINS):
            try:
                cells, inversions_in, after = trace_links(instances, assigns, chain)
            except ScanError as error:
                raise CheckError(str(error))
            if cells != [flop for flop, _ in listed[chain]]:
                raise CheckError(f"chain {chain}: the netlist's order differs from {chains_file}")
            stil_cells = stil["chains"][chain]["cells"] if chain < len(stil["chains"]) else []
            if stil_cells != cells:
                difference = next((index for index, (a, b) in enumerate(zip(stil_cells, cells)) if a != b),
                                  min(len(stil_cells), len(cells)))
                raise CheckError(f"chain {chain}: the STIL's ScanCells differ from the netlist's chain at "
                                 f"position {difference}")

            # Inversions from the scan_in pad to each cell, and from each cell's Q to the link_data pad
            load, running = [], inversions_in
            for position in range(len(cells)):
                load.append(running % 2)
                running += after[position]
            unload, running = [0] * len(cells), 0
            for position in reversed(range(len(cells))):
                running += after[position]
                unload[position] = running % 2
            edges = [edge for _, edge in listed[chain]]
            self.chains.append({"cells": cells, "load": load, "unload": unload, "edges": edges})
        if len(stil["chains"]) != CHAINS:
            raise CheckError(f"the STIL has {len(stil['chains'])} chains, the netlist {CHAINS}")
        for chain, traced in enumerate(self.chains):
            if stil["chains"][chain]["scan_in"] != f"scan_in[{chain}]" or \
               stil["chains"][chain]["scan_out"] != f"link_data[{chain}]":
                raise CheckError(f"chain {chain}: ScanIn or ScanOut is not scan_in[{chain}] and link_data[{chain}]")
        bits = port_bits(self.ports)
        if bits != {name: {"In": "input", "Out": "output"}[direction] for name, direction in stil["signals"].items()}:
            extra = sorted(set(bits) ^ set(stil["signals"]))
            raise CheckError(f"the STIL's signals are not the netlist's ports bit for bit "
                             f"({extra[0] if extra else 'a direction differs'})")
        self.unchained = sorted(flops - {flop for chain in self.chains for flop in chain["cells"]})
        self.flops = [flop for chain in self.chains for flop in chain["cells"]]
        self.index = {flop: position for position, flop in enumerate(self.flops)}
        self.q_nets = {}
        for flop in self.flops:
            q = self.cells[flop][1].get("Q")
            if q is None:
                raise CheckError(f"scan cell {flop} drives no net")
            self.q_nets[flop] = q
        self.dout = sram_outputs(self.cells)
        self.macros = []
        for name, (cell, _) in sorted(self.cells.items()):
            if SRAM.fullmatch(cell):
                size = re.fullmatch(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+", cell)
                if not size:
                    raise CheckError(f"SRAM {name} is a {cell}, whose size the check cannot read")
                words = int(size.group(1))
                self.macros.append({"name": name, "cell": cell, "words": words, "bits": int(size.group(2)),
                                    "address_bits": max(words - 1, 1).bit_length()})

    def cell_values(self, strings, direction):
        """Cell values from si strings: "load" after the last shift edge, "before" just ahead of it (None
        where a cell still holds what came before the load), or from so strings ("unload"); None for X."""
        values = [None] * len(self.flops)
        for chain, (traced, string) in enumerate(zip(self.chains, strings)):
            cells = traced["cells"]
            length = len(cells)
            longest = len(string)
            for position, flop in enumerate(cells):
                if direction == "load":
                    character = string[longest - 1 - position]
                    value = int(character) ^ traced["load"][position]
                elif direction == "before":
                    index = longest - 2 - position
                    value = int(string[index]) ^ traced["load"][position] if index >= 0 else None
                else:
                    character = string[length - 1 - position]
                    value = None if character == "X" else int(character == "H") ^ traced["unload"][position]
                values[self.index[flop]] = value
        return values

    def bist_enable_cells(self):
        """{macro: scan cell driving its A_BIST_EN}, through buffers and inverters."""
        drivers = {}
        for name, (cell, pins) in self.cells.items():
            for pin in ("Q", "X", "Y"):
                if pin in pins:
                    drivers[pins[pin].strip()] = (name, cell, pins)
        found = {}
        for macro in self.macros:
            net = self.cells[macro["name"]][1].get("A_BIST_EN", "").strip()
            for _ in range(20):
                name, cell, pins = drivers.get(net, (None, "", {}))
                if SCAN_FLOP.fullmatch(cell):
                    found[macro["name"]] = name
                    break
                if not re.fullmatch(r"sg13g2_(buf|inv|dlygate)\w*", cell):
                    break
                net = pins.get("A", "").strip()
            if macro["name"] not in found or found[macro["name"]] not in self.index:
                raise CheckError(f"no scan cell found behind A_BIST_EN of {macro['name']}")
        return found

    def locate(self, flop):
        for chain, traced in enumerate(self.chains):
            if flop in traced["cells"]:
                position = traced["cells"].index(flop)
                return chain, position, traced["edges"][position]
        return None


# Testbench parts

def escaped(name):
    return f"\\{name} "


def ports_block(design, inputs, outputs):
    """Port connections of the DUT: every input bit from drive (clk apart), every output bit into observe."""
    lines = []
    connections = []
    for port in design.port_order:
        direction, width = design.ports[port]
        if port == stil_reader.CLOCK:
            connections.append(f".{port}(clk)")
            continue
        names = [port] if width is None else [f"{port}[{index}]" for index in reversed(range(width))]
        if direction == "input":
            bits = ", ".join(f"drive[{inputs.index(name)}]" for name in names)
            lines.append(f"  wire {'' if width is None else f'[{width - 1}:0] '}in_{port} = {{{bits}}};")
            connections.append(f".{port}(in_{port})")
        else:
            lines.append(f"  wire {'' if width is None else f'[{width - 1}:0] '}out_{port};")
            for index, name in enumerate(names):
                bit = "" if width is None else f"[{width - 1 - index}]"
                lines.append(f"  assign observe[{outputs.index(name)}] = out_{port}{bit};")
            connections.append(f".{port}(out_{port})")
    lines += ["", f"  {design.top} dut ("] + [f"    {text}," for text in connections[:-1]] + \
             [f"    {connections[-1]}", "  );", ""]
    return lines


def unknown_srams(design):
    """The SRAM outputs held at x, as the protocol takes them in every single capture."""
    return [f"    force {reference(net)} = 1'bx;" for net in design.dout]


def macro_path(macro):
    return f"dut.{escaped(macro['name'])}"


def sram_parts(design):
    """Declarations and tasks for the SRAM macros: the samples of their pins ahead of each clock edge, the
    A_BIST_EN rule over a run of edges, and the protocol's unknown start of a multi-pulse capture."""
    lines = []
    for index, macro in enumerate(design.macros):
        lines += [f"  logic rule_bist_{index} [0:5];", f"  logic rule_enable_{index} [0:5];",
                  f"  logic edge_bist_{index}, edge_enable_{index}, edge_write_{index}, edge_read_{index};",
                  f"  logic [{macro['address_bits'] - 1}:0] edge_address_{index};"]
    lines.append("")

    # Pins before an edge
    lines.append("  task automatic sample_srams(input int edge_index);")
    for index, macro in enumerate(design.macros):
        path = macro_path(macro)
        lines += [f"    rule_bist_{index}[edge_index] = {path}.A_BIST_EN;",
                  f"    rule_enable_{index}[edge_index] = {path}.A_MEN;",
                  f"    edge_bist_{index} = {path}.A_BIST_EN;"]
        for name in ("enable", "write", "read", "address"):
            pin = {"enable": "MEN", "write": "WEN", "read": "REN", "address": "ADDR"}[name]
            lines.append(f"    edge_{name}_{index} = edge_bist_{index} === 1'b1 ? {path}.A_BIST_{pin} : "
                         f"edge_bist_{index} === 1'b0 ? {path}.A_{pin} : 'x;")
    lines += ["  endtask", ""]

    # The rule between two edges
    lines.append("  task automatic check_rule(input int run, input int where, input int first);")
    for index, macro in enumerate(design.macros):
        lines += [f"    if ((rule_bist_{index}[first] !== rule_bist_{index}[first + 1] || "
                  f"$isunknown(rule_bist_{index}[first])) &&",
                  f"        (rule_enable_{index}[first] !== 1'b0 || rule_enable_{index}[first + 1] !== 1'b0))",
                  f'      $fdisplay(rule_file, "%0d %0d {index} %0d %b %b %b %b", run, where, first, '
                  f"rule_bist_{index}[first], rule_bist_{index}[first + 1], rule_enable_{index}[first], "
                  f"rule_enable_{index}[first + 1]);"]
    lines += ["  endtask", "", "  task automatic keep_last_sample;"]
    for index, _ in enumerate(design.macros):
        lines += [f"    rule_bist_{index}[0] = rule_bist_{index}[1];",
                  f"    rule_enable_{index}[0] = rule_enable_{index}[1];"]
    lines += ["  endtask", ""]

    # The kit's model skips an access whose control or address is unknown, where a part may write or
    # read anywhere: the words and the output that it may have touched are made unknown after the edge.
    lines.append("  task automatic settle_srams;")
    for index, macro in enumerate(design.macros):
        memory = f"{macro_path(macro)}.i_SRAM_1P_behavioral_bm_bist"
        every_word = f"for (int word = 0; word < {macro['words']}; word++) {memory}.memory[word] = 'x;"
        lines += [f"    if ($isunknown(edge_bist_{index})) begin",
                  f"      {every_word}",
                  f"      {memory}.dr_r = 'x;",
                  f"    end else if (edge_enable_{index} !== 1'b0) begin",
                  f"      if (edge_write_{index} !== 1'b0 && !(edge_enable_{index} === 1'b1 && "
                  f"edge_write_{index} === 1'b1 && !$isunknown(edge_address_{index}))) begin",
                  f"        if ($isunknown(edge_address_{index})) {every_word}",
                  f"        else {memory}.memory[edge_address_{index}] = 'x;",
                  "      end",
                  f"      if (edge_read_{index} !== 1'b0 && !(edge_enable_{index} === 1'b1 && "
                  f"edge_read_{index} === 1'b1 && !$isunknown(edge_write_{index})))",
                  f"        {memory}.dr_r = 'x;",
                  "    end"]
    lines += ["  endtask", ""]

    # Unknown words and outputs at the start of a multi-pulse capture, and x outputs again after it
    lines.append("  task automatic open_srams;")
    for macro in design.macros:
        memory = f"{macro_path(macro)}.i_SRAM_1P_behavioral_bm_bist"
        lines += [f"    for (int word = 0; word < {macro['words']}; word++) {memory}.memory[word] = 'x;",
                  f"    {memory}.dr_r = 'x;"]
    lines += [f"    release {reference(net)};" for net in design.dout]
    lines += ["  endtask", "", "  task automatic close_srams;"]
    lines += [line[2:] for line in unknown_srams(design)]
    lines += ["  endtask", ""]
    return lines


def period_body(timing, indent, strobe_lines, pulse, before_rise=(), after_rise=()):
    """Statements of one period after the inputs are applied at its start; before_rise runs half a
    nanosecond ahead of the rising clock edge, after_rise up to 5 ns after it, where the delays of the
    clock tree and the SRAM models have passed."""
    lines = []
    now = 0.0
    moments = [moment for moment, _ in timing["events"]] + [PERIOD_NS]
    for number, (moment, action) in enumerate(timing["events"]):
        if action == "inputs":
            continue
        if action == "clock 1":
            lines.append(f"{indent}#{moment - 0.5 - now:g};")
            lines += [indent + line for line in before_rise]
            lines.append(f"{indent}#0.5 if ({pulse}) clk = 1'b1;")
            settle = min(5.0, moments[number + 1] - moment - 0.5)
            lines.append(f"{indent}#{settle:g};")
            lines += [indent + line for line in after_rise]
            now = moment + settle
        elif action.startswith("clock"):
            lines.append(f"{indent}#{moment - now:g} if ({pulse}) clk = 1'b{action[-1]};")
            now = moment
        else:
            lines.append(f"{indent}#{moment - now:g};")
            lines += [indent + line for line in strobe_lines]
            now = moment
    lines.append(f"{indent}#{PERIOD_NS - now:g};")
    return lines


# Per-period controls of the serial bench
RULE_FIRST, RULE_NEXT, OPEN_SRAMS, CLOSE_SRAMS, SETTLE_SRAMS = (1 << bit for bit in range(5))


def serial_bench(design, inputs, outputs, count, work, timing, runs=(0,), faults=0):
    """The periods in order at the pads. Each run goes through all of them again with one planted fault on
    (run 0: none)."""
    clocked = [name for name in inputs if name != stil_reader.CLOCK]
    width = 6 + len(clocked) + 2 * len(outputs)
    lines = ["`timescale 1ns/1ps", "", "module pattern_serial_tb;", "",
             f"  logic clk = 1'b{timing['clock_start']};", f"  logic [{len(clocked) - 1}:0] drive;",
             f"  wire [{len(outputs) - 1}:0] observe;", f"  logic [{width - 1}:0] periods [0:{count - 1}];",
             f"  logic [{len(outputs) - 1}:0] care;", f"  logic [{len(outputs) - 1}:0] value;",
             f"  int runs [0:{len(runs) - 1}] = '{{{', '.join(str(run) for run in runs)}}};",
             "  logic [4:0] control;", "  logic pulse;", "  int compared = 0;", "  int mismatched = 0;",
             "  int file;", "  int rule_file;", "  int run;", "  int period;", ""]
    lines += ports_block(design, clocked, outputs)
    lines += sram_parts(design)
    strobe = [f"for (int bit_index = 0; bit_index < {len(outputs)}; bit_index++)",
              "  if (care[bit_index]) begin",
              "    compared++;",
              "    if (observe[bit_index] !== value[bit_index]) begin",
              "      mismatched++;",
              '      $fdisplay(file, "%0d %0d %0d %b", run, period, bit_index, observe[bit_index]);',
              "    end",
              "  end"]
    before_rise = [f"if (control & {RULE_FIRST}) sample_srams(0);",
                   f"if (control & {RULE_NEXT}) begin",
                   "  sample_srams(1);",
                   "  check_rule(run, period, 0);",
                   "  keep_last_sample();",
                   "end"]
    after_rise = [f"if (control & {SETTLE_SRAMS}) settle_srams();"]
    lines += ["  initial begin", f'    $readmemb("{work}/periods.mem", periods);',
              f'    file = $fopen("{work}/mismatches.txt", "w");', f'    rule_file = $fopen("{work}/rule.txt", "w");']
    lines += unknown_srams(design)
    lines += [f"    for (run = 0; run < {len(runs)}; run++) begin"]
    if faults:
        lines += ["      dut.fault_enable = '0;", "      if (runs[run] != 0) dut.fault_enable[runs[run] - 1] = 1'b1;"]
    lines += [f"      clk = 1'b{timing['clock_start']};",
              f"      for (period = 0; period < {count}; period++) begin",
              "        {control, pulse, drive, care, value} = periods[period];",
              f"        if (control & {CLOSE_SRAMS}) close_srams();",
              f"        if (control & {OPEN_SRAMS}) open_srams();"]
    lines += period_body(timing, "        ", strobe, "pulse", before_rise, after_rise)
    lines += ["      end", "    end", "    $fclose(file);", "    $fclose(rule_file);",
              '    $display("RESULT compared %0d mismatched %0d", compared, mismatched);',
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def load_task(design):
    """Every chained flop takes its load on a forced clock edge of its own, from forced data and scan inputs,
    with its clear held off. The clock is released first, while the data stay forced, so that an edge
    that the release makes takes the load again."""
    lines = ["  task automatic load_state;"]
    for index, flop in enumerate(design.flops):
        cell = f"dut.{escaped(flop)}"
        lines += [f"    force {cell}.delayed_D = state[{index}];", f"    force {cell}.delayed_SCD = state[{index}];",
                  f"    force {cell}.delayed_RESET_B = 1'b1;", f"    force {cell}.delayed_CLK = load_clock;"]
    lines += ["    #1 load_clock = 1'b1;", "    #1;"]
    lines += [f"    release dut.{escaped(flop)}.delayed_CLK;" for flop in design.flops]
    lines.append("    #1;")
    for flop in design.flops:
        lines += [f"    release dut.{escaped(flop)}.delayed_D;", f"    release dut.{escaped(flop)}.delayed_SCD;"]
    lines.append("    #1;")
    lines += [f"    release dut.{escaped(flop)}.delayed_RESET_B;" for flop in design.flops]
    lines += ["    load_clock = 1'b0;", "  endtask", ""]
    return lines


def peek_task(design):
    """Each cell's state as the scan path sees it, on the net of its Q pin."""
    lines = ["  task automatic peek;"]
    lines += [f"    state[{index}] = {reference(design.q_nets[flop])};" for index, flop in enumerate(design.flops)]
    lines += ['    $fdisplay(unloads, "%b", state);', "  endtask", ""]
    return lines


def direct_bench(design, inputs, outputs, patterns, runs, work, faults=0):
    """Each run loads its pattern's state into the cells, applies the capture's pulses with the protocol's
    waveform and reads every cell back. Ahead of that, the state and inputs just before the last shift
    edge are loaded for the A_BIST_EN rule's first sample. A run may turn on one planted fault."""
    clocked = [name for name in inputs if name != stil_reader.CLOCK]
    flops = len(design.flops)
    lines = ["`timescale 1ns/1ps", "", "module pattern_direct_tb;", "",
             "  logic clk = 1'b0;", "  logic load_clock = 1'b0;", f"  logic [{len(clocked) - 1}:0] drive;",
             f"  wire [{len(outputs) - 1}:0] observe;", f"  logic [{flops - 1}:0] state;",
             f"  logic [{flops - 1}:0] loads [0:{patterns - 1}];",
             f"  logic [{flops - 1}:0] shift_state [0:{patterns - 1}];",
             f"  logic [{len(clocked)}:0] stimulus [0:{patterns - 1}];",
             f"  logic [{len(clocked) - 1}:0] held [0:{patterns - 1}];",
             f"  logic [{len(clocked) - 1}:0] shifting [0:{patterns - 1}];",
             f"  logic [3:0] pulses [0:{patterns - 1}];",
             f"  int runs [0:{2 * runs - 1}];", "  logic pulse;", "  int pattern;", "  int fault;", "  int count;",
             "  int strobes;", "  int unloads;", "  int rule_file;", ""]
    lines += ports_block(design, clocked, outputs)
    lines += load_task(design)
    lines += peek_task(design)
    lines += sram_parts(design)
    lines += ["  initial begin",
              f'    $readmemb("{work}/loads.mem", loads);', f'    $readmemb("{work}/shift_state.mem", shift_state);',
              f'    $readmemb("{work}/stimulus.mem", stimulus);', f'    $readmemb("{work}/held.mem", held);',
              f'    $readmemb("{work}/shifting.mem", shifting);', f'    $readmemh("{work}/pulses.mem", pulses);',
              f'    $readmemh("{work}/runs.mem", runs);',
              f'    strobes = $fopen("{work}/strobes.txt", "w");', f'    unloads = $fopen("{work}/unloads.txt", "w");',
              f'    rule_file = $fopen("{work}/rule.txt", "w");']
    lines += unknown_srams(design)
    lines += [f"    for (int run = 0; run < {runs}; run++) begin",
              "      pattern = runs[2 * run];", "      fault = runs[2 * run + 1];", "      count = pulses[pattern];"]
    if faults:
        lines += ["      dut.fault_enable = '0;", "      if (fault != 0) dut.fault_enable[fault - 1] = 1'b1;"]
    lines += ["      if (count > 0) begin",
              "        drive = shifting[pattern];", "        state = shift_state[pattern];", "        load_state();",
              "        #1 sample_srams(0);", "      end",
              "      drive = held[pattern];", "      #5;", "      state = loads[pattern];", "      load_state();",
              "      #5;", "      {pulse, drive} = stimulus[pattern];",
              "      if (count > 1) open_srams();",
              "      for (int edge_index = 0; edge_index < (count > 1 ? count : 1); edge_index++) begin",
              "        #15 if (edge_index == 0) $fdisplay(strobes, \"%b\", observe);",
              "        #4.5 if (count > 0) sample_srams(edge_index + 1);",
              "        #0.5 if (pulse) clk = 1'b1;",
              "        #5 if (count > 1) settle_srams();",
              "        #5 clk = 1'b0;",
              "        if (edge_index + 1 < count) #10;",
              "      end",
              "      for (int edge_index = 0; edge_index < count; edge_index++) check_rule(run, pattern, edge_index);",
              "      #9 peek();", "      #1;",
              "      if (count > 1) close_srams();", "    end",
              "    $fclose(strobes);", "    $fclose(unloads);", "    $fclose(rule_file);",
              f'    $display("DONE {runs} runs");', "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(work, netlist_text, bench, top, models, timeout, sdf=None):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    netlist.write_text(PAD_ONLY.sub("", netlist_text))
    (work / f"{top}.sv").write_text(bench)
    files = [str(Path(model)) for model in models] + [str(netlist), str(work / f"{top}.sv")]
    missing = [name for name in files if not Path(name).exists()]
    if missing:
        raise CheckError(f"missing {missing[0]}")
    (work / "files.f").write_text("\n".join(files) + "\n")
    log = work / "sim.log"
    if sdf:
        command = [str(ROOT / "tools/simulate_sdf.sh"), str(work / "files.f"), top, str(log), sdf[0], sdf[1],
                   str(timeout)]
    else:
        command = [str(ROOT / "tools/simulate.sh"), str(work / "files.f"), top, str(log), str(timeout)]
    started = time.time()
    status = subprocess.run(command).returncode
    return status, log, time.time() - started


# Expected values

def bits(values):
    return "".join(values)


def output_strings(period, outputs):
    care = "".join("0" if period.outputs[name] == "X" else "1" for name in outputs)
    value = "".join("1" if period.outputs[name] == "H" else "0" for name in outputs)
    return care, value


def period_controls(periods):
    """The serial bench's controls by period: the A_BIST_EN rule from the last shift edge over each
    capture pulse, and the SRAMs opened for a multi-pulse capture and settled after each of its edges."""
    controls = [0] * len(periods)
    for number, period in enumerate(periods):
        if period.kind not in stil_reader.CAPTURES or period.kind == "reset_capture":
            continue
        controls[number] |= RULE_NEXT
        if period.shift in (None, 0) and number > 0 and periods[number - 1].kind == "load":
            controls[number - 1] |= RULE_FIRST
        if period.kind in stil_reader.MULTI_PULSE:
            controls[number] |= SETTLE_SRAMS
            if period.shift == 0:
                controls[number] |= OPEN_SRAMS
            if number + 1 < len(periods) and periods[number + 1].kind != period.kind:
                controls[number + 1] |= CLOSE_SRAMS
    return controls


def write_periods(work, periods, inputs, outputs):
    """One line a period: the controls, the clock pulse, the inputs but clk, then which outputs are expected
    and their values."""
    clocked = [name for name in inputs if name != stil_reader.CLOCK]
    records = []
    for period, control in zip(periods, period_controls(periods)):
        care, value = output_strings(period, outputs)
        drive = "".join(period.inputs[name] for name in reversed(clocked))
        records.append(f"{control:05b}" + ("1" if period.inputs[stil_reader.CLOCK] == "P" else "0") + drive +
                       care[::-1] + value[::-1])
    work.mkdir(parents=True, exist_ok=True)
    (work / "periods.mem").write_text("\n".join(records) + "\n")


def section(period):
    if period.kind in stil_reader.CAPTURES:
        return f"pattern {period.pattern} strobe"
    if period.pattern is None:
        return "chain test load"
    return "chain test unload" if period.pattern == 0 else f"pattern {period.pattern - 1} unload"


def describe(period, output, design):
    """Where a serial mismatch lies: the section, and for an unload the cell that it shows."""
    if period.kind == "load" and period.shift is not None and output.startswith("link_data["):
        chain = int(output[len("link_data["):-1])
        traced = design.chains[chain]
        position = len(traced["cells"]) - 1 - period.shift
        if position < 0:
            return f"{section(period)}, chain {chain} shift {period.shift}: beyond the chain"
        return (f"{section(period)}, chain {chain} shift {period.shift}: position {position} "
                f"({traced['edges'][position]}) {traced['cells'][position]}")
    return f"{section(period)} at {output}"


def read_rule(path, design, pattern_of):
    """Breaks of the A_BIST_EN rule that a bench listed: [(pattern, multi-pulse, text)]. pattern_of maps the
    bench's place (a pattern number or a period) and edge to the pattern, its procedure and the edge."""
    if not path.exists():
        raise CheckError(f"the simulation wrote no {path.name}")
    found = []
    for line in path.read_text().split("\n"):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            raise CheckError(f"{path}: unread line '{line}'")
        number, procedure, first = pattern_of(int(fields[1]), int(fields[3]))
        macro = design.macros[int(fields[2])]["name"]
        edges = ("last shift edge" if first == 0 else f"pulse {first}") + f" to pulse {first + 1}"
        found.append((number, procedure in stil_reader.MULTI_PULSE,
                      f"pattern {number} ({procedure}) {macro}: {edges}, A_BIST_EN {fields[4]} to {fields[5]}, "
                      f"A_MEN {fields[6]} and {fields[7]}"))
    return found


def run_serial(args, stil, design, work, timing, window=None):
    """The chain test and the first patterns at the pads, or with window (first, last) the patterns from
    first to last after test_setup, with the unload of last."""
    if window:
        first, last = window
        periods, patterns, _ = stil_reader.expand(stil, last_pattern=last, first_pattern=first)
    else:
        first, last = 0, args.patterns - 1
        periods, patterns, _ = stil_reader.expand(stil, last_pattern=last)
        if len(patterns) < args.patterns:
            raise CheckError(f"the STIL has {len(patterns)} patterns, fewer than the {args.patterns} asked for")
    inputs = [name for name, direction in stil["signals"].items() if direction == "In"]
    outputs = [name for name, direction in stil["signals"].items() if direction == "Out"]
    write_periods(work, periods, inputs, outputs)
    bench = serial_bench(design, inputs, outputs, len(periods), work, timing)
    status, log, seconds = simulate(work, Path(design.netlist).read_text(), bench, "pattern_serial_tb",
                                    args.models, args.timeout, args.sdf)
    text = log.read_text() if log.exists() else ""
    result = re.search(r"^RESULT compared (\d+) mismatched (\d+)", text, re.M)
    if status != 0 or not result:
        raise CheckError(f"the serial simulation ended without a result (exit {status}, log {log})")
    compared, mismatched = int(result.group(1)), int(result.group(2))
    found = []
    for line in (work / "mismatches.txt").read_text().split("\n"):
        if line.strip():
            _, number, output, seen = line.split()
            period = periods[int(number)]
            name = outputs[int(output)]
            found.append((int(number), name, PAD_VALUES.get(seen, seen.upper()), period))
    sections = {}
    chains = [0] * len(design.chains)
    for number, name, seen, period in found:
        sections[section(period)] = sections.get(section(period), 0) + 1
        if name.startswith("link_data["):
            chains[int(name[len("link_data["):-1])] += 1

    rule = read_rule(work / "rule.txt", design,
                     lambda number, _: (periods[number].pattern, periods[number].kind, periods[number].shift or 0))

    # The cells on each side of a falling segment's end, in the load and unload of pattern 0
    loaded = design.cell_values(patterns[0]["load"], "load")
    boundary = []
    for chain, traced in enumerate(design.chains if not window else []):
        edges = traced["edges"]
        for position in range(len(edges) - 1):
            if edges[position] == "fall" and edges[position + 1] == "rise":
                for side in (position, position + 1):
                    shift = len(edges) - 1 - side
                    number = next(index for index, period in enumerate(periods)
                                  if period.kind == "load" and period.pattern == 1 and period.shift == shift)
                    want = periods[number].outputs[f"link_data[{chain}]"]
                    seen = next((seen for index, name, seen, _ in found
                                 if index == number and name == f"link_data[{chain}]"), None)
                    cell = traced["cells"][side]
                    boundary.append(f"chain {chain} position {side} ({edges[side]}) {cell}: loaded "
                                    f"{loaded[design.index[cell]]}, expected at unload {want}, "
                                    f"{'simulated ' + seen if seen else 'as expected'}")
    # Timing violations by cell and check; those within test_setup come from the netlist settling out of
    # x at the start, where the clock pins of the falling-edge flops leave x
    violations = {}
    setup_ps = 1000 * PERIOD_NS * sum(period.kind == "setup" for period in periods)
    if args.sdf:
        report = work / "sim_violations.txt"
        if not report.exists():
            raise CheckError(f"the timed simulation wrote no {report.name}")
        for line in report.read_text().split("\n")[1:]:
            fields = line.split("\t")
            if len(fields) >= 4:
                key = (fields[2], fields[3], float(fields[0]) < setup_ps)
                violations[key] = violations.get(key, 0) + 1
    details = [f"period {number}: {describe(period, name, design)}: expected "
               f"{period.outputs[name]}, simulated {seen}" for number, name, seen, period in found]
    if len(found) != mismatched:
        raise CheckError(f"{mismatched} mismatches counted but {len(found)} listed")
    return {"compared": compared, "mismatched": mismatched, "periods": len(periods), "sections": sections,
            "details": details, "seconds": seconds, "first": first, "last": last, "chains": chains,
            "boundary": boundary, "violations": violations, "rule": rule}


def direct_inputs(stil, patterns):
    """For each pattern: the capture's first period, the inputs while loading, the capture's pulse and
    inputs, and the inputs at the last shift edge."""
    periods, _, _ = stil_reader.expand(stil, shifts=False)
    inputs = [name for name, direction in stil["signals"].items() if direction == "In"]
    clocked = [name for name in inputs if name != stil_reader.CLOCK]
    captures = {}
    before = {}
    for index, period in enumerate(periods):
        if period.kind in stil_reader.CAPTURES and period.shift in (None, 0):
            captures[period.pattern] = period
            before[period.pattern] = dict(periods[index - 1].inputs)
    stimulus = []
    shifting = []
    for pattern in patterns:
        period = captures[pattern["number"]]
        pulse = "1" if period.inputs[stil_reader.CLOCK] == "P" else "0"
        stimulus.append(pulse + "".join(period.inputs[name] for name in reversed(clocked)))
        last_shift = dict(before[pattern["number"]])
        last_shift.update({name: string[-1] for name, string in zip(stil["groups"]["si"], pattern["load"])})
        shifting.append("".join(last_shift[name] for name in reversed(clocked)))
    held = ["".join(before[pattern["number"]][name] for name in reversed(clocked)) for pattern in patterns]
    return captures, held, stimulus, shifting


def write_direct_memories(work, design, patterns, held, stimulus, runs, shifting):
    work.mkdir(parents=True, exist_ok=True)
    loads = []
    before = []
    for pattern in patterns:
        values = design.cell_values(pattern["load"], "load")
        loads.append("".join(str(value) for value in reversed(values)))
        values = design.cell_values(pattern["load"], "before")
        before.append("".join("x" if value is None else str(value) for value in reversed(values)))
    (work / "loads.mem").write_text("\n".join(loads) + "\n")
    (work / "shift_state.mem").write_text("\n".join(before) + "\n")
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "held.mem").write_text("\n".join(held) + "\n")
    (work / "shifting.mem").write_text("\n".join(shifting) + "\n")
    (work / "pulses.mem").write_text("".join(f"{pattern['pulses']:x}\n" for pattern in patterns))
    (work / "runs.mem").write_text("".join(f"{pattern:x}\n{fault:x}\n" for pattern, fault in runs))


def read_direct_results(work, runs, design, outputs):
    strobes = (work / "strobes.txt").read_text().split() if (work / "strobes.txt").exists() else []
    unloads = (work / "unloads.txt").read_text().split() if (work / "unloads.txt").exists() else []
    if len(strobes) != runs or len(unloads) != runs or \
       any(len(line) != len(outputs) for line in strobes) or any(len(line) != len(design.flops) for line in unloads):
        raise CheckError(f"the direct simulation's dumps are missing or short ({len(strobes)} strobes, "
                         f"{len(unloads)} unloads of {runs} runs)")
    return [line[::-1] for line in strobes], [line[::-1] for line in unloads]


def compare_run(design, outputs, pattern, capture, strobe, unload):
    """Mismatches of one run: (where, expected, simulated) for every non-X expected bit that differs."""
    wrong = []
    compared = 0
    for index, name in enumerate(outputs):
        want = capture.outputs[name]
        if want == "X":
            continue
        compared += 1
        seen = strobe[index]
        if seen != ("1" if want == "H" else "0"):
            wrong.append((f"strobe {name}", want, seen))
    expected = design.cell_values(pattern["unload"], "unload")
    for index, value in enumerate(expected):
        if value is None:
            continue
        compared += 1
        if unload[index] != str(value):
            chain, position, edge = design.locate(design.flops[index])
            wrong.append((f"chain {chain} position {position} ({edge}) {design.flops[index]}", str(value),
                          unload[index]))
    return compared, wrong


def run_direct(args, stil, design, work):
    _, patterns, _ = stil_reader.expand(stil, shifts=False)
    if not patterns:
        raise CheckError("the STIL has no pattern")
    missing = [pattern["number"] for pattern in patterns if pattern["unload"] is None]
    if missing:
        raise CheckError(f"pattern {missing[0]} has no expected unload")
    outputs = [name for name, direction in stil["signals"].items() if direction == "Out"]
    inputs = [name for name, direction in stil["signals"].items() if direction == "In"]
    captures, held, stimulus, shifting = direct_inputs(stil, patterns)
    runs = [(index, 0) for index in range(len(patterns))]
    write_direct_memories(work, design, patterns, held, stimulus, runs, shifting)
    bench = direct_bench(design, inputs, outputs, len(patterns), len(runs), work)
    status, log, seconds = simulate(work, Path(design.netlist).read_text(), bench, "pattern_direct_tb",
                                    args.models, args.timeout)
    text = log.read_text() if log.exists() else ""
    if status != 0 or "DONE" not in text:
        raise CheckError(f"the direct simulation ended without its dumps (exit {status}, log {log})")
    strobes, unloads = read_direct_results(work, len(runs), design, outputs)
    procedures = {pattern["number"]: pattern["procedure"] for pattern in patterns}
    rule = read_rule(work / "rule.txt", design, lambda number, first: (number, procedures[number], first))
    compared = 0
    multi_compared = 0
    details = []
    failing = set()
    resets = 0
    multi = 0
    for index, pattern in enumerate(patterns):
        resets += pattern["procedure"] == "reset_capture"
        multi += pattern["pulses"] > 1
        count, wrong = compare_run(design, outputs, pattern, captures[pattern["number"]], strobes[index],
                                   unloads[index])
        compared += count
        multi_compared += count if pattern["pulses"] > 1 else 0
        for where, want, seen in wrong:
            failing.add(pattern["number"])
            details.append(f"pattern {pattern['number']} ({pattern['procedure']}) {where}: expected {want}, "
                           f"simulated {seen}")
    return {"compared": compared, "mismatched": len(details), "patterns": len(patterns), "resets": resets,
            "multi": multi, "multi_compared": multi_compared, "failing": sorted(failing), "details": details,
            "seconds": seconds, "rule": rule}


def flip_bit(source, target, pattern):
    """A copy of the STIL with the first expected L or H of one pattern's unload turned over; gives the
    chain and shift of that bit."""
    text = Path(source).read_text()
    calls = list(re.finditer(r'Call\s+"load_unload"\s*\{([^}]*)\}', text))
    if len(calls) < pattern + 3:
        raise CheckError(f"{source}: no unload of pattern {pattern}")
    call = calls[pattern + 2]
    so = re.search(r'"so"\s*=\s*([^;]*);', call.group(1))
    if not so:
        raise CheckError(f"{source}: the unload of pattern {pattern} has no so")
    words = so.group(1).split()
    for chain, word in enumerate(words):
        found = re.search(r"[LH]", word)
        if found:
            words[chain] = word[:found.start()] + {"L": "H", "H": "L"}[found.group()] + word[found.end():]
            start = call.start(1) + so.start(1)
            Path(target).write_text(text[:start] + " ".join(words) + text[call.start(1) + so.end(1):])
            return chain, found.start()
    raise CheckError(f"{source}: the unload of pattern {pattern} expects no value")


def set_bist_enable(source, target, stil, design, which):
    """A copy of the STIL whose multi-pulse patterns load 1 into every collar's bist_enable cell ("cell") or
    into the chain cell after it ("next"). Gives the patterns and cells changed."""
    longest = max(chain["length"] for chain in stil["chains"])
    cells = []
    for macro, flop in sorted(design.bist_enable_cells().items()):
        chain, position, _ = design.locate(flop)
        if which == "next":
            position += 1
            if position >= len(design.chains[chain]["cells"]):
                raise CheckError(f"{flop} is the last cell of chain {chain}")
        cells.append((chain, position, design.chains[chain]["cells"][position]))
    _, patterns, _ = stil_reader.expand(stil, shifts=False)
    multi = [pattern["number"] for pattern in patterns if pattern["pulses"] > 1]
    if not multi:
        raise CheckError(f"{source} has no multi-pulse pattern")
    text = Path(source).read_text()
    calls = list(re.finditer(r'Call\s+"load_unload"\s*\{([^}]*)\}', text))
    edits = []
    for number in multi:
        call = calls[number + 1]
        si = re.search(r'"si"\s*=\s*([^;]*);', call.group(1))
        words = si.group(1).split()
        for chain, position, _ in cells:
            index = longest - 1 - position
            word = words[chain]
            words[chain] = word[:index] + str(1 ^ design.chains[chain]["load"][position]) + word[index + 1:]
        edits.append((call.start(1) + si.start(1), call.start(1) + si.end(1), " ".join(words)))
    for start, end, words in reversed(edits):
        text = text[:start] + words + text[end:]
    Path(target).write_text(text)
    return multi, [name for _, _, name in cells]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", choices=("serial", "direct", "both"), default="both")
    parser.add_argument("--timing", choices=("protocol", "old"), default="protocol")
    parser.add_argument("--patterns", type=int, default=3, help="capture patterns applied serially")
    parser.add_argument("--multi-patterns", type=int, default=3,
                        help="multi-pulse patterns applied serially, with the patterns on either side")
    parser.add_argument("--sdf", nargs=2, metavar=("FILE", "CORNER"), help="serial mode with the layout's delays")
    parser.add_argument("--flip", action="store_true", help="turn over one expected bit of pattern 0's unload first")
    parser.add_argument("--bist-enable-one", choices=("cell", "next"),
                        help="load 1 into each collar's bist_enable cell, or the cell after it, in every "
                             "multi-pulse pattern first")
    parser.add_argument("--label", default="scan patterns")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    label = args.label
    try:
        stil_file = args.stil
        if args.flip:
            stil_file = str(work / "flipped.stil")
            chain, shift = flip_bit(args.stil, stil_file, 0)
            print(f"Expected unload of pattern 0 turned over at chain {chain}, shift {shift}, in {stil_file}")
        stil = stil_reader.read(stil_file)
        problems = stil_reader.protocol_constants(stil)
        if problems:
            raise CheckError(f"the STIL's procedures break the protocol: {problems[0]}")
        design = Design(args.netlist, args.chains, args.top, stil)
        if args.bist_enable_one:
            stil_file = str(work / "bist_enable_one.stil")
            changed, cells = set_bist_enable(args.stil, stil_file, stil, design, args.bist_enable_one)
            print(f"Loads of {len(changed)} multi-pulse patterns ({changed[0]} to {changed[-1]}) set to 1 in "
                  f"{len(cells)} cells ({'bist_enable' if args.bist_enable_one == 'cell' else 'after bist_enable'}), "
                  f"in {stil_file}")
            stil = stil_reader.read(stil_file)
    except (CheckError, stil_reader.StilError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1

    lengths = [len(chain["cells"]) for chain in design.chains]
    falling = [sum(edge == "fall" for edge in chain["edges"]) for chain in design.chains]
    print(f"Netlist {args.netlist} ({args.top}), STIL {args.stil}")
    print(f"{'Chain':<8}{'cells':>7}{'falling':>9}{'inverted in':>13}{'inverted out':>14}")
    for chain, traced in enumerate(design.chains):
        print(f"{chain:<8}{lengths[chain]:>7}{falling[chain]:>9}{sum(traced['load']):>13}{sum(traced['unload']):>14}")
    print(f"Scan flops in no chain (not loaded, not compared): {len(design.unchained)}; SRAM macros: "
          f"{len(design.macros)}, outputs held at x in single captures: {len(design.dout)}")

    failed = False
    verdicts = []
    rule_single = []
    rule_multi = []

    def show_rule(rule, where):
        """Breaks of the A_BIST_EN rule: those of multi-pulse patterns fail the check."""
        multi = [text for _, is_multi, text in rule if is_multi]
        single = [text for _, is_multi, text in rule if not is_multi]
        print(f"  A_BIST_EN rule ({where}): {len(multi)} breaks in multi-pulse patterns, {len(single)} in "
              f"single captures (counted only)")
        for text in (multi + single)[:MISMATCHES_SHOWN]:
            print(f"    {text}")
        rule_single.extend(number for number, is_multi, _ in rule if not is_multi)
        rule_multi.extend(number for number, is_multi, _ in rule if is_multi)
        return bool(multi)

    try:
        if args.mode in ("serial", "both"):
            timing = OLD_TIMING if args.timing == "old" else PROTOCOL_TIMING
            name = "release 5.0 timing" if args.timing == "old" else "protocol timing"
            if args.sdf:
                name += f", {args.sdf[1]} delays from {args.sdf[0]}"
            serial = run_serial(args, stil, design, work / ("serial_old" if args.timing == "old" else "serial"), timing)
            print(f"Serial ({name}): chain test and patterns 0 to {serial['last']}, {serial['periods']} "
                  f"periods, {serial['compared']} expected bits compared, {serial['mismatched']} mismatched "
                  f"({serial['seconds']:.0f} s)")
            bad = report_serial(serial, work / f"serial_{args.timing}_mismatches.txt")
            bad |= show_rule(serial["rule"], "serial")
            (work / f"serial_{args.timing}_rule.txt").write_text(
                "\n".join(text for _, _, text in serial["rule"]) + "\n")
            failed |= bad
            verdicts.append(f"serial {serial['compared'] - serial['mismatched']} of {serial['compared']}")

            _, patterns, _ = stil_reader.expand(stil, shifts=False)
            multi = [pattern["number"] for pattern in patterns if pattern["pulses"] > 1]
            if not multi:
                print("Serial multi-pulse patterns: none in the STIL, not run")
            elif args.multi_patterns > 0:
                first = max(multi[0] - 1, 0)
                last = multi[min(args.multi_patterns, len(multi)) - 1]
                window = run_serial(args, stil, design, work / f"serial_multi_{args.timing}", timing, (first, last))
                print(f"Serial ({name}): test_setup, then patterns {first} to {last} with the unload of {last}, "
                      f"{window['periods']} periods, {window['compared']} expected bits compared, "
                      f"{window['mismatched']} mismatched ({window['seconds']:.0f} s)")
                bad = report_serial(window, work / f"serial_multi_{args.timing}_mismatches.txt")
                bad |= show_rule(window["rule"], "serial, multi-pulse patterns")
                (work / f"serial_multi_{args.timing}_rule.txt").write_text(
                    "\n".join(text for _, _, text in window["rule"]) + "\n")
                failed |= bad
                verdicts.append(f"serial multi-pulse {window['compared'] - window['mismatched']} of "
                                f"{window['compared']}")
        if args.mode in ("direct", "both"):
            direct = run_direct(args, stil, design, work / "direct")
            print(f"Direct: {direct['patterns']} patterns ({direct['resets']} reset, {direct['multi']} multi-pulse), "
                  f"{direct['compared']} expected bits compared ({direct['multi_compared']} in multi-pulse "
                  f"patterns), {direct['mismatched']} mismatched in {len(direct['failing'])} patterns "
                  f"({direct['seconds']:.0f} s)")
            for line in direct["details"][:MISMATCHES_SHOWN]:
                print(f"  {line}")
            (work / "direct_mismatches.txt").write_text("\n".join(direct["details"]) + "\n")
            bad = direct["mismatched"] > 0 or direct["compared"] == 0
            bad |= show_rule(direct["rule"], "direct")
            (work / "direct_rule.txt").write_text("\n".join(text for _, _, text in direct["rule"]) + "\n")
            failed |= bad
            verdicts.append(f"direct {direct['compared'] - direct['mismatched']} of {direct['compared']}")
    except (CheckError, stil_reader.StilError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1
    print(f"{label}: {', '.join(verdicts)} expected bits as simulated, A_BIST_EN rule broken in "
          f"{len(set(rule_multi))} multi-pulse patterns and {len(set(rule_single))} single captures: "
          f"{'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def report_serial(serial, listing):
    for section, count in serial["sections"].items():
        print(f"  {section}: {count} mismatches")
    print(f"  mismatches by chain at link_data: {serial['chains']}")
    for line in serial["boundary"]:
        print(f"  pattern 0, falling segment's end: {line}")
    for line in serial["details"][:MISMATCHES_SHOWN]:
        print(f"  {line}")
    listing.write_text("\n".join(serial["details"]) + "\n")
    if len(serial["details"]) > MISMATCHES_SHOWN:
        print(f"  ... {len(serial['details']) - MISMATCHES_SHOWN} more in {listing}")
    bad = serial["mismatched"] > 0 or serial["compared"] == 0
    # The SRAM models check their buses at their own 1 ns limits, which the SDF's checks bit by bit do
    # not replace, and take no action on a violation, so only other cells' violations count.
    for (cell, check, settling), count in sorted(serial["violations"].items()):
        counted = not SRAM.fullmatch(cell) and not settling
        bad |= counted
        note = " (SRAM model, not counted)" if SRAM.fullmatch(cell) else \
               " (in test_setup, not counted)" if settling else ""
        print(f"  timing violations: {count} {check} on {cell}{note}")
    return bad


if __name__ == "__main__":
    sys.exit(main())
