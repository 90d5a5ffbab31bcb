#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines over long parallel runs (the kit's rule TM2.bR)."""

import argparse
import sys

import klayout.db as db

from layout_files import ReadError, def_sections, read_def_vias, read_gds, read_lef, read_special_wires

TOPMETAL2 = (134, 0)


def shapes_from_gds(path):
    layout, top = read_gds(path)
    # the merge can leave several layer entries of one number, named and unnamed
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) == TOPMETAL2]
    if not layers:
        raise ReadError(f"{path}: no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    region = db.Region()
    for layer in layers:
        region.insert(top.begin_shapes_rec(layer))
    return region, layout.dbu


def shapes_from_def(path, lef_paths):
    lef = read_lef(lef_paths)
    text, units = def_sections(path)
    vias = read_def_vias(text, units, lef)
    dbu = 1.0 / units
    region = db.Region()
    for net, entry in read_special_wires(text, units, vias).items():
        boxes = [box for layer, box, _, _ in entry["wires"] if layer == "TopMetal2"]
        for name, x, y in entry["vias"]:
            boxes += [(box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                      for layer, box in vias[name]["shapes"] if layer == "TopMetal2"]
        for box in boxes:
            region.insert(db.Box(*(round(value / dbu) for value in box)))
    return region, dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="final GDS; every TopMetal2 shape of the chip")
    parser.add_argument("--def", dest="layout", help="DEF, whose special wires are read where no GDS is given")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--space", type=float, default=5.0, help="um")
    parser.add_argument("--width", type=float, default=5.0, help="um, a line wider than this is wide")
    parser.add_argument("--run", type=float, default=50.0, help="um, a parallel run longer than this counts")
    args = parser.parse_args()

    try:
        if args.gds:
            region, dbu = shapes_from_gds(args.gds)
            source = f"GDS {args.gds}, layer {TOPMETAL2[0]}/{TOPMETAL2[1]}, every cell"
        elif args.layout:
            region, dbu = shapes_from_def(args.layout, args.lef)
            source = f"DEF {args.layout}, special wires and their vias only (no GDS yet, so pads and cells are not seen)"
        else:
            raise ReadError("neither --gds nor --def given")
    except (ReadError, ValueError, KeyError) as error:
        print(f"TopMetal2 spacing: cannot run: {error}")
        return 1
    if region.is_empty():
        print(f"TopMetal2 spacing: cannot run: no TopMetal2 shapes in {source}")
        return 1

    merged = region.merged()
    half = round(args.width / 2 / dbu)
    wide = merged.sized(-half).sized(half) & merged
    wide_edges = wide.edges()

    # Pairs closer than the rule over a run of more than the length; a pair
    # counts where one side lies on a wide line.
    pairs = merged.space_check(round(args.space / dbu), False, db.Metrics.Projection, None, round(args.run / dbu) + 1)
    faults = []
    for pair in pairs.each():
        if any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second)):
            faults.append(pair)

    print(f"Read {source}")
    print(f"{'Shapes':<28}{'count':>8}")
    print(f"{'TopMetal2 polygons':<28}{merged.count():>8}")
    print(f"{'wider than %g um' % args.width:<28}{wide.count():>8}")
    print(f"{'close pairs, any width':<28}{pairs.count():>8}")
    print(f"{'violations of TM2.bR':<28}{len(faults):>8}")
    for pair in faults[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um over {max(box.width(), box.height()) * dbu:.1f} um "
              f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    print(f"TopMetal2 spacing: {len(faults)} places under {args.space:g} um beside a line over {args.width:g} um "
          f"for more than {args.run:g} um: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
