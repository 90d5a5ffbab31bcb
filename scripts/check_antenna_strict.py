#!/usr/bin/env python3
"""Antenna ratios of a GDS under a stricter copy of the kit's antenna deck."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The kit's deck lets a diode anywhere on the net protect every layer, and then allows a ratio of 20000.
# The copy counts a layer's area unless the layers up to it already join a diode, and holds every net
# to the limit without diode.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# ratio that each rule compares with its limit
RATIO_TAGS = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}
EXPECTED_RULES = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"strict antenna: cannot run: {message}")
    sys.exit(1)


def strict_deck(kit_deck, path):
    try:
        text = open(kit_deck).read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"{kit_deck}: '{pattern}' found {count} times, expected once")
    # the copy lives in the build folder, but reads the kit's rule values beside the original
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"{kit_deck}: script_dir found {count} times, expected once")
    with open(path, "w") as deck:
        deck.write(text)


def run_klayout(arguments, deck, report):
    command = [arguments.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep"]
    log_path = os.path.join(arguments.work, "klayout.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start {arguments.klayout}: {error}")
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            fail(f"KLayout stopped after the time-out of {arguments.timeout} s, see {log_path}")
    seconds = time.time() - start
    print(f"strict antenna: KLayout ran {seconds:.0f} s ({seconds / 60:.1f} min) on {arguments.threads} thread(s), "
          f"log {log_path}")
    if code != 0:
        fail(f"KLayout exited with {code}, see {log_path}")


def read_report(report):
    """{rule: [(multiplicity, ratio or None)]} for every rule of the report."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail(f"{report} is not a complete report database")
    markers = {category.findtext("name"): [] for category in root.find("categories").iter("category")}
    missing = EXPECTED_RULES - set(markers)
    if missing:
        fail(f"{report} has no rule {', '.join(sorted(missing))}")
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in markers:
            fail(f"{report}: marker of an unknown rule '{rule}'")
        values = {}
        for value in item.iter("value"):
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", (value.text or "").strip())
            if match:
                values[match[1]] = float(match[2])
        ratio = values.get(RATIO_TAGS.get(rule))
        markers[rule].append((int(item.findtext("multiplicity") or 1), ratio))
    return markers


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--deck", help="the kit's antenna deck, by default the one under PDK_ROOT")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=float, default=7200, help="seconds")
parser.add_argument("--allowed-ratio", type=float, default=220,
                    help="metal ratio (Ant.b, limit 200) that may stand")
arguments = parser.parse_args()

if arguments.deck is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --deck given")
    arguments.deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
if not os.path.isfile(arguments.gds):
    fail(f"no GDS {arguments.gds}")
os.makedirs(arguments.work, exist_ok=True)
deck = os.path.join(arguments.work, "antenna_strict.drc")
report = os.path.join(arguments.work, "antenna_strict.lyrdb")
strict_deck(arguments.deck, deck)
if os.path.exists(report):
    os.remove(report)
run_klayout(arguments, deck, report)
markers = read_report(report)

# verdict: only Ant.b markers with a ratio up to the allowance may stand
print(f"strict antenna: {arguments.gds} ({arguments.top})")
print(f"{'Rule':18}{'Markers':>9}{'Failing':>9}{'Worst ratio':>13}")
total = over = 0
for rule, found in markers.items():
    if not found:
        continue
    count = sum(multiplicity for multiplicity, _ in found)
    ratios = [ratio for _, ratio in found if ratio is not None]
    allowed = arguments.allowed_ratio if rule.startswith("Ant.b_") else None
    failing = sum(multiplicity for multiplicity, ratio in found
                  if allowed is None or ratio is None or ratio > allowed)
    worst = f"{max(ratios):.1f}" if ratios else "not given"
    print(f"{rule:18}{count:9}{failing:9}{worst:>13}")
    total += count
    over += failing
if total == 0:
    print("(no markers)")
verdict = "FAIL" if over else "pass"
print(f"strict antenna: {total} markers, {over} of them not allowed "
      f"(a metal ratio up to {arguments.allowed_ratio:g} may stand): {verdict}")
sys.exit(1 if over else 0)
