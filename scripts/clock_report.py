#!/usr/bin/env python3
"""Clock insertion delay and skew by sink group at the slow and fast corners, and the clock report."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "cells": "sg13g2_stdcell_slow_1p08V_125C.lib",
             "pads": "sg13g2_io_slow_1p08V_3p0V_125C.lib", "srams": "slow_1p08V_125C"},
    "fast": {"signoff": "fast_1p32V_m40C", "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib",
             "pads": "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "srams": "fast_1p32V_m55C"},
}

# Flip-flops of the core clock by unit, first match wins
GROUPS = [
    ("ADC capture", ["u_core.u_adc_capture.*"]),
    ("front end", ["u_core.u_front_end.*", "u_core.*u_baseline.*", "u_core.*u_stitcher.*", "u_core.*u_trigger.*"]),
    ("solver ring and lanes", ["u_core.u_solver.u_ring.*", "u_core.u_solver.*u_lane*"]),
    ("rest of solver", ["u_core.u_solver.*"]),
    ("east edge", ["u_core.u_hit_writer.*", "u_core.u_link_framer.*", "u_core.u_spi_slave.*",
                   "u_core.u_register_file.*", "u_core.u_output_buffer.u_sram.u_port.*"]),
    ("other units", ["*"]),
]


class ReportError(Exception):
    pass


def routed(path):
    """Whether the DEF's signal nets carry wires."""
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and re.search(r"\+ (ROUTED|FIXED) ", line):
                return True
    return False


def run_corner(corner, args, parasitics, spef):
    settings = CORNERS[corner]
    platform, kit = Path(args.platform_dir), Path(args.kit_dir)
    libs = [platform / "lib" / settings["cells"], kit / "sg13g2_io/lib" / settings["pads"]]
    libs += [kit / "sg13g2_sram/lib" / f"{macro}_{settings['srams']}.lib" for macro in SRAMS]
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
            platform / "lef/bondpad_70x70.lef"] + [kit / "sg13g2_sram/lef" / f"{macro}.lef" for macro in SRAMS]
    for path in libs + lefs:
        if not path.exists():
            raise ReportError(f"{corner}: missing {path}")
    work = Path(args.work)
    out = work / f"{corner}.tsv"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, LEF_FILES=" ".join(map(str, lefs)), LIB_FILES=" ".join(map(str, libs)),
                       DEF_FILE=args.layout, SDC_FILE=args.sdc, SET_RC=str(platform / "setRC.tcl"),
                       EXT_RULES=str(platform / "rcx_patterns.rules"), PARASITICS=parasitics,
                       SPEF_FILE=str(spef or ""), OUT_FILE=str(out))
    log = work / f"{corner}.log"
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads), str(Path(__file__).parent / "clock_sinks.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ReportError(f"{corner}: timing session ran over {args.timeout} s (log {log})")
    if result.returncode != 0 or not out.exists():
        raise ReportError(f"{corner}: timing session failed with exit {result.returncode} (log {log})")
    return read_sinks(out)


def read_sinks(path):
    """Sinks with their arrivals counted from the edge that clocks them.

    A clock path through an odd number of inverters clocks the register on the
    source's falling edge, so its rising arrival at the pin comes after its falling
    one, and the falling edge's time (half a period) is taken off."""
    sinks = []
    lines = path.read_text().splitlines()
    header = ["clock", "pin", "kind", "late_rise", "late_fall", "early_rise", "early_fall", "half_period", "slew"]
    if not lines or lines[0].split("\t") != header:
        raise ReportError(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            clock, pin, kind = words[:3]
            late_rise, late_fall, early_rise, early_fall, half, slew = (float(value) for value in words[3:9])
        except ValueError:
            raise ReportError(f"{path}:{number}: unread line '{line}'")
        if not all(abs(value) < 1e6 for value in (late_rise, late_fall, early_rise, early_fall)):
            raise ReportError(f"{path}:{number}: no arrival at {pin}")
        inverted = late_rise > late_fall
        offset = half if inverted else 0.0
        sinks.append({"clock": clock, "pin": pin, "kind": kind, "late": late_rise - offset, "early": early_rise - offset,
                      "slew": slew, "inverted": inverted, "instance": pin.rsplit("/", 1)[0]})
    return sinks


def group_of(instance):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
            return name
    return None


def summarize(sinks, clock):
    rows = []

    def row(label, members):
        if members:
            late = [sink["late"] for sink in members]
            early = [sink["early"] for sink in members]
            rows.append((label, len(members), min(late), max(late), max(late) - min(late), max(late) - min(early),
                         max(sink["slew"] for sink in members)))
        else:
            rows.append((label, 0, None, None, None, None, None))

    flops = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == "flop"]
    for name, _ in GROUPS:
        row(f"{name}", [sink for sink in flops if group_of(sink["instance"]) == name])
    row("SRAM clock pins", [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == "sram"])
    row(f"all of {clock}", [sink for sink in sinks if sink["clock"] == clock])
    for other in sorted({sink["clock"] for sink in sinks} - {clock, "none", "several"}):
        row(f"{other} domain", [sink for sink in sinks if sink["clock"] == other])
    return rows


def table(rows):
    lines = [f"{'Sinks':<24}{'count':>7}{'min ns':>9}{'max ns':>9}{'skew ns':>9}{'OCV skew':>10}{'slew ns':>9}"]
    for label, count, low, high, skew, ocv, slew in rows:
        if count:
            lines.append(f"{label:<24}{count:>7}{low:>9.3f}{high:>9.3f}{skew:>9.3f}{ocv:>10.3f}{slew:>9.3f}")
        else:
            lines.append(f"{label:<24}{count:>7}{'-':>9}{'-':>9}{'-':>9}{'-':>10}{'-':>9}")
    return lines


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Sinks", "Count", "Least (ns)", "Most (ns)", "Skew (ns)", "With OCV (ns)", "Worst slew (ns)"]
    lines.append("   * - " + header[0])
    lines += [f"     - {word}" for word in header[1:]]
    for label, count, low, high, skew, ocv, slew in rows:
        values = [str(count)] + ([f"{value:.3f}" for value in (low, high, skew, ocv, slew)] if count else ["-"] * 5)
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in values]
    return lines


