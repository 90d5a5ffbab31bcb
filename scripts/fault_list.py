#!/usr/bin/env python3
"""Reader of the pattern generator's fault list, and the netlist edits that plant its faults."""

import re
from pathlib import Path

CLASSES = {"DS", "DC", "PT", "TI", "UU", "BL", "RE", "AU", "AB", "UD"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "p2c", "GCLK", "L_HI", "L_LO", "A_DOUT"}
OUTPUT_PAD_PINS = {"pad"}
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


class FaultError(Exception):
    pass


def read_faults(path):
    """The generator's fault list with the possibly detected class PT, whose pattern field names the
    multi-pulse pattern that gives the possible detection."""
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise FaultError(f"cannot read fault list {path}: {error}")
    faults = []
    for number, line in enumerate(lines, start=1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 7:
            raise FaultError(f"{path}:{number}: {len(fields)} fields, not 7: '{text}'")
        kind, instance, pin, value, pattern, unit, members = fields
        if kind not in CLASSES or value not in ("0", "1") or not members.isdigit() or \
           int(members) < 1:
            raise FaultError(f"{path}:{number}: unread line '{text}'")
        numbered = kind in ("DS", "PT")
        if numbered != pattern.isdigit() or (kind == "DC") != (pattern == "chain") or \
           (kind not in ("DS", "DC", "PT") and pattern != "-"):
            raise FaultError(f"{path}:{number}: pattern field '{pattern}' does not suit class {kind}")
        faults.append({"class": kind, "instance": instance, "pin": pin, "value": int(value),
                       "pattern": int(pattern) if pattern.isdigit() else pattern, "unit": unit,
                       "members": int(members), "line": number})
    if not faults:
        raise FaultError(f"{path}: no fault")
    return faults


def instance_spans(text, top):
    """{instance: (start, end, cell)} of the top module's instance statements, names without escapes."""
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b.*?^\s*endmodule", text, re.M | re.S)
    if not module:
        raise FaultError(f"no module {top}")
    spans = {}
    pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    for found in pattern.finditer(text, module.start(), module.end()):
        cell = found.group(1)
        if cell in ("input", "output", "wire", "inout", "assign", "reg", "logic", "module"):
            continue
        spans[found.group(2).strip().lstrip("\\")] = (found.start(3), found.end(3), cell)
    return spans, module


def pin_connection(pins_text, pin):
    """Start and end of the expression inside .PIN( ... ), or None."""
    found = re.search(rf"\.{re.escape(pin)}\s*\(", pins_text)
    if not found:
        return None
    depth, index = 1, found.end()
    while depth and index < len(pins_text):
        depth += {"(": 1, ")": -1}.get(pins_text[index], 0)
        index += 1
    return found.end(), index - 1


def split_pin(pin):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def is_output(cell, pin):
    base, _ = split_pin(pin)
    if base in OUTPUT_PINS:
        return True
    return base in OUTPUT_PAD_PINS and cell.startswith("sg13g2_IOPadOut")


def element(expression, index):
    """Start and end within expression of bit index of a concatenation (most significant first), or of
    the whole expression for a single net."""
    stripped = expression.strip()
    if index is None:
        start = expression.index(stripped)
        return start, start + len(stripped)
    if not stripped.startswith("{"):
        raise FaultError(f"bus pin connected to '{stripped[:40]}', which is no concatenation")
    inner_start = expression.index("{") + 1
    inner = expression[inner_start:expression.rindex("}")]
    parts = []
    position = 0
    for part in inner.split(","):
        parts.append((inner_start + position, inner_start + position + len(part)))
        position += len(part) + 1
    if index >= len(parts):
        raise FaultError(f"bit {index} of a {len(parts)}-bit bus")
    start, end = parts[len(parts) - 1 - index]
    text = expression[start:end]
    offset = len(text) - len(text.lstrip())
    return start + offset, start + offset + len(text.strip())


def plant(text, top, faults, mode, index=None):
    """The netlist with faults planted. mode "enable": each fault under fault_enable[k] of a register added to
    the top module (k in the order given); mode "tie": every fault given tied for good (one fault a netlist).
    index: instance_spans of the same text, where the caller plants into one text many times."""
    spans, module = index or instance_spans(text, top)
    edits = {}
    assigns = []
    wires = []
    grouped = {}
    for number, fault in enumerate(faults):
        if fault["instance"] not in spans:
            raise FaultError(f"no instance {fault['instance']} in {top}")
        grouped.setdefault((fault["instance"], fault["pin"]), []).append((number, fault["value"]))
    by_instance = {}
    for (instance, pin), entries in grouped.items():
        by_instance.setdefault(instance, []).append((pin, entries))

    for instance, pins in by_instance.items():
        start, end, cell = spans[instance]
        body = text[start:end]
        replacements = []
        for pin, entries in pins:
            base, index = split_pin(pin)
            span = pin_connection(body, base)
            if span is None:
                if is_output(cell, pin):
                    continue
                raise FaultError(f"{instance} ({cell}) has no connection on pin {base}")
            inner_start, inner_end = span
            expression = body[inner_start:inner_end]
            if not expression.strip():
                if is_output(cell, pin):
                    continue
                expression = "1'bz"
                relative = (0, len(expression))
            else:
                relative = element(expression, index)
            net = expression[relative[0]:relative[1]]
            if net.startswith("\\"):
                net += " "
            output = is_output(cell, pin)
            source = f"fault_driver_{len(wires)}" if output else net
            if mode == "tie":
                stuck = f"1'b{entries[0][1]}"
            else:
                stuck = source
                for number, value in reversed(entries):
                    stuck = f"(fault_enable[{number}] ? 1'b{value} : {stuck})"
            if output:
                wires.append(source)
                assigns.append(f" assign {net} = {stuck};")
                new = source
            else:
                new = stuck
            replacements.append((inner_start + relative[0], inner_start + relative[1], new, expression, relative))
        for inner_a, inner_b, new, _, _ in sorted(replacements, reverse=True):
            body = body[:inner_a] + new + body[inner_b:]
        edits[(start, end)] = body
    result = text
    for (start, end), body in sorted(edits.items(), reverse=True):
        result = result[:start] + body + result[end:]

    # Declarations after the module header, assignments before endmodule
    module_text_start = result.index(";", module.start()) + 1
    declarations = []
    if mode == "enable":
        declarations.append(f" reg [{max(len(faults), 1) - 1}:0] fault_enable = '0;")
    declarations += [f" wire {wire};" for wire in wires]
    result = result[:module_text_start] + "\n" + "\n".join(declarations) + "\n" + result[module_text_start:]
    end_module = re.compile(r"^\s*endmodule", re.M).search(result, module_text_start)
    result = result[:end_module.start()] + "\n" + "\n".join(assigns) + "\n" + result[end_module.start():]
    return result


def hold_state(text, top):
    """The netlist with every scan flop's D and SCD on its own Q pin's net, so that a clock edge changes no
    state: a reset pattern's period, in which clk stays low, for a compare that cannot leave out the clock."""
    spans, _ = instance_spans(text, top)
    edits = []
    for name, (start, end, cell) in spans.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        body = text[start:end]
        output = pin_connection(body, "Q")
        if output is None:
            continue
        state = body[output[0]:output[1]].strip()
        for pin in ("D", "SCD"):
            span = pin_connection(body, pin)
            if span is not None:
                body = body[:span[0]] + state + (" " if state.startswith("\\") else "") + body[span[1]:]
        edits.append((start, end, body))
    pieces = []
    position = 0
    for start, end, body in sorted(edits):
        pieces += [text[position:start], body]
        position = end
    return "".join(pieces) + text[position:]
