#!/usr/bin/env python3
"""Floorplan and scan targets, checked on the placed DEF and the flow settings."""

import argparse
import fnmatch
import re
import sys

PAD_SIDES = {
    "west": "adc_hg_0 adc_hg_1 adc_hg_2 adc_hg_3 vdd_w vss_w adc_hg_4 adc_hg_5 "
            "adc_hg_6 adc_hg_7 iovdd_w iovss_w adc_hg_8 adc_hg_9 adc_hg_10 adc_hg_11",
    "south": "adc_lg_0 adc_lg_1 adc_lg_2 adc_lg_3 adc_lg_4 adc_lg_5 adc_clk adc_lg_6 "
             "adc_lg_7 adc_lg_8 adc_lg_9 adc_lg_10 adc_lg_11 vdd_s vss_s iovdd_s",
    "east": "ts_sync rst_n vdd_e vss_e spi_miso spi_mosi spi_cs_n spi_sclk "
            "link_ready iovdd_e link_data_0 link_data_1 link_clk link_data_2 link_data_3 iovss_e",
    "north": "veto vdd_n0 vss_n0 iovdd_n iovss_n0 test_mode scan_en scan_in_0 "
             "scan_in_1 scan_in_2 scan_in_3 iovss_n1 vdd_n1 vss_n1 busy clk",
}


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FLOPS = re.compile(r"^sg13g2_(s?df\w+|dfrbp\w*)$")
SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfbbp_1"}
CLOCK_CORNER_UM = 150.0
SITE_UM = 0.48

misses = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        misses.append(text)


