#!/usr/bin/env python3
"""Writes doc/pad_list.rst, the pad ring with each pin's board timing and its margins on the final layout.

The 32-window chip's layout serves two speed grades. Mission mode is measured
with each grade's functional constraints and the parasitics of that grade's
sign-off run; scan shift is one mode for both grades and is measured with the
160 MHz run's. A layout of one grade alone (--grade) has one mission mode."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import ReadError, def_sections, read_components, read_lef, transform

ROOT = Path(__file__).resolve().parent.parent
SIDES = [("west", "south to north"), ("south", "west to east"), ("east", "south to north"), ("north", "west to east")]
CELLS = {"pad_input": "sg13g2_IOPadIn", "pad_output_16ma": "sg13g2_IOPadOut16mA", "pad_output_30ma": "sg13g2_IOPadOut30mA",
         "pad_supply_vdd": "sg13g2_IOPadVdd", "pad_supply_vss": "sg13g2_IOPadVss",
         "pad_supply_iovdd": "sg13g2_IOPadIOVdd", "pad_supply_iovss": "sg13g2_IOPadIOVss"}
SUPPLIES = {"pad_supply_vdd": "VDD", "pad_supply_vss": "VSS", "pad_supply_iovdd": "IOVDD", "pad_supply_iovss": "IOVSS"}
# Each mode: its key (the measurement files' and the constraints option's), its
# title in the table, the phrase for the text, and the sign-off run it reads.
# A layout of one grade has the first and the last, with the grade's own title.
MODES = [("func", "mission 160 MHz", "mission mode at 160 MHz", "signoff"),
         ("func_120", "mission 120 MHz", "mission mode at 120 MHz", "signoff_120"),
         ("shift", "scan", "scan mode", "signoff")]
CORNERS = {
    "slow_1p08V_125C": {"title": "Slow", "cells": "sg13g2_stdcell_slow_1p08V_125C.lib",
                        "pads": "sg13g2_io_slow_1p08V_3p0V_125C.lib", "srams": "slow_1p08V_125C"},
    "fast_1p32V_m40C": {"title": "Fast", "cells": "sg13g2_stdcell_fast_1p32V_m40C.lib",
                        "pads": "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "srams": "fast_1p32V_m55C"},
}
DEFAULT_LAYOUT = "build/flow"
DEFAULT_SIGNOFF = "build/signoff/unfolder_chip"
DEFAULT_SIGNOFF_120 = "build/signoff/unfolder_chip-120"


class PadListError(Exception):
    pass


def ring_from_layout(path, kit_dir):
    """{side: [pad name, ...]} from the pad cells' places in the layout, each side in the order of SIDES."""
    lef = read_lef([Path(kit_dir) / "sg13g2_io/lef/sg13g2_io.lef"])
    text, units = def_sections(path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise PadListError(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    places = {side: [] for side, _ in SIDES}
    for name, (master, at, orient) in read_components(text, units).items():
        found = re.fullmatch(r"pad_(\w+)\.u_cell", name)
        if not found:
            continue
        view = lef["macros"].get(master)
        if view is None or view["size"] is None or at is None:
            raise PadListError(f"{path}: pad {name} ({master}) has no LEF size or is not placed")
        box = transform((0, 0, *view["size"]), at, orient, view["size"])
        x, y = (box[0] + box[2]) / 2 - middle[0], (box[1] + box[3]) / 2 - middle[1]
        if abs(x) > abs(y):
            places["west" if x < 0 else "east"].append((y, found[1]))
        else:
            places["south" if y < 0 else "north"].append((x, found[1]))
    if not any(places.values()):
        raise PadListError(f"{path}: no pad cells")
    return {side: [name for _, name in sorted(found)] for side, found in places.items()}


def ring_order(path):
    """{side: [pad name, ...]} from the floorplan's pad lists."""
    text = path.read_text()
    order = {}
    for side, _ in SIDES:
        found = re.search(rf"set pad_{side} \{{(.*?)\}}", text, re.S)
        if not found:
            raise PadListError(f"{path}: no pad list for the {side} side")
        order[side] = found[1].split()
    return order


def chip_ports(text):
    """{port bit: direction} of the chip's top module."""
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+wire\s*(\[\d+:\d+\])?\s*([\w\s,]+?)\s*[,)]?\s*$", text, re.M):
        for name in re.findall(r"\w+", names):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


def pad_instances(text):
    """{instance: (wrapper, port bit or None)} of the chip's pads."""
    pads = {}
    for wrapper, instance, body in re.findall(r"^\s*(pad_\w+)\s+(pad_\w+)\s*\((.*?)\);", text, re.M | re.S):
        if wrapper not in CELLS:
            raise PadListError(f"pad {instance} uses {wrapper}, which has no kit cell here")
        pin = re.search(r"\.pad\(\s*([\w\[\]]+)\s*\)", body)
        pads[instance] = (wrapper, pin[1] if pin else None)
    return pads


def expand(patterns, ports):
    """Port bits that the SDC's get_ports patterns name."""
    found = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        bits = [port for port in ports if regex.match(port)]
        if not bits:
            raise PadListError(f"get_ports {pattern} matches no port")
        found += bits
    return found


def tcl_words(line):
    """The words of one Tcl command, with bracketed and braced words kept whole."""
    words, depth, word = [], 0, ""
    for char in line:
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        depth += (char in "[{") - (char in "]}")
        word += char
    return words + [word] if word else words


def read_sdc(path, ports):
    """{port bit: {what the mode's constraints say of it}} and the mode's clock periods."""
    text = re.sub(r"\\\n", " ", path.read_text())
    variables, clocks, timing = {}, {}, {port: {} for port in ports}
    directions = {"input": [p for p, d in ports.items() if d == "input"], "output": [p for p, d in ports.items() if d == "output"]}

    def targets(words):
        """The ports at the end of a command."""
        tail = words[-1]
        if tail.startswith("$"):
            return variables[tail[1:]]
        if "all_inputs" in tail:
            return directions["input"]
        if "all_outputs" in tail:
            return directions["output"]
        listed = re.fullmatch(r"\[get_ports\s+\{?(.*?)\}?\]", tail)
        if not listed:
            raise PadListError(f"{path}: cannot read the target of '{' '.join(words)}'")
        return expand(listed[1].split(), ports)

    for line in text.split("\n"):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command = words[0]
        if command == "set" and len(words) == 3 and "get_ports" in words[2]:
            variables[words[1]] = targets(words)
        elif command == "create_clock":
            name, period = words[words.index("-name") + 1], float(words[words.index("-period") + 1])
            clocks[name] = period
            # A virtual clock (the tester's) has no port
            for port in targets(words) if words[-1].startswith("[") else []:
                timing[port]["clock"] = (name, f"clock {name}, {period:g} ns")
        elif command == "create_generated_clock":
            name = words[words.index("-name") + 1]
            source = words[words.index("-source") + 1].split()[-1].strip("]")
            for port in targets(words):
                timing[port]["clock"] = (name, f"{name}, {source} divided by {words[words.index('-divide_by') + 1]}")
        elif command in ("set_input_delay", "set_output_delay"):
            clock = words[words.index("-clock") + 1]
            side = "min" if "-min" in words else "max"
            value = float(words[words.index(f"-{side}") + 1])
            edge = "falling" if "-clock_fall" in words else "rising"
            for port in targets(words):
                timing[port].setdefault("delay", {})[side] = (value, clock, edge)
        elif command == "set_max_delay" and "get_clocks" not in line:
            value = float(next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word)))
            end = "-from" if "-from" in words else "-to"
            for port in targets(words[:words.index(end) + 2]):
                timing[port]["bound"] = value
        elif command == "set_case_analysis":
            for port in targets(words):
                timing[port]["held"] = f"held at {words[1]}"
        elif command == "set_load":
            for port in targets(words):
                timing[port]["load"] = f"{float(words[1]):g} pF"
        elif command == "set_driving_cell":
            for port in targets(words):
                timing[port]["driver"] = words[words.index("-lib_cell") + 1]
    return clocks, timing


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    """A path as the project names it, from the repository's root where it lies inside."""
    path = Path(os.path.normpath(ROOT / path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


class Sources:
    """The layout, the parasitics of its sign-off run and the constraints that the figures come from."""

    def __init__(self, args):
        self.layout = shown(Path(args.layout) / "def/6_final.def")
        self.signoff = shown(args.signoff)
        self.runs = {mode: shown(getattr(args, run)) for mode, _, _, run in MODES}
        self.spef = {(mode, corner): shown(Path(self.runs[mode]) / "parasitics" / f"{corner}.spef")
                     for mode in self.runs for corner in CORNERS}
        self.sdc = {mode: shown(getattr(args, mode)) for mode, _, _, _ in MODES}
        self.timing = Path(args.timing) if args.timing else ROOT / "build/pad_list" / Path(self.signoff).name
        self.top, self.grade, self.variant = args.top, args.grade, args.variant

    def file(self, mode, corner):
        return self.timing / f"{mode}_{corner}.tsv"

    def inputs(self, mode, corner):
        return {"layout": self.layout, "parasitics": self.spef[(mode, corner)], "constraints": self.sdc[mode]}


def verify_sources(sources, measured):
    """The measurements were made on the files named, as they stand, and the sign-off run judged that layout."""
    digests = {}
    for (mode, corner), entry in measured.items():
        for key, path in sources.inputs(mode, corner).items():
            if not (ROOT / path).exists():
                raise PadListError(f"{path} is missing, so the {mode} figures at {corner} cannot be traced to it")
            if path not in digests:
                digests[path] = sha256(ROOT / path)
            if entry["sha256"][key] != digests[path]:
                raise PadListError(f"{path} has changed since {sources.file(mode, corner)} was measured")
    for run in sorted(set(sources.runs.values())):
        report = ROOT / run / "report.json"
        if not report.exists():
            raise PadListError(f"{report} is missing, so the sign-off run {run} has not finished")
        judged = json.loads(report.read_text()).get("inputs", {})
        if judged.get(sources.layout) != digests[sources.layout]:
            raise PadListError(f"the sign-off run {run} did not judge {sources.layout} as it stands")


def measure_session(sources, mode, corner, args):
    """One timing session, which writes the measurement file of a mode at a corner."""
    settings = CORNERS[corner]
    platform, kit = Path(args.platform_dir), Path(args.kit_dir)
    srams = args.srams
    if not srams:
        raise PadListError("no SRAM masters given (--srams)")
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef",
            platform / "lef/bondpad_70x70.lef"] + [kit / "sg13g2_sram/lef" / f"{macro}.lef" for macro in srams]
    libs = [platform / "lib" / settings["cells"], kit / "sg13g2_io/lib" / settings["pads"]]
    libs += [kit / "sg13g2_sram/lib" / f"{macro}_{settings['srams']}.lib" for macro in srams]
    inputs = sources.inputs(mode, corner)
    for path in lefs + libs + [ROOT / path for path in inputs.values()]:
        if not path.exists():
            raise PadListError(f"cannot measure {mode} at {corner}: {path} is missing")

    out = sources.file(mode, corner)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    environment = dict(os.environ, PAD_TIMING_MODE=mode, PAD_TIMING_CORNER=corner, PAD_TIMING_OUT=str(out.resolve()),
                       PAD_TIMING_LEFS=" ".join(map(str, lefs)), PAD_TIMING_LIBS=" ".join(map(str, libs)),
                       PAD_TIMING_DEF=inputs["layout"], PAD_TIMING_SPEF=inputs["parasitics"],
                       PAD_TIMING_SDC=inputs["constraints"],
                       PAD_TIMING_SHA256=" ".join(sha256(ROOT / inputs[key]) for key in ("layout", "parasitics", "constraints")))
    log = out.with_suffix(".log")
    command = [args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/pad_timing.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise PadListError(f"the {mode} session at {corner} ran over {args.timeout} s (log {log})") from None
    if result.returncode != 0 or not out.exists():
        raise PadListError(f"the {mode} session at {corner} failed with exit {result.returncode} (log {log})")
    problems = [line.strip() for line in log.read_text(errors="replace").splitlines() if re.match(r"\[(ERROR|WARNING) ", line)]
    if problems:
        raise PadListError(f"the {mode} session at {corner} reported '{problems[0]}' and {len(problems) - 1} more (log {log})")


def read_measurement(path, mode, corner, ports):
    """{'sha256', 'paths', 'none', 'clocks'} of one measurement file, which must hold every port."""
    if not path.exists():
        raise PadListError(f"no measurement {path}")
    entry = {"sha256": {}, "inputs": {}, "paths": {}, "none": set(), "clocks": {}}
    lines = path.read_text().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise PadListError(f"{path} ends before its last line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind in ("mode", "corner") and len(fields) == 2:
                entry[kind] = fields[1]
            elif kind in ("layout", "parasitics", "constraints") and len(fields) == 3:
                entry["inputs"][kind], entry["sha256"][kind] = fields[1], fields[2]
            elif kind == "path" and len(fields) == 13 and fields[2] in ("max", "min"):
                port, side, check = fields[1:4]
                entry["paths"].setdefault((port, side), {})[check] = {
                    "slack": float(fields[4]), "arrival": float(fields[5]), "clock": fields[6], "start": fields[7],
                    "end": fields[8], "count": int(fields[9]), "roles": fields[10].split(","), "clocks": fields[11].split(","),
                    "launch": fields[12]}
            elif kind == "none" and len(fields) == 3 and fields[2] in ("max", "min"):
                entry["none"].add((fields[1], fields[2]))
            elif kind == "clock" and len(fields) == 5:
                entry["clocks"][fields[1]] = {"clock": fields[2], "rise": float(fields[3]), "fall": float(fields[4])}
            else:
                raise ValueError
        except ValueError:
            raise PadListError(f"{path}:{number}: cannot read '{line}'") from None
    if (entry.get("mode"), entry.get("corner")) != (mode, corner):
        raise PadListError(f"{path} holds {entry.get('mode')} at {entry.get('corner')}, not {mode} at {corner}")
    if entry["inputs"].keys() != {"layout", "parasitics", "constraints"}:
        raise PadListError(f"{path} does not name its layout, parasitics and constraints")
    for port in ports:
        for side in ("max", "min"):
            if port not in entry["clocks"] and ((port, side) in entry["paths"]) == ((port, side) in entry["none"]):
                raise PadListError(f"{path} has no {side} entry for {port}")
    return entry


def figure(value):
    return f"{value:.2f}"


def worst(paths, kinds):
    """The worst of the paths of the given kinds, with the label of its check."""
    found = [path for kind, path in paths.items() if kinds(kind)]
    if not found:
        return None
    path = min(found, key=lambda path: path["slack"])
    roles = {role.replace("output ", "") for role in path["roles"]}
    label = next((role for role in ("setup", "hold") if role in roles), sorted(roles)[0])
    return label, path


class Row:
    """One pin in one mode: its clock or synchronizer, its budget and the checks that its figures come from."""

    def __init__(self, port, direction, mode, entry, clocks, clock_elsewhere):
        self.port, self.direction, self.mode = port, direction, mode
        self.entry, self.clocks = entry, clocks
        self.clock_elsewhere = clock_elsewhere

    def describe(self):
        """(clock or synchronizer, budget, kind of figure) from the constraints."""
        entry = self.entry
        delay = entry.get("delay")
        if "held" in entry:
            return "", entry["held"], None
        if "clock" in entry and self.direction == "input":
            return entry["clock"][1], "clock", "pad"
        if "clock" in entry:
            return entry["clock"][1], "forwarded clock", "pad"
        if "bound" in entry and not delay:
            return "none, synchronized on the board", f"{entry['bound']:g} ns from its register", "bound"
        if "bound" in entry:
            return None, f"{entry['bound']:g} ns to the first register", "bound"
        if not delay:
            if self.clock_elsewhere:
                return "", "unused, the clock muxes select clk", None
            raise PadListError(f"no timing in mode {self.mode}")
        if delay.keys() != {"min", "max"} or delay["min"][1:] != delay["max"][1:]:
            raise PadListError(f"the minimum and maximum delays of mode {self.mode} differ in clock or edge")
        low, high, clock, edge = delay["min"][0], delay["max"][0], *delay["min"][1:]
        if self.direction == "input":
            return f"{clock} {edge}", f"changes {low:g} to {high:g} ns after the edge", "clocked"
        period = self.clocks.get(clock)
        if period and high > period / 2:
            return f"{clock} {edge}", f"valid {period - high:g} ns after the edge", "clocked"
        return f"{clock} {edge}", f"board setup {high:g} ns, hold {(-low) or 0.0:g} ns", "clocked"

    def synchronizer(self, measured):
        """What an asynchronous input reaches, from its bounded paths at the first corner."""
        path = measured["paths"].get((self.port, "max"), {}).get("bound")
        if not path:
            raise PadListError(f"no bounded path from {self.port} in {self.mode} at {measured['corner']}")
        clocks = ", ".join(sorted(clock for clock in path["clocks"] if clock != "-"))
        if {"recovery", "removal"} & set(path["roles"]):
            return f"register resets ({clocks})"
        return f"synchronizer ({clocks})"

    def figures(self, measured, kind):
        """The text of the figures at one corner."""
        where = f"in {self.mode} at {measured['corner']}"
        if kind is None:
            return ""
        if kind == "pad":
            pad = measured["clocks"].get(self.port)
            if not pad:
                raise PadListError(f"no pad delay {where}")
            return f"pad {figure(pad['rise'])} rise, {figure(pad['fall'])} fall"
        late = measured["paths"].get((self.port, "max"), {})
        early = measured["paths"].get((self.port, "min"), {})
        if kind == "bound":
            path = late.get("bound")
            if not path:
                raise PadListError(f"no bounded path {where}")
            return f"delay {figure(self.entry['bound'] - path['slack'])}, margin {figure(path['slack'])}"
        setup = worst(late, lambda check: check != "bound")
        crossing = late.get("bound")
        if not setup and not crossing:
            raise PadListError(f"no setup figure {where}")
        parts = []
        if setup:
            hold = worst(early, lambda check: check != "bound")
            if not hold:
                raise PadListError(f"no hold figure {where}")
            parts = [f"{setup[0]} {figure(setup[1]['slack'])}, {hold[0]} {figure(hold[1]['slack'])}"]
        if crossing:
            parts.append(f"crossing {figure(crossing['slack'])}" + ("" if setup else ", no hold check"))
        return "; ".join(parts)


def board(modes, ports, key, direction):
    """The one driver or load that every port of a direction has in every mode."""
    found = {timing[port].get(key) for _, timing in modes.values() for port, way in ports.items() if way == direction}
    if len(found) != 1 or None in found:
        raise PadListError(f"the {direction}s have no single {key} in every mode: {sorted(map(str, found))}")
    return found.pop()


def render(order, pads, ports, modes, measured, sources):
    sizes = {len(names) for names in order.values()}
    if len(sizes) != 1:
        raise PadListError(f"the sides hold different numbers of pads: {sorted(sizes)}")
    per_side = sizes.pop()
    signals = sum(port is not None for _, port in pads.values())
    first, second = CORNERS
    digest = measured[(MODES[0][0], first)]["sha256"]["layout"][:12]
    runs = {run: [phrase for key, _, phrase, _ in MODES if sources.runs[key] == run]
            for run in dict.fromkeys(sources.runs.values())}
    runs_text = "; ".join(f"{run} for {' and '.join(phrases)}" for run, phrases in runs.items())
    bounds = {entry["bound"] for _, timing in modes.values() for entry in timing.values() if "bound" in entry}
    allowances = {entry["delay"]["max"][0] for _, timing in modes.values() for entry in timing.values()
                  if "bound" in entry and "delay" in entry}
    unclocked = sorted({port for _, timing in modes.values() for port, entry in timing.items()
                        if "bound" in entry and "delay" not in entry})
    untimed = sorted({(port, mode) for mode, (_, timing) in modes.items() for port, entry in timing.items()
                      if {"clock", "delay"} <= entry.keys() and ports[port] == "output"
                      and all((port, side) in measured[(mode, corner)]["none"] for corner in CORNERS for side in ("max", "min"))})
    phrases = {key: phrase for key, _, phrase, _ in MODES}
    owner = "its" if sources.grade else "each grade's"
    rows_text = (f"pad has a row for mission mode at {sources.grade} MHz, the chip's one speed grade, and one for scan "
                 "mode, with the clock or synchronizer that the pin belongs " if sources.grade else
                 "pad has a row for mission mode in each speed grade, 160 MHz and 120 MHz, and one for scan mode, "
                 "which the grades share, with the clock or synchronizer that the pin belongs ")
    paragraphs = [
        f"The pad ring of ``{sources.top}`` holds {len(pads)} pads, {per_side} on each side, of which {signals} carry "
        f"signals and {len(pads) - signals} supplies. The table below lists them by side. Slots are counted from "
        "south to north on the west and east sides and from west to east on the south and north sides. Each signal "
        + rows_text
        + "to, the budget that the constraints give the board, and the margins measured on the final layout at the "
        f"slow and the fast corner. In every mode every input is driven by an "
        f"{board(modes, ports, 'driver', 'input')}, and every output drives {board(modes, ports, 'load', 'output')}.",
        f"The figures were measured on layout {Path(sources.layout).parent.parent} ({Path(sources.layout).name}, "
        f"sha256 {digest}) with the parasitics that {owner} sign-off run extracted from it "
        f"({runs_text}), at "
        f"{first} ({CORNERS[first]['title']}) and {second} ({CORNERS[second]['title']}). Each mode and corner "
        "had a timing session of its own, with the constraints of that mode and grade and propagated clocks.",
        "All figures are in ns, and a positive margin means that the budget is met. For a clocked input, setup "
        "and hold are the worst slacks at the registers that capture the pin while it changes anywhere in its "
        "window after the clock edge at its pad. For a clocked output they are the board's setup and hold margins "
        "at the pin. A crossing is a path from the pin into another clock domain, which is bounded by one core "
        f"period ({' or '.join(f'{bound:g}' for bound in sorted(bounds))} ns) and has no hold check. An asynchronous "
        f"input has the same bound, which must hold its {' or '.join(f'{value:g}' for value in sorted(allowances))} ns "
        "input delay, the path to the first register and that register's setup or recovery time. Its delay is the "
        "sum of these, and its margin is what is left of the period."
        + (f" For {', '.join(unclocked)} the delay runs from the clock edge at its register to the pin."
           if unclocked else "")
        + " A clock pin gives the delay through its own pad, for a rising and a falling edge.",
    ]
    for port in dict.fromkeys(port for port, _ in untimed):
        where = " and in ".join(phrases[mode] for _, mode in [item for item in untimed if item[0] == port])
        paragraphs.append(
            f"In {where} the constraints also give {port} an output delay, but the timer takes the pad "
            "path as the clock's own network and finds no data path there. The row gives the pad's delay alone.")
    if sources.grade:
        header = textwrap.wrap(
            f"Generated by scripts/pad_list.py (make VARIANT={sources.variant} pad-list) from the pad cells' places "
            f"in layout {Path(sources.layout).parent.parent}, the chip's RTL, the constraints of each mode and the "
            f"timing sessions that it runs on that layout with the parasitics of sign-off run "
            f"{sources.runs[MODES[0][0]]}. Edit those and run it again; do not edit this file.", width=97)
        header = [".. " + header[0]] + ["   " + line for line in header[1:]]
    else:
        header = [
            f".. Generated by scripts/pad_list.py --measure --layout {Path(sources.layout).parent.parent}"
            f" --signoff {sources.runs[MODES[0][0]]} --signoff-120 {sources.runs['func_120']}",
            "   from the pad ring of the floorplan, the chip's RTL, the constraints of each mode and grade and the",
            "   timing sessions that it runs on that layout. Edit those and run it again; do not edit this file.",
        ]
    lines = header + [
        "",
        "Pad list",
        "========",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=100) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 6 4 13 10 15 7 7 18 18 16 16",
        "",
    ]
    header = ["Side", "Slot", "Pad", "Pin", "Cell", "Direction", "Mode", "Clock or synchronizer", "Budget",
              CORNERS[first]["title"], CORNERS[second]["title"]]
    rows = [header]
    for side, _ in SIDES:
        for slot, name in enumerate(order[side]):
            instance = f"pad_{name}"
            if instance not in pads:
                raise PadListError(f"the floorplan places {instance}, which the RTL does not have")
            wrapper, port = pads[instance]
            pad = [side, str(slot), f"``{instance}``"]
            if port is None:
                rows.append(pad + [SUPPLIES[wrapper], CELLS[wrapper], "supply"] + [""] * 5)
                continue
            direction = ports[port]
            clock_elsewhere = any("clock" in timing[port] for _, timing in modes.values())
            for mode, title, _, _ in MODES:
                clocks, timing = modes[mode]
                row = Row(port, direction, mode, timing[port], clocks, clock_elsewhere)
                try:
                    source, budget, kind = row.describe()
                    if source is None:
                        source = row.synchronizer(measured[(mode, first)])
                    figures = [row.figures(measured[(mode, corner)], kind) for corner in CORNERS]
                except PadListError as error:
                    raise PadListError(f"{port}: {error}") from None
                lead = pad + [f"``{port}``", CELLS[wrapper], direction] if mode == MODES[0][0] else [""] * 6
                rows.append(lead + [title, source, budget] + figures)
    for row in rows:
        lines += [f"   * - {row[0]}".rstrip()] + [f"     - {cell}".rstrip() for cell in row[1:]]
    placed = {f"pad_{name}" for names in order.values() for name in names}
    if placed != pads.keys():
        raise PadListError(f"pads in the RTL but not in the ring: {', '.join(sorted(pads.keys() - placed))}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ring", type=Path, help="the floorplan's pad lists, in place of the pad cells' places in the layout")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--grade", help="the one speed grade in MHz of a layout signed off in one grade alone")
    parser.add_argument("--variant", default="w64", help="the build that make names, for the header of a one-grade list")
    parser.add_argument("--srams", nargs="+", default=[], help="the SRAM masters of the build")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/unfolder_chip.sv")
    parser.add_argument("--func", type=Path, default=ROOT / "constraints/func.sdc", help="160 MHz grade")
    parser.add_argument("--func-120", type=Path, default=ROOT / "constraints/func_120.sdc", help="120 MHz grade")
    parser.add_argument("--shift", type=Path, default=ROOT / "constraints/shift.sdc")
    parser.add_argument("--layout", default=DEFAULT_LAYOUT, help="layout folder, with def/6_final.def")
    parser.add_argument("--signoff", default=DEFAULT_SIGNOFF,
                        help="160 MHz grade's sign-off run of that layout, with parasitics/*.spef")
    parser.add_argument("--signoff-120", default=DEFAULT_SIGNOFF_120, help="120 MHz grade's sign-off run of that layout")
    parser.add_argument("--timing", help="folder of the measurement files (default build/pad_list/RUN)")
    parser.add_argument("--measure", action="store_true", help="run the timing sessions first")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
    parser.add_argument("--kit-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    parser.add_argument("--out", type=Path, default=ROOT / "doc/pad_list.rst")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what would be written, and write nothing")
    args = parser.parse_args()

    global MODES
    if args.grade:
        MODES = [("func", f"mission {args.grade} MHz", f"mission mode at {args.grade} MHz", "signoff"), MODES[-1]]
    try:
        sources = Sources(args)
        if args.measure:
            with ThreadPoolExecutor(max_workers=args.jobs) as pool:
                jobs = [pool.submit(measure_session, sources, mode, corner, args) for mode, _, _, _ in MODES for corner in CORNERS]
                for job in jobs:
                    job.result()
        rtl = args.rtl.read_text()
        ports = chip_ports(rtl)
        modes = {mode: read_sdc(getattr(args, mode), ports) for mode, _, _, _ in MODES}
        measured = {(mode, corner): read_measurement(sources.file(mode, corner), mode, corner, ports)
                    for mode, _, _, _ in MODES for corner in CORNERS}
        for (mode, corner), entry in measured.items():
            if entry["inputs"] != sources.inputs(mode, corner):
                raise PadListError(f"{sources.file(mode, corner)} was measured on {entry['inputs']}, "
                                   f"not on {sources.inputs(mode, corner)}")
        ring = ring_order(args.ring) if args.ring else ring_from_layout(ROOT / sources.layout, args.kit_dir)
        text = render(ring, pad_instances(rtl), ports, modes, measured, sources)
        if args.check and (not args.out.exists() or args.out.read_text() != text):
            print(f"pad list: {shown(args.out)} is not up to date", file=sys.stderr)
            return 1
        verify_sources(sources, measured)
    except (PadListError, ReadError, OSError, KeyError, ValueError) as error:
        print(f"pad list: {error}: FAIL", file=sys.stderr)
        return 1

    if not args.check:
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
