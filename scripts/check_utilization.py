#!/usr/bin/env python3
"""Core utilization at the floorplan against its target, and at the final layout."""

import argparse
import sys

from layout_files import ReadError, def_sections, read_components, read_lef, read_rows, transform


def utilization(path, lef):
    text, units = def_sections(path)
    components = read_components(text, units)
    rows = read_rows(text, units)
    if not rows:
        raise ReadError(f"{path}: no rows")
    row_height = min(master["size"][1] for master in lef["macros"].values()
                     if master["class"] == "CORE" and master["size"])

    cells = macros = 0.0
    counted = 0
    boxes = [(x0, y, x1, y + row_height) for _, x0, y, x1, _ in rows]
    for name, (master, at, orient) in components.items():
        view = lef["macros"].get(master)
        if view is None or view["size"] is None:
            raise ReadError(f"{path}: no LEF size for {master} ({name})")
        kind = view["class"].split()
        area = view["size"][0] * view["size"][1]
        if kind[0] == "BLOCK":
            if at is None:
                raise ReadError(f"{path}: macro {name} is not placed")
            macros += area
            boxes.append(transform((0, 0, *view["size"]), at, orient, view["size"]))
        elif kind == ["CORE"] or kind[:2] == ["CORE", "ANTENNACELL"]:
            cells += area
            counted += 1

    # The rows are cut around the macros, which stand on the core's edges.
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {"cells": cells, "macros": macros, "count": counted, "core": core, "core_area": core_area,
            "percent": 100.0 * (cells + macros) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="floorplan DEF")
    parser.add_argument("--final", required=True, help="latest layout DEF")
    parser.add_argument("--synth", help="netlist DEF, for the synthesized cells over the same core")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        start = utilization(args.start, lef)
        final = utilization(args.final, lef)
        synth = None
        if args.synth:
            text, units = def_sections(args.synth)
            area = 0.0
            for name, (master, _, _) in read_components(text, units).items():
                view = lef["macros"].get(master)
                if view is None:
                    raise ReadError(f"{args.synth}: no LEF for {master}")
                if view["class"].split()[0] in ("CORE", "BLOCK") and "SPACER" not in view["class"]:
                    area += view["size"][0] * view["size"][1]
            synth = 100.0 * area / start["core_area"]
    except (ReadError, ValueError, KeyError) as error:
        print(f"utilization: cannot run: {error}")
        return 1

    miss = abs(start["percent"] - args.target) > args.tolerance
    core = start["core"]
    print(f"Core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"cells and macros over the core, fill left out")
    print(f"{'Layout':<12}{'DEF':<40}{'cells':>8}{'cell um2':>12}{'macro um2':>12}{'util %':>9}  {'target':<14}{'result'}")
    print(f"{'start':<12}{args.start:<40}{start['count']:>8}{start['cells']:>12.0f}{start['macros']:>12.0f}"
          f"{start['percent']:>9.1f}  {args.target:g} +- {args.tolerance:g}{'':<5}{'FAIL' if miss else 'pass'}")
    print(f"{'end':<12}{args.final:<40}{final['count']:>8}{final['cells']:>12.0f}{final['macros']:>12.0f}"
          f"{final['percent']:>9.1f}  {'reported':<14}-")
    if synth is not None:
        print(f"{'synthesized':<12}{args.synth:<40}{'':>8}{'':>12}{'':>12}{synth:>9.1f}  {'reported':<14}-")
    print(f"utilization: start {start['percent']:.1f}% (target {args.target:g} +- {args.tolerance:g}), "
          f"end {final['percent']:.1f}%: {'FAIL' if miss else 'pass'}")
    return 1 if miss else 0


if __name__ == "__main__":
    sys.exit(main())
