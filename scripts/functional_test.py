#!/usr/bin/env python3
"""Functional production test: the run's tester periods, the netlist simulation that gives the expected
outputs, the STIL file, and the frames and table words read back compared with the reference model."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

from model import unfolder_model as model  # noqa: E402
from check_patterns import CheckError, simulate  # noqa: E402

PERIOD_NS = 40
SPI_GAP = 2
SAMPLE_OFFSETS = range(0, 8)
BUILDS = {"unfolder_chip": model.CHIP, "unfolder_chip_w64": model.DERIVATIVE}

REGISTERS = {"ID": 0x00, "CONTROL": 0x01, "CHIP_ADDRESS": 0x02, "THRESHOLD": 0x03, "SATURATION_LEVEL": 0x04,
             "GAIN_RATIO": 0x05, "PRETRIGGER": 0x06, "BASELINE_SHIFT": 0x07, "BASELINE_HOLDOFF": 0x08,
             "BASELINE_STUCK": 0x09, "TABLE_ADDRESS": 0x0A, "TABLE_DATA": 0x0B, "CLEAR": 0x0C, "STATUS": 0x0D,
             "STORED_WINDOWS": 0x0E, "DROPPED_WINDOWS": 0x0F, "SOLVED_WINDOWS": 0x10, "SENT_FRAMES": 0x11,
             "UPDATE_CYCLES": 0x12, "WINDOW_CYCLES": 0x13, "MEAN_HG": 0x14, "MEAN_LG": 0x15, "SCRATCH": 0x16,
             "LANES": 0x17, "BIST_CONTROL": 0x18, "BIST_STATUS": 0x19}
SETTING_FIELDS = {"CHIP_ADDRESS": "chip_address", "THRESHOLD": "threshold", "SATURATION_LEVEL": "saturation_level",
                  "GAIN_RATIO": "gain_ratio", "PRETRIGGER": "pretrigger", "BASELINE_SHIFT": "baseline_shift",
                  "BASELINE_HOLDOFF": "baseline_holdoff", "BASELINE_STUCK": "baseline_stuck"}
TABLES = {"kernel": 0x000, "reciprocal": 0x100}

# Testbench record: inputs in this order after the clock pulse, outputs as the bench prints them
BENCH_INPUTS = ["rst_n", "adc_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "link_ready", "ts_sync", "veto",
                "test_mode", "scan_en"] + [f"scan_in[{index}]" for index in reversed(range(4))] + \
               [f"adc_hg[{index}]" for index in reversed(range(12))] + \
               [f"adc_lg[{index}]" for index in reversed(range(12))]
BENCH_OUTPUTS = ["busy", "link_clk", "spi_miso"] + [f"link_data[{index}]" for index in reversed(range(4))]
CLOCKS = ("clk", "adc_clk", "spi_sclk")


class RunError(Exception):
    pass


# Netlist ports

def netlist_signals(path, top):
    """[(name, "In"|"Out")] of every port bit in the netlist's port order, buses from bit 0 up."""
    text = Path(path).read_text()
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise RunError(f"{path}: no module {top}")
    order = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    body_start = header.end()
    body = text[body_start:text.index("endmodule", body_start)]
    for found in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", body, re.M):
        for name in found.group(4).split(","):
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else None
            declared[name.strip()] = ("In" if found.group(1) == "input" else "Out", width)
    signals = []
    for name in order:
        if name not in declared:
            raise RunError(f"{path}: port {name} of {top} is not declared")
        direction, width = declared[name]
        signals += [(name, direction)] if width is None else [(f"{name}[{bit}]", direction) for bit in range(width)]
    return signals


# Run description

def read_words(path, digits):
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip()
        if line:
            if len(line) != digits:
                raise RunError(f"{path}: '{line}' is not {digits} hex digits")
            words.append(int(line, 16))
    return words


