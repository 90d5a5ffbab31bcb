"""Readers for the DEF and LEF files of the layout, shared by the checks in this folder."""

import re


class ReadError(Exception):
    pass


def read_gds(path):
    """The layout of a GDS file and its one top cell."""
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# LEF

def read_lef(paths):
    """Masters (class, size, pin shapes by layer) and vias of a list of LEF files."""
    lef = {"macros": {}, "vias": {}, "layers": {}}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}")
        block = None
        for line in lines:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    block = ("properties", "PROPERTYDEFINITIONS")
                elif words[0] == "MACRO":
                    block = ("macro", words[1])
                    lef["macros"][words[1]] = {"class": "", "size": None, "pins": {}, "use": {}}
                    pin, layer = None, None
                elif words[0] == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    lef["vias"][words[1]] = {"shapes": [], "cuts": {}}
                    layer = None
                elif words[0] == "LAYER" and len(words) == 2:
                    # the technology LEF comes first, and a later file's layers are ignored
                    block = ("layer", words[1])
                    if words[1] in lef["layers"]:
                        block = ("ignored", words[1])
                    lef["layers"][words[1]] = lef["layers"].get(words[1], {"type": None, "dc_average": None})
                continue
            kind, name = block
            if words == ["END", name]:
                block = None
                continue
            if kind == "layer":
                entry = lef["layers"][name]
                if words[0] == "TYPE":
                    entry["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 2 and entry.get("width") is None:
                    entry["width"] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if words[1:2] != ["AVERAGE"] or len(words) != 3:
                        raise ReadError(f"{path}: layer {name}: DCCURRENTDENSITY given as a table, not read here: {line.strip()}")
                    entry["dc_average"] = float(words[2])
            elif kind == "via":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    box = tuple(float(value) for value in words[1:5])
                    lef["vias"][name]["shapes"].append((layer, box))
                    lef["vias"][name]["cuts"][layer] = lef["vias"][name]["cuts"].get(layer, 0) + 1
            elif kind == "macro":
                macro = lef["macros"][name]
                if words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "USE" and pin and pin != "OBS":
                    macro["use"][pin] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and pin != "OBS":
                    box = tuple(float(value) for value in words[-4:])
                    macro["pins"].setdefault(pin, []).append((layer, box))
                elif pin and words == ["END", pin]:
                    pin = None
    return lef


def is_cut(lef, layer):
    return lef["layers"].get(layer, {}).get("type") == "CUT"


# DEF

def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS line")
    return text, int(units.group(1))


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else None


def read_components(text, units):
    """{instance: (master, (x, y) or None, orientation)} in microns."""
    body = section(text, "COMPONENTS")
    if body is None:
        raise ReadError("DEF has no COMPONENTS section")
    components = {}
    for item in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not found:
            if item.strip():
                raise ReadError(f"unread component: {item.strip()[:80]}")
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        at = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name.replace("\\", "")] = (master, at, place.group(3) if place else None)
    return components


def read_rows(text, units):
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in (x, y, count_x, count_y, step_x, step_y))
        rows.append((site, x / units, y / units, (x + count_x * max(step_x, 1)) / units, count_x))
    return rows


def read_def_vias(text, units, lef):
    """{via: {"shapes": [(layer, box)], "cuts": {cut layer: count}}}, from the DEF's VIAS and the LEF's vias."""
    vias = {name: dict(entry) for name, entry in lef["vias"].items()}
    body = section(text, "VIAS") or ""
    for item in body.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, rest = found.groups()
        fields = {}
        for part in rest.split("+")[1:]:
            words = part.split()
            if words:
                fields.setdefault(words[0], []).append(words[1:])
        shapes, cuts = [], {}
        if "VIARULE" in fields:
            size_x, size_y = (int(value) / units for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (int(value) / units for value in fields["CUTSPACING"][0])
            enclosure = [int(value) / units for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            offset = [int(value) / units for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            origin = [int(value) / units for value in fields.get("ORIGIN", [["0", "0"]])[0]]
            width = columns * size_x + (columns - 1) * space_x
            height = rows * size_y + (rows - 1) * space_y
            array = (-width / 2 + origin[0], -height / 2 + origin[1], width / 2 + origin[0], height / 2 + origin[1])
            shapes.append((cut, array))
            shapes.append((bottom, (array[0] - enclosure[0] + offset[0], array[1] - enclosure[1] + offset[1],
                                    array[2] + enclosure[0] + offset[0], array[3] + enclosure[1] + offset[1])))
            shapes.append((top, (array[0] - enclosure[2] + offset[2], array[1] - enclosure[3] + offset[3],
                                 array[2] + enclosure[2] + offset[2], array[3] + enclosure[3] + offset[3])))
            cuts[cut] = rows * columns
        elif "RECT" in fields:
            for words in fields["RECT"]:
                numbers = [int(value) / units for value in words[1:] if re.fullmatch(r"-?\d+", value)]
                shapes.append((words[0], tuple(numbers[:4])))
                if is_cut(lef, words[0]):
                    cuts[words[0]] = cuts.get(words[0], 0) + 1
        else:
            raise ReadError(f"via {name}: neither a via rule nor rectangles")
        vias[name] = {"shapes": shapes, "cuts": cuts}
    return vias


def read_special_wires(text, units, vias, nets=None):
    """Wires, rectangles and vias of the special nets, in microns.

    Returns {net: {"wires": [(layer, box, width, shape)], "vias": [(via, x, y)]}}. Special
    wires end flush with their end points, as the power grid writes them."""
    body = section(text, "SPECIALNETS")
    if body is None:
        raise ReadError("DEF has no SPECIALNETS section")
    result = {}
    for item in body.split(";"):
        words = tokens_of(item)
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        if nets is not None and net not in nets:
            continue
        entry = result.setdefault(net, {"wires": [], "vias": []})
        index, layer, width, shape, last = 2, None, 0.0, "", None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                layer, width, shape, last = words[index + 1], int(words[index + 2]) / units, "", None
                index += 3
            elif word == "SHAPE":
                shape = words[index + 1]
                index += 2
            elif word == "RECT" and words[index - 1] == "+":
                rect_layer = words[index + 1]
                numbers = [int(value) / units for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                entry["wires"].append((rect_layer, tuple(numbers[:4]), None, "RECT"))
                index += 10
            elif word == "(" and layer is None:
                index = words.index(")", index) + 1
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None and layer is not None and width > 0 and (x, y) != last:
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1:
                        box = (x0, y0 - width / 2, x1, y1 + width / 2)
                    elif x0 == x1:
                        box = (x0 - width / 2, y0, x1 + width / 2, y1)
                    else:
                        raise ReadError(f"net {net}: slanted wire on {layer}")
                    entry["wires"].append((layer, box, width, shape))
                last = (x, y)
                index = close + 1
            elif word in vias and last is not None:
                entry["vias"].append((word, last[0], last[1]))
                index += 1
            else:
                index += 1
    return result


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def transform(box, at, orient, size):
    """A master's box placed with its outline's lower left at `at`, in a DEF orientation."""
    if orient not in ORIENTATIONS:
        raise ReadError(f"orientation {orient} not handled")
    turn = ORIENTATIONS[orient]
    outline = [turn(x, y) for x in (0, size[0]) for y in (0, size[1])]
    shift = (at[0] - min(x for x, _ in outline), at[1] - min(y for _, y in outline))
    corners = [turn(x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (min(x for x, _ in corners) + shift[0], min(y for _, y in corners) + shift[1],
            max(x for x, _ in corners) + shift[0], max(y for _, y in corners) + shift[1])
