#!/usr/bin/env python3
"""Setup slack by unit: worst slack, total negative slack and failing endpoints, and the worst paths with their clock parts."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_files import ReadError, def_sections, read_components

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "fast_1p32V_m55C"),
}

# SRAM read paths go by the macro that starts them
SRAM_READS = [
    ("waveform bank 0 read", "u_core.u_waveform_store.u_bank0.u_sram/*"),
    ("waveform bank 1 read", "u_core.u_waveform_store.u_bank1.u_sram/*"),
    ("waveform bank 2 read", "u_core.u_waveform_store.u_bank2.u_sram/*"),
    ("waveform bank 3 read", "u_core.u_waveform_store.u_bank3.u_sram/*"),
    ("kernel library read", "u_core.u_kernel_library.u_sram.u_sram/*"),
    ("reciprocal table read", "u_core.u_reciprocal_table.u_sram.u_sram/*"),
    ("coefficient store read", "u_core.u_coefficient_store.u_sram.u_sram/*"),
    ("output buffer read", "u_core.u_output_buffer.u_sram.u_sram/*"),
]

# Every other path goes by its endpoint, first match wins
ENDPOINTS = [
    ("memory test pins", ["*.u_sram/A_BIST_*"]),
    ("SRAM inputs", ["*.u_sram/A_*"]),
    ("memory test sequencer", ["u_core.u_memory_bist.*"]),
    ("memory test collars", ["*.u_collar.*"]),
    ("clock-gating checks", ["*/GATE"]),
    ("link outputs", ["link_data*"]),
    ("other outputs", ["busy", "spi_miso", "link_clk"]),
    ("solver control", ["u_core.u_solver.u_control.*"]),
    ("residual ring", ["u_core.u_solver.u_ring.*"]),
    ("lanes", ["u_core.u_solver.gen_lane*"]),
    ("adder tree", ["u_core.u_solver.u_adder_tree.*"]),
    ("projection", ["u_core.u_solver.u_projection.*"]),
    ("solver kernel and rest", ["u_core.u_solver.*"]),
    ("window queue", ["u_core.u_front_end.u_trigger.u_window_queue.*"]),
    ("front end", ["u_core.u_front_end.*"]),
    ("waveform store", ["u_core.u_waveform_store.*"]),
    ("output buffer and hit writer", ["u_core.u_output_buffer.*", "u_core.u_hit_writer.*"]),
    ("tables", ["u_core.u_kernel_library.*", "u_core.u_reciprocal_table.*", "u_core.u_coefficient_store.*"]),
    ("link framer", ["u_core.u_link_framer.*"]),
    ("register file and SPI", ["u_core.u_register_file.*", "u_core.u_spi_slave.*"]),
    ("ADC capture", ["u_core.u_adc_capture.*"]),
    ("other", ["*"]),
]


class BreakdownError(Exception):
    pass


def group_of(start, end):
    if start != "none" and not start.startswith("u_core") and "/" not in start:
        if end.endswith("/D") and "sync" in end:
            return "asynchronous inputs and crossings"
    for name, pattern in SRAM_READS:
        if fnmatch.fnmatchcase(start, pattern) and "/A_DOUT" in start:
            return name
    for name, patterns in ENDPOINTS:
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in patterns):
            return name
    raise BreakdownError(f"no group for endpoint {end}")


def layout_srams(path):
    """The SRAM masters that the layout instantiates, whose views the session reads."""
    try:
        text, units = def_sections(path)
        masters = {master for master, _, _ in read_components(text, units).values()}
    except ReadError as error:
        raise BreakdownError(str(error))
    srams = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
    if not srams:
        raise BreakdownError(f"no SRAM in {path}")
    return srams


def run_session(args):
    platform, kit = Path(args.platform_dir), Path(args.kit_dir)
    cells, pads, srams = CORNERS[args.corner]
    macros = layout_srams(args.layout)
    libs = [platform / "lib" / cells, kit / "sg13g2_io/lib" / pads]
    libs += [kit / "sg13g2_sram/lib" / f"{macro}_{srams}.lib" for macro in macros]
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
            platform / "lef/bondpad_70x70.lef"] + [kit / "sg13g2_sram/lef" / f"{macro}.lef" for macro in macros]
    inputs = libs + lefs + [Path(args.sdc), Path(args.layout)] + ([Path(args.spef)] if args.spef else [])
    for path in inputs:
        if not path.exists():
            raise BreakdownError(f"missing {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table, full, log = work / "paths.tsv", work / "worst_paths.rpt", work / "timing.log"
    for path in (table, full):
        if path.exists():
            path.unlink()
    environment = dict(os.environ, LEF_FILES=" ".join(map(str, lefs)), LIB_FILES=" ".join(map(str, libs)),
                       DEF_FILE=args.layout, SDC_FILE=args.sdc, SET_RC=str(platform / "setRC.tcl"),
                       PARASITICS="spef" if args.spef else "estimate", SPEF_FILE=args.spef or "",
                       OUT_FILE=str(table), FULL_FILE=str(full), FULL_PATHS=str(args.paths),
                       SLACK_BOUND=str(args.bound), CLOCK_TREE_BUILT="0" if args.ideal_clocks else "1")
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads), str(Path(__file__).parent / "timing_paths.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise BreakdownError(f"timing session ran over {args.timeout} s (log {log})")
    if result.returncode != 0 or not table.exists():
        raise BreakdownError(f"timing session failed with exit {result.returncode} (log {log})")
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if re.search(r"\bERROR\b|^Error", line)]
    if errors:
        raise BreakdownError(f"timing session reported {len(errors)} errors, first '{errors[0]}' (log {log})")
    return table, full


def read_paths(table):
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["slack", "startpoint", "endpoint"]:
        raise BreakdownError(f"{table}: no header")
    paths = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            if len(words) != 3:
                raise ValueError
            paths.append((float(words[0]), words[1], words[2]))
        except ValueError:
            raise BreakdownError(f"{table}:{number}: unread line '{line}'")
    return paths


def clock_parts(report):
    """Launch and capture clock arrival, pessimism credit and the macro's clock-to-output delay of each full path."""
    rows = []
    for block in re.split(r"\n(?=Startpoint: )", report.strip()):
        if not block.startswith("Startpoint"):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \(", block, re.M)
        period = re.search(r"^.*\s([\d.]+)\s+clock \S+ \((rise|fall) edge\)", block.split("data arrival time")[1], re.M)
        clock_pins = re.findall(r"^.*?(-?[\d.]+)\s+[\^v] \S+/(CLK|A_CLK|A_BIST_CLK|GCLK) \((\S+)\)", block, re.M)
        pessimism = re.search(r"^\s+(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", block, re.M)
        macro = re.search(r"^.*?\s(-?[\d.]+)\s+[\d.]+ [\^v] \S+/A_DOUT\[\d+\] \(RM_", block, re.M)
        stages = len(re.findall(r"^\s*\d+\s.*[\^v] \S+/[A-Z]\w* \(sg13g2_(?!buf_16|IOPad)", block.split("data arrival time")[0], re.M))
        if not slack or not (period or re.search(r"max_delay$", block, re.M)):
            raise BreakdownError(f"unread path report for {end}")
        # A path bounded by a maximum delay alone has no capture clock
        launch, capture = 0.0, 0.0
        arrivals = [float(value) for value, _, _ in clock_pins]
        if "clock network delay (ideal)" in block:
            pass
        elif period:
            start_clocked = not re.search(r"^Startpoint: \S+ \(input port", block, re.M)
            launch = arrivals[0] if start_clocked and arrivals else 0.0
            capture = arrivals[-1] - float(period.group(1)) if arrivals else 0.0
        elif arrivals:
            launch = arrivals[0]
        rows.append({"start": start, "end": end, "slack": float(slack.group(1)), "launch": launch, "capture": capture,
                     "pessimism": float(pessimism.group(1)) if pessimism else 0.0,
                     "macro": float(macro.group(1)) if macro else None, "stages": stages})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="parasitics of the routed layout; placement estimates without")
    parser.add_argument("--corner", default="slow", choices=sorted(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--bound", type=float, default=1.0, help="endpoints up to this much above the worst slack are listed")
    parser.add_argument("--paths", type=int, default=10, help="worst paths in full")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--ideal-clocks", action="store_true", help="a layout before the clock tree")
    parser.add_argument("--table", help="an existing endpoint table, in place of a timing session")
    args = parser.parse_args()

    try:
        if args.table:
            table, full = Path(args.table), None
        else:
            table, full = run_session(args)
        paths = read_paths(table)
        if not paths:
            raise BreakdownError(f"{table}: no endpoint within {args.bound} ns of the worst slack")
        groups = {}
        for slack, start, end in paths:
            group = groups.setdefault(group_of(start, end), {"worst": slack, "tns": 0.0, "failing": 0, "near": 0, "path": (start, end)})
            if slack < group["worst"]:
                group["worst"], group["path"] = slack, (start, end)
            if slack < 0:
                group["tns"] += slack
                group["failing"] += 1
            elif slack < 0.5:
                group["near"] += 1
        clocks = "ideal clocks" if args.ideal_clocks else "propagated clocks"
        print(f"# {args.layout} at {args.corner}, {'extracted' if args.spef else 'placement estimate'}, {clocks}, {args.sdc}")
        print(f"{'group':32s} {'worst_ns':>9s} {'tns_ns':>9s} {'failing':>7s} {'0to0.5':>7s}  worst endpoint")
        for name, group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
            print(f"{name:32s} {group['worst']:9.3f} {group['tns']:9.2f} {group['failing']:7d} {group['near']:7d}  {group['path'][1]}")
        failing = [path for path in paths if path[0] < 0]
        print(f"{'all':32s} {min(path[0] for path in paths):9.3f} {sum(path[0] for path in failing):9.2f} {len(failing):7d}")
        if full:
            print()
            # The late clock path carries a derate of 1.05 and the early one 0.95. What
            # remains after the pessimism credit falls on the divergent part.
            print(f"{'slack':>7s} {'launch':>7s} {'capture':>7s} {'crpr':>6s} {'derate':>6s} {'macro':>6s} {'stages':>6s}"
                  "  startpoint -> endpoint")
            for row in clock_parts(full.read_text()):
                macro = f"{row['macro']:6.3f}" if row["macro"] is not None else f"{'-':>6s}"
                derate = row["launch"] * 0.05 / 1.05 + row["capture"] * 0.05 / 0.95 - row["pessimism"]
                print(f"{row['slack']:7.3f} {row['launch']:7.3f} {row['capture']:7.3f} {row['pessimism']:6.3f} {derate:6.3f} "
                      f"{macro} {row['stages']:6d}  {row['start']} -> {row['end']}")
    except BreakdownError as error:
        print(f"timing breakdown: cannot run: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