def read_config(path, settings=None):
    """Exported settings of a flow configuration and of the files that it includes, the last one winning."""
    settings = {} if settings is None else settings
    for line in open(path).read().replace("\\\n", " ").split("\n"):
        included = re.match(r"\s*-?include\s+(\S+)\s*$", line)
        found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*([?:]?)=\s*(.*?)\s*$", line)
        dropped = re.match(r"\s*undefine\s+(\w+)\s*$", line)
        if included:
            read_config(included.group(1), settings)
        elif dropped:
            settings.pop(dropped.group(1), None)
        elif found and not (found.group(2) == "?" and found.group(1) in settings):
            settings[found.group(1)] = found.group(3)
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif words == ["END", str(name)]:
                name = None
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
    return macros


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) * scale for value in die.groups()] if die else None
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x * scale, y * scale, (x + count_x * step_x) * scale))
    design["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in section.group(1).split(";") if section else []:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "at": (int(place.group(1)) * scale, int(place.group(2)) * scale) if place else None,
            "orient": place.group(3) if place else None,
        }
    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in section.group(1).split(";") if section else []:
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if found:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
            layers = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", found.group(2))
            design["nets"][found.group(1)] = {"pins": [(inst.replace("\\", ""), pin) for inst, pin in pins],
                                              "layers": layers}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special"] = {}
    for item in special.group(1).split(";") if special else []:
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if found:
            design["special"].setdefault(found.group(1), set()).update(
                re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", found.group(2)))
    return design


def box(component, lefs):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    lefs = read_lefs(args.lef)
    start = read_def(args.start)
    placed = read_def(args.placed)
    if not placed["rows"] or not placed["components"] or not start["components"]:
        report(False, "inputs: no rows or components in the DEF files")
        return

    # core: the rows and the macros, which stand on its edges
    row_height = min(lefs[name]["size"][1] for name in lefs if lefs[name]["class"] == "CORE" and lefs[name]["size"])
    macros = {name: component for name, component in placed["components"].items()
              if lefs.get(component["master"], {}).get("class") == "BLOCK"}
    spans = [(row[0], row[1], row[2], row[1] + row_height) for row in placed["rows"]]
    spans += [box(component, lefs) for component in macros.values()]
    core = tuple(function(span[index] for span in spans) for index, function in enumerate((min, min, max, max)))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = placed["die"]
    report(abs((die[2] - die[0]) - (die[3] - die[1])) < 0.01, "die is square: %.0f x %.0f um" % (die[2], die[3]))
    if "DIE_MAX_AREA" in settings:
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        report(die_area <= float(settings["DIE_MAX_AREA"]),
               "die area %.0f um2, at most %s" % (die_area, settings["DIE_MAX_AREA"]))

    # utilization at the start: the floorplan's cells, scan flops and ties
    # included, and the macros, over the core
    area = 0.0
    for component in start["components"].values():
        lef = lefs.get(component["master"])
        if lef is None:
            report(False, "utilization: no LEF for %s" % component["master"])
            return
        if (lef["class"].startswith("CORE") or component["master"].startswith("RM_IHPSG13")) and lef["size"]:
            area += lef["size"][0] * lef["size"][1]
    target = float(settings["CORE_UTILIZATION_START"])
    utilization = 100.0 * area / core_area
    report(abs(utilization - target) <= 1.0,
           "utilization at the start %.1f%% (target %.0f%% within a point), core %.1f x %.1f um"
           % (utilization, target, core[2] - core[0], core[3] - core[1]))

    # macros: orientation, rows, order and keep-outs
    # SRAM rows by instance, as the flow settings give them to the macro placement
    rows = [settings.get(key, "").split() for key in ("MACRO_SOUTH_ROW", "MACRO_NORTH_ROW", "MACRO_EAST_EDGE")]
    if not all(rows) or len(rows[2]) != 1:
        report(False, "macro rows: the settings give no MACRO_SOUTH_ROW, MACRO_NORTH_ROW and one MACRO_EAST_EDGE")
        rows = [row if index < 2 else row[:1] for index, row in enumerate(rows)]
    south_row, north_row, east_edge = rows
    expected = len(south_row) + len(north_row) + len(east_edge)
    report(len(macros) == expected, "%d SRAM macros placed (%d found)" % (expected, len(macros)))
    for name, component in sorted(macros.items()):
        report(component["orient"] in ("N", "FS"), "%s in R0 or MX (DEF %s)" % (name, component["orient"]))

    def find(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        return found[0] if len(found) == 1 else None

    for row, orient, edge, label in ((south_row, "FS", 1, "south"), (north_row, "N", 3, "north")):
        names = [find(pattern) for pattern in row]
        if not names or None in names:
            report(False, "%s row: macros missing" % label)
            continue
        boxes = [box(macros[name], lefs) for name in names]
        on_edge = all(abs(item[edge] - core[edge]) < SITE_UM for item in boxes)
        in_order = all(boxes[index][2] <= boxes[index + 1][0] for index in range(len(boxes) - 1))
        facing = all(macros[name]["orient"] == orient for name in names)
        report(on_edge and in_order and facing and abs(boxes[0][0] - core[0]) < SITE_UM,
               "%s row on the core edge from the west corner, in order, pins facing the core" % label)
        channels = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
        report(min(channels) >= float(settings["MACRO_CHANNEL"]) - 0.01,
               "%s row channels at least %s um (%.1f)" % (label, settings["MACRO_CHANNEL"], min(channels)))
    buffer = find(east_edge[0]) if east_edge else None
    if buffer:
        item = box(macros[buffer], lefs)
        middle = (item[1] + item[3]) / 2
        report(abs(item[2] - core[2]) < SITE_UM and abs(middle - (core[1] + core[3]) / 2) < (core[3] - core[1]) / 6,
               "output buffer on the east edge, middle")
    else:
        report(False, "output buffer missing")
    corner = (core[2] - CLOCK_CORNER_UM, core[3] - CLOCK_CORNER_UM, core[2], core[3])
    report(not any(overlap(box(component, lefs), corner) for component in macros.values()),
           "northeast corner free of macros for %.0f um" % CLOCK_CORNER_UM)

    halo = float(settings["MACRO_HALO"])
    macro_boxes = [box(component, lefs) for component in macros.values()]
    crowded = 0
    for component in placed["components"].values():
        lef = lefs.get(component["master"])
        if lef and lef["class"].startswith("CORE") and component["at"]:
            cell = box(component, lefs)
            if any(overlap(cell, (item[0] - halo + 0.01, item[1] - halo + 0.01,
                                  item[2] + halo - 0.01, item[3] + halo - 0.01)) for item in macro_boxes):
                crowded += 1
    report(crowded == 0, "no cell within the %.0f um halo of a macro (%d found)" % (halo, crowded))

    # pads: sides and order
    for side, names in PAD_SIDES.items():
        spots = []
        for pad in names.split():
            component = placed["components"].get("pad_%s.u_cell" % pad)
            if component is None or component["at"] is None:
                report(False, "pad %s missing or unplaced" % pad)
                break
            x, y = component["at"]
            spots.append(((x, y), pad))
        else:
            if side == "west":
                right = all(x < core[0] for (x, y), pad in spots) and sorted(spots, key=lambda s: s[0][1]) == spots
            elif side == "east":
                right = all(x > core[2] for (x, y), pad in spots) and sorted(spots, key=lambda s: s[0][1]) == spots
            elif side == "south":
                right = all(y < core[1] for (x, y), pad in spots) and sorted(spots, key=lambda s: s[0][0]) == spots
            else:
                right = all(y > core[3] for (x, y), pad in spots) and sorted(spots, key=lambda s: s[0][0]) == spots
            report(right, "%s pads on their side in order" % side)
    clk = placed["components"].get("pad_clk.u_cell")
    north_x = [placed["components"]["pad_%s.u_cell" % pad]["at"][0] for pad in PAD_SIDES["north"].split()
               if "pad_%s.u_cell" % pad in placed["components"]]
    report(clk is not None and clk["at"][0] == max(north_x), "clk pad in the easternmost north slot")

    # routing layers: signals up to TopMetal1, TopMetal2 for supplies alone
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report(low in LAYERS and high == "TopMetal1" and LAYERS.index(low) <= LAYERS.index(high),
           "signal layers %s to %s, top TopMetal1" % (low, high))
    signal_tm2 = [name for name, net in placed["nets"].items() if "TopMetal2" in net["layers"]]
    report(not signal_tm2, "no signal wire on TopMetal2 (%d nets)" % len(signal_tm2))
    supply_tm2 = [name for name, layers in placed["special"].items() if "TopMetal2" in layers]
    report(set(supply_tm2) <= {"VDD", "VSS"} and "VDD" in supply_tm2 and "VSS" in supply_tm2,
           "TopMetal2 carries VDD and VSS only (%s)" % " ".join(sorted(supply_tm2)))

    # scan: every flop a scan flop, enabled from the scan_en pad. Spare flops serve no
    # function until an ECO wires them, so they stay out of the chains with their inputs tied.
    flops = {name: component for name, component in placed["components"].items()
             if FLOPS.match(component["master"]) and not name.startswith("spare_")}
    spares = sum(1 for name, component in placed["components"].items()
                 if FLOPS.match(component["master"]) and name.startswith("spare_"))
    print("NOT CHECKED scan: %d spare flops, outside the chains" % spares)
    plain = [name for name, component in flops.items() if component["master"] not in SCAN_FLOPS]
    report(flops and not plain, "every flop a scan flop (%d flops, %d plain)" % (len(flops), len(plain)))
    pins = {}
    for name, net in placed["nets"].items():
        for inst, pin in net["pins"]:
            pins[(inst, pin)] = name
    scan_enable = pins.get(("pad_scan_en.u_cell", "p2c"))
    # the repair may have built a tree of buffers and inverter pairs on scan_en
    drivers = {}
    for name, component in placed["components"].items():
        for cell, output, inverts in (("sg13g2_buf_", "X", False), ("sg13g2_inv_", "Y", True)):
            if component["master"].startswith(cell) and (name, output) in pins:
                drivers[pins[(name, output)]] = (pins.get((name, "A")), inverts)

    def from_scan_enable(net):
        inverted = False
        for _ in range(64):
            if net is None or net == scan_enable:
                return net is not None and not inverted
            if net not in drivers:
                return False
            net, inverts = drivers[net]
            inverted ^= inverts
        return False

    off = [name for name, component in flops.items()
           if component["master"] in SCAN_FLOPS and not from_scan_enable(pins.get((name, "SCE")))]
    report(scan_enable is not None and not off, "scan enables driven from the scan_en pad (%d not)" % len(off))
    # every clock gate opens in scan shift, so that the chains shift through the registers behind it
    gates = [name for name, component in placed["components"].items() if component["master"] == "sg13g2_slgcp_1"]
    closed = [name for name in gates if not from_scan_enable(pins.get((name, "SCE")))]
    report(gates and not closed, "clock gates' test enables driven from the scan_en pad (%d gates, %d not)"
           % (len(gates), len(closed)))
    scan_in = pins.get(("pad_scan_in_0.u_cell", "p2c"))
    stitched = scan_in in placed["nets"] and any(pin == "SCD" for inst, pin in placed["nets"][scan_in]["pins"])
    if not stitched:
        print("NOT CHECKED scan chains: not stitched yet (scan_in[0] reaches no scan input)")
    else:
        ends = []
        for index in range(4):
            net = pins.get(("pad_scan_in_%d.u_cell" % index, "p2c"))
            length = 0
            seen = set()
            while net is not None:
                sinks = [inst for inst, pin in placed["nets"][net]["pins"] if pin == "SCD" and inst in flops]
                if len(sinks) != 1 or sinks[0] in seen:
                    break
                seen.add(sinks[0])
                length += 1
                net = pins.get((sinks[0], "Q"))
            ends.append(length)
        report(sum(ends) == len(flops) and max(ends) - min(ends) <= 1,
               "four scan chains of equal length cover every flop (%s of %d)" % (ends, len(flops)))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, TypeError, AttributeError) as error:
        report(False, "inputs could not be read: %r" % error)
    print("%d misses" % len(misses))
    sys.exit(1 if misses else 0)