def write_doc(path, args, parasitics_text, results, verdicts):
    lines = [
        ".. Generated by scripts/clock_report.py (make check-clock) from the layout and the functional",
        "   constraints. Run it again after a layout change; do not edit this file.",
        "",
        "Clock report",
        "============",
        "",
        f"The core clock ``clk`` enters at its pad in the northeast corner and reaches every core",
        f"flip-flop and the clock pins of all eight SRAMs. The figures below are clock arrival times",
        f"from the ``clk`` pad, with the pad's own delay, at the rising edge. They were measured on",
        f"``{args.layout}`` with ``{args.sdc}`` and propagated clocks, {parasitics_text}.",
        "",
        f"The targets are an insertion delay of at most {args.insertion:g} ns and a skew of at most",
        f"{args.skew:g} ns across all flip-flops and SRAM clock pins of ``clk``. Skew is the spread of the",
        "late arrivals, which carry the constraints' 5% derate. The column with OCV gives the latest",
        "late arrival less the earliest early one, for comparison. In mission mode the clock",
        "multiplexers pass ``adc_clk`` and ``spi_sclk``, so those domains are listed with their own",
        "pads as the source and are not held to the targets.",
        "",
    ]
    for corner, rows in results.items():
        title = f"{corner.capitalize()} corner ({CORNERS[corner]['signoff']})"
        lines += [title, "-" * len(title), ""] + rst_table(rows) + ["", verdicts[corner], ""]
    Path(path).write_text("\n".join(lines))


def time_corners(args):
    """Both corners timed side by side, with the best parasitics at hand."""
    spefs = {corner: Path(args.signoff_dir) / "parasitics" / f"{CORNERS[corner]['signoff']}.spef" for corner in CORNERS}
    layout_time = Path(args.layout).stat().st_mtime
    if all(path.exists() and path.stat().st_mtime >= layout_time for path in spefs.values()):
        parasitics = "spef"
        text = f"parasitics from the sign-off run's extraction ({Path(args.signoff_dir) / 'parasitics'})"
    elif routed(args.layout):
        parasitics, spefs = "extract", {corner: None for corner in CORNERS}
        text = ("parasitics extracted here with the flow's rules at nominal RC, because the sign-off run "
                "has no SPEF newer than this layout")
    else:
        parasitics, spefs = "estimate", {corner: None for corner in CORNERS}
        text = ("wire parasitics estimated from placement with the flow's layer RC, because the layout "
                "is not routed")
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(run_corner, corner, args, parasitics, spefs[corner]) for corner in CORNERS}
        sinks = {corner: job.result() for corner, job in jobs.items()}
    return text, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off run's folder, for its parasitics")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--doc", help="clock report to write")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--insertion", type=float, default=3.5)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--sinks", help="judge the sink tables in this folder (slow.tsv, fast.tsv) without a timing run")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        if args.sinks:
            text = f"sink tables read from {args.sinks}"
            sinks = {corner: read_sinks(Path(args.sinks) / f"{corner}.tsv") for corner in CORNERS}
        elif not Path(args.layout).exists():
            raise ReportError(f"no layout {args.layout}")
        else:
            text, sinks = time_corners(args)
    except (ReportError, OSError) as error:
        print(f"clock report: cannot run: {error}")
        return 1

    print(f"Layout {args.layout}, constraints {args.sdc}, propagated clocks, {text}.")
    print("Arrival at the rising edge from each clock's pad; skew over late arrivals, OCV skew is latest late less earliest early.")
    failed = False
    results, verdicts = {}, {}
    for corner in CORNERS:
        found = sinks[corner]
        unclocked = [sink for sink in found if sink["clock"] in ("none", "several")]
        core = [sink for sink in found if sink["clock"] == args.clock]
        srams = [sink for sink in core if sink["kind"] == "sram"]
        rows = summarize(found, args.clock)
        results[corner] = rows
        print(f"\n{corner} corner ({CORNERS[corner]['signoff']})")
        print("\n".join(table(rows)))
        if not core or len(srams) != 8 or unclocked:
            failed = True
            verdict = (f"The {corner} corner cannot be judged: {len(core)} sinks of {args.clock}, {len(srams)} of 8 "
                       f"SRAM clock pins, {len(unclocked)} sinks with no clock or several.")
        else:
            late = [sink["late"] for sink in core]
            insertion, skew = max(late), max(late) - min(late)
            miss = insertion > args.insertion or skew > args.skew
            failed |= miss
            verdict = (f"At the {corner} corner the insertion delay is {insertion:.3f} ns (target {args.insertion:g}) and "
                       f"the skew {skew:.3f} ns (target {args.skew:g}), so the targets are "
                       f"{'missed' if miss else 'met'}.")
        verdicts[corner] = verdict
        print(verdict)
    if args.doc:
        write_doc(args.doc, args, text, results, verdicts)
        print(f"\nwrote {args.doc}")
    print(f"clock report: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
