#!/usr/bin/env python3
"""Small stitched chip, chain list, STIL and fault list for the pattern checks: pattern_case.py OUT_DIR [VARIANT]"""

import random
import sys
from pathlib import Path

PORTS = [("clk", "input", None), ("rst_n", "input", None), ("adc_clk", "input", None), ("adc_hg", "input", 12),
         ("adc_lg", "input", 12), ("ts_sync", "input", None), ("veto", "input", None), ("busy", "output", None),
         ("link_data", "output", 4), ("link_clk", "output", None), ("link_ready", "input", None),
         ("spi_sclk", "input", None), ("spi_cs_n", "input", None), ("spi_mosi", "input", None),
         ("spi_miso", "output", None), ("test_mode", "input", None), ("scan_en", "input", None),
         ("scan_in", "input", 4)]
PI = [f"adc_hg[{i}]" for i in range(12)] + [f"adc_lg[{i}]" for i in range(12)] + \
     ["spi_mosi", "spi_cs_n", "veto", "ts_sync", "link_ready"] + [f"scan_in[{i}]" for i in range(4)]
PO = ["busy", "link_clk", "spi_miso"] + [f"link_data[{i}]" for i in range(4)]

# Chains in order, with each flop's edge. Chain 0 starts with two falling-edge flops, chain 1 has two
# flops behind a clock gate, and chains 2 and 3 are cleared by rst_n. The SRAM's collar and port
# registers close chains 1 to 3, bist_enable followed by block in chain 1.
SPI = "u_core.u_spi_slave.u_shift.miso_shift"
PORT = "u_core.u_store.u_sram"
CHAINS = [
    [(f"{SPI}[0]$_DFF_NN0_", "fall"), (f"{SPI}[1]$_DFF_NN0_", "fall"), ("u_core.r00$_DFF_P_", "rise"),
     ("u_core.r01$_DFF_P_", "rise"), ("u_core.r02$_DFF_P_", "rise")],
    [("u_core.r10$_DFF_P_", "rise"), ("u_core.r11$_DFFE_PP_", "rise"), ("u_core.r12$_DFF_P_", "rise"),
     ("u_core.r13$_DFFE_PP_", "rise"), (f"{PORT}.u_collar.bist_enable$_DFF_PN0_", "rise"),
     (f"{PORT}.u_collar.block$_DFF_PN0_", "rise"), (f"{PORT}.enable_q$_DFF_PN0_", "rise")],
    [("u_core.r20$_DFF_PN0_", "rise"), ("u_core.r21$_DFF_PN0_", "rise"), ("u_core.r22$_DFF_PN0_", "rise"),
     ("u_core.r23$_DFF_PN0_", "rise"), (f"{PORT}.write_q$_DFF_PN0_", "rise"),
     (f"{PORT}.macro_address[0]$_DFFE_PP_", "rise"), (f"{PORT}.macro_address[1]$_DFFE_PP_", "rise")],
    [("u_core.r30$_DFF_PN0_", "rise"), ("u_core.r31$_DFF_PN0_", "rise"), ("u_core.r32$_DFF_PN0_", "rise"),
     (f"{PORT}.macro_write_data[0]$_DFFE_PP_", "rise"), (f"{PORT}.macro_write_data[1]$_DFFE_PP_", "rise"),
     (f"{PORT}.read_data[0]$_DFF_P_", "rise"), (f"{PORT}.read_data[1]$_DFF_P_", "rise")],
]
PORT_SHORT = {"bist_enable": "be", "block": "bk", "enable_q": "en", "write_q": "wr", "macro_address[0]": "a0",
              "macro_address[1]": "a1", "macro_write_data[0]": "d0", "macro_write_data[1]": "d1",
              "read_data[0]": "q0", "read_data[1]": "q1"}
SHORT = {flop: PORT_SHORT.get(flop.split(".")[-1].split("$")[0]) or
         flop.split(".")[-1].split("$")[0].replace("miso_shift[", "f").rstrip("]")
         for chain in CHAINS for flop, _ in chain}
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_NAME = f"{PORT}.u_sram"
WORD_BITS = 64
ADDRESS_BITS = 6
Q = {flop: f"q_{SHORT[flop]}" for chain in CHAINS for flop, _ in chain}
FLOP_BY_SHORT = {short: flop for flop, short in SHORT.items()}


def q(short):
    return Q[FLOP_BY_SHORT[short]]


