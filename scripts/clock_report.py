#!/usr/bin/env python3
"""Clock insertion delay and skew by sink group, in the functional and scan shift modes at the slow and fast corners.

The 32-window chip serves two speed grades with one clock tree. Its functional
mode is judged with the 160 MHz grade's constraints, then measured again with
the 120 MHz grade's, and the report gives every figure that differs between
them. A layout of one grade alone is judged with that grade's constraints."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import ReadError, def_sections, read_components

CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "cells": "sg13g2_stdcell_slow_1p08V_125C.lib",
             "pads": "sg13g2_io_slow_1p08V_3p0V_125C.lib", "srams": "slow_1p08V_125C"},
    "fast": {"signoff": "fast_1p32V_m40C", "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib",
             "pads": "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "srams": "fast_1p32V_m55C"},
}
MODES = {"func": "functional mode", "shift": "scan shift mode"}
# The functional mode with the 120 MHz grade's constraints, compared with the above
GRADE_MODE = "func_120"
COLUMNS = [("count", "count", "d"), ("falling", "falling-edge sinks", "d"), ("least", "least arrival", ".3f"),
           ("most", "most arrival", ".3f"), ("skew", "skew", ".3f"), ("ocv", "skew with OCV", ".3f"),
           ("slew", "worst slew", ".3f")]

# Flip-flops of the core clock by unit, first match wins
GROUPS = [
    ("ADC capture", ["u_core.u_adc_capture.*"]),
    ("front end", ["u_core.u_front_end.*", "u_core.*u_baseline.*", "u_core.*u_stitcher.*", "u_core.*u_trigger.*"]),
    ("solver ring and lanes", ["u_core.u_solver.u_ring.*", "u_core.u_solver.*u_lane*"]),
    ("rest of solver", ["u_core.u_solver.*"]),
    ("east edge", ["u_core.u_hit_writer.*", "u_core.u_link_framer.*", "u_core.u_spi_slave.*",
                   "u_core.u_register_file.*", "u_core.u_output_buffer.u_sram.u_port.*"]),
    ("memory units", ["u_core.u_waveform_store.*", "u_core.u_kernel_library.*", "u_core.u_coefficient_store.*",
                      "u_core.u_reciprocal_table.*", "u_core.u_output_buffer.*"]),
    ("other units", ["*"]),
]

HEADER = ["clock", "pin", "kind", "late_rise", "late_fall", "early_rise", "early_fall", "rise_edge", "fall_edge", "slew"]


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


def run_session(mode, corner, args, parasitics, spef):
    settings = CORNERS[corner]
    platform, kit = Path(args.platform_dir), Path(args.kit_dir)
    libs = [platform / "lib" / settings["cells"], kit / "sg13g2_io/lib" / settings["pads"]]
    libs += [kit / "sg13g2_sram/lib" / f"{macro}_{settings['srams']}.lib" for macro in args.srams]
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
            platform / "lef/bondpad_70x70.lef"] + [kit / "sg13g2_sram/lef" / f"{macro}.lef" for macro in args.srams]
    sdc = {"func": args.func_sdc, GRADE_MODE: args.func_120_sdc, "shift": args.shift_sdc}[mode]
    for path in libs + lefs + [Path(sdc)]:
        if not path.exists():
            raise ReportError(f"missing {path}")
    work = Path(args.work)
    out = work / f"{mode}_{corner}.tsv"
    if out.exists():
        out.unlink()
    environment = dict(os.environ, LEF_FILES=" ".join(map(str, lefs)), LIB_FILES=" ".join(map(str, libs)),
                       DEF_FILE=args.layout, SDC_FILE=sdc, SET_RC=str(platform / "setRC.tcl"),
                       EXT_RULES=str(platform / "rcx_patterns.rules"), PARASITICS=parasitics,
                       SPEF_FILE=str(spef or ""), OUT_FILE=str(out))
    log = work / f"{mode}_{corner}.log"
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads), str(Path(__file__).parent / "clock_sinks.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ReportError(f"timing session ran over {args.timeout} s (log {log})")
    if result.returncode != 0 or not out.exists():
        raise ReportError(f"timing session failed with exit {result.returncode} (log {log})")
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if re.search(r"\bERROR\b|\[WARNING (STA|ORD|PAR|RCX)-", line)]
    if errors:
        raise ReportError(f"timing session reported {len(errors)} errors or warnings, first '{errors[0]}' (log {log})")
    return read_sinks(out)


def read_sinks(path):
    """Sinks with their arrivals counted from the edge that clocks them.

    A clock path through an odd number of inverters clocks the register on the
    source's falling edge. Its rising arrival at the pin then comes from that
    edge and lies about half a period after its falling arrival, so the falling
    edge's time is taken off. Every other sink has the rising edge's time taken
    off, which is zero for the project's clocks."""
    if not path.exists():
        raise ReportError(f"no sink table {path}")
    sinks, seen = [], set()
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ReportError(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            if len(words) != len(HEADER):
                raise ValueError
            clock, pin, kind = words[:3]
            late_rise, late_fall, early_rise, early_fall, rise_edge, fall_edge, slew = (float(value) for value in words[3:])
        except ValueError:
            raise ReportError(f"{path}:{number}: unread line '{line}'")
        if kind not in ("flop", "sram"):
            raise ReportError(f"{path}:{number}: unknown sink kind '{kind}'")
        if pin in seen:
            raise ReportError(f"{path}:{number}: {pin} listed twice")
        seen.add(pin)
        if not all(math.isfinite(value) and abs(value) < 1e6 for value in (late_rise, late_fall, early_rise, early_fall)):
            raise ReportError(f"{path}:{number}: no arrival at {pin}")
        inverted = late_rise > late_fall
        if inverted != (early_rise > early_fall):
            raise ReportError(f"{path}:{number}: {pin} has its late and early arrivals from different edges")
        edge = fall_edge if inverted else rise_edge
        sinks.append({"clock": clock, "pin": pin, "kind": kind, "late": late_rise - edge, "early": early_rise - edge,
                      "slew": slew, "inverted": inverted, "instance": pin.rsplit("/", 1)[0]})
    return sinks


def group_of(instance):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
            return name
    return None


def make_row(label, members, targets=()):
    """A table row. Rows with targets are domain rows and are judged."""
    row = {"label": label, "count": len(members), "targets": targets, "misses": []}
    if members:
        late = [sink["late"] for sink in members]
        row.update(falling=sum(sink["inverted"] for sink in members), least=min(late), most=max(late),
                   skew=max(late) - min(late), ocv=max(late) - min(sink["early"] for sink in members),
                   slew=max(sink["slew"] for sink in members),
                   earliest=min(members, key=lambda sink: sink["late"]),
                   latest=max(members, key=lambda sink: sink["late"]))
    return row


def summarize(mode, sinks, home, args):
    """Rows of one mode and corner. home maps each pin to its clock in the functional mode."""
    rows = []
    core = [sink for sink in sinks if sink["clock"] == args.clock]
    core_flops = [sink for sink in core if sink["kind"] == "flop" and home.get(sink["pin"]) == args.clock]
    for name, _ in GROUPS:
        rows.append(make_row(name, [sink for sink in core_flops if group_of(sink["instance"]) == name]))
    if mode == "shift":
        for domain in args.domains:
            rows.append(make_row(f"{domain} flops on {args.clock}",
                                 [sink for sink in core if home.get(sink["pin"]) == domain]))
    rows.append(make_row("SRAM clock pins", [sink for sink in core if sink["kind"] == "sram"]))
    rows.append(make_row(f"all of {args.clock}", core, ("insertion", "skew")))
    if mode == "func":
        others = sorted({sink["clock"] for sink in sinks} - {args.clock, "none", "several"} | set(args.domains))
        for domain in others:
            rows.append(make_row(f"{domain} domain", [sink for sink in sinks if sink["clock"] == domain], ("skew",)))
    return rows


def judge(mode, sinks, func_sinks, args):
    """Rows and the reasons that the section fails, if any."""
    home = {sink["pin"]: sink["clock"] for sink in func_sinks}
    rows = summarize(mode, sinks, home, args)
    problems = []
    core = [sink for sink in sinks if sink["clock"] == args.clock]
    srams = [sink for sink in core if sink["kind"] == "sram"]
    unclocked = [sink for sink in sinks if sink["clock"] in ("none", "several")]
    # each SRAM has two clock pins on the one net, A_CLK and A_BIST_CLK
    if len(srams) != 2 * args.sram_count:
        problems.append(f"{len(srams)} of {2 * args.sram_count} SRAM clock pins on {args.clock}")
    if unclocked:
        problems.append(f"{len(unclocked)} sinks with no clock or several, such as {unclocked[0]['pin']}")
    if mode == "shift":
        strays = [sink for sink in sinks if sink["clock"] not in (args.clock, "none", "several")]
        if strays:
            problems.append(f"{len(strays)} sinks on a clock other than {args.clock}, such as {strays[0]['pin']}")
        pins, func_pins = {sink["pin"] for sink in sinks}, set(home)
        if pins != func_pins:
            problems.append(f"{len(pins - func_pins)} sinks not in the functional mode and {len(func_pins - pins)} "
                            "of it missing")
    for row in rows:
        if not row["targets"]:
            continue
        if not row["count"]:
            problems.append(f"no sinks in {row['label']}")
            continue
        if "insertion" in row["targets"] and row["most"] > args.insertion:
            row["misses"].append(f"insertion delay {row['most']:.3f} ns over {args.insertion:g} ns")
        if "skew" in row["targets"] and row["skew"] > args.skew:
            row["misses"].append(f"skew {row['skew']:.3f} ns over {args.skew:g} ns")
    return rows, problems


def sink_text(sink):
    edge = ", falling edge" if sink["inverted"] else ""
    return f"``{sink['instance']}`` at {sink['late']:.3f} ns{edge}"


def result_of(row):
    if not row["targets"]:
        return ""
    if not row["count"]:
        return "no sinks"
    return "missed" if row["misses"] else "met"


def table(rows):
    lines = [f"{'Sinks':<26}{'count':>7}{'fall':>6}{'min ns':>9}{'max ns':>9}{'skew ns':>9}{'OCV skew':>10}"
             f"{'slew ns':>9}  result"]
    for row in rows:
        if row["count"]:
            lines.append(f"{row['label']:<26}{row['count']:>7}{row['falling']:>6}{row['least']:>9.3f}{row['most']:>9.3f}"
                         f"{row['skew']:>9.3f}{row['ocv']:>10.3f}{row['slew']:>9.3f}  {result_of(row)}")
        else:
            lines.append(f"{row['label']:<26}{0:>7}{'-':>6}{'-':>9}{'-':>9}{'-':>9}{'-':>10}{'-':>9}  {result_of(row)}")
    return lines


def rst_table(rows):
    header = ["Sinks", "Count", "Falling edge", "Least (ns)", "Most (ns)", "Skew (ns)", "With OCV (ns)",
              "Worst slew (ns)", "Result"]
    cells = []
    for row in rows:
        if row["count"]:
            values = [str(row["count"]), str(row["falling"])]
            values += [f"{row[key]:.3f}" for key in ("least", "most", "skew", "ocv", "slew")]
        else:
            values = ["0"] + ["-"] * 6
        cells.append([row["label"]] + values + [result_of(row) or "-"])
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(words):
        return "  ".join(word.ljust(width) if column in (0, len(words) - 1) else word.rjust(width)
                         for column, (word, width) in enumerate(zip(words, widths))).rstrip()

    return [rule, line(header), rule] + [line(words) for words in cells] + [rule]


def count_word(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]
    return words[number] if 0 <= number < len(words) else str(number)


def layout_srams(args):
    """The number of SRAMs in the layout, all of whose masters must be in the list given."""
    text, units = def_sections(args.layout)
    masters = [master for master, _, _ in read_components(text, units).values() if master.startswith("RM_IHPSG13_")]
    unlisted = sorted(set(masters) - set(args.srams))
    if unlisted:
        raise ReportError(f"the layout holds {', '.join(unlisted)}, which --srams does not list")
    if not masters:
        raise ReportError(f"no SRAM in {args.layout}")
    return len(masters)


def fill(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def title_of(mode, corner):
    return f"{MODES[mode].capitalize()}, {corner} corner ({CORNERS[corner]['signoff']})"


def verdict_of(mode, corner, rows, problems):
    if problems:
        return f"The {MODES[mode]} at the {corner} corner cannot be judged: {'; '.join(problems)}."
    judged = [row for row in rows if row["targets"]]
    missed = [row for row in judged if row["misses"]]
    if not missed:
        return f"Every domain meets its targets in the {MODES[mode]} at the {corner} corner."
    parts = [f"{row['label']} misses with {' and '.join(row['misses'])} (earliest {sink_text(row['earliest'])}, "
             f"latest {sink_text(row['latest'])})" for row in missed]
    return f"In the {MODES[mode]} at the {corner} corner, " + "; ".join(parts) + "."


def compare_grades(rows, grade_rows):
    """Each figure of the functional rows that the 120 MHz grade's constraints change, as text."""
    if [row["label"] for row in rows] != [row["label"] for row in grade_rows]:
        return ["the sink groups differ"]
    changes = []
    for row, other in zip(rows, grade_rows):
        for key, name, style in COLUMNS:
            if key not in row or key not in other:
                if (key in row) != (key in other):
                    changes.append(f"{row['label']}: {name} given in one grade only")
                continue
            if format(row[key], style) != format(other[key], style):
                changes.append(f"{row['label']}: {name} {format(row[key], style)} at 160 MHz, "
                               f"{format(other[key], style)} at 120 MHz")
    return changes


def grades_text(args, grades):
    """The paragraph on the two speed grades, from the comparison at each corner."""
    if grades is None and args.grade:
        return (f"This layout is signed off in one speed grade, {args.grade}, and the functional tables were "
                f"measured with that grade's constraints (``{args.func_sdc}``). The scan shift mode has the same "
                f"constraints as in the 32-window chip (``{args.shift_sdc}``).")
    if grades is None:
        return (f"The 120 MHz grade's constraints were not measured here ({args.func_120_sdc}), so this report "
                "does not say whether its figures equal the 160 MHz grade's.")
    same = [corner for corner, changes in grades.items() if not changes]
    parts = [f"at the {corner} corner they change {', '.join(changes)}" for corner, changes in grades.items() if changes]
    if same:
        parts.insert(0, f"at the {' and the '.join(same)} corner they give every figure of the functional "
                        f"{'tables' if len(same) > 1 else 'table'} unchanged")
    return ("Both speed grades use this one clock tree. The functional tables were measured with the 160 MHz "
            f"grade's constraints (``{args.func_sdc}``). The same sessions were run with the 120 MHz grade's "
            f"(``{args.func_120_sdc}``), which differ only in the clock periods and the one-period bounds, and "
            f"{', and '.join(parts)}. The scan shift mode is one mode for both grades.")


def write_doc(path, args, parasitics_text, sections, grades):
    paragraphs = [
        "The core clock ``clk`` enters at its pad in the northeast corner and reaches every core flip-flop and "
        f"both clock pins (``A_CLK`` and ``A_BIST_CLK``) of all {count_word(args.sram_count)} SRAMs. In the functional mode the clock multiplexers pass ``adc_clk`` and "
        "``spi_sclk`` from their own pads to the ADC capture and SPI registers. In the scan shift mode "
        "``test_mode`` is high and the multiplexers put those registers on ``clk`` as well.",
        "The figures below are clock arrival times from each clock's input port, so they include the board "
        "driver that the constraints set and the pad's own delay. They were measured on "
        f"``{args.layout}`` with ``{args.func_sdc}`` and ``{args.shift_sdc}`` and propagated clocks, "
        f"{parasitics_text}.",
        f"The targets are an insertion delay of at most {args.insertion:g} ns from the ``clk`` pad and a skew of "
        f"at most {args.skew:g} ns. The skew target applies within every clock domain in both modes: across all "
        "of ``clk`` in each mode, and within the ``adc_clk`` and ``spi_sclk`` domains in the functional mode, "
        "from their own pads. The insertion target applies to ``clk``. Skew is the spread of the late arrivals, "
        "which carry the constraints' 5% derate. The column with OCV gives the latest late arrival less the "
        "earliest early one, for comparison.",
        "A register whose clock path inverts is clocked on the falling edge at the pad. Its arrival is counted "
        "from that edge, and the column \"Falling edge\" gives the number of such sinks. In the scan shift "
        "mode the rows named after ``adc_clk`` and ``spi_sclk`` hold the registers of those domains, "
        "clocked through the multiplexers.",
        grades_text(args, grades),
    ]
    lines = [
        f".. Generated by scripts/clock_report.py ({args.command}) from the layout, the functional",
        "   and the scan shift constraints. Run it again after a layout change; do not edit this file.",
        "",
        "Clock report",
        "============",
        "",
    ]
    for paragraph in paragraphs:
        lines += [fill(paragraph), ""]
    for (mode, corner), section in sections.items():
        title = title_of(mode, corner)
        lines += [title, "-" * len(title), ""] + rst_table(section["rows"]) + ["", fill(section["verdict"]), ""]
    Path(path).write_text("\n".join(lines))

    # read back, so that a missing section fails the check
    text = Path(path).read_text()
    missing = [title_of(mode, corner) for mode, corner in sections if f"\n{title_of(mode, corner)}\n" not in text]
    if missing:
        raise ReportError(f"{path} lacks the sections {', '.join(missing)}")


def parasitics_source(args):
    """The best parasitics at hand for both corners."""
    spefs = {corner: Path(args.signoff_dir) / "parasitics" / f"{CORNERS[corner]['signoff']}.spef" for corner in CORNERS}
    layout_time = Path(args.layout).stat().st_mtime
    if all(path.exists() and path.stat().st_mtime >= layout_time for path in spefs.values()):
        return "spef", spefs, f"parasitics from the sign-off run's extraction ({Path(args.signoff_dir) / 'parasitics'})"
    if routed(args.layout):
        return "extract", {corner: None for corner in CORNERS}, (
            "parasitics extracted here with the flow's rules at nominal RC, because the sign-off run "
            "has no SPEF newer than this layout")
    return "estimate", {corner: None for corner in CORNERS}, (
        "wire parasitics estimated from placement with the flow's layer RC, because the layout is not routed")


def collect(args):
    """Sink tables of every mode and corner, or the reason that one is missing."""
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}
    if args.func_120_sdc != "none" and not args.sinks:
        keys += [(GRADE_MODE, corner) for corner in CORNERS]
    if args.sinks:
        for key in keys:
            try:
                results[key] = read_sinks(Path(args.sinks) / f"{key[0]}_{key[1]}.tsv")
            except ReportError as error:
                results[key] = error
        return f"sink tables read from {args.sinks}", results
    if not Path(args.layout).exists():
        raise ReportError(f"no layout {args.layout}")
    parasitics, spefs, text = parasitics_source(args)
    text += ", each mode and corner in a timing session of its own"
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {key: pool.submit(run_session, key[0], key[1], args, parasitics, spefs[key[1]]) for key in keys}
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except (ReportError, OSError) as error:
                results[key] = error
    return text, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--func-120-sdc", default="constraints/func_120.sdc",
                        help="the 120 MHz grade's functional constraints, or none")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off run's folder, for its parasitics")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--doc", help="clock report to write")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--domains", nargs="+", default=["adc_clk", "spi_sclk"],
                        help="clocks that the multiplexers replace with the core clock in scan shift")
    parser.add_argument("--insertion", type=float, default=3.5)
    parser.add_argument("--skew", type=float, default=0.6)
    parser.add_argument("--sinks", help="judge the sink tables in this folder (MODE_CORNER.tsv) without a timing run")
    parser.add_argument("--srams", nargs="+", default=[], help="the SRAM masters of the build")
    parser.add_argument("--sram-count", type=int, help="SRAM instances, by default those of the layout")
    parser.add_argument("--grade", help="the one speed grade of a layout without the 120 MHz comparison, such as '120 MHz'")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--command", default="make check-clock", help="the command named in the report's header")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        if args.sram_count is None:
            args.sram_count = layout_srams(args)
        text, results = collect(args)
    except (ReportError, ReadError, OSError) as error:
        print(f"clock report: cannot run: {error}")
        return 1

    compared = f" (and {args.func_120_sdc} to compare)" if args.func_120_sdc != "none" else ""
    print(f"{args.top}: layout {args.layout} with {args.sram_count} SRAMs, constraints {args.func_sdc} and "
          f"{args.shift_sdc}{compared}, propagated clocks, {text}.")
    print("Arrival from each clock's pad at the edge that clocks the sink (fall: sinks on the falling edge).")
    print("Skew over late arrivals, OCV skew is latest late less earliest early.")
    failures, sections = [], {}
    grades = {} if any(mode == GRADE_MODE for mode, _ in results) else None
    for corner in CORNERS:
        if grades is None:
            break
        found, func_found = results[(GRADE_MODE, corner)], results[("func", corner)]
        if isinstance(found, Exception) or isinstance(func_found, Exception):
            failures.append(f"{GRADE_MODE} {corner}: no comparison, "
                            f"{found if isinstance(found, Exception) else func_found}")
            continue
        grade_rows, problems = judge("func", found, func_found, args)
        failures += [f"{GRADE_MODE} {corner}: cannot be judged, {problem}" for problem in problems]
        failures += [f"{GRADE_MODE} {corner} {row['label']}: {miss}" for row in grade_rows for miss in row["misses"]]
        grades[corner] = compare_grades(judge("func", func_found, func_found, args)[0], grade_rows)
        print(f"\n120 MHz grade, {corner} corner: "
              + ("; ".join(grades[corner]) if grades[corner] else "every functional figure as at 160 MHz"))
    results = {key: found for key, found in results.items() if key[0] != GRADE_MODE}
    for (mode, corner), found in results.items():
        print(f"\n{title_of(mode, corner)}")
        if isinstance(found, Exception):
            failures.append(f"{mode} {corner}: no result, {found}")
            print(f"cannot be judged: {found}")
            continue
        func_found = results[("func", corner)]
        if isinstance(func_found, Exception):
            func_found = []
        rows, problems = judge(mode, found, func_found, args)
        print("\n".join(table(rows)))
        verdict = verdict_of(mode, corner, rows, problems)
        print(verdict.replace("``", ""))
        sections[(mode, corner)] = {"rows": rows, "verdict": verdict}
        failures += [f"{mode} {corner}: cannot be judged, {problem}" for problem in problems]
        failures += [f"{mode} {corner} {row['label']}: {miss}" for row in rows for miss in row["misses"]]

    if args.doc:
        if len(sections) == len(results) and (grades is None or len(grades) == len(CORNERS)):
            try:
                write_doc(args.doc, args, text, sections, grades)
                print(f"\nwrote {args.doc}")
            except (ReportError, OSError) as error:
                failures.append(f"report: {error}")
        else:
            failures.append(f"report: {args.doc} not written, a mode or corner has no result")

    if failures:
        print("\nMissed or not judged:")
        print("\n".join(f"  {failure}" for failure in failures))
    print(f"clock report: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
