#!/usr/bin/env python3
"""Writes doc/pad_list.rst, the pad ring with each pin's board timing, from the pad order of
the floorplan, the pad instances of the chip's RTL and the constraints of both modes."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIDES = [("west", "south to north"), ("south", "west to east"), ("east", "south to north"), ("north", "west to east")]
CELLS = {"pad_input": "sg13g2_IOPadIn", "pad_output_16ma": "sg13g2_IOPadOut16mA", "pad_output_30ma": "sg13g2_IOPadOut30mA",
         "pad_supply_vdd": "sg13g2_IOPadVdd", "pad_supply_vss": "sg13g2_IOPadVss",
         "pad_supply_iovdd": "sg13g2_IOPadIOVdd", "pad_supply_iovss": "sg13g2_IOPadIOVss"}
MODES = [("func", "Mission mode"), ("shift", "Scan mode")]


class PadListError(Exception):
    pass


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
    """{port bit: [timing words]} of one mode, with the mode's clocks."""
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
            for port in targets(words):
                timing[port]["clock"] = f"clock {name}, {period:g} ns"
        elif command == "create_generated_clock":
            name = words[words.index("-name") + 1]
            for port in targets(words):
                timing[port]["clock"] = f"clock {name}, {words[words.index('-source') + 1].split()[-1].strip(']')} divided by {words[words.index('-divide_by') + 1]}"
        elif command in ("set_input_delay", "set_output_delay"):
            clock = words[words.index("-clock") + 1]
            side = "min" if "-min" in words else "max"
            value = float(words[words.index(f"-{side}") + 1])
            edge = "falling" if "-clock_fall" in words else "rising"
            for port in targets(words):
                timing[port].setdefault("delay", {})[side] = (value, clock, edge)
        elif command == "set_max_delay" and "-from" in words and "get_clocks" not in words[words.index("-from") + 1]:
            value = float(next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word)))
            for port in targets(words[:words.index("-from") + 2]):
                timing[port]["bound"] = f"asynchronous, {value:g} ns to the first register"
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


def describe(entry, direction, mode, clock_elsewhere):
    """One table cell for a pin in one mode."""
    if not entry.keys() & {"held", "clock", "bound", "delay"} and clock_elsewhere:
        return "unused, the clock muxes select clk"
    if "held" in entry:
        return entry["held"]
    if "clock" in entry:
        return entry["clock"]
    if "bound" in entry:
        return entry["bound"]
    delay = entry.get("delay")
    if not delay:
        raise PadListError(f"no timing in mode {mode}")
    if delay.keys() != {"min", "max"} or delay["min"][1:] != delay["max"][1:]:
        raise PadListError(f"the minimum and maximum delays of mode {mode} differ in clock or edge")
    low, high, clock, edge = delay["min"][0], delay["max"][0], *delay["min"][1:]
    if direction == "input":
        return f"changes {low:g} to {high:g} ns after {clock} {edge}"
    return f"setup {high:g} ns, hold {(-low) or 0.0:g} ns at {clock} {edge}"


def board(modes, ports, key, direction):
    """The one driver or load that every port of a direction has in every mode."""
    found = {timing[port].get(key) for _, timing in modes.values() for port, way in ports.items() if way == direction}
    if len(found) != 1 or None in found:
        raise PadListError(f"the {direction}s have no single {key} in every mode: {sorted(map(str, found))}")
    return found.pop()


def render(order, pads, ports, modes):
    def clock_elsewhere(port):
        return any("clock" in timing[port] for _, timing in modes.values())

    sizes = {len(names) for names in order.values()}
    if len(sizes) != 1:
        raise PadListError(f"the sides hold different numbers of pads: {sorted(sizes)}")
    per_side = sizes.pop()
    signals = sum(port is not None for _, port in pads.values())
    lines = [
        ".. Generated by scripts/pad_list.py from the pad ring of the floorplan, the chip's RTL and",
        "   the constraints of both modes. Edit those and run it again; do not edit this file.",
        "",
        "Pad list",
        "========",
        "",
        f"The pad ring of ``unfolder_chip`` holds {len(pads)} pads, {per_side} on each side, of which {signals} carry",
        f"signals and {len(pads) - signals} supplies. The tables give each slot in order, its pad cell and the timing that the",
        "constraints assume at the board, in mission mode and in scan mode. Input delays count",
        "from the named clock edge at its pad, and output windows are the board's setup and hold",
        f"around that edge. In both modes every input is driven by an {board(modes, ports, 'driver', 'input')}, and every",
        f"output drives {board(modes, ports, 'load', 'output')}.",
    ]
    for side, direction_words in SIDES:
        lines += ["", side.capitalize(), "-" * len(side), "", f"Slots run from {direction_words}.", "",
                  ".. list-table::", "   :header-rows: 1", "", "   * - Slot", "     - Pad", "     - Cell", "     - Pin",
                  "     - Direction"] + [f"     - {title}" for _, title in MODES]
        for slot, name in enumerate(order[side]):
            instance = f"pad_{name}"
            if instance not in pads:
                raise PadListError(f"the floorplan places {instance}, which the RTL does not have")
            wrapper, port = pads[instance]
            row = [str(slot), f"``{instance}``", CELLS[wrapper]]
            if port is None:
                row += ["", "supply"] + ["" for _ in MODES]
            else:
                direction = ports[port]
                try:
                    row += [f"``{port}``", direction] + [describe(timing[port], direction, mode, clock_elsewhere(port))
                                                       for mode, (_, timing) in modes.items()]
                except PadListError as error:
                    raise PadListError(f"{port}: {error}") from None
            lines += [f"   * - {row[0]}"] + [f"     - {cell}".rstrip() for cell in row[1:]]
    placed = {f"pad_{name}" for names in order.values() for name in names}
    if placed != pads.keys():
        raise PadListError(f"pads in the RTL but not in the ring: {', '.join(sorted(pads.keys() - placed))}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ring", type=Path, default=ROOT / "flow/pad_ring.tcl")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/unfolder_chip.sv")
    parser.add_argument("--func", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--shift", type=Path, default=ROOT / "constraints/shift.sdc")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/pad_list.rst")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what would be written")
    args = parser.parse_args()

    try:
        rtl = args.rtl.read_text()
        ports = chip_ports(rtl)
        modes = {mode: read_sdc(getattr(args, mode), ports) for mode, _ in MODES}
        text = render(ring_order(args.ring), pad_instances(rtl), ports, modes)
    except (PadListError, OSError, KeyError, ValueError) as error:
        print(f"pad_list: {error}", file=sys.stderr)
        return 1

    if args.check:
        if not args.out.exists() or args.out.read_text() != text:
            print(f"pad_list: {args.out} is not up to date", file=sys.stderr)
            return 1
        return 0
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
