#!/usr/bin/env python3
"""Scan capture in test mode on a netlist, against the next state of the synthesized netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_shift import (BUFFERING, CHAINS, INVERTING, MUX, OUTPUTS, PASS_THROUGH, SCAN_FLOP,  # noqa: E402
                              ScanError, read_chains, read_netlist)

ROOT = Path(__file__).resolve().parent.parent
FLOP = re.compile(r"sg13g2_s?df\w+")
LATCH = re.compile(r"sg13g2_(s?dl[hl]\w*|sighold)")
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+")
SRAM_LATCH = "i_SRAM_1P_behavioral_bm_bist.dr_r"
PAD_ONLY = re.compile(r"^\s*(bondpad\w*|sg13g2_Corner|sg13g2_Filler\w*)\s+\S+\s*\(.*?\)\s*;[ \t]*\n", re.M | re.S)

# Inputs set for each capture, in the order of the bench's concatenation
CAPTURE_INPUTS = [("rst_n", 1), ("adc_clk", 1), ("adc_hg", 12), ("adc_lg", 12), ("ts_sync", 1), ("veto", 1),
                  ("link_ready", 1), ("spi_sclk", 1), ("spi_cs_n", 1), ("spi_mosi", 1), ("scan_in", 4)]
PORTS = """    .clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_hg(adc_hg), .adc_lg(adc_lg), .ts_sync(ts_sync),
    .veto(veto), .busy(), .link_data(link_data), .link_clk(), .link_ready(link_ready), .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in)"""


def trace_links(instances, assigns, chain):
    """Flops from scan_in[chain] to link_data[chain], the inversions from the scan_in pad to the first
    flop, and for each flop the inversions from its output to the next scan input or the pad."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append((name, cell, pin))
    pad = instances.get(f"pad_link_data_{chain}.u_cell")
    start = f"pad_scan_in_{chain}.u_cell"
    if pad is None or start not in instances:
        raise ScanError(f"chain {chain}: no pad_link_data_{chain} or pad_scan_in_{chain} cell")
    net, flops, after, inversions, seen_mux = pad[1].get("c2p"), [], [], 0, False
    for _ in range(100000):
        net = assigns.get(net, net)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ScanError(f"chain {chain}: net {net} has {len(found)} drivers after {len(flops)} flops")
        name, cell, pin = found[0]
        pins = instances[name][1]
        if name == start:
            if not seen_mux:
                raise ScanError(f"chain {chain}: no scan-out multiplexer before link_data[{chain}]")
            return list(reversed(flops)), inversions, list(reversed(after))
        if MUX.fullmatch(cell) and not seen_mux:
            seen_mux, net = True, pins.get("A1")
        elif SCAN_FLOP.fullmatch(cell) and pin == "Q" and seen_mux:
            flops.append(name)
            after.append(inversions)
            inversions, net = 0, pins.get("SCD")
        elif (INVERTING.fullmatch(cell) or BUFFERING.fullmatch(cell)) and pin in PASS_THROUGH:
            inversions += bool(INVERTING.fullmatch(cell))
            net = pins.get(PASS_THROUGH[pin])
        else:
            raise ScanError(f"chain {chain}: broken at {name} ({cell}, pin {pin}) after {len(flops)} flops")
    raise ScanError(f"chain {chain}: does not end")


