#!/usr/bin/env python3
"""A copy of a netlist whose ADC clock multiplexer takes adc_clk on its test input too."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--instance", default="u_core.u_adc_clock_mux.u_cell")
args = parser.parse_args()

text = open(args.netlist).read()
cell = re.search(rf"\\?{re.escape(args.instance)}\s+\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"{args.netlist}: no instance {args.instance}")
pins = cell.group(1)
functional = re.search(r"\.A0\(\s*([^)]*?)\s*\)", pins)
test = re.search(r"\.A1\(\s*([^)]*?)\s*\)", pins)
if not functional or not test:
    sys.exit(f"{args.instance}: no A0 or A1 connection")

# The mux then gives adc_clk whatever test_mode holds, so the ADC domain stops in scan shift.
stuck = pins[:test.start(1)] + functional.group(1) + pins[test.end(1):]
open(args.out, "w").write(text[:cell.start(1)] + stuck + text[cell.end(1):])
print(f"{args.out}: {args.instance} A1 moved from {test.group(1)} to {functional.group(1)}, the A0 net")
