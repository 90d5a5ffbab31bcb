#!/usr/bin/env python3
"""No signal on TopMetal2 or TopVia2, in the routed database and in the GDS."""

import argparse
import re
import sys

import klayout.db as db

from layout_files import (ORIENTATIONS, ReadError, def_sections, read_components, read_def_vias, read_gds, read_lef,
                          read_special_wires, section, tokens_of)

TOP_LAYERS = ("TopMetal2", "TopVia2")
GDS_LAYERS = {"TopMetal2": [(134, 0), (134, 2)], "TopVia2": [(133, 0)]}
TOPMETAL2_TEXT = (134, 25)
EDGE_SEAL = (39, 0)
SUPPLY_USES = ("POWER", "GROUND")
BOND_PAD = "bondpad_70x70"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_pins(text, units):
    """{pin: {"net", "use", "boxes": [(layer, box)]}} in microns."""
    body = section(text, "PINS")
    if body is None:
        raise ReadError("DEF has no PINS section")
    pins = {}
    for item in body.split(";"):
        words = tokens_of(item)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"unread pin: {item.strip()[:80]}")
        name = words[1].replace("\\", "")
        entry = pins[name] = {"net": name, "use": "SIGNAL", "boxes": []}
        shapes, index = [], 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1].replace("\\", "")
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "POLYGON":
                raise ReadError(f"pin {name}: polygon shapes not read here")
            elif word == "LAYER":
                numbers = [int(value) / units for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    raise ReadError(f"pin {name}: unread LAYER shape")
                shapes.append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5]
                if orient not in ORIENTATIONS:
                    raise ReadError(f"pin {name}: orientation {orient}")
                for layer, box in shapes:
                    corners = [ORIENTATIONS[orient](cx, cy) for cx in (box[0], box[2]) for cy in (box[1], box[3])]
                    entry["boxes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
                shapes = []
            index += 1
    return pins


def lef_via_layers(paths):
    """{via: layers} of the LEFs' fixed vias, which the technology LEF opens with VIA or Via."""
    vias, via, macro = {}, None, None
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}")
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if macro is None and via is None and words[0] == "MACRO":
                macro = words[1]
            elif macro is not None:
                macro = None if words == ["END", macro] else macro
            elif via is None and words[0].upper() == "VIA" and len(words) in (2, 3):
                via = words[1]
                vias[via] = set()
            elif via is not None and words == ["END", via]:
                via = None
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
    return vias


ROUTING_WORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
ORIENT_WORDS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def check_routing_words(net, words, layers, vias):
    """Every word of a regular net's routing must be read, so that no via or layer goes unseen."""
    index, inside = 0, False
    while index < len(words):
        word = words[index]
        if word == "+":
            inside = words[index + 1] in ROUTING_WORDS if index + 1 < len(words) else False
            index += 1
            continue
        if inside:
            if word in ROUTING_WORDS:
                if words[index + 1] not in layers:
                    raise ReadError(f"net {net}: {word} without a layer")
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif not (word in ("(", ")", "*", "RECT", "VIRTUAL", "TAPER") or word in ORIENT_WORDS
                      or word in vias or re.fullmatch(r"-?\d+", word)):
                raise ReadError(f"net {net}: unread word {word} in its routing")
        index += 1


def read_net_items(text, name):
    """Each net of a DEF section as (name, use, connections, words)."""
    body = section(text, name)
    if body is None:
        raise ReadError(f"DEF has no {name} section")
    nets = []
    for item in body.split(";"):
        words = tokens_of(item)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"unread net in {name}: {item.strip()[:80]}")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        plus = words.index("+") if "+" in words else len(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:plus]))
        nets.append((words[1].replace("\\", ""), use, connections, words[plus:]))
    return nets


def top_layer_words(words, top_vias, units):
    """Places in a net's routing, in microns, that name TopMetal2 or a via with TopMetal2 or TopVia2."""
    found, last, pending = [], None, None
    for index, word in enumerate(words):
        if word == "(" and index + 2 < len(words) and re.fullmatch(r"-?\d+|\*", words[index + 1]):
            x, y = words[index + 1], words[index + 2]
            if last is not None or "*" not in (x, y):
                last = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                if pending:
                    found.append((pending, last))
                    pending = None
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            last = None
        elif word == "TopMetal2":
            pending = word
        elif word in top_vias:
            found.append((word, last))
    if pending:
        found.append((pending, last))
    return found


