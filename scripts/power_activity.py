#!/usr/bin/env python3
"""Toggle rate and duty of every pin and port of a netlist, from the SAIF of a gate-level run."""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


class ActivityError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_models(paths):
    """{module: [port bits]} of the cell, pad and SRAM models."""
    models = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ActivityError(f"cannot read models {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bits = []
            declaration = r"\b(?:input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)"
            for found in re.finditer(declaration, module.group(2)):
                if found.group(1) is None:
                    bits.append(found.group(3))
                else:
                    high, low = int(found.group(1)), int(found.group(2))
                    bits += [f"{found.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            models[module.group(1)] = bits
    return models


def read_netlist(path, top, models):
    """Ports, and every pin of every instance as 'instance/pin', whether connected or not."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ActivityError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ActivityError(f"{path}: no module {top}")
    body = module.group(1)

    ports = []
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if found.group(2) is None:
            ports.append(found.group(4))
        else:
            high, low = int(found.group(2)), int(found.group(3))
            ports += [f"{found.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    pins = []
    instance = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
    for found in instance.finditer(body):
        cell = found.group(1)
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if cell not in models:
            raise ActivityError(f"{path}: no model of {cell}")
        name = plain(found.group(2))
        pins += [f"{name}/{bit}" for bit in models[cell]]
    if not pins:
        raise ActivityError(f"{path}: no instances in {top}")
    return ports, pins


def tokens(path):
    try:
        with open(path) as file:
            for line in file:
                for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', line):
                    yield token
    except OSError as error:
        raise ActivityError(f"cannot read SAIF {path}: {error}")


def read_saif(path, scope):
    """End time, and {name: (T1, TC, TX)} of the nets of instance path `scope` and of the
    pins of its instances, the pins as 'instance/pin'."""
    depth = len(scope.split("/")) + 1
    stack = []
    duration = None
    values = {}
    seen = False
    items = iter(tokens(path))
    for token in items:
        if token == ")":
            if not stack:
                raise ActivityError(f"{path}: unbalanced parentheses")
            stack.pop()
            continue
        if token != "(":
            continue
        keyword = next(items)
        if keyword == "INSTANCE":
            stack.append(("INSTANCE", plain(next(items).replace("\\", ""))))
            instances = [value for kind, value in stack if kind == "INSTANCE"]
            seen = seen or "/".join(instances[1:depth]) == scope
        elif keyword == "DURATION":
            duration = int(next(items))
            stack.append((keyword, None))
        elif not stack or stack[-1][0] != "NET":
            stack.append((keyword, None))
        else:
            # one net: (name (T0 n) (T1 n) ... (TC n))
            name = keyword.replace("\\", "")
            fields = {}
            for item in items:
                if item == ")":
                    break
                if item == "(":
                    field = next(items)
                    fields[field] = int(next(items))
                    if next(items) != ")":
                        raise ActivityError(f"{path}: unread field {field} of {name}")
            instances = [value for kind, value in stack if kind == "INSTANCE"]
            if "/".join(instances[1:depth]) != scope or len(instances) > depth + 1:
                continue
            key = f"{instances[depth]}/{name}" if len(instances) > depth else name
            if "T1" not in fields or "TC" not in fields:
                raise ActivityError(f"{path}: {key} has no T1 or TC")
            values[key] = (fields["T1"], fields["TC"], fields.get("TX", 0))
    if stack:
        raise ActivityError(f"{path}: ends inside a group")
    if duration is None:
        raise ActivityError(f"{path}: no DURATION")
    if not seen:
        raise ActivityError(f"{path}: no instance {scope}")
    return duration, values


def timescale_ps(path):
    with open(path) as file:
        for line in file:
            found = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
            if found:
                return int(found.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[found.group(2)]
    raise ActivityError(f"{path}: no TIMESCALE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="SAIF of the measurement window")
    parser.add_argument("--start", help="SAIF of one instant at the window's start, taken off the counts")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the cell, pad and SRAM models of the run")
    parser.add_argument("--top", default="unfolder_chip")
    parser.add_argument("--scope", required=True, help="instance path of the chip in the SAIF, such as power_tb/dut")
    parser.add_argument("--limit", type=float, default=0.001, help="largest share of pins left without activity")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports, pins = read_netlist(args.netlist, args.top, read_models(args.models))
        unit_ps = timescale_ps(args.saif)
        end, window = read_saif(args.saif, args.scope)
        start, first = 0, {}
        if args.start:
            start, first = read_saif(args.start, args.scope)
    except ActivityError as error:
        print(f"activity: cannot run: {error}")
        return 1

    seconds = (end - start) * unit_ps * 1e-12
    if seconds <= 0:
        print(f"activity: cannot run: window of {seconds} s")
        return 1

    # The SAIF counts a net that is high when it opens as one transition,
    # which the snapshot at the start shows; that transition is taken off.
    missing = []
    unknown = 0
    lines = [f"# window_ns {start * unit_ps / 1000:.3f} {end * unit_ps / 1000:.3f}", "pin\tdensity\tduty"]
    for name in ports + pins:
        found = window.get(name)
        if found is None:
            missing.append(name)
            continue
        high, toggles, unknown_time = found
        toggles -= first.get(name, (0, 0, 0))[1]
        if unknown_time:
            unknown += 1
        lines.append(f"{name}\t{max(toggles, 0) / seconds:.6g}\t{min(high / (end - start), 1.0):.6g}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    share = len(missing) / len(ports + pins)
    print(f"activity: {len(ports + pins) - len(missing)} of {len(ports + pins)} pins and ports, "
          f"window {start * unit_ps / 1000:.3f} to {end * unit_ps / 1000:.3f} ns ({seconds * 1e6:.3f} us)")
    for name in missing[:20]:
        print(f"activity: no value for {name}")
    if unknown:
        print(f"activity: {unknown} pins spent time at X")
    if share > args.limit:
        print(f"activity: {len(missing)} pins ({100 * share:.2f}%) without activity, at most "
              f"{100 * args.limit:.2f}% allowed: FAIL")
        return 1
    print("activity: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
