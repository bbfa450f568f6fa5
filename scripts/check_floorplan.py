#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ASPECT = 1.25
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_UM = 30.0
KEEPOUT_LOWEST_LAYER = 6
TOP_LAYER = "M7"
LAYERS_ABOVE_TOP = ("M8", "M9", "Pad")
MIN_CHANNEL_UM = 8.0

PIN_SIDES = [
    ("smp_*", "west"),
    ("res_*", "east"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("reg_*", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
    ("bist_*", "north"),
]


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_area(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "CLASS" and fields[1].startswith("BLOCK"):
                blocks.add(macro)
            elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return sizes, blocks


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    # A row's height is the pitch of the rows
    rows = []
    for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, _, count, step = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    heights = sorted({round(b - a, 6) for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:])})
    height = heights[0]
    design["rows"] = [(x1, y, x2, y + height) for x1, y, x2 in rows]

    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            components.append({
                "name": match.group(1),
                "master": match.group(2),
                "placed": place is not None,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "orient": place.group(4) if place else None,
            })
    design["components"] = components

    pins = []
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name:
            continue
        pin = {"name": name.group(1).replace("\\", ""), "box": None, "layers": [shape[0] for shape in shapes]}
        if place and shapes:
            x, y = int(place.group(2)), int(place.group(3))
            x1, y1, x2, y2 = (int(v) for v in shapes[0][1:])
            if place.group(4) in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            pin["box"] = tuple(v / units for v in (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        pins.append(pin)
    design["pins"] = pins
    design["special_layers"] = set(re.findall(r"\+\s+(?:ROUTED|NEW|FIXED)\s+(\S+)", section(text, "SPECIALNETS")))
    design["special_layers"] |= set(re.findall(r"\n\s*NEW\s+(\S+)", section(text, "SPECIALNETS")))

    # Signal wires and vias as (layer number, box), once routed
    wires = []
    route = re.compile(r"(?:ROUTED|NEW)\s+M(\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
                       r"(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?(?:\s+VIA(\d)(\d))?")
    for match in route.finditer(section(text, "NETS")):
        layer, x1, y1, x2, y2, via_low, via_high = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 in (None, "*") else int(x2)
        y2 = y1 if y2 in (None, "*") else int(y2)
        box = tuple(v / units for v in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        wires.append((int(layer), box))
        if via_low:
            wires.append((int(via_low), box))
            wires.append((int(via_high), box))
    design["wires"] = wires
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, area, settings, sizes, blocks, failures, notes):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_w, core_h = core[2] - core[0], core[3] - core[1]

    # Settings of the flow
    for key, expected in (("CORE_ASPECT", ASPECT), ("CORE_UTILIZATION", UTILIZATION), ("KEEPOUT_UM", KEEPOUT_UM)):
        if key not in settings or abs(float(settings[key]) - expected) > 1e-9:
            failures.append("flow setting %s is %s, target %s" % (key, settings.get(key), expected))
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append("flow setting MAX_ROUTING_LAYER is %s, target %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))

    # Outline
    for label, width, height in (("die", die_w, die_h), ("core", core_w, core_h)):
        aspect = width / height
        notes.append("%s %.3f x %.3f um, aspect %.4f" % (label, width, height, aspect))
        if abs(aspect - ASPECT) > 0.01 * ASPECT:
            failures.append("%s aspect %.4f is not %.2f:1" % (label, aspect, ASPECT))

    utilization = (area["std_area_um2"] + area["macro_area_um2"]) / (core_w * core_h)
    notes.append("utilization at synthesis %.2f%%" % (100 * utilization))
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append("utilization at synthesis %.2f%% is outside %.0f%% +/- %.0f" % (
            100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    # Keep-out
    keepout = (die_x0, die_y0, die_x0 + KEEPOUT_UM, die_y0 + KEEPOUT_UM)
    unplaced = [c["name"] for c in design["components"] if not c["placed"]]
    if unplaced:
        failures.append("%d components are unplaced, first %s" % (len(unplaced), unplaced[0]))
    placed = [c for c in design["components"] if c["placed"]]
    for component in placed:
        if component["master"] not in sizes:
            failures.append("no LEF size for %s" % component["master"])
            continue
        if overlaps(outline(component, sizes), keepout):
            failures.append("%s (%s) lies in the keep-out" % (component["name"], component["master"]))

    # Pins
    for pin in design["pins"]:
        if pin["name"] in ("VDD", "VSS"):
            continue
        if pin["box"] is None:
            failures.append("pin %s is unplaced" % pin["name"])
            continue
        x1, y1, x2, y2 = pin["box"]
        side = ("west" if x1 <= die_x0 + 1e-3 else "east" if x2 >= die_x1 - 1e-3 else
                "south" if y1 <= die_y0 + 1e-3 else "north" if y2 >= die_y1 - 1e-3 else "inside")
        wanted = next((s for p, s in PIN_SIDES if glob_match(p, pin["name"])), None)
        if side == "south":
            failures.append("pin %s is on the south edge" % pin["name"])
        elif wanted and side != wanted:
            failures.append("pin %s is on the %s edge, target %s" % (pin["name"], side, wanted) if side != "inside" else "pin %s is off the die edge, target %s" % (pin["name"], wanted))
        if pin["name"].startswith("smp_") and y1 < die_y0 + KEEPOUT_UM:
            failures.append("pin %s is beside the keep-out (y %.2f)" % (pin["name"], y1))
        for layer in pin["layers"]:
            if layer in LAYERS_ABOVE_TOP:
                failures.append("pin %s is on %s, above %s" % (pin["name"], layer, TOP_LAYER))

    # Routing layers
    for layer in sorted(design["special_layers"] & set(LAYERS_ABOVE_TOP)):
        failures.append("supply shapes on %s, above %s" % (layer, TOP_LAYER))
    top = int(TOP_LAYER[1:])
    above = sorted({layer for layer, _ in design["wires"] if layer > top})
    for layer in above:
        failures.append("signal wires on M%d, above %s" % (layer, TOP_LAYER))
    crossing = [(layer, box) for layer, box in design["wires"]
                if layer < KEEPOUT_LOWEST_LAYER and overlaps(box, keepout)]
    if crossing:
        layer, box = crossing[0]
        failures.append("%d signal wires or vias below M%d in the keep-out, first on M%d at (%.3f, %.3f)" % (
            len(crossing), KEEPOUT_LOWEST_LAYER, layer, box[0], box[1]))
    if design["wires"]:
        notes.append("%d routed segments and vias read" % len(design["wires"]))

    # Macros: pins on the west edge at R0 (N), so R0 or MY (FN), each facing a channel
    macros = [c for c in placed if c["master"] in blocks]
    boxes = {m["name"]: outline(m, sizes) for m in macros}
    for macro in macros:
        box = boxes[macro["name"]]
        if macro["orient"] not in ("N", "FN"):
            failures.append("macro %s stands %s, not R0 or MY" % (macro["name"], macro["orient"]))
            continue
        if macro["orient"] == "N":
            channel = (box[0] - MIN_CHANNEL_UM, box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + MIN_CHANNEL_UM, box[3])
        if channel[0] < core[0] or channel[2] > core[2]:
            failures.append("macro %s faces the die edge" % macro["name"])
        for other in macros:
            if other is not macro and overlaps(channel, boxes[other["name"]]):
                failures.append("macro %s faces %s across less than %.1f um" % (
                    macro["name"], other["name"], MIN_CHANNEL_UM))
    notes.append("%d macros, %d components, %d pins" % (len(macros), len(placed), len(design["pins"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--area", required=True, help="floorplan_area.txt of the floorplan stage")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures, notes = [], []
    check(design, read_area(args.area), read_config(args.config), sizes, blocks, failures, notes)
    for note in notes:
        print("check_floorplan: " + note)
    for failure in failures:
        print("check_floorplan: FAIL " + failure)
    if failures:
        print("check_floorplan: %d failures in %s" % (len(failures), args.def_file))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
