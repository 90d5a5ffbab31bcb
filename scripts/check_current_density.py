#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import ReadError, def_sections, read_components, read_def_vias, read_lef, read_special_wires, transform

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0
SLACK = 0.02
VIA_SLACK = 1.0


class Shapes:
    """Boxes by layer, bucketed on a coarse grid."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box, item):
        for gx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for gy in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(layer, gx, gy)].append((box, item))

    def containing(self, layer, *points, slack=SLACK):
        x, y = points[0]
        found = []
        for box, item in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), []):
            if all(box[0] - slack <= px <= box[2] + slack and box[1] - slack <= py <= box[3] + slack for px, py in points):
                found.append((box, item))
        return found


def cut_between(lef, lower, upper):
    """The cut layer between two routing layers, by the technology LEF's order."""
    order = list(lef["layers"])
    if lower not in order or upper not in order:
        return None
    first, second = sorted((order.index(lower), order.index(upper)))
    cuts = [name for name in order[first + 1:second] if lef["layers"][name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 and second - first == 2 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--currents", nargs="+", required=True, help="NET.current.csv files of the grid analysis")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the analysis read")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--verbose", action="store_true", help="print each unmatched row")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        text, units = def_sections(args.layout)
        vias = read_def_vias(text, units, lef)
        wiring = read_special_wires(text, units, vias)
        components = read_components(text, units)
    except (ReadError, ValueError, KeyError) as error:
        print(f"current density: cannot run: {error}")
        return 1
    limits = {name: layer["dc_average"] for name, layer in lef["layers"].items() if layer["dc_average"] is not None}

    # Supply pins of cells and macros, where the grid ends on a master's own metal. Rows
    # in the pad ring are the kit's metal and are left out, as the drop analysis leaves
    # out the pads' own current.
    pins, ring, cells = Shapes(), Shapes(), Shapes()
    for name, (master, at, orient) in components.items():
        view = lef["macros"].get(master)
        if view is None or at is None:
            continue
        kind = view["class"].split()[0]
        if kind in ("PAD", "COVER"):
            ring.add("ring", transform((0, 0, *view["size"]), at, orient, view["size"]), name)
            continue
        supply = [(layer, transform(box, at, orient, view["size"])) for pin, shapes in view["pins"].items()
                  if view["use"].get(pin) in ("POWER", "GROUND") for layer, box in shapes]
        for layer, box in supply:
            pins.add(layer, box, ("pin", name))
        if kind == "CORE":
            cells.add("cells", transform((0, 0, *view["size"]), at, orient, view["size"]), supply)

    def stub_width(layer, point):
        """The narrowest supply pin shape of the cell under a point, for a node that the
        analysis puts at a cell's pin but off its metal."""
        widths = [min(box[2] - box[0], box[3] - box[1]) for _, supply in cells.containing("cells", point)
                  for on, box in supply if on == layer]
        return min(widths, default=None)

    rows = []
    failed = False
    for path in args.currents:
        net = Path(path).name.split(".")[0]
        if net not in wiring:
            print(f"current density: cannot run: net {net} of {path} has no special wiring in {args.layout}")
            return 1
        wires, via_index = Shapes(), Shapes()
        for layer, box, width, shape in wiring[net]["wires"]:
            wires.add(layer, box, ("wire", shape))
        for number, (name, x, y) in enumerate(wiring[net]["vias"]):
            for layer, box in vias[name]["shapes"]:
                if layer not in vias[name]["cuts"]:
                    via_index.add(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y), (number, name))

        worst = defaultdict(lambda: (0.0, None))
        via_current = defaultdict(float)
        unmatched = defaultdict(int)
        bounded = defaultdict(int)
        segments = via_rows = in_ring = 0
        try:
            stream = open(path, newline="")
        except OSError as error:
            print(f"current density: cannot run: {error}")
            return 1
        with stream:
            reader = csv.reader(stream)
            header = [word.strip() for word in next(reader, [])]
            if header != COLUMNS:
                print(f"current density: cannot run: {path} has columns {header}, expected {COLUMNS}")
                return 1
            for line, row in enumerate(reader, start=2):
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    point0 = (float(row[1]), float(row[2]))
                    point1 = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6]))
                except (ValueError, IndexError):
                    print(f"current density: cannot run: {path}:{line}: unread row {row}")
                    return 1
                if ring.containing("ring", point0) or ring.containing("ring", point1):
                    in_ring += 1
                    continue
                if layer0 == layer1:
                    segments += 1
                    horizontal = abs(point0[1] - point1[1]) <= abs(point0[0] - point1[0])

                    def widest(*points):
                        found = wires.containing(layer0, *points) + pins.containing(layer0, *points) \
                            + via_index.containing(layer0, *points)
                        return max(((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box, _ in found), default=None)

                    # A segment that crosses from one shape into another, such as a rail into
                    # a cell's pin, takes the narrower of the two.
                    width = widest(point0, point1)
                    if width is None:
                        ends = [widest(point0), widest(point1)]
                        ends = [stub_width(layer0, point) if end is None else end for end, point in zip(ends, (point0, point1))]
                        width = None if None in ends else min(ends)
                    if width is None and lef["layers"][layer0].get("width"):
                        # Off every known shape: judged at the layer's least width, which
                        # settles it unless the current is large.
                        bound = 1000.0 * amperes / lef["layers"][layer0]["width"]
                        if bound <= limits.get(layer0, 0.0):
                            bounded[layer0] += 1
                            continue
                    if width is None or width <= 0:
                        unmatched[layer0] += 1
                        if args.verbose:
                            print(f"  unmatched {row}")
                        continue
                    density = 1000.0 * amperes / width
                    if layer0 not in limits:
                        print(f"current density: cannot run: no DCCURRENTDENSITY for {layer0}")
                        return 1
                    if density / limits[layer0] > worst[layer0][0]:
                        worst[layer0] = (density / limits[layer0], (density, width, point0, point1))
                else:
                    via_rows += 1
                    cut = cut_between(lef, layer0, layer1)
                    if cut is None:
                        print(f"current density: cannot run: {path}:{line}: no single cut layer between {layer0} and {layer1}")
                        return 1
                    # The analysis puts a via's nodes on its own grid, up to a node pitch off
                    # the via's metal, so the nearest via of that cut layer is taken.
                    found = {item: box for box, item in via_index.containing(layer0, point0, slack=VIA_SLACK)
                             + via_index.containing(layer1, point1, slack=VIA_SLACK) if cut in vias[item[1]]["cuts"]}
                    if len(found) > 1:
                        middle = ((point0[0] + point1[0]) / 2, (point0[1] + point1[1]) / 2)
                        nearest = min(found, key=lambda item: (found[item][0] + found[item][2] - 2 * middle[0]) ** 2
                                      + (found[item][1] + found[item][3] - 2 * middle[1]) ** 2)
                        found = {nearest: found[nearest]}
                    if not found and 1000.0 * amperes <= limits.get(cut, 0.0):
                        bounded[cut] += 1
                        continue
                    if len(found) != 1:
                        unmatched[cut] += 1
                        if args.verbose:
                            print(f"  unmatched {row}: {len(found)} vias")
                        continue
                    via_current[(cut, next(iter(found)))] += amperes

        for (cut, (number, name)), amperes in via_current.items():
            count = vias[name]["cuts"][cut]
            per_cut = 1000.0 * amperes / count
            if cut not in limits:
                print(f"current density: cannot run: no DCCURRENTDENSITY for {cut}")
                return 1
            if per_cut / limits[cut] > worst[cut][0]:
                _, x, y = wiring[net]["vias"][number]
                worst[cut] = (per_cut / limits[cut], (per_cut, count, (x, y), name))

        print(f"Net {net}: {segments} wire segments and {via_rows} via rows from {path}, "
              f"{in_ring} rows in the pad ring left out")
        for layer in [name for name in lef["layers"] if name in worst or name in unmatched]:
            ratio, where = worst[layer]
            missing = unmatched.get(layer, 0)
            miss = ratio > 1.0 or missing > 0
            failed |= miss
            if where is None:
                figure, place = "-", "-"
            elif lef["layers"][layer]["type"] == "CUT":
                figure = f"{where[0]:.3f} mA/cut"
                place = f"{where[3]} ({where[1]} cuts) at ({where[2][0]:.2f}, {where[2][1]:.2f})"
            else:
                figure = f"{where[0]:.3f} mA/um"
                place = f"{where[1]:.2f} um wide at ({where[2][0]:.2f}, {where[2][1]:.2f})"
            rows.append((net, layer, figure, limits.get(layer, float("nan")), f"{100 * ratio:.1f}%", bounded.get(layer, 0),
                         missing, "FAIL" if miss else "pass", place))

    print(f"{'Net':<6}{'Layer':<11}{'worst':>16}{'limit':>8}{'used':>8}{'bounded':>9}{'unmatched':>10}  {'result':<7}where")
    for net, layer, figure, limit, used, bound, missing, result, place in rows:
        print(f"{net:<6}{layer:<11}{figure:>16}{limit:>8g}{used:>8}{bound:>9}{missing:>10}  {result:<7}{place}")
    print("Limits are the technology LEF's DCCURRENTDENSITY AVERAGE, mA per um of width or mA per cut. Rows on no "
          "special wire, via or supply pin of the DEF are bounded at the layer's least width (or one cut) and pass "
          "if even that meets the limit; the rest are unmatched, and fail.")
    worst_all = max((float(row[4].rstrip("%")) for row in rows), default=0.0)
    print(f"current density: worst {worst_all:.1f}% of the LEF limit: {'FAIL' if failed else 'pass'}")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
