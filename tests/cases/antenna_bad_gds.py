#!/usr/bin/env python3
"""Writes a small GDS of one NMOS gate on a Metal2 wire, for the strict antenna check."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# long: a 200 um wire and no diode; late: the same wire, with a diode that only Metal3 joins;
# diode: a diode on the gate's Metal1; short: a 2 um wire and no diode
VARIANTS = ("long", "late", "diode", "short")
LAYER_NAMES = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing", "Metal1.drawing", "Via1.drawing",
               "Metal2.drawing", "Via2.drawing", "Metal3.drawing")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--variant", choices=VARIANTS, default="long")
parser.add_argument("--layers", help="the kit's layer properties (.lyp)")
arguments = parser.parse_args()

# layer numbers from the kit's layer properties
lyp = arguments.layers
if lyp is None:
    if not os.environ.get("PDK_ROOT"):
        sys.exit("antenna case: PDK_ROOT is not set and no --layers given")
    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
sources = {}
for properties in ElementTree.parse(lyp).getroot().iter("properties"):
    name, source = properties.findtext("name"), properties.findtext("source")
    if name in LAYER_NAMES and source:
        sources[name] = tuple(int(number) for number in source.split("@")[0].split("/"))
missing = [name for name in LAYER_NAMES if name not in sources]
if missing:
    sys.exit(f"antenna case: {lyp} has no layer {', '.join(missing)}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def draw(name, *box):
    layer = layout.layer(*sources[name + ".drawing"])
    top.shapes(layer).insert(db.Box(*[round(value * 1000) for value in box]))


# gate of 0.13 x 0.3 um, poly pad and contact to Metal1
draw("Activ", 0, 0, 1.0, 0.3)
draw("GatPoly", 0.435, -0.18, 0.565, 0.7)
draw("GatPoly", 0.3, 0.6, 0.7, 1.0)
draw("Cont", 0.42, 0.72, 0.58, 0.88)
draw("Metal1", 0.35, 0.65, 0.65, 0.95)
draw("Via1", 0.405, 0.705, 0.595, 0.895)

# Metal2 wire
length = 2 if arguments.variant == "short" else 200
draw("Metal2", 0.35, 0.65, 0.65 + length, 0.95)

# diode of 0.36 um2 on its own Metal1
if arguments.variant in ("late", "diode"):
    x = 1.0 if arguments.variant == "diode" else length + 1.0
    draw("Activ", x, 1.2, x + 0.6, 1.8)
    draw("Cont", x + 0.22, 1.42, x + 0.38, 1.58)
    draw("Metal1", x + 0.15, 1.35, x + 0.45, 1.65)
if arguments.variant == "diode":
    draw("Metal1", 0.35, 0.65, 1.45, 1.65)

# late: Metal2 stub on the diode, joined to the wire's end by Metal3
if arguments.variant == "late":
    draw("Via1", x + 0.205, 1.405, x + 0.395, 1.595)
    draw("Metal2", x + 0.15, 1.35, x + 0.45, 1.65)
    draw("Via2", x + 0.205, 1.405, x + 0.395, 1.595)
    draw("Via2", length + 0.205, 0.705, length + 0.395, 0.895)
    draw("Metal3", length + 0.15, 0.65, x + 0.45, 1.65)

layout.write(arguments.gds)
