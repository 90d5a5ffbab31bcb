#!/usr/bin/env python3
"""Area of the hold repair's cells as a share of the standard-cell area."""

import argparse
import fnmatch
import re
import sys

from layout_files import ReadError, def_sections, read_components, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--names", nargs="+", default=[r"hold\d+"], help="instance names of hold buffers (regular expressions)")
    parser.add_argument("--delay-cells", nargs="+", default=["sg13g2_dlygate*"])
    parser.add_argument("--limit", type=float, default=8.0, help="percent, the share must stay below it")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        text, units = def_sections(args.layout)
        components = read_components(text, units)
    except (ReadError, ValueError) as error:
        print(f"hold area: cannot run: {error}")
        return 1

    # standard cells only: no fill, decap or tap, pad, bond pad or macro
    total = hold = 0.0
    cells = by_prefix = by_master = 0
    masters = {}
    for name, (master, _, _) in components.items():
        view = lef["macros"].get(master)
        if view is None or view["size"] is None:
            print(f"hold area: cannot run: no LEF size for {master} ({name})")
            return 1
        kind = view["class"].split()
        if kind[0] != "CORE" or kind[1:2] in (["SPACER"], ["WELLTAP"]):
            continue
        area = view["size"][0] * view["size"][1]
        total += area
        cells += 1
        prefixed = any(re.fullmatch(pattern, name) for pattern in args.names)
        delay = any(fnmatch.fnmatch(master, pattern) for pattern in args.delay_cells)
        if prefixed or delay:
            hold += area
            by_prefix += prefixed
            by_master += delay and not prefixed
            masters[master] = masters.get(master, 0) + 1
    if cells == 0:
        print(f"hold area: cannot run: no standard cells in {args.layout}")
        return 1

    share = 100.0 * hold / total
    miss = share >= args.limit
    print(f"Layout {args.layout}; hold cells are instances named {', '.join(args.names)} "
          f"and cells {', '.join(args.delay_cells)}")
    print(f"{'Cells':<34}{'count':>8}{'um2':>12}")
    print(f"{'standard cells (no fill or decap)':<34}{cells:>8}{total:>12.0f}")
    print(f"{'hold cells by name':<34}{by_prefix:>8}")
    print(f"{'other delay cells':<34}{by_master:>8}")
    for master, count in sorted(masters.items()):
        print(f"{'  ' + master:<34}{count:>8}")
    print(f"hold area: {hold:.0f} um2, {share:.2f}% of standard cells (limit under {args.limit:g}%): "
          f"{'FAIL' if miss else 'pass'}")
    return 1 if miss else 0


if __name__ == "__main__":
    sys.exit(main())