def read_srams(path, top):
    """{instance: (cell, width, [A_DOUT nets, most significant first])} of the top module."""
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    body = module.group(1) if module else ""
    srams = {}
    for found in re.finditer(r"^\s*(RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, name, pins = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        size = SRAM.fullmatch(cell)
        if not size:
            raise ScanError(f"{path}: SRAM {name} is a {cell}, which this check cannot deposit")
        output = re.search(r"\.A_DOUT\(\s*\{(.*?)\}\s*\)", pins, re.S)
        nets = [net.strip().lstrip("\\") for net in output.group(1).split(",")] if output else []
        srams[name] = (cell, int(size.group(2)), nets)
    return srams


def dout_readers(instances, assigns, flops, srams):
    """Flops whose data input depends on an SRAM's A_DOUT through logic alone."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    dout = {net for _, _, nets in srams.values() for net in nets}
    reaches = {}
    visiting = set()

    def reaches_dout(root):
        stack = [assigns.get(root, root)]
        while stack:
            net = stack[-1]
            if net in reaches:
                stack.pop()
                continue
            driver = drivers.get(net)
            cell, pins = instances[driver] if driver else ("", {})
            if net in dout or not driver or FLOP.fullmatch(cell) or cell.startswith("sg13g2_IOPad"):
                reaches[net] = net in dout
                stack.pop()
                continue
            inputs = [assigns.get(input_net, input_net) for pin, input_net in pins.items() if pin not in OUTPUTS]
            pending = [input_net for input_net in inputs if input_net not in reaches and input_net not in visiting]
            if pending and net not in visiting:
                visiting.add(net)
                stack.extend(pending)
                continue
            reaches[net] = any(reaches.get(input_net, False) for input_net in inputs)
            visiting.discard(net)
            stack.pop()
        return reaches[assigns.get(root, root)]

    return [flop for flop in flops if reaches_dout(instances[flop][1].get("D", ""))]


def bench_signals(patterns, flop_count, srams, segments, cycles):
    width = sum(bits for _, bits in CAPTURE_INPUTS)
    lines = ["  logic clk = 1'b0;", "  logic rst_n = 1'b1;", "  logic test_mode = 1'b1;",
             "  logic scan_en = 1'b1;", "  logic adc_clk = 1'b0;", "  logic [11:0] adc_hg = 12'h000;",
             "  logic [11:0] adc_lg = 12'h000;", "  logic ts_sync = 1'b0;", "  logic veto = 1'b0;",
             "  logic link_ready = 1'b1;", "  logic spi_sclk = 1'b0;", "  logic spi_cs_n = 1'b1;",
             "  logic spi_mosi = 1'b0;", "  logic [3:0] scan_in = 4'b0000;", "  wire [3:0] link_data;",
             f"  logic [{width - 1}:0] inputs [0:{patterns - 1}];", f"  logic [{flop_count - 1}:0] state;"]
    if segments:
        lines.append(f"  logic [3:0] stream [0:{segments * cycles - 1}];")
    for index, (_, width_sram, _) in enumerate(srams.values()):
        lines.append(f"  logic [{width_sram - 1}:0] sram_{index} [0:{patterns - 1}];")
    return lines


def escaped(name):
    return f"\\{name} "


def read_memories(work, srams):
    lines = [f'    $readmemb("{work}/inputs.mem", inputs);']
    for index in range(len(srams)):
        lines.append(f'    $readmemb("{work}/sram_{index}.mem", sram_{index});')
    return lines


def deposit_srams(srams):
    return [f"    dut.{escaped(name)}.{SRAM_LATCH} = sram_{index}[pattern];" for index, name in enumerate(srams)]


def peek(flops):
    lines = ["  task automatic peek(input int file);"]
    lines += [f"    state[{index}] = dut.{escaped(flop)}.Q;" for index, flop in enumerate(flops)]
    lines += ['    $fdisplay(file, "%b", state);', "  endtask", ""]
    return lines


def layout_bench(top, flops, srams, patterns, cycles, work):
    """Shift, capture and shift through the layout's chains in 40 ns periods that start with clk low:
    inputs change at 0 ns, link_data is read at 15 ns, clk rises at 20 ns and falls at 30 ns."""
    signals = bench_signals(patterns, len(flops), srams, patterns + 1, cycles)
    width = sum(bits for _, bits in CAPTURE_INPUTS)
    lines = ["`timescale 1ns/1ps", "", "module test_mode_capture_tb;", ""] + signals
    lines += ["  int unloaded;", "  int loaded;", "", f"  {top} dut (", PORTS, "  );", ""]
    lines += ["  task automatic shift(input int segment);",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      scan_in = stream[segment * {cycles} + cycle];",
              '      #15 $fdisplay(unloaded, "%b", link_data);',
              "      #5 clk = 1'b1;", "      #10 clk = 1'b0;", "      #10;", "    end", "  endtask", ""]
    lines += peek(flops)
    lines += ["  initial begin", f'    unloaded = $fopen("{work}/unloaded.txt", "w");',
              f'    loaded = $fopen("{work}/loaded.txt", "w");', f'    $readmemb("{work}/stream.mem", stream);']
    lines += read_memories(work, srams)
    lines += ["", "    // test_mode rises while rst_n is low",
              "    test_mode = 1'b0;", "    rst_n = 1'b0;", "    #10 test_mode = 1'b1;", "    #10 rst_n = 1'b1;",
              "    #20;", "",
              f"    for (int pattern = 0; pattern < {patterns}; pattern++) begin",
              "      scan_en = 1'b1;", "      shift(pattern);", "      peek(loaded);", "      scan_en = 1'b0;",
              f"      {{{', '.join(name for name, _ in CAPTURE_INPUTS)}}} = inputs[pattern];"]
    lines += ["  " + line for line in deposit_srams(srams)]
    lines += ["      #20 clk = 1'b1;", "      #10 clk = 1'b0;", "      #10 rst_n = 1'b1;", "    end", "",
              "    scan_en = 1'b1;", f"    shift({patterns});", "    $fclose(unloaded);", "    $fclose(loaded);",
              f'    $display("DONE {patterns} loads of {width} inputs");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def reference_bench(top, flops, srams, patterns, work):
    """Each load deposited into the synthesized netlist's flops, then one capture clock. Every flop takes
    its load on a forced clock edge from a forced data input. The forces act on the cell model's own
    delayed pins, because a port shares its net with the other flops on that net. The data inputs stay
    forced while the clocks are released, so that an edge from a release takes the load again."""
    signals = bench_signals(patterns, len(flops), srams, 0, 0)
    lines = ["`timescale 1ns/1ps", "", "module test_mode_reference_tb;", ""] + signals
    lines += [f"  logic [{len(flops) - 1}:0] states [0:{patterns - 1}];", "  logic load_clock = 1'b0;",
              "  int loaded;", "  int next;", "", f"  {top} dut (", PORTS, "  );", ""]
    lines.append("  task automatic load;")
    for index, flop in enumerate(flops):
        lines += [f"    force dut.{escaped(flop)}.delayed_D = state[{index}];",
                  f"    force dut.{escaped(flop)}.delayed_RESET_B = 1'b1;",
                  f"    force dut.{escaped(flop)}.delayed_CLK = load_clock;"]
    lines += ["    #1 load_clock = 1'b1;", "    #1;"]
    lines += [f"    release dut.{escaped(flop)}.delayed_CLK;" for flop in flops]
    lines.append("    #1;")
    lines += [f"    release dut.{escaped(flop)}.delayed_D;" for flop in flops]
    lines.append("    #1;")
    lines += [f"    release dut.{escaped(flop)}.delayed_RESET_B;" for flop in flops]
    lines += ["    load_clock = 1'b0;", "  endtask", ""]
    lines += peek(flops)
    lines += ["  initial begin", f'    loaded = $fopen("{work}/reference_loaded.txt", "w");',
              f'    next = $fopen("{work}/reference_next.txt", "w");', f'    $readmemb("{work}/states.mem", states);']
    lines += read_memories(work, srams)
    lines += ["    scan_en = 1'b0;", "    #10;", f"    for (int pattern = 0; pattern < {patterns}; pattern++) begin",
              "      state = states[pattern];", "      load();", "      #1 peek(loaded);",
              f"      {{{', '.join(name for name, _ in CAPTURE_INPUTS)}}} = inputs[pattern];"]
    lines += ["  " + line for line in deposit_srams(srams)]
    lines += ["      #10 clk = 1'b1;", "      #20 clk = 1'b0;", "      #5 peek(next);", "      #5 rst_n = 1'b1;",
              "    end", "    $fclose(loaded);", "    $fclose(next);", f'    $display("DONE {patterns} loads");',
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def read_states(path, count, width):
    """Lines of a %b dump, each turned so that index i is flop i."""
    if not path.exists():
        return None
    lines = path.read_text().split()
    if len(lines) != count or any(len(line) != width for line in lines):
        return None
    return [line[::-1] for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--reference", required=True, help="the synthesized netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--work", required=True)
    parser.add_argument("--loads", type=int, default=32)
    parser.add_argument("--seed", type=int, default=2025)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*.txt"):
        stale.unlink()

    # Chains of the layout, traced and listed; flops and SRAMs of both netlists
    try:
        instances, assigns = read_netlist(args.netlist, args.top)
        scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.fullmatch(cell)}
        listed = read_chains(args.chains, scan_flops)
        reference, reference_assigns = read_netlist(args.reference, args.top)
        srams = read_srams(args.reference, args.top)
        layout_srams = read_srams(args.netlist, args.top)
    except (ScanError, OSError) as error:
        print(f"test-mode capture: cannot run: {error}: FAIL")
        return 1
    problems = []
    traced = []
    for chain in range(CHAINS):
        try:
            flops, inversions_in, after = trace_links(instances, assigns, chain)
        except ScanError as error:
            problems.append(str(error))
            flops, inversions_in, after = [], 0, []
        if flops != [flop for flop, _ in listed[chain]]:
            problems.append(f"chain {chain}: the netlist's order differs from the list ({len(flops)} traced, "
                            f"{len(listed[chain])} listed)")
        traced.append((flops, inversions_in, after))
    if problems or min(len(chain) for chain in listed) == 0:
        print("test-mode capture: cannot run: the chains do not trace as listed")
        for problem in problems:
            print(f"  {problem}")
        print("test-mode capture: no chain to load: FAIL")
        return 1

    chained = [flop for chain in listed for flop, _ in chain]
    reference_flops = {name for name, (cell, _) in reference.items() if FLOP.fullmatch(cell)}
    latches = sorted(name for name, (cell, _) in reference.items() if LATCH.fullmatch(cell))
    only_layout = sorted(set(chained) - reference_flops)
    only_reference = sorted(reference_flops - set(chained))
    unchained = sorted(scan_flops - set(chained))
    if len(set(chained)) != len(chained):
        problems.append("a flop is listed twice in the chains")
    if set(srams) != set(layout_srams):
        problems.append(f"SRAMs differ: {sorted(set(srams) ^ set(layout_srams))[:4]}")
    if only_layout:
        problems.append(f"{len(only_layout)} chained flops are not in the synthesized netlist: "
                        f"{' '.join(only_layout[:4])}")
    if only_reference:
        problems.append(f"{len(only_reference)} flops of the synthesized netlist are in no chain: "
                        f"{' '.join(only_reference[:4])}")
    if latches:
        problems.append(f"{len(latches)} latches in the synthesized netlist, which no load sets: "
                        f"{' '.join(latches[:4])}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("test-mode capture: names of the two netlists do not match: FAIL")
        return 1
    readers = dout_readers(reference, reference_assigns, sorted(reference_flops), srams)

    # Random loads, capture inputs and SRAM read words; a scan_in stream that sets each load
    flops = sorted(chained)
    index = {flop: position for position, flop in enumerate(flops)}
    generator = random.Random(args.seed)
    cycles = max(len(chain) for chain in listed)
    states = ["".join(generator.choice("01") for _ in flops) for _ in range(args.loads)]
    inputs = []
    for load in range(args.loads):
        values = "".join(format(generator.getrandbits(bits), f"0{bits}b") for _, bits in CAPTURE_INPUTS)
        # rst_n is high in capture but for the last load, which checks the reset bypass of test mode
        inputs.append(("0" if load == args.loads - 1 else "1") + values[1:])
    words = [[format(generator.getrandbits(width), f"0{width}b") for _ in range(args.loads)]
             for _, width, _ in srams.values()]
    streams = [[None] * cycles * (args.loads + 1) for _ in range(CHAINS)]
    for chain, (chain_flops, inversions_in, after) in enumerate(traced):
        length = len(chain_flops)
        parity = [inversions_in % 2]
        for position in range(1, length):
            parity.append((parity[-1] + after[position - 1]) % 2)
        for segment in range(args.loads + 1):
            bits = [generator.choice("01") for _ in range(cycles)]
            if segment < args.loads:
                for position, flop in enumerate(chain_flops):
                    bits[cycles - 1 - position] = str(int(states[segment][index[flop]]) ^ parity[position])
            streams[chain][segment * cycles:(segment + 1) * cycles] = bits
    (work / "stream.mem").write_text("".join("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n"
                                             for cycle in range(cycles * (args.loads + 1))))
    (work / "states.mem").write_text("".join(state[::-1] + "\n" for state in states))
    (work / "inputs.mem").write_text("".join(value + "\n" for value in inputs))
    for number, column in enumerate(words):
        (work / f"sram_{number}.mem").write_text("".join(word + "\n" for word in column))

    # Both simulations, side by side
    (work / "layout").mkdir(exist_ok=True)
    (work / "reference").mkdir(exist_ok=True)
    (work / "layout/test_mode_capture_tb.sv").write_text(layout_bench(args.top, flops, srams, args.loads, cycles, work))
    (work / "reference/test_mode_reference_tb.sv").write_text(reference_bench(args.top, flops, srams, args.loads, work))

    # A netlist written from a DEF holds bond pads, pad corners and pad fillers, which have no model
    layout_netlist = work / "layout/netlist.v"
    layout_netlist.write_text(PAD_ONLY.sub("", Path(args.netlist).read_text()))
    models = [str(Path(model)) for model in args.models]
    runs = {"layout": (str(layout_netlist), "test_mode_capture_tb"),
            "reference": (args.reference, "test_mode_reference_tb")}
    processes = {}
    for name, (netlist, bench) in runs.items():
        files = models + [netlist, str(work / name / f"{bench}.sv")]
        missing = [file for file in files if not Path(file).exists()]
        if missing:
            print(f"test-mode capture: cannot run: missing {missing[0]}: FAIL")
            return 1
        (work / name / "files.f").write_text("\n".join(files) + "\n")
        processes[name] = subprocess.Popen([str(ROOT / "tools/simulate.sh"), str(work / name / "files.f"), bench,
                                            str(work / name / "sim.log"), str(args.timeout)])
    status = {name: process.wait() for name, process in processes.items()}
    for name in runs:
        log = work / name / "sim.log"
        if status[name] != 0 or "DONE" not in (log.read_text() if log.exists() else ""):
            print(f"test-mode capture: cannot run: the {name} simulation ended without its dumps "
                  f"(exit {status[name]}, log {log}): FAIL")
            return 1
    loaded = read_states(work / "loaded.txt", args.loads, len(flops))
    reference_loaded = read_states(work / "reference_loaded.txt", args.loads, len(flops))
    reference_next = read_states(work / "reference_next.txt", args.loads, len(flops))
    unloaded = (work / "unloaded.txt").read_text().split() if (work / "unloaded.txt").exists() else []
    if None in (loaded, reference_loaded, reference_next) or len(unloaded) != cycles * (args.loads + 1):
        print("test-mode capture: cannot run: a dump of the simulations is missing or short: FAIL")
        return 1

    # Loads as meant in both netlists, then every chained flop's unloaded bit against the reference
    load_faults = sum(loaded[load][i] != states[load][i] for load in range(args.loads) for i in range(len(flops)))
    reference_faults = sum(reference_loaded[load][i] != states[load][i]
                           for load in range(args.loads) for i in range(len(flops)))
    changed = sum(reference_next[load][i] != states[load][i] for load in range(args.loads) for i in range(len(flops)))
    undetermined = set()
    rows = []
    mismatches = []
    for chain, (chain_flops, _, after) in enumerate(traced):
        length = len(chain_flops)
        parity = [0] * length
        running = 0
        for position in reversed(range(length)):
            running = (running + after[position]) % 2
            parity[position] = running
        compared = wrong = 0
        for load in range(args.loads):
            for position, flop in enumerate(chain_flops):
                want = reference_next[load][index[flop]]
                if want not in "01":
                    undetermined.add(flop)
                    continue
                cycle = (load + 1) * cycles + length - 1 - position
                seen = unloaded[cycle][CHAINS - 1 - chain]
                compared += 1
                if seen not in "01" or int(seen) ^ parity[position] != int(want):
                    wrong += 1
                    mismatches.append(f"load {load} chain {chain} position {position} {flop}: unloaded {seen}, "
                                      f"synthesized netlist {want}")
        falling = sum(edge == "fall" for _, edge in listed[chain])
        rows.append((chain, length, falling, sum(after) + traced[chain][1], compared, wrong))

    compared = sum(row[4] for row in rows)
    print(f"Layout netlist {args.netlist} ({args.top}), chains {args.chains}")
    print(f"Reference {args.reference}, {args.loads} random loads (seed {args.seed}), shift and capture at 40 ns "
          f"with test_mode high; rst_n low in the last capture")
    print(f"{'Chain':<8}{'flops':>8}{'falling':>9}{'inversions':>12}{'compared':>10}{'mismatches':>12}")
    for row in rows:
        print(f"{row[0]:<8}{row[1]:>8}{row[2]:>9}{row[3]:>12}{row[4]:>10}{row[5]:>12}")
    print(f"Flops compared: {len(flops) - len(undetermined)} of the {len(flops)} in the chains")
    print(f"Not compared: {len(unchained)} scan flops in no chain, which the synthesized netlist lacks "
          f"({' '.join(unchained[:3])} ...)")
    if undetermined:
        print(f"Unknown: {len(undetermined)} flops whose next state in the synthesized netlist is x or z, which "
              f"the load should have set ({' '.join(sorted(undetermined)[:3])})")
    print(f"SRAM reads: {len(readers)} flops take A_DOUT of {len(srams)} SRAMs, whose read latches hold the same "
          f"random word in both netlists at each capture")
    print(f"Capture: {changed} of {len(flops) * args.loads} bits of the synthesized netlist differ from their load")
    print(f"Loads: {load_faults} bits of the layout and {reference_faults} of the synthesized netlist not as meant")
    for line in mismatches[:10]:
        print(f"  {line}")
    failed = bool(mismatches or load_faults or reference_faults or undetermined) or compared == 0
    print(f"test-mode capture: {compared - len(mismatches)} of {compared} captured bits unloaded as the synthesized "
          f"netlist's next state: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
