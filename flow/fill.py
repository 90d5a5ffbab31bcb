# Density fill in the top cell: Activ and GatPoly outside every cell, metal clear of the drawn metal
import sys
import time

import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.cell(top_cell)
dbu = layout.dbu
start = time.time()


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


def log(message):
    print(f"fill: {message} ({time.time() - start:.0f} s)", flush=True)


def shapes_of(layer, datatypes, unselected=()):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        if unselected:
            shapes.unselect_cells(list(unselected))
        region.insert(db.Region(shapes))
    return region


# Fill frame, kept 6 um inside the seal ring (Seal.b asks 4.9 um of Activ)
seal = db.Region(top.shapes(layout.layer(39, 0))).merged()
frame = seal.holes().sized(-um(6.0))
if frame.is_empty():
    print("fill: no seal ring (EdgeSeal 39/0) in the top cell", file=sys.stderr)
    sys.exit(1)
die_area = top.bbox().area()

# Cell outlines. SRAMs, bond pads and I/O cells are kept out of the metal fill whole,
# so only the top's own wiring and the standard cells are read shape by shape.
outlines = db.Region()
blocks = db.Region()
block_masters = set()
core_box = db.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        core_box += instance.bbox()
    else:
        blocks.insert(instance.bbox())
        block_masters.add(instance.cell_index)
outlines.merge()
blocks.merge()
core = db.Region(core_box)
log(f"{outlines.count()} outline pieces, {len(block_masters)} block masters, core {core_box}")


def pattern(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    return cell


# Tiles are placed on a grid anchored at the origin so that every shape stays on
# the manufacturing grid. Each pass fills what the previous one left, at fill_margin.
def tiles(region, passes, layers):
    added = {layer: db.Region() for layer in layers}
    for cell, pitch, margin in passes:
        if region.is_empty():
            break
        scratch = layout.create_cell("fill_scratch")
        remaining = db.Region()
        scratch.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch), um(pitch)),
                            db.Vector(um(pitch), 0), db.Vector(0, um(pitch)), db.Point(0, 0),
                            remaining, db.Vector(um(margin), um(margin)))
        for layer in layers:
            added[layer].insert(db.Region(scratch.begin_shapes_rec(layout.layer(*layer))))
        layout.delete_cell(scratch.cell_index())
        region = remaining
    return added


# Between routes a fixed grid of tiles finds little room, so there the free area
# itself is cut by a 5 um grid of 1 um slots into pieces of at most 4 um, and each
# piece gives the largest rectangle of its horizontal or vertical slabs that is 1.1 um
# wide at least (MFil.a2 5 um widest, M1Fil.a1 1 um narrowest). Whole pieces are not
# kept: trimmed outlines leave slivers and notches under the fill rules.
def largest_rectangle(polygon, narrowest):
    best = None
    for mode in (db.Polygon.TD_simple, db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        for part in polygon.decompose_trapezoids(mode):
            box = part.bbox()
            if part.area() == box.area() and min(box.width(), box.height()) >= narrowest:
                if best is None or box.area() > best.area():
                    best = box
    return best


def conformal(region, size=4.0, gap=1.0, narrowest=1.1):
    pitch = um(size + gap)
    box = region.bbox()
    cuts = db.Region()
    for x in range(box.left // pitch * pitch, box.right + pitch, pitch):
        cuts.insert(db.Box(x - um(gap), box.bottom, x, box.top))
    for y in range(box.bottom // pitch * pitch, box.top + pitch, pitch):
        cuts.insert(db.Box(box.left, y - um(gap), box.right, y))
    rectangles = db.Region()
    for piece in (region - cuts).each():
        bbox = piece.bbox()
        if min(bbox.width(), bbox.height()) < um(narrowest):
            continue
        rectangle = bbox if piece.is_box() else largest_rectangle(db.Polygon(piece), um(narrowest))
        if rectangle is not None:
            rectangles.insert(rectangle)
    return rectangles


# Fill that breaks a fill rule after all (pieces meeting at a corner) is dropped whole
def drop_faults(shapes, width, space):
    faults = shapes.width_check(um(width)).polygons(5) + shapes.space_check(um(space)).polygons(5)
    if faults.is_empty():
        return shapes
    bad = shapes.interacting(faults)
    log(f"{bad.count()} fill shapes dropped at {faults.count()} width or space faults")
    return shapes - bad


# Activ and GatPoly: a 4.2 um GatPoly square over a 3.8 um Activ square, 5 um pitch
# (GFil.c 0.8 um space, GFil.j 0.18 um end cap, AFil.c 1.1 um to the cells' poly)
feol_tile = pattern("fill_feol", [((1, 22), (0.6, 0.6, 4.4, 4.4)), ((5, 22), (0.4, 0.4, 4.6, 4.6))])
added = tiles(frame - outlines.sized(um(1.2)), [(feol_tile, 5.0, 0.6)], [(1, 22), (5, 22)])
for (layer, datatype), shapes in added.items():
    top.shapes(layout.layer(layer, datatype)).insert(shapes)
    log(f"{layer}/{datatype}: {shapes.count()} tiles, {mm2(shapes):.4f} mm2, "
        f"{100.0 * shapes.area() / die_area:.2f} % of the die")

# Metal1 to Metal5, 0.5 um from any drawn metal (MFil.c 0.42 um). Outside the core:
# 4.4 um squares at 5 um, then 1.4 um squares at 2 um in what is left; Metal3 to
# Metal5, dense already, get the small squares alone to stay under the 60 % global
# limit. Inside the core, the free area between routes and around the SRAMs; Metal1
# stays off the standard cells, whose own Metal1 leaves no room.
no_metal_fill = shapes_of(160, [0])
for layer, name, passes in [(8, "Metal1", "large small"), (10, "Metal2", "large small"),
                            (30, "Metal3", "small"), (50, "Metal4", "small"), (67, "Metal5", "small")]:
    large = pattern(f"fill_{name}_large", [((layer, 22), (0.3, 0.3, 4.7, 4.7))])
    small = pattern(f"fill_{name}_small", [((layer, 22), (0.3, 0.3, 1.7, 1.7))])
    metal = shapes_of(layer, [0, 2, 24], block_masters).merged()
    free = frame - metal.sized(um(0.5)) - blocks.sized(um(1.0)) - shapes_of(layer, [23]) - no_metal_fill
    if layer == 8:
        free -= outlines.sized(um(0.5))
    chosen = [(large, 5.0, 0.6)] if "large" in passes else []
    chosen += [(small, 2.0, 0.6)]
    shapes = tiles(free - core.sized(um(0.6)), chosen, [(layer, 22)])[(layer, 22)]
    shapes += conformal(free & core)
    shapes = drop_faults(shapes, 1.0, 0.42)
    top.shapes(layout.layer(layer, 22)).insert(shapes)
    log(f"{name}: drawn {mm2(metal):.4f} mm2 read, fill {shapes.count()} shapes, "
        f"{mm2(shapes):.4f} mm2, {100.0 * shapes.area() / die_area:.2f} % of the die, "
        f"{100.0 * (shapes & core).area() / core.area():.2f} % of the core")

# Pattern cells are not kept: every fill shape is in the top cell
for cell in [c for c in layout.each_cell() if c.name.startswith("fill_")]:
    layout.delete_cell(cell.cell_index())
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    print(f"fill: top cells {tops}", file=sys.stderr)
    sys.exit(1)
layout.write(output)
log(f"written {output}")