def gates():
    cells = []
    pads_in = {"clk": "c_clk", "rst_n": "c_rst", "test_mode": "c_tm", "scan_en": "c_se", "spi_mosi": "c_mosi",
               "adc_hg[0]": "c_h0", "adc_hg[1]": "c_h1", "veto": "c_veto"}
    pads_in.update({f"scan_in[{i}]": f"c_si{i}" for i in range(4)})
    for port, net in pads_in.items():
        instance = f"pad_{port.replace('[', '_').rstrip(']')}.u_cell"
        cells.append(("sg13g2_IOPadIn", instance, {"pad": port, "p2c": net}))
    cells += [("sg13g2_tiehi", "u_core.tie_one", {"L_HI": "c_one"}),
              ("sg13g2_tielo", "u_core.tie_zero", {"L_LO": "c_zero"}),
              ("sg13g2_inv_2", "u_core.u_spi_slave.clock_invert", {"A": "c_clk", "Y": "c_clkn"}),
              ("sg13g2_slgcp_1", "u_core.clockgate",
               {"GATE": q("r12"), "SCE": "c_se", "CLK": "c_clk", "GCLK": "c_gclk"})]

    # Functional logic
    # The a21oi of r22 has both AND inputs on one net, so a stuck-at 1 on either pin alone is redundant.
    cells += [("sg13g2_nand2_1", "u_core.g01", {"A": q("r00"), "B": q("r02"), "Y": "d01"}),
              ("sg13g2_xor2_1", "u_core.g02", {"A": q("r01"), "B": "c_h0", "X": "d02"}),
              ("sg13g2_and2_1", "u_core.g10", {"A": q("r13"), "B": "c_veto", "X": "d10"}),
              ("sg13g2_nor2_1", "u_core.g11", {"A": q("r10"), "B": "c_h1", "Y": "d11"}),
              ("sg13g2_or2_1", "u_core.g12", {"A": q("r11"), "B": q("r21"), "X": "d12"}),
              ("sg13g2_inv_1", "u_core.g13", {"A": q("r12"), "Y": "d13"}),
              ("sg13g2_mux2_1", "u_core.g21", {"A0": q("r20"), "A1": q("r22"), "S": q("r30"), "X": "d21"}),
              ("sg13g2_a21oi_1", "u_core.g22", {"A1": q("r30"), "A2": q("r30"), "B1": q("r31"), "Y": "d22"}),
              ("sg13g2_xnor2_1", "u_core.g23", {"A": q("r20"), "B": "c_h0", "Y": "d23"}),
              ("sg13g2_xnor2_1", "u_core.g30", {"A": q("r31"), "B": q("r32"), "Y": "d30"}),
              ("sg13g2_nand2_1", "u_core.g32", {"A": q("f1"), "B": "c_h1", "Y": "d32"}),
              ("sg13g2_buf_1", "u_core.scan_enable_buffer", {"A": "c_se", "X": "c_se31"}),
              ("sg13g2_and2_1", "u_core.g_busy", {"A": q("r02"), "B": q("r13"), "X": "o_busy"}),
              ("sg13g2_xor2_1", "u_core.g_link_clk", {"A": q("r30"), "B": "c_veto", "X": "o_link_clk"})]

    # SRAM port: enable and block make A_MEN, and write_q follows read data bit 1, so that a write is
    # read back a pulse later and the pulses after that have an unknown write and read
    cells += [("sg13g2_inv_1", f"{PORT}.block_invert", {"A": q("bk"), "Y": "p_unblocked"}),
              ("sg13g2_and2_1", f"{PORT}.enable_gate", {"A": q("en"), "B": "p_unblocked", "X": "p_men"}),
              ("sg13g2_and2_1", f"{PORT}.write_gate", {"A": "p_men", "B": q("wr"), "X": "p_wen"}),
              ("sg13g2_inv_1", f"{PORT}.write_invert", {"A": q("wr"), "Y": "p_read"}),
              ("sg13g2_and2_1", f"{PORT}.read_gate", {"A": "p_men", "B": "p_read", "X": "p_ren"}),
              ("sg13g2_buf_1", f"{PORT}.u_collar.bist_buffer", {"A": q("be"), "X": "p_bist_en"})]
    zeros = ["c_zero"] * WORD_BITS
    cells.append((SRAM, SRAM_NAME, {
        "A_CLK": "c_clk", "A_MEN": "p_men", "A_WEN": "p_wen", "A_REN": "p_ren",
        "A_ADDR": [q("a0"), q("a1")] + ["c_zero"] * (ADDRESS_BITS - 2),
        "A_DIN": [q("d0"), q("d1")] + ["c_zero"] * (WORD_BITS - 2), "A_DLY": "c_one",
        "A_DOUT": ["p_dout0", "p_dout1"] + [f"p_dout_open{bit}" for bit in range(2, WORD_BITS)],
        "A_BM": ["c_one"] * WORD_BITS, "A_BIST_CLK": "c_clk", "A_BIST_EN": "p_bist_en", "A_BIST_MEN": "c_zero",
        "A_BIST_WEN": "c_zero", "A_BIST_REN": "c_zero", "A_BIST_ADDR": ["c_zero"] * ADDRESS_BITS,
        "A_BIST_DIN": zeros, "A_BIST_BM": zeros}))

    data = {"f0": "c_mosi", "f1": q("f0"), "r00": q("f1"), "r01": "d01", "r02": "d02", "r10": "d10", "r11": "d11",
            "r12": "d12", "r13": "d13", "r20": q("r23"), "r21": "d21", "r22": "d22", "r23": "d23", "r30": "d30",
            "r31": q("r30"), "r32": "d32", "be": "c_zero", "bk": "c_zero", "en": "c_h0", "wr": q("q1"),
            "a0": q("a0"), "a1": q("a1"), "d0": "c_h1", "d1": "c_veto", "q0": "p_dout0", "q1": "p_dout1"}
    clocks = {"f0": "c_clkn", "f1": "c_clkn", "r11": "c_gclk", "r13": "c_gclk"}
    resets = {short: "c_rst" for short in ("r20", "r21", "r22", "r23", "r30", "r31", "r32", "be", "bk", "en", "wr")}
    scan_enables = {"r31": "c_se31"}

    # Scan path, with inverters inside chain 0, before chain 3 and after chain 2
    for chain, flops in enumerate(CHAINS):
        previous = f"c_si{chain}"
        if chain == 3:
            cells.append(("sg13g2_inv_1", "u_core.scan_in_invert", {"A": previous, "Y": "s_in3"}))
            previous = "s_in3"
        for flop, _ in flops:
            short = SHORT[flop]
            if short == "r01":
                cells.append(("sg13g2_inv_1", "u_core.scan_invert", {"A": previous, "Y": "s_r01"}))
                previous = "s_r01"
            cells.append(("sg13g2_sdfrbpq_1", flop, {"CLK": clocks.get(short, "c_clk"), "D": data[short],
                          "RESET_B": resets.get(short, "c_one"), "SCD": previous,
                          "SCE": scan_enables.get(short, "c_se"), "Q": Q[flop]}))
            previous = Q[flop]
        if chain == 2:
            cells.append(("sg13g2_inv_1", "u_core.scan_out_invert", {"A": previous, "Y": "s_out2"}))
            previous = "s_out2"
        cells.append(("sg13g2_mux2_2", f"u_core.gen_scan_out[{chain}].u_mux.u_cell",
                      {"A0": "c_zero", "A1": previous, "S": "c_tm", "X": f"m{chain}"}))
        cells.append(("sg13g2_IOPadOut30mA", f"pad_link_data_{chain}.u_cell",
                      {"c2p": f"m{chain}", "pad": f"link_data[{chain}]"}))
    cells += [("sg13g2_IOPadOut16mA", "pad_busy.u_cell", {"c2p": "o_busy", "pad": "busy"}),
              ("sg13g2_IOPadOut16mA", "pad_spi_miso.u_cell", {"c2p": q("f1"), "pad": "spi_miso"}),
              ("sg13g2_IOPadOut30mA", "pad_link_clk.u_cell", {"c2p": "o_link_clk", "pad": "link_clk"}),
              ("sg13g2_sdfrbpq_1", "spare_case_0_flop", {"CLK": "c_clk", "D": "c_zero", "RESET_B": "c_zero",
               "SCD": "c_zero", "SCE": "c_zero", "Q": "spare_q"})]
    return cells


