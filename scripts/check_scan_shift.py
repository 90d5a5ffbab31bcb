#!/usr/bin/env python3
"""Scan shift of every chain of a netlist, from scan_in to link_data, in a four-state simulation."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 4
EXTRA_CYCLES = 64
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = {"X": "A", "Y": "A"}
INVERTING = re.compile(r"sg13g2_inv_\d+")
BUFFERING = re.compile(r"sg13g2_(buf|dlygate)\w*")
MUX = re.compile(r"sg13g2_mux2_\d+")
OUTPUTS = {"Q", "X", "Y", "p2c", "GCLK", "Q_N", "L_HI", "L_LO"}


class ScanError(Exception):
    pass


def read_netlist(path, top):
    """{instance: (cell, {pin: net})} of the top module, with escaped names plain."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ScanError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//.*", "", text)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ScanError(f"{path}: no module {top}")
    body = module.group(1)
    instances = {}
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    for found in re.finditer(rf"^\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, name, pins = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "reg", "logic"):
            continue
        connections = {}
        for pin in re.finditer(rf"\.(\w+)\s*\(\s*({identifier}(?:\[\d+\])?)?\s*\)", pins + " "):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (cell, connections)
    assigns = {}
    for found in re.finditer(rf"^\s*assign\s+({identifier}(?:\[\d+\])?)\s*=\s*({identifier}(?:\[\d+\])?)\s*;", body, re.M):
        assigns[found.group(1).strip().lstrip("\\")] = found.group(2).strip().lstrip("\\")
    if not instances:
        raise ScanError(f"{path}: no instances in {top}")
    return instances, assigns


def trace(instances, assigns, chain):
    """Scan flops from scan_in[chain] to link_data[chain], traced back from the output pad, and the
    number of inversions between them."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append((name, cell, pin))
    pad = instances.get(f"pad_link_data_{chain}.u_cell")
    start = instances.get(f"pad_scan_in_{chain}.u_cell")
    if pad is None or start is None:
        raise ScanError(f"chain {chain}: no pad_link_data_{chain} or pad_scan_in_{chain} cell")
    net, flops, inversions, seen_mux = pad[1].get("c2p"), [], 0, False
    for _ in range(100000):
        net = assigns.get(net, net)
        found = drivers.get(net, [])
        if len(found) != 1:
            raise ScanError(f"chain {chain}: net {net} has {len(found)} drivers after {len(flops)} flops")
        name, cell, pin = found[0]
        pins = instances[name][1]
        if name == f"pad_scan_in_{chain}.u_cell":
            if not seen_mux:
                raise ScanError(f"chain {chain}: no scan-out multiplexer before link_data[{chain}]")
            return list(reversed(flops)), inversions
        if MUX.fullmatch(cell) and not seen_mux:
            seen_mux, net = True, pins.get("A1")
        elif SCAN_FLOP.fullmatch(cell) and pin == "Q" and seen_mux:
            flops.append(name)
            net = pins.get("SCD")
        elif (INVERTING.fullmatch(cell) or BUFFERING.fullmatch(cell)) and pin in PASS_THROUGH:
            inversions += bool(INVERTING.fullmatch(cell))
            net = pins.get(PASS_THROUGH[pin])
        else:
            raise ScanError(f"chain {chain}: broken at {name} ({cell}, pin {pin}) after {len(flops)} flops")
    raise ScanError(f"chain {chain}: does not end")


def read_chains(path, flops):
    """Chains from the stitching's list, one flop a line: chain, position, flop and the clock
    edge that it shifts on (rise or fall)."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ScanError(f"cannot read chain list {path}: {error}")
    chains = {}
    for number, line in enumerate(lines, start=1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        found = re.fullmatch(r"(\d+)\s+(\d+)\s+\\?(\S+)\s+(rise|fall)", text)
        if not found:
            raise ScanError(f"{path}:{number}: unread line '{text}'")
        chain, position, flop, edge = int(found.group(1)), int(found.group(2)), found.group(3), found.group(4)
        if flop not in flops:
            raise ScanError(f"{path}:{number}: {flop} is no scan flop of the netlist")
        chains.setdefault(chain, {})[position] = (flop, edge)
    if set(chains) - set(range(CHAINS)):
        raise ScanError(f"{path}: chains beyond {CHAINS - 1}")
    listed = []
    for chain in range(CHAINS):
        positions = chains.get(chain, {})
        if sorted(positions) != list(range(len(positions))):
            raise ScanError(f"{path}: chain {chain} has gaps in its positions")
        listed.append([positions[index] for index in range(len(positions))])
    return listed


def expected_tags(edges, cycles):
    """Which input bit reaches link_data at each strobe, or None before the chain is flushed.

    A period starts with clk low: scan_in changes, link_data is strobed, then the rising and the
    falling edge follow, so a chain of rising and falling flops in any order moves one place a period."""
    held = [None] * len(edges)
    tags = []
    for cycle in range(cycles):
        tags.append(held[-1])
        for edge in ("rise", "fall"):
            previous = [cycle] + held[:-1]
            held = [previous[index] if edges[index] == edge else held[index] for index in range(len(edges))]
    return tags


def harness(top, patterns, expected, inversions, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  logic clk = 1'b0;", "  logic [3:0] scan_in = 4'b0000;", "  wire [3:0] link_data;",
             "  int errors = 0;", "  int checked = 0;", ""]
    for chain, (pattern, tags) in enumerate(zip(patterns, expected)):
        want = "".join("0" if tag is None else pattern[tag] for tag in tags)
        care = "".join("0" if tag is None else "1" for tag in tags)
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{pattern[::-1]};")
        lines.append(f"  localparam bit [{cycles - 1}:0] EXPECT_{chain} = {cycles}'b{want[::-1]};")
        lines.append(f"  localparam bit [{cycles - 1}:0] CARE_{chain} = {cycles}'b{care[::-1]};")
    lines += ["", f"  {top} dut (", "    .clk(clk), .rst_n(1'b1), .adc_clk(1'b0), .adc_hg(12'h000), .adc_lg(12'h000),",
              "    .ts_sync(1'b0), .veto(1'b0), .busy(), .link_data(link_data), .link_clk(), .link_ready(1'b1),",
              "    .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(), .test_mode(1'b1),",
              "    .scan_en(1'b1), .scan_in(scan_in)", "  );", "",
              "  // Periods of 40 ns starting with clk low: inputs at 0 ns, strobe at 15 ns, clk high from 20 to 30 ns",
              "  initial begin",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    for chain in range(CHAINS):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("      #15;")
    for chain, inverted in enumerate(inversions):
        lines += [f"      if (CARE_{chain}[cycle]) begin",
                  "        checked++;",
                  f"        if (link_data[{chain}] !== (EXPECT_{chain}[cycle] ^ 1'b{inverted % 2})) begin",
                  "          errors++;",
                  f"          if (errors <= 10) $display(\"MISMATCH chain {chain} cycle %0d: link_data %b\", cycle, link_data[{chain}]);",
                  "        end", "      end"]
    lines += ["      #5 clk = 1'b1;", "      #10 clk = 1'b0;", "      #10;"]
    lines += ["    end", '    $display("RESULT checked %0d errors %0d", checked, errors);',
              '    if (errors != 0) $error("scan shift mismatches");', "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell, pad and SRAM models")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        instances, assigns = read_netlist(args.netlist, args.top)
        flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.fullmatch(cell)}
        listed = read_chains(args.chains, flops)
    except ScanError as error:
        print(f"scan shift: cannot run: {error}")
        return 1

    # The list gives each chain's order and edges; the traced netlist must agree with it.
    traced = []
    for chain in range(CHAINS):
        try:
            traced.append(trace(instances, assigns, chain))
        except ScanError as error:
            problems.append(str(error))
            traced.append((None, 0))
    lengths = [len(chain) for chain in listed]
    for chain, (path, _) in enumerate(traced):
        if path is not None and path != [flop for flop, _ in listed[chain]]:
            problems.append(f"chain {chain}: the netlist's order differs from the list ({len(path)} traced, "
                            f"{lengths[chain]} listed)")
    if min(lengths) == 0:
        print(f"scan shift: cannot run: an empty chain in {args.chains}")
        return 1
    unchained = sorted(flops - {flop for chain in listed for flop, _ in chain})

    # Twice the longest chain, so that every position carries checked bits
    cycles = 2 * max(lengths) + EXTRA_CYCLES
    generator = random.Random(2024)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    expected = [expected_tags([edge for _, edge in chain], cycles) for chain in listed]
    (work / "scan_shift_tb.sv").write_text(harness(args.top, patterns, expected, [inverted for _, inverted in traced], cycles))
    files = [str(Path(model)) for model in args.models] + [args.netlist, str(work / "scan_shift_tb.sv")]
    missing = [name for name in files if not Path(name).exists()]
    if missing:
        print(f"scan shift: cannot run: missing {missing[0]}")
        return 1
    (work / "files.f").write_text("\n".join(files) + "\n")
    log = work / "sim.log"
    status = subprocess.run([str(ROOT / "tools/simulate.sh"), str(work / "files.f"), "scan_shift_tb", str(log),
                             str(args.timeout)]).returncode
    text = log.read_text() if log.exists() else ""
    result = re.search(r"^RESULT checked (\d+) errors (\d+)", text, re.M)
    if not result:
        print(f"scan shift: cannot run: the simulation ended without a result (exit {status}, log {log})")
        return 1
    checked, errors = int(result.group(1)), int(result.group(2))

    print(f"Netlist {args.netlist} ({args.top}), chains {args.chains}, shift at 40 ns (clk high from 20 to 30 ns, "
          f"strobe at 15 ns) with test_mode and scan_en high")
    print(f"{'Chain':<8}{'listed':>8}{'traced':>8}{'falling':>9}{'inversions':>12}")
    for chain in range(CHAINS):
        path, inverted = traced[chain]
        falling = sum(edge == "fall" for _, edge in listed[chain])
        print(f"{chain:<8}{lengths[chain]:>8}{'-' if path is None else len(path):>8}{falling:>9}{inverted:>12}")
    print(f"{'none':<8}{len(unchained):>8}  scan flops in no chain (not judged): {' '.join(unchained[:4])}")
    for problem in problems:
        print(f"  {problem}")
    for line in re.findall(r"^MISMATCH .*$", text, re.M)[:5]:
        print(f"  {line}")
    failed = bool(problems) or errors > 0 or status != 0 or checked == 0
    print(f"scan shift: {checked - errors} of {checked} bits out of link_data as shifted in, {len(problems)} "
          f"netlist faults, simulator exit {status}: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