class Run:
    """Tester periods of a run description, with what the run expects to read back."""

    def __init__(self, description):
        self.folder = Path(description).parent
        self.levels = {"rst_n": 0, "spi_sclk": 0, "spi_cs_n": 1, "spi_mosi": 0, "link_ready": 1, "ts_sync": 0,
                       "veto": 0, "test_mode": 0, "scan_en": 0}
        self.pedestal = (0, 0)
        self.sample = (0, 0)
        self.burst = []
        self.periods = []
        self.notes = {}
        self.reset_end = None
        self.reads = []
        self.writes = []
        self.tables = model.Tables()
        self.spi_clocks = 0
        self.frames = 1
        self.windows = None
        for number, line in enumerate(Path(description).read_text().split("\n"), start=1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            try:
                self.command(text.split())
            except (ValueError, IndexError, KeyError, OSError) as error:
                raise RunError(f"{description}:{number}: '{text}': {error}")
        if self.reset_end is None:
            raise RunError(f"{description}: no reset step")

    def step(self):
        period = len(self.periods)
        adc_clk = 1 - period % 2
        # The ADC data move with the falling edge's period, 70 ns after the rising edge and 90 ns before the next
        if not adc_clk:
            self.sample = self.burst.pop(0) if self.burst else self.pedestal
        hg, lg = self.sample
        self.periods.append(dict(self.levels, adc_clk=adc_clk, hg=hg, lg=lg))

    def note(self, text):
        self.notes.setdefault(len(self.periods), []).append(text)

    def transfer(self, bits):
        """One SPI command, a clock every two periods; gives the periods of the rising edges."""
        self.levels.update(spi_cs_n=0, spi_mosi=bits[0], spi_sclk=0)
        self.step()
        rises = []
        for index in range(len(bits)):
            self.levels["spi_sclk"] = 1
            rises.append(len(self.periods))
            self.step()
            self.levels.update(spi_sclk=0, spi_mosi=bits[index + 1] if index + 1 < len(bits) else 0)
            self.step()
        self.levels.update(spi_cs_n=1, spi_mosi=0)
        for _ in range(SPI_GAP):
            self.step()
        self.spi_clocks += len(bits)
        return rises

    def write(self, address, data):
        bits = [0] + [address >> (6 - index) & 1 for index in range(7)] + [data >> (15 - index) & 1
                                                                           for index in range(16)]
        rises = self.transfer(bits)
        self.writes.append((address, data, rises[-1]))

    def read(self, address, expected, label):
        bits = [1] + [address >> (6 - index) & 1 for index in range(7)] + [0] * 24
        rises = self.transfer(bits)
        self.reads.append({"address": address, "expected": expected, "label": label, "rises": rises})

    def command(self, words):
        name = words[0]
        if name == "pedestal":
            self.pedestal = (int(words[1], 0), int(words[2], 0))
            self.sample = self.pedestal
        elif name == "reset":
            self.note(f"reset for {words[1]} periods")
            self.levels["rst_n"] = 0
            for _ in range(int(words[1])):
                self.step()
            self.levels["rst_n"] = 1
            self.reset_end = len(self.periods)
        elif name == "idle":
            self.note(f"idle for {words[1]} periods")
            for _ in range(int(words[1])):
                self.step()
        elif name == "write":
            self.note(f"write {words[1]} {words[2]}")
            self.write(REGISTERS[words[1]], int(words[2], 0))
        elif name == "read":
            self.note(f"read {words[1]}")
            self.read(REGISTERS[words[1]], int(words[2], 0) if len(words) > 2 else None, words[1])
        elif name in ("load", "verify"):
            table = words[1]
            data = read_words(self.folder / words[2], 4)
            if len(data) != model.TABLE_WORDS:
                raise ValueError(f"{words[2]} has {len(data)} words")
            self.note(f"{name} {table} table")
            self.write(REGISTERS["TABLE_ADDRESS"], TABLES[table])
            for address, word in enumerate(data):
                if name == "load":
                    self.write(REGISTERS["TABLE_DATA"], word)
                    getattr(self.tables, table)[address] = word
                else:
                    self.read(REGISTERS["TABLE_DATA"], word, f"{table}[{address}]")
        elif name == "link_ready":
            self.note(f"link_ready {words[1]}")
            self.levels["link_ready"] = int(words[1])
        elif name == "frames":
            self.frames = int(words[1])
        elif name == "windows":
            self.windows = int(words[1])
        elif name == "adc":
            samples = read_words(self.folder / words[1], 6)
            self.note(f"ADC samples of {words[1]}")
            self.burst = [(word >> 12, word & 0xFFF) for word in samples]
            while self.burst:
                self.step()
            self.step()
        else:
            raise ValueError(f"unknown step {name}")

    def inputs(self, period, name):
        """Level of one input bit in a period."""
        levels = self.periods[period]
        found = re.fullmatch(r"(adc_hg|adc_lg|scan_in)\[(\d+)\]", name)
        if found:
            if found.group(1) == "scan_in":
                return 0
            return levels["hg" if found.group(1) == "adc_hg" else "lg"] >> int(found.group(2)) & 1
        return levels[name]


# Simulation

def bench_records(run, expected=None):
    """Period records of the testbench: pulse, inputs, care, value."""
    records = []
    for period in range(len(run.periods)):
        drive = "".join(str(run.inputs(period, name)) for name in BENCH_INPUTS)
        if expected is None:
            care = value = "0" * len(BENCH_OUTPUTS)
        else:
            care = "".join("0" if expected[period][name] == "X" else "1" for name in BENCH_OUTPUTS)
            value = "".join("1" if expected[period][name] == "H" else "0" for name in BENCH_OUTPUTS)
        records.append("1" + drive + care + value)
    return records


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+((?:\\\S+\s|[A-Za-z_][\w$]*))\s*\(", re.M)
READ_REGISTER = re.compile(r"\\?(.*)\.u_port\.read_data\[(\d+)\]")


def read_registers(netlist_text):
    """The read registers, as [(instance, bit)]: each wrapper's port register read_data[i] beside its
    macro u_sram, which takes A_DOUT[i] at the end of every read (the names are the RTL's). The memory
    test's last element reads the background through each of them, so a part that passes it starts the
    functional test with the background bit in each. Every bit of every macro must have one."""
    srams, registers = {}, []
    for found in INSTANCE.finditer(netlist_text):
        cell, name = found.group(1), found.group(2).strip()
        size = re.fullmatch(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+", cell)
        if size:
            srams[name.lstrip("\\")] = int(size.group(2))
            continue
        register = READ_REGISTER.match(name)
        if register and cell.startswith("sg13g2_sdf"):
            registers.append((name, register.group(1), int(register.group(2))))
    found_bits = {}
    for name, wrapper, index in registers:
        found_bits.setdefault(f"{wrapper}.u_sram", []).append(index)
    for sram, bits in srams.items():
        if sorted(found_bits.get(sram, [])) != list(range(bits)):
            raise RunError(f"the read registers of {sram} are not read_data[0] to read_data[{bits - 1}] once each")
    if not srams or set(found_bits) - set(srams):
        raise RunError("read registers and SRAM macros do not match")
    return [(name, index) for name, _, index in registers]


def preset_task(netlist_text):
    """Each read register takes its background bit on a forced clock edge of its own at the start, before
    the first edge of any clock; the clock is released first, while the data stay forced."""
    registers = [(f"dut.{name} " if name.startswith("\\") else f"dut.{name}", index)
                 for name, index in read_registers(netlist_text)]
    lines = ["  task automatic preset_read_registers;"]
    for cell, index in registers:
        lines += [f"    force {cell}.delayed_D = 1'b{index & 1};", f"    force {cell}.delayed_SCD = 1'b{index & 1};",
                  f"    force {cell}.delayed_CLK = 1'b0;"]
    lines.append("    #1;")
    lines += [f"    force {cell}.delayed_CLK = 1'b1;" for cell, _ in registers]
    lines.append("    #1;")
    lines += [f"    release {cell}.delayed_CLK;" for cell, _ in registers]
    lines.append("    #1;")
    for cell, _ in registers:
        lines += [f"    release {cell}.delayed_D;", f"    release {cell}.delayed_SCD;"]
    lines += ["  endtask", ""]
    return len(registers), "\n".join(lines)


def bench_text(top, work, count, strobe, netlist_text):
    defines = [f"`define TOP {top}", f"`define PERIODS {count}", f"`define STROBE {strobe}",
               f'`define PERIODS_FILE "{work}/periods.mem"', f'`define STROBES_FILE "{work}/strobes.txt"',
               f'`define MISMATCHES_FILE "{work}/mismatches.txt"']
    _, task = preset_task(netlist_text)
    bench = (ROOT / "scripts/functional_tb.sv").read_text()
    marker = "  // Read registers preset here\n"
    if marker not in bench:
        raise RunError("the bench has no place for the read registers' preset")
    return "\n".join(defines) + "\n" + bench.replace(marker, task)


def run_bench(work, netlist_text, top, records, models, strobe, timeout, sdf=None):
    """Runs the bench on the records; gives (strobes by period as {output: char}, compared, mismatched, seconds)."""
    work.mkdir(parents=True, exist_ok=True)
    (work / "periods.mem").write_text("\n".join(records) + "\n")
    for name in ("strobes.txt", "mismatches.txt"):
        (work / name).unlink(missing_ok=True)
    status, log, seconds = simulate(work, netlist_text, bench_text(top, work, len(records), strobe, netlist_text),
                                    "functional_tb", models, timeout, sdf)
    text = log.read_text() if log.exists() else ""
    result = re.search(r"^RESULT periods (\d+) compared (\d+) mismatched (\d+)", text, re.M)
    if status != 0 or not result:
        raise RunError(f"the simulation ended without a result (exit {status}, log {log})")
    lines = (work / "strobes.txt").read_text().split()
    if len(lines) != len(records) or any(len(line) != len(BENCH_OUTPUTS) for line in lines):
        raise RunError(f"the simulation wrote {len(lines)} strobes for {len(records)} periods")
    strobes = [dict(zip(BENCH_OUTPUTS, line)) for line in lines]
    return strobes, int(result.group(2)), int(result.group(3)), seconds


# Reading back

def link_octets(run, strobes):
    """Octets on the link after reset: a nibble at every strobe where link_clk has risen, low nibble first."""
    nibbles = []
    previous = "0"
    for period in range(run.reset_end, len(strobes)):
        level = strobes[period]["link_clk"]
        if level == "1" and previous == "0":
            bits = [strobes[period][f"link_data[{bit}]"] for bit in range(4)]
            if any(bit not in "01" for bit in bits):
                raise RunError(f"period {period}: link_data unknown ({''.join(reversed(bits))}) at a link_clk rise")
            nibbles.append((period, sum(int(bit) << index for index, bit in enumerate(bits))))
        previous = level
    # A last low nibble alone is the flag fill that the run's end cuts off
    return [(nibbles[index][0], nibbles[index][1] | nibbles[index + 1][1] << 4)
            for index in range(0, len(nibbles) - 1, 2)]


def decode_frames(octets):
    """Frames between flags, each as (bytes without FCS, period of its closing flag), and the octets of a frame
    that the run's end cuts off."""
    start = next((index for index, (_, octet) in enumerate(octets) if octet == model.FLAG), None)
    if start is None:
        return [], 0
    if any(octet != 0 for _, octet in octets[:start]):
        raise RunError("the link sent something other than zero octets before its first flag")
    frames = []
    current = bytearray()
    for period, octet in octets[start:]:
        if octet == model.FLAG:
            if current:
                try:
                    frame = model.decode_line(bytes([model.FLAG]) + bytes(current) + bytes([model.FLAG]))[0]
                except ValueError as error:
                    raise RunError(f"frame closed in period {period}: {error}")
                frames.append((frame, period))
            current = bytearray()
        else:
            current.append(octet)
    return frames, len(current)


def spi_reads(run, strobes):
    """Each read's 16 data bits from spi_miso at the rising edges 17 to 32."""
    values = []
    for read in run.reads:
        bits = [strobes[period]["spi_miso"] for period in read["rises"][16:]]
        values.append(int("".join(bits), 2) if all(bit in "01" for bit in bits) else None)
    return values


def model_windows(run, build, offset):
    """The model's stored windows for the samples from ADC edge offset on, with the register writes."""
    first_edge = (run.reset_end + 1) // 2 + offset
    samples = [(run.periods[2 * edge]["hg"], run.periods[2 * edge]["lg"])
               for edge in range(first_edge, len(run.periods) // 2)]
    # A write takes effect a few clk cycles after its last SPI clock, which is well inside the next few samples
    changes = []
    for address, data, rise in run.writes:
        sample = max(0, rise // 2 + 4 - first_edge)
        if address == REGISTERS["CONTROL"]:
            changes += [(sample, "trigger_enable", bool(data & 1)), (sample, "set_select", data >> 1 & 7)]
        for name, field in SETTING_FIELDS.items():
            if address == REGISTERS[name]:
                changes.append((sample, field, data))
    windows = model.run(samples, model.Settings(), run.tables, changes=changes, build=build)
    chip_address = next((data for address, data, _ in reversed(run.writes)
                         if address == REGISTERS["CHIP_ADDRESS"]), 0x03)
    return windows, chip_address


def compare_frames(run, frames, build):
    """The model's first windows as frames, as many as the link sent, at least the run's count; gives (offset of
    the first sample, windows) or raises."""
    reasons = []
    seen = [frame for frame, _ in frames]
    if len(seen) < run.frames:
        raise RunError(f"the link sent {len(seen)} frames, fewer than the run's {run.frames}")
    for offset in SAMPLE_OFFSETS:
        windows, chip_address = model_windows(run, build, offset)
        if run.windows is not None and (len(windows) != run.windows or
                                        any(window.flags.continued or window.flags.dropped for window in windows)):
            reasons.append(f"first sample at ADC edge {offset} after reset: the model stores {len(windows)} windows, "
                           f"not the run's {run.windows} each on its own")
            continue
        expected = [model.frame_octets(window, window.index, chip_address)[:-2] for window in windows]
        if seen == expected[:len(seen)]:
            return offset, windows
        reasons.append(f"first sample at ADC edge {offset} after reset: {len(expected)} model frames, "
                       f"{sum(a == b for a, b in zip(seen, expected))} equal of {len(seen)} seen")
    raise RunError("the frames differ from the model's windows: " + "; ".join(reasons[:3]))


# STIL

def stil_text(top, signals, run, expected, source):
    inputs = [name for name, direction in signals if direction == "In"]
    outputs = [name for name, direction in signals if direction == "Out"]
    data = [name for name in inputs if name not in CLOCKS]
    missing = [name for name in CLOCKS if name not in inputs]
    if missing:
        raise RunError(f"the netlist has no input {missing[0]}")
    quoted = lambda names: " + ".join(f'"{name}"' for name in names)  # noqa: E731
    strobe = expected["strobe"]
    lines = ["STIL 1.0;", f'Header {{ Title "{top} functional test"; Source "{source}"; }}', "Signals {"]
    lines += [f'  "{name}" {direction};' for name, direction in signals]
    lines += ["}", "SignalGroups {", f"  \"data_inputs\" = '{quoted(data)}';", f"  \"all_outputs\" = '{quoted(outputs)}';",
              "}", "Timing {", '  WaveformTable "functional_wft" {', f"    Period '{PERIOD_NS}ns';", "    Waveforms {",
              "      \"data_inputs\" { 01 { '0ns' D/U; } }",
              "      \"clk\" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; '30ns' D; } }",
              "      \"adc_clk\" { 01 { '10ns' D/U; } }", "      \"spi_sclk\" { 01 { '10ns' D/U; } }",
              f"      \"all_outputs\" {{ X {{ '0ns' X; }} LH {{ '0ns' X; '{strobe}ns' L/H; }} }}",
              "    }", "  }", "}",
              'PatternBurst "functional_burst" { PatList { "functional"; } }',
              'PatternExec { PatternBurst "functional_burst"; }',
              'Pattern "functional" {', '  W "functional_wft";']
    for period in range(len(run.periods)):
        for note in run.notes.get(period, []):
            lines.append(f"  Ann {{* {note} *}}")
        values = "".join(str(run.inputs(period, name)) for name in data)
        strobes = "".join(expected["values"][period][name] for name in outputs)
        lines.append(f'  V {{ "clk" = P; "adc_clk" = {run.inputs(period, "adc_clk")}; '
                     f'"spi_sclk" = {run.inputs(period, "spi_sclk")}; "data_inputs" = {values}; '
                     f'"all_outputs" = {strobes}; }}')
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--run", default=str(ROOT / "tests/cases/functional/run.txt"))
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--strobe", type=int, default=36, help="strobe time in ns, after the clock's falling edge")
    parser.add_argument("--out", required=True, help="folder of the STIL file and its report")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    work = out / "work"
    label = f"functional test of {args.top}"
    report = []
    try:
        if not 30 < args.strobe < PERIOD_NS:
            raise RunError(f"strobe {args.strobe} ns is not between the clock's falling edge and the period's end")
        if args.top not in BUILDS:
            raise RunError(f"no build named {args.top}")
        build = BUILDS[args.top]
        signals = netlist_signals(args.netlist, args.top)
        run = Run(args.run)
        records = bench_records(run)
        strobes, _, _, seconds = run_bench(work, Path(args.netlist).read_text(), args.top, records, args.models,
                                           args.strobe, args.timeout)

        # Unknown strobes, during reset and after it
        unknown_reset = sum(value not in "01" for period in range(run.reset_end) for value in strobes[period].values())
        unknown_after = [(period, name) for period in range(run.reset_end, len(strobes))
                         for name, value in strobes[period].items() if value not in "01"]

        octets = link_octets(run, strobes)
        frames, cut = decode_frames(octets)
        offset, windows = compare_frames(run, frames, build)
        values = spi_reads(run, strobes)
        wrong = [(read, value) for read, value in zip(run.reads, values)
                 if read["expected"] is not None and value != read["expected"]]
        pause = [period for period in range(run.reset_end, len(run.periods)) if not run.periods[period]["link_ready"]]
    except (RunError, CheckError) as error:
        print(f"{label}: cannot run: {error}: FAIL")
        return 1

    failed = bool(unknown_after) or bool(wrong)
    expected = {"strobe": args.strobe,
                "values": [{name: {"0": "L", "1": "H"}.get(value, "X") for name, value in period.items()}
                           for period in strobes]}
    # A failed run's file goes aside, so that a good file from an earlier run stays in place
    out.mkdir(parents=True, exist_ok=True)
    stil_path = out / f"{args.top}_functional{'_failed' if failed else ''}.stil"
    text = stil_text(args.top, signals, run, expected, Path(args.netlist).name)
    stil_path.write_text(text)
    digest = hashlib.sha256(text.encode()).hexdigest()

    strobed = sum(1 for period in expected["values"] for value in period.values() if value != "X")
    sent = windows[:len(frames)]
    hits = sum(len(window.hits) for window in sent)
    report += [f"Functional test of {args.top}, netlist {args.netlist}, run {args.run}",
               f"Periods: {len(run.periods)} of {PERIOD_NS} ns, {len(run.periods) * PERIOD_NS / 1e6:.3f} ms at 25 MHz",
               f"SPI: {run.spi_clocks} clocks, {len(run.writes)} writes, {len(run.reads)} reads",
               f"Reset: rst_n low in periods 0 to {run.reset_end - 1}; first sample at ADC edge {offset} after "
               f"rst_n rises",
               f"Windows: {len(windows)} stored in slots 0 to {windows[-1].slot}; frames decoded {len(frames)}, equal "
               f"to the model's first windows (slots {', '.join(str(window.slot) for window in sent)}, sets "
               f"{', '.join(str(window.kernel_set) for window in sent)}, {hits} hits, last frame closed in period "
               f"{frames[-1][1]}){f', then {cut} octets of a frame that the run ends in' if cut else ''}",
               f"Link paused (link_ready low) in periods {pause[0]} to {pause[-1]}" if pause else "Link never paused",
               f"Reads: {len(values)}, {len(wrong)} differ from what was written or expected",
               f"Strobes: {strobed} L or H, {len(expected['values']) * len(BENCH_OUTPUTS) - strobed} X "
               f"({unknown_reset} in reset, {len(unknown_after)} after it)" +
               ("; every output register is cleared asynchronously by rst_n, so even the strobes in reset are "
                "known" if not unknown_reset and not unknown_after else ""),
               f"Strobe time {args.strobe} ns; simulation {seconds:.0f} s",
               f"STIL {stil_path.name}: {len(text.encode())} bytes, sha256 {digest}"]
    for read, value in zip(run.reads, values):
        if "[" not in read["label"]:
            report.append(f"  read {read['label']}: {'unknown' if value is None else f'0x{value:04x}'}")
    for read, value in wrong[:10]:
        report.append(f"  read {read['label']}: expected 0x{read['expected']:04x}, got "
                      f"{'unknown' if value is None else f'0x{value:04x}'}")
    for period, name in unknown_after[:10]:
        report.append(f"  unknown strobe after reset: period {period} {name}")
    verdict = f"{label}: {'FAIL' if failed else 'pass'}"
    report.append(verdict)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