def write_netlist(cells, path):
    header = ", ".join(name for name, _, _ in PORTS)
    lines = [f"module unfolder_chip ({header});"]
    for name, direction, width in PORTS:
        lines.append(f" {direction} {'' if width is None else f'[{width - 1}:0] '}{name};")
    port_names = {name for name, _, _ in PORTS}
    nets = sorted({net for _, _, pins in cells for value in pins.values()
                   for net in (value if isinstance(value, list) else [value])
                   if "[" not in net and net not in port_names})
    lines += [f" wire {net};" for net in nets]
    for cell, name, pins in cells:
        text = ", ".join(f".{pin}({{{', '.join(reversed(net))}}})" if isinstance(net, list) else f".{pin}({net})"
                         for pin, net in pins.items())
        lines.append(f" {cell} \\{name}  ({text});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Gate-level evaluation of the case, for the expected responses and the fault list

FUNCTIONS = {
    "sg13g2_IOPadIn": ("p2c", lambda v: v["pad"]),
    "sg13g2_IOPadOut30mA": ("pad", lambda v: v["c2p"]),
    "sg13g2_IOPadOut16mA": ("pad", lambda v: v["c2p"]),
    "sg13g2_tiehi": ("L_HI", lambda v: 1),
    "sg13g2_tielo": ("L_LO", lambda v: 0),
    "sg13g2_inv": ("Y", lambda v: 1 - v["A"]),
    "sg13g2_buf": ("X", lambda v: v["A"]),
    "sg13g2_nand2": ("Y", lambda v: 1 - (v["A"] & v["B"])),
    "sg13g2_nor2": ("Y", lambda v: 1 - (v["A"] | v["B"])),
    "sg13g2_and2": ("X", lambda v: v["A"] & v["B"]),
    "sg13g2_or2": ("X", lambda v: v["A"] | v["B"]),
    "sg13g2_xor2": ("X", lambda v: v["A"] ^ v["B"]),
    "sg13g2_xnor2": ("Y", lambda v: 1 - (v["A"] ^ v["B"])),
    "sg13g2_mux2": ("X", lambda v: v["A1"] if v["S"] else v["A0"]),
    "sg13g2_a21oi": ("Y", lambda v: 1 - ((v["A1"] & v["A2"]) | v["B1"])),
}


def kind_of(cell):
    return cell.rsplit("_", 1)[0] if cell[-1].isdigit() else cell


def evaluate(cells, state, inputs, fault=None):
    """Net values with the flops' Q nets at state and the ports at inputs. A fault is (instance, pin, value)."""
    values = dict(inputs)
    for cell, name, pins in cells:
        if cell.startswith("sg13g2_sdf"):
            values[pins["Q"]] = fault[2] if fault and fault[:2] == (name, "Q") else state.get(name, 0)
    logic = [(cell, name, pins) for cell, name, pins in cells if kind_of(cell) in FUNCTIONS]
    for _ in range(len(logic) + 1):
        before = len(values)
        for cell, name, pins in logic:
            output, function = FUNCTIONS[kind_of(cell)]
            known = {}
            for pin, net in pins.items():
                if pin == output:
                    continue
                known[pin] = fault[2] if fault and fault[:2] == (name, pin) else values.get(net)
            if None in known.values():
                continue
            result = function(known)
            values[pins[output]] = fault[2] if fault and fault[:2] == (name, output) else result
        if len(values) == before:
            break
    return values


def flop_pin(values, name, pins, which, fault):
    if fault and fault[0] == name and fault[1] == which:
        return fault[2]
    return values.get(pins[which])


def capture(cells, state, inputs, reset, fault=None):
    """The strobed outputs and the state after one capture or reset capture period."""
    flops = [(name, pins) for cell, name, pins in cells if cell.startswith("sg13g2_sdf")]
    state = dict(state)
    if reset:
        values = evaluate(cells, state, inputs, fault)
        for name, pins in flops:
            if flop_pin(values, name, pins, "RESET_B", fault) == 0:
                state[name] = 0
        values = evaluate(cells, state, inputs, fault)
        return {port: values.get(port) for port in PO}, state
    values = evaluate(cells, state, inputs, fault)
    strobe = {port: values.get(port) for port in PO}
    gate = [pins for cell, name, pins in cells if cell == "sg13g2_slgcp_1"][0]
    gate_name = [name for cell, name, pins in cells if cell == "sg13g2_slgcp_1"][0]
    enables = (flop_pin(values, gate_name, gate, "GATE", fault), flop_pin(values, gate_name, gate, "SCE", fault))
    enabled = 1 if 1 in enables else None if None in enables else 0

    def clocked(name, pins, edge):
        if fault and fault[0] == name and fault[1] == "CLK":
            return False
        if fault and fault[0] == gate_name and fault[1] in ("CLK", "GCLK") and pins["CLK"] == "c_gclk":
            return False
        if fault and fault[0] == "u_core.u_spi_slave.clock_invert" and pins["CLK"] == "c_clkn":
            return False
        source = pins["CLK"]
        if edge == "rise":
            if source == "c_gclk":
                return enabled
            return source == "c_clk"
        return source == "c_clkn"

    def next_value(name, pins):
        clear = flop_pin(values, name, pins, "RESET_B", fault)
        if clear == 0:
            return 0
        select = flop_pin(values, name, pins, "SCE", fault)
        data, scan = flop_pin(values, name, pins, "D", fault), flop_pin(values, name, pins, "SCD", fault)
        value = data if data == scan else None if select is None else scan if select else data
        return value if clear == 1 else None

    for edge in ("rise", "fall"):
        updates = {}
        for name, pins in flops:
            clock = clocked(name, pins, edge)
            if clock is None:
                updates[name] = None if next_value(name, pins) != state.get(name) else state.get(name)
            elif clock:
                updates[name] = next_value(name, pins)
        state.update(updates)
        values = evaluate(cells, state, inputs, fault)
    return strobe, state


def sram_step(memory, output, values, fault, optimistic=False):
    """The macro after one clock edge, from its pins before the edge: the protocol's model, with an access
    of unknown enable or address taken as one that may touch any word (optimistic: an unknown enable is
    taken as off and a write to an unknown address is skipped, as the kit's model does)."""
    def pin(name, net):
        return fault[2] if fault and fault[:2] == (SRAM_NAME, name) else values.get(net)

    enable, write, read = pin("A_MEN", "p_men"), pin("A_WEN", "p_wen"), pin("A_REN", "p_ren")
    address = (pin("A_ADDR[0]", q("a0")), pin("A_ADDR[1]", q("a1")))
    data = (pin("A_DIN[0]", q("d0")), pin("A_DIN[1]", q("d1")))
    if pin("A_BIST_EN", "p_bist_en") != 0:
        return {}, (None, None)
    if optimistic:
        enable, write, read = (int(value == 1) for value in (enable, write, read))
    if enable == 0:
        return memory, output
    memory = dict(memory)
    certain = enable == 1 and write in (0, 1)
    if write == 1 and certain and None not in address:
        memory[address] = data
    elif write != 0 and not optimistic:
        if None in address:
            memory = {}
        else:
            memory.pop(address, None)
    if read != 0:
        if not (certain and read == 1):
            output = (None, None)
        elif write == 1:
            output = data
        else:
            output = memory.get(address, (None, None)) if None not in address else (None, None)
    return memory, output


def capture_pulses(cells, state, inputs, pulses, fault=None, optimistic=False):
    """A multi-pulse capture: the strobe before the first edge, and the state after the last. The SRAM
    starts with unknown words and output."""
    memory, output = {}, (None, None)
    strobe = None
    for pulse in range(pulses):
        applied = dict(inputs, p_dout0=output[0], p_dout1=output[1])
        values = evaluate(cells, state, applied, fault)
        seen, state = capture(cells, state, applied, False, fault)
        strobe = strobe or seen
        memory, output = sram_step(memory, output, values, fault, optimistic)
    return strobe, state, dict(inputs, p_dout0=output[0], p_dout1=output[1])


def observed(cells, state, inputs, fault=None):
    """Each chained flop's value as the scan path sees it, on its Q net."""
    values = evaluate(cells, state, inputs, fault)
    return {flop: values.get(Q[flop]) for chain in CHAINS for flop, _ in chain}


# Pattern file

def parities():
    """Inversions from scan_in to each cell and from each cell to link_data, per chain."""
    load = {}
    unload = {}
    for chain, flops in enumerate(CHAINS):
        for position, (flop, _) in enumerate(flops):
            load[flop] = (chain == 3) ^ (chain == 0 and position >= 3)
            unload[flop] = (chain == 2) ^ (chain == 0 and position < 3)
    return load, unload


def si_strings(values):
    longest = max(len(chain) for chain in CHAINS)
    load, _ = parities()
    strings = []
    for flops in CHAINS:
        bits = ["0"] * longest
        for position, (flop, _) in enumerate(flops):
            bits[longest - 1 - position] = str(values[flop] ^ load[flop])
        strings.append("".join(bits))
    return strings


def so_strings(values):
    longest = max(len(chain) for chain in CHAINS)
    _, unload = parities()
    strings = []
    for flops in CHAINS:
        bits = ["X"] * longest
        for position, (flop, _) in enumerate(flops):
            value = values[flop]
            bits[len(flops) - 1 - position] = "X" if value is None else "LH"[value ^ unload[flop]]
        strings.append("".join(bits))
    return strings


def shift_inputs(strings, index):
    values = {name: 0 for name, direction, width in PORTS if direction == "input" and width is None}
    values.update({f"{name}[{bit}]": 0 for name, direction, width in PORTS if direction == "input" and width
                   for bit in range(width)})
    values.update({"spi_cs_n": 1, "link_ready": 1, "test_mode": 1, "rst_n": 1, "scan_en": 1})
    values.update({f"scan_in[{chain}]": int(string[index]) for chain, string in enumerate(strings)})
    return values


def chain_test(cells, load, next_load, fault=None):
    """link_data at each unload strobe of the chain test, shifted in from a cleared state."""
    state = {flop: 0 for chain in CHAINS for flop, _ in chain}
    longest = max(len(chain) for chain in CHAINS)
    for index in range(longest):
        _, state = capture(cells, state, shift_inputs(load, index), False, fault)
    seen = []
    for index in range(longest):
        strobe, state = capture(cells, state, shift_inputs(next_load, index), False, fault)
        seen.append(tuple(strobe[f"link_data[{chain}]"] for chain in range(len(CHAINS))))
    return seen


def procedure_name(pulses):
    return {0: "reset_capture", 1: "capture"}.get(pulses, f"capture_{pulses}")


def stil_text(patterns, chain_test, capture_inputs, responses):
    inputs = [name for name, direction, width in PORTS if direction == "input" for name in
              ([name] if width is None else [f"{name}[{i}]" for i in range(width)])]
    outputs = [name for name, direction, width in PORTS if direction == "output" for name in
               ([name] if width is None else [f"{name}[{i}]" for i in range(width)])]

    def group(names):
        return "'" + " + ".join(f'"{name}"' for name in names) + "'"

    shift_values = {name: "0" for name in inputs}
    shift_values.update({"spi_cs_n": "1", "link_ready": "1", "test_mode": "1", "rst_n": "1", "scan_en": "1"})
    setup = {name: "0" for name in inputs}
    setup.update({"spi_cs_n": "1", "link_ready": "1"})
    lines = ["STIL 1.0;", 'Header { Title "unfolder_chip stuck-at patterns"; Source "pattern_case.v"; }', "Signals {"]
    lines += [f'  "{name}" In;' for name in inputs] + [f'  "{name}" Out;' for name in outputs] + ["}"]
    lines += ["SignalGroups {", f'  "all_inputs" = {group(inputs)};', f'  "all_outputs" = {group(outputs)};',
              f'  "pi" = {group(PI)};', f'  "po" = {group(PO)};',
              f'  "si" = {group([f"scan_in[{i}]" for i in range(4)])};',
              f'  "so" = {group([f"link_data[{i}]" for i in range(4)])};', "}", "ScanStructures {"]
    for chain, flops in enumerate(CHAINS):
        cells = " ".join(f'"{flop}"' for flop, _ in flops)
        lines.append(f'  ScanChain "chain{chain}" {{ ScanLength {len(flops)}; ScanIn "scan_in[{chain}]"; '
                     f'ScanOut "link_data[{chain}]"; ScanCells {cells}; }}')
    lines += ["}", "Timing {", '  WaveformTable "scan_wft" {', "    Period '40ns';", "    Waveforms {",
              "      \"all_inputs\" { 01 { '0ns' D/U; } }",
              "      \"clk\" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; '30ns' D; } }",
              "      \"all_outputs\" { X { '0ns' X; } LH { '0ns' X; '15ns' L/H; } }",
              "    }", "  }", "}",
              'PatternBurst "scan_burst" { PatList { "scan_patterns"; } }',
              'PatternExec { PatternBurst "scan_burst"; }', "Procedures {", '  "load_unload" {', '    W "scan_wft";']
    assignments = " ".join(f'"{name}" = {value};' for name, value in shift_values.items())
    lines += [f'    V {{ {assignments} "all_outputs" = {"X" * len(outputs)}; }}',
              '    Shift { V { "si" = ####; "so" = ####; "clk" = P; } }', "  }",
              '  "capture" {', '    W "scan_wft";',
              f'    V {{ "scan_en" = 0; "pi" = {"#" * len(PI)}; "po" = {"#" * len(PO)}; "clk" = P; }}', "  }",
              '  "reset_capture" {', '    W "scan_wft";',
              f'    V {{ "scan_en" = 0; "rst_n" = 0; "pi" = {"#" * len(PI)}; "po" = {"#" * len(PO)}; "clk" = 0; }}',
              "  }"]
    for pulses in sorted({pulses for _, pulses in patterns if pulses > 1}):
        lines += [f'  "{procedure_name(pulses)}" {{', '    W "scan_wft";',
                  f'    V {{ "scan_en" = 0; "pi" = {"#" * len(PI)}; "po" = {"#" * len(PO)}; "clk" = P; }}']
        lines += [f'    V {{ "all_outputs" = {"X" * len(outputs)}; "clk" = P; }}'] * (pulses - 1)
        lines.append("  }")
    lines += ["}", "MacroDefs {", '  "test_setup" {', '    W "scan_wft";']
    setup_values = "".join(setup[name] for name in inputs)
    lines += [f'    V {{ "all_inputs" = {setup_values}; "all_outputs" = {"X" * len(outputs)}; }}',
              '    V { "test_mode" = 1; }', '    V { "test_mode" = 1; }', '    V { "rst_n" = 1; }', "  }", "}",
              'Pattern "scan_patterns" {', '  W "scan_wft";', '  Macro "test_setup";', "  Ann {* chain test *}",
              f'  "chain_test": Call "load_unload" {{ "si" = {" ".join(si_strings(chain_test))}; }}']
    def load_unload(label, unloaded, loaded):
        return (f'  "{label}": Call "load_unload" {{ "so" = {" ".join(so_strings(unloaded))}; '
                f'"si" = {" ".join(si_strings(loaded))}; }}')

    previous = chain_test
    for number, (values, pulses) in enumerate(patterns):
        lines.append(load_unload(f"pattern {number}", previous, values))
        strobe, after = responses[number]
        pi = "".join(capture_inputs[number][name] for name in PI)
        po = "".join("X" if strobe[name] is None else "LH"[strobe[name]] for name in PO)
        lines.append(f'  Call "{procedure_name(pulses)}" {{ "pi" = {pi}; "po" = {po}; }}')
        previous = after
    zero = {flop: 0 for chain in CHAINS for flop, _ in chain}
    lines.append(load_unload("end", previous, zero))
    lines.append("}")
    return "\n".join(lines) + "\n"


def respond(cells, values, inputs, pulses, fault=None, optimistic=False):
    """The strobe and the unload of one pattern."""
    if pulses > 1:
        strobe, after, applied = capture_pulses(cells, values, inputs, pulses, fault, optimistic)
        return strobe, observed(cells, after, applied, fault)
    strobe, after = capture(cells, values, inputs, pulses == 0, fault)
    return strobe, observed(cells, after, inputs, fault)


def compare(good, faulty):
    """'definite' where a known value turns over, 'possible' where only the faulty one is unknown."""
    outcome = None
    for good_part, faulty_part in zip(good, faulty):
        for key, value in good_part.items():
            seen = faulty_part[key]
            if value is not None and seen is not None and seen != value:
                return "definite"
            if value is not None and seen is None:
                outcome = "possible"
    return outcome


def main():
    out = Path(sys.argv[1])
    variant = sys.argv[2] if len(sys.argv) > 2 else "good"
    out.mkdir(parents=True, exist_ok=True)
    cells = gates()
    write_netlist(cells, out / "unfolder_chip.v")
    with open(out / "chains.txt", "w") as chains:
        chains.write("# chain position flop edge\n")
        for chain, flops in enumerate(CHAINS):
            chains.write("".join(f"{chain} {position} {flop} {edge}\n" for position, (flop, edge) in enumerate(flops)))

    # Patterns: random loads and inputs, pattern 0 with opposite values across the falling segment's end,
    # one reset capture, then multi-pulse patterns that write the SRAM and read it back, with the
    # collar's bist_enable and the cell after it at 0
    generator = random.Random(51)
    flops = [flop for chain in CHAINS for flop, _ in chain]
    shifted = {flop: (index // 2) % 2 for chain in CHAINS for index, (flop, _) in enumerate(chain)}
    patterns, capture_inputs = [], []
    for number, pulses in enumerate([1] * 5 + [0] + [1] * 6 + [3, 2, 4, 3, 5, 3]):
        values = {flop: generator.randint(0, 1) for flop in flops}
        inputs = {name: str(generator.randint(0, 1)) for name in PI}
        if number == 0:
            values[CHAINS[0][1][0]] = 1
            values[CHAINS[0][2][0]] = 0
        if pulses > 1:
            values.update({FLOP_BY_SHORT["be"]: 0, FLOP_BY_SHORT["bk"]: 0, FLOP_BY_SHORT["en"]: 1,
                           FLOP_BY_SHORT["wr"]: 1, FLOP_BY_SHORT["q1"]: 0, FLOP_BY_SHORT["d1"]: 0})
            inputs["adc_hg[0]"] = "1"
        inputs.update({"spi_cs_n": "1", "link_ready": "1"})
        patterns.append((values, pulses))
        capture_inputs.append(inputs)

    def port_values(number, pulses):
        values = {name: int(capture_inputs[number][name]) for name in PI}
        values.update({"clk": 0, "rst_n": 0 if pulses == 0 else 1, "test_mode": 1, "scan_en": 0})
        return values

    responses = [respond(cells, values, port_values(number, pulses), pulses)
                 for number, (values, pulses) in enumerate(patterns)]
    expected = responses
    if variant == "optimistic_sram":
        expected = [respond(cells, values, port_values(number, pulses), pulses, optimistic=True)
                    for number, (values, pulses) in enumerate(patterns)]
    (out / "unfolder_chip.stil").write_text(stil_text(patterns, shifted, capture_inputs, expected))
    chain_load, next_load = si_strings(shifted), si_strings(patterns[0][0])
    chain_good = chain_test(cells, chain_load, next_load)

    # Faults: every pin of every logic cell and flop, detected by the first pattern whose response differs
    # for certain; PT where a multi-pulse pattern leaves only the faulty response unknown
    candidates = []
    for cell, name, pins in cells:
        if cell.startswith(("sg13g2_IOPad", "sg13g2_tie", "RM_IHPSG13")) or name.startswith("spare"):
            continue
        for pin_name in pins:
            for value in (0, 1):
                candidates.append((name, pin_name, value))
    lines = ["# class instance pin value pattern unit members"]
    detected = {}
    possible = {}
    for fault in candidates:
        first = None
        for number, (values, pulses) in enumerate(patterns):
            outcome = compare(responses[number], respond(cells, values, port_values(number, pulses), pulses, fault))
            if outcome == "definite":
                first = number
                break
            if outcome == "possible" and pulses > 1:
                possible.setdefault(fault, number)
        detected[fault] = first

    # A scan enable is redundant where the cell's data and scan data are one net
    flop_pins = {name: pins for cell, name, pins in cells if cell.startswith("sg13g2_sdf")}
    redundant = {("u_core.g22", "A1", 1), ("u_core.g22", "A2", 1)}
    for name, pins in flop_pins.items():
        if pins["D"] == pins["SCD"]:
            redundant |= {(name, "SCE", 0), (name, "SCE", 1)}
            if pins["SCE"] == "c_se31":
                redundant |= {("u_core.scan_enable_buffer", pin, value) for pin in ("A", "X") for value in (0, 1)}
    for fault in candidates:
        name, pin_name, value = fault
        first = detected[fault]
        if fault in redundant:
            if first is not None:
                raise SystemExit(f"{fault} is detected by pattern {first}, not redundant")
            kind, number = "RE", "-"
        elif first is not None:
            kind, number = "DS", str(first)
        elif fault in possible:
            kind, number = "PT", str(possible[fault])
        else:
            shifted_out = chain_test(cells, chain_load, next_load, fault)
            kind, number = ("DC", "chain") if shifted_out != chain_good else ("UD", "-")
        if variant == "flip_claim" and fault == ("u_core.g22", "A2", 1):
            kind, number = "DS", "0"
        if variant == "wrong_redundant" and fault == ("u_core.g22", "A2", 0):
            kind, number = "RE", "-"
        lines.append(f"{kind} {name} {pin_name} {value} {number} core 1")
    (out / "faults.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