def check_def(path, lef, lef_paths):
    text, units = def_sections(path)
    vias = read_def_vias(text, units, lef)
    via_layers = lef_via_layers(lef_paths)
    for name, via in vias.items():
        via_layers.setdefault(name, set()).update(layer for layer, _ in via["shapes"])
    top_vias = {name for name, layers in via_layers.items() if layers & set(TOP_LAYERS)}
    pins = read_pins(text, units)
    special = read_net_items(text, "SPECIALNETS")
    regular = read_net_items(text, "NETS")
    supplies = {pin["net"] for pin in pins.values() if pin["use"] in SUPPLY_USES}
    supplies |= {name for name, use, _, _ in special + regular if use in SUPPLY_USES}

    faults = []
    for name, pin in sorted(pins.items()):
        if pin["net"] in supplies:
            continue
        for layer, box in pin["boxes"]:
            if layer in TOP_LAYERS:
                x, y = centre(box)
                faults.append(f"port {name} on {layer} at {x:.3f} {y:.3f} um")
    routed_nets = 0
    for kind, nets in (("special net", special), ("net", regular)):
        for name, _, _, words in nets:
            if name in supplies:
                continue
            if kind == "net":
                check_routing_words(name, words, lef["layers"], via_layers)
                routed_nets += 1
            for word, at in top_layer_words(words, top_vias, units):
                where = f"{at[0]:.3f} {at[1]:.3f} um" if at else "an unread place"
                faults.append(f"{kind} {name}: {'wire on' if word == 'TopMetal2' else 'via'} {word} at {where}")

    # What the kit's cells bring up to TopMetal2 on signal nets
    components = read_components(text, units)
    kit_pins = {}
    for name, _, connections, _ in special + regular:
        if name in supplies:
            continue
        for instance, pin in connections:
            master = components.get(instance.replace("\\", ""), (None,))[0]
            shapes = lef["macros"].get(master, {}).get("pins", {}).get(pin, [])
            if any(layer == "TopMetal2" for layer, _ in shapes):
                kit_pins.setdefault(f"{master}/{pin}", set()).add(name)

    supply_boxes = {"TopMetal2": [], "TopVia2": []}
    for name, entry in read_special_wires(text, units, vias, supplies).items():
        for layer, box, _, _ in entry["wires"]:
            if layer in supply_boxes:
                supply_boxes[layer].append(box)
        for via, x, y in entry["vias"]:
            for layer, box in vias[via]["shapes"]:
                if layer in supply_boxes:
                    supply_boxes[layer].append((box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    for pin in pins.values():
        if pin["net"] in supplies:
            supply_boxes["TopMetal2"] += [box for layer, box in pin["boxes"] if layer == "TopMetal2"]

    signal_pads = []
    for name, _, connections, _ in special + regular:
        if name not in supplies:
            for instance, pin in connections:
                master, at, orient = components.get(instance.replace("\\", ""), (None, None, None))
                size = lef["macros"].get(master, {}).get("size")
                if master == BOND_PAD and at and size:
                    turned = orient in ("E", "W", "FE", "FW")
                    signal_pads.append((name, (at[0], at[1], at[0] + size[turned], at[1] + size[not turned])))
    return {"faults": faults, "supplies": supplies, "kit_pins": kit_pins, "supply_boxes": supply_boxes,
            "signal_pads": signal_pads, "masters": {master for master, _, _ in components.values()},
            "nets": routed_nets, "pins": len(pins)}


def check_gds(path, design):
    layout, top = read_gds(path)
    dbu = layout.dbu
    kit_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name in design["masters"]]
    if not kit_cells:
        raise ReadError(f"{path}: none of the DEF's cells is in the GDS")

    def to_box(box):
        return db.Box(*(round(value / dbu) for value in box))

    # Shapes that the flow draws (top cell and via cells, not the kit's cells) must each lie
    # inside a supply wire, via or port of the DEF, or in the seal ring (inside its EdgeSeal
    # band); whatever is left is a signal shape.
    seal = db.Region()
    index = layout.find_layer(*EDGE_SEAL)
    if index is not None:
        seal.insert(top.shapes(index))
    faults, drawn_counts = [], {}
    for layer, numbers in GDS_LAYERS.items():
        drawn = db.Region()
        for number in numbers:
            index = layout.find_layer(*number)
            if index is None:
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_cells(kit_cells)
            drawn.insert(shapes)
        drawn_counts[layer] = drawn.count()
        allowed = db.Region([to_box(box) for box in design["supply_boxes"][layer]]) + seal
        for piece in (drawn - allowed).merged().each():
            box = piece.bbox().to_dtype(dbu)
            at_pad = [name for name, pad in design["signal_pads"] if db.DBox(*pad).touches(box)]
            owner = f", at the bond pad of {at_pad[0]}" if at_pad else ""
            faults.append(f"{layer} of no supply at ({box.left:.3f}, {box.bottom:.3f}) to "
                          f"({box.right:.3f}, {box.top:.3f}) um{owner}")

    labels = 0
    index = layout.find_layer(*TOPMETAL2_TEXT)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels += 1
                if shape.text_string not in design["supplies"]:
                    point = shape.text_pos.to_dtype(dbu)
                    faults.append(f"label {shape.text_string} on TopMetal2 text at {point.x:.3f} {point.y:.3f} um")

    # the kit's own TopMetal2 and TopVia2 in the signal pads' bond pads
    pad_region = db.Region([to_box(pad) for _, pad in design["signal_pads"]])
    kit_set, kit = set(kit_cells), {}
    for layer, numbers in GDS_LAYERS.items():
        region = db.Region()
        for number in numbers[:1]:
            index = layout.find_layer(*number)
            if index is None:
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, pad_region.bbox(), False)
            while not shapes.at_end():
                if any(element.cell_inst().cell_index in kit_set for element in shapes.path()):
                    region.insert(shapes.shape().polygon.transformed(shapes.trans()))
                shapes.next()
        kit[layer] = (region & pad_region).count() if not pad_region.is_empty() else 0
    return faults, drawn_counts, labels, kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS, streamed from that DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--show", type=int, default=30, help="faults listed")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = check_def(args.layout, lef, args.lef)
        gds_faults, drawn, labels, kit = check_gds(args.gds, design)
    except (ReadError, ValueError, KeyError, IndexError) as error:
        print(f"signal TopMetal2: cannot run: {error}")
        return 1
    if design["nets"] == 0 or not design["signal_pads"]:
        print(f"signal TopMetal2: cannot run: no routed signal nets or no signal bond pads in {args.layout}")
        return 1

    faults = design["faults"] + gds_faults
    print(f"Read DEF {args.layout} (ports, nets, special nets) and GDS {args.gds} (layers 134/0, 134/2, 133/0, "
          f"134/25; the kit's cells left out)")
    print(f"{'Item':<56}{'count':>8}")
    print(f"{'ports':<56}{design['pins']:>8}")
    print(f"{'nets with their routing (NETS)':<56}{design['nets']:>8}")
    print(f"{'supply nets':<56}{len(design['supplies']):>8}  {' '.join(sorted(design['supplies']))}")
    print(f"{'signal bond pads':<56}{len(design['signal_pads']):>8}")
    print(f"{'DEF: signal ports, wires, vias on TopMetal2, TopVia2':<56}{len(design['faults']):>8}")
    print(f"{'GDS: TopMetal2 shapes drawn by the flow':<56}{drawn['TopMetal2']:>8}")
    print(f"{'GDS: TopVia2 shapes drawn by the flow':<56}{drawn['TopVia2']:>8}")
    print(f"{'GDS: TopMetal2 labels':<56}{labels:>8}")
    print(f"{'GDS: flow shapes of no supply, signal labels':<56}{len(gds_faults):>8}")
    for fault in faults[:args.show]:
        print(f"  {fault}")
    if len(faults) > args.show:
        print(f"  and {len(faults) - args.show} more")
    print("Left on TopMetal2 in the kit's cells (the chip's bond pads, not counted):")
    for pin, nets in sorted(design["kit_pins"].items()):
        print(f"  pin {pin} on TopMetal2: {len(nets)} signal nets")
    print(f"  GDS: {kit['TopMetal2']} TopMetal2 and {kit['TopVia2']} TopVia2 shapes inside the signal bond pads")
    print(f"signal TopMetal2: {len(faults)} signal shapes on TopMetal2 or TopVia2 outside the kit's pad cells: "
          f"{'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
