#!/usr/bin/env python3
"""The 120 MHz grade's functional constraints and design description, from the 160 MHz grade's.

One layout serves two speed grades. constraints/func.sdc and design.json are
the 160 MHz grade's, which the layout is built for; they are the one source.
The 120 MHz grade differs from it only in the core clock period, the ADC clock
period (twice the core's) and the one-period bounds on crossings and
asynchronous inputs, so this script writes constraints/func_120.sdc and
designs/unfolder_chip_120.json from them with those numbers replaced, and
nothing else. Scan shift is one mode for both grades (constraints/shift.sdc).

    grades.py              writes both files
    grades.py --check      fails if a committed file differs from what it would write
    grades.py --check --source-sdc S --source-design D --sdc F --design J
                           the same on other files (a bad case under tests/cases)

The substitution is strict: the source must hold each replaced command, and no
other word of it may be the source grade's period, so that a new use of the
period has to be given a rule here before either file can be written.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Core clock and ADC clock of each grade, in ns
SOURCE = {"name": "160 MHz", "clk": "6.25", "adc_clk": "12.5"}
GRADE = {"name": "120 MHz", "clk": "8.333", "adc_clk": "16.667"}

HEADER = "# unfolder_chip, functional mode"
GENERATED = (
    "# unfolder_chip, functional mode, {grade} grade\n"
    "#\n"
    "# Written by scripts/grades.py from constraints/func.sdc, the {source} grade's\n"
    "# constraints, with the core clock at {clk} ns, adc_clk at {adc_clk} ns and the\n"
    "# one-period bounds at {clk} ns. Edit constraints/func.sdc and run make grades.")


class GradeError(Exception):
    pass


def shown(path):
    """A path as the project names it."""
    path = path.resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def grade_sdc(text):
    """The 120 MHz grade's functional constraints from the 160 MHz grade's."""
    lines = text.split("\n")
    if lines[0] != HEADER:
        raise GradeError(f"the source's first line is not '{HEADER}'")
    lines[0] = GENERATED.format(grade=GRADE["name"], source=SOURCE["name"], clk=GRADE["clk"],
                                adc_clk=GRADE["adc_clk"])
    rules = [
        (re.compile(r"^(create_clock -name clk -period )" + re.escape(SOURCE["clk"]) + r"( \[get_ports clk\])$"),
         GRADE["clk"], "the core clock"),
        (re.compile(r"^(create_clock -name adc_clk -period )" + re.escape(SOURCE["adc_clk"])
                    + r"( \[get_ports adc_clk\])$"), GRADE["adc_clk"], "the ADC clock"),
        (re.compile(r"^(\s*set_max_delay -ignore_clock_latency )" + re.escape(SOURCE["clk"]) + r"( .*)$"),
         GRADE["clk"], "a one-period bound"),
    ]
    used = {name: 0 for _, _, name in rules}
    for number, line in enumerate(lines[1:], start=2):
        for pattern, value, name in rules:
            match = pattern.match(line)
            if match:
                lines[number - 1] = match[1] + value + match[2]
                used[name] += 1
                break
        else:
            code = line.split("#")[0]
            for period in (SOURCE["clk"], SOURCE["adc_clk"]):
                if re.search(r"(?<![\w.])" + re.escape(period) + r"(?![\w.])", code):
                    raise GradeError(f"line {number} uses {period} ns, which no rule replaces: {line.strip()}")
    for name, count in used.items():
        if not count:
            raise GradeError(f"the source has no line for {name}")
    return "\n".join(lines)


def grade_design(text):
    """The 120 MHz grade's design description from the 160 MHz grade's: only the clocks change."""
    design = json.loads(text)
    periods = {clock["port"]: clock for clock in design["clocks"]}
    if design["clocks"][0]["port"] != "clk" or "adc_clk" not in periods:
        raise GradeError("the design description does not name clk first and adc_clk")
    for port in ("clk", "adc_clk"):
        clock = periods[port]
        if f"{clock['period_ns']:g}" != SOURCE[port] or f"{clock['target_ns']:g}" != SOURCE[port]:
            raise GradeError(f"the design description gives {port} {clock['period_ns']} ns, not the "
                             f"{SOURCE['name']} grade's {SOURCE[port]} ns")
        clock["period_ns"] = clock["target_ns"] = float(GRADE[port])
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--source-sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--source-design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/func_120.sdc")
    parser.add_argument("--design", type=Path, default=ROOT / "designs/unfolder_chip_120.json")
    args = parser.parse_args()
    try:
        written = {args.sdc: grade_sdc(args.source_sdc.read_text()),
                   args.design: grade_design(args.source_design.read_text())}
    except (OSError, ValueError, KeyError, GradeError) as error:
        print(f"grades: cannot write the {GRADE['name']} grade's files: {error}: FAIL")
        return 1
    if args.check:
        stale = [path for path, text in written.items() if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"grades: {shown(path)} is not what scripts/grades.py writes from {shown(args.source_sdc)} and "
                  f"{shown(args.source_design)}")
        if stale:
            print(f"grades: the {GRADE['name']} grade's files are stale: FAIL")
            return 1
        print(f"grades: {' and '.join(shown(path) for path in written)} follow {shown(args.source_sdc)} and "
              f"{shown(args.source_design)}: pass")
        return 0
    for path, text in written.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"grades: wrote {shown(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
