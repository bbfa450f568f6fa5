#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py : read the hand-off views back and hold them to the block
# ----------------------------------------------------------------------------
"""Read every hand-off view back with the tools the chip team uses, and
compare the timing models with the block's own timing.

Views (BUILD_DIR/handoff, listed in its README.txt):
  GDS        KLayout reads it; one top cell lre_top with shapes, the die's size
  netlist    parsed; OpenSTA links it and annotates it with the hand-off SPEF
  LEF        OpenROAD reads it with the technology LEF; outline and every pin
             as in the final DEF, each signal pin on the edge and layer that
             flow/floorplan.tcl gives it, VDD and VSS on the M7 straps, no M1 to
             M5 obstruction over the keep-out and every M6 and M7 shape of the
             block there obstructed
  models     parsed, and OpenSTA reads each with no warning and reports its
             cell; one per mode and corner, each at its corner's voltage and
             temperature, with the netlist's ports
  SPEF, SDC  the SDC of each mode equals constraints/ as sign-off reads it
             and reads on the block from a folder of its own
  scan       16 chains with their ports; traced pin by pin in the netlist
  BIST map   equals what scripts/bist_map.py makes of doc/interface.rst; each
             macro is in the netlist at the size the document gives

Timing: for each mode, an OpenROAD session on BUILD_DIR/6_final.odb and
6_final.spef at SS with the mode's hand-off SDC gives the block's own
figures, and the SS model's Liberty arcs give the model's: setup and hold at
smp_data[0] against clk, clk to res_data[0], and at the register port setup
and hold at reg_wdata[0] and clock to reg_rdata[0] (against reg_clk; in
shift, where test_mode clocks the register domain from clk, against clk).
Rise and fall are compared apart. Clock-to-output tables are read at the
SDC's set_load by linear interpolation, as OpenSTA reads them.

The block's figures are taken at the model's own conditions: the chip drives
the ports (the SDC's set_driving_cell is left out, as flow/handoff.tcl does)
and write_timing_model writes no OCV derate, so the comparison is made with
the SDC's derates unset. The derated figures are printed beside them, as the
margin that the block's sign-off carries and the chip's own derates must
cover. Tolerance: 3 ps. The model comes from the same database, SPEF, corner
and SDC, so its setup and hold arcs equal the block's to the Liberty's
rounding; the clock-to-output tables differ by the port's own wire and pin
capacitance, which their total-capacitance axis cannot tell from the chip's
load (under 1 fF, about 2.6 ps/fF at SS through the BUFx2 port buffers) and
by linear interpolation between the 5.76 and 11.52 fF points; run R1 read
0.85 ps at most. 3 ps is 0.3% of the 941 ps period and well under what the
chip's own margins resolve, and it is crossed by a view of another corner
(SS to TT moves clk to res_data[0] by 161 ps), mode or database, or by that
arc's table scaled by 1% (6.8 ps).

Fails when a view is missing, empty or unreadable, when a number cannot be
parsed, or when a figure is off by more than the tolerance.
"""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_cells import read_design  # noqa: E402
from check_scan import read_chains, trace_chain  # noqa: E402

MODES = ("func", "bist", "shift")
CORNERS = ("ss", "tt", "ff")
TOLERANCE_PS = 3.0
CHAINS = 16
DESIGN = "lre_top"

# Pin edges and layers of flow/floorplan.tcl (place_pins -hor_layers M4
# -ver_layers M5, and its set_io_pin_constraint regions), first match binds.
# Region: fraction of the edge's length, from its low end.
PIN_RULES = [
    (r"smp_.*", "west", "M4", None),
    (r"res_.*", "east", "M4", None),
    (r"scan_.*|test_mode", "north", "M5", (0.0, 1.0 / 3)),
    (r"clk|rst_n|reg_clk|reg_rst_n", "north", "M5", (1.0 / 3, 2.0 / 3)),
    (r"reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\]|reg_ack|reg_rdata\[\d+\]|bist_.*",
     "north", "M5", (2.0 / 3, 1.0)),
]
SUPPLY_LAYER = "M7"
KEEPOUT_OPEN = ("M1", "M2", "M3", "M4", "M5")
KEEPOUT_ROUTED = ("M6", "M7")
EPS = 0.0015


class Result:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"  FAIL {text}", flush=True)

    def ok(self, text):
        print(f"  ok   {text}", flush=True)

    def note(self, text):
        print(f"       {text}", flush=True)


def section(title):
    print(f"\n== {title}", flush=True)


def run(command, log, cwd=None, env=None, timeout=3600, quiet=False):
    """Run a tool, its output to log; return (status, text)."""
    start = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                     env=env, timeout=timeout)
            status = process.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            handle.write(f"\ncheck_handoff: {error}\n")
            status = -1
    with open(log, errors="replace") as handle:
        text = handle.read()
    if not quiet:
        print(f"       ({os.path.basename(command[0])} {time.time() - start:.0f} s, log {log})", flush=True)
    return status, text


# ============================================================================
# Liberty
# ============================================================================

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, {}, []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_args():
        nonlocal position
        if tokens[position] != "(":
            raise ValueError(f"expected ( at token {position}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        return args

    def parse_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                group.attrs[name] = unquote(tokens[position])
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = parse_args()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")

    if tokens[:1] != ["library"]:
        raise ValueError("no library group")
    position = 1
    library = Group("library", parse_args())
    if tokens[position] != "{":
        raise ValueError("library has no body")
    position += 1
    parse_body(library)
    return library


def numbers(text):
    try:
        return [float(v) for v in text.replace(" ", "").split(",") if v != ""]
    except ValueError:
        raise ValueError(f"cannot parse numbers '{text}'")


def lib_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins[member.args[0]] = member
    return pins


def interpolate(axis, values, x):
    if len(axis) != len(values) or not axis:
        raise ValueError("table index and values differ in length")
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            a, b = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (x - a) / (b - a)
    return values[-1]


def model_arcs(cell, kind, port, clock):
    """Number of the model's arcs of one kind from a clock to a port."""
    pin = lib_pins(cell).get(port)
    if pin is None:
        raise ValueError(f"no pin {port}")
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "clkout": "rising_edge"}[kind]
    return len([t for t in pin.find("timing")
                if t.attrs.get("related_pin") == clock and t.attrs.get("timing_type") == wanted])


def model_figure(cell, kind, port, clock, rf, load):
    """The model's setup, hold or clock-to-output figure in ps."""
    pin = lib_pins(cell).get(port)
    if pin is None:
        raise ValueError(f"no pin {port}")
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "clkout": "rising_edge"}[kind]
    arcs = [t for t in pin.find("timing")
            if t.attrs.get("related_pin") == clock and t.attrs.get("timing_type") == wanted]
    if len(arcs) != 1:
        raise ValueError(f"{len(arcs)} {wanted} arcs of {port} from {clock}")
    arc = arcs[0]
    if kind in ("setup", "hold"):
        table = arc.find(f"{rf}_constraint")
        if len(table) != 1:
            raise ValueError(f"no {rf}_constraint on {port}")
        values = numbers(table[0].complex["values"][0][0])
        if len(values) != 1 or "index_1" in table[0].complex:
            raise ValueError(f"{rf}_constraint of {port} is not scalar")
        return values[0]
    table = arc.find(f"cell_{rf}")
    if len(table) != 1:
        raise ValueError(f"no cell_{rf} on {port}")
    axis = numbers(table[0].complex["index_1"][0][0])
    values = numbers(table[0].complex["values"][0][0])
    return interpolate(axis, values, load)


def kit_conditions(libs):
    """nom_voltage and nom_temperature of the kit's first Liberty of a corner."""
    path = libs.split()[0]
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 2000:
                break
    return found


# ============================================================================
# LEF and DEF
# ============================================================================

def parse_lef(path):
    macro = {"name": None, "size": None, "class": None, "pins": {}, "obs": {}}
    state, pin, layer = None, None, None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            head = fields[0]
            if state is None:
                if head == "MACRO":
                    macro["name"] = fields[1]
                elif head == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif head == "CLASS" and macro["name"]:
                    macro["class"] = fields[1]
                elif head == "PIN":
                    state, pin, layer = "pin", fields[1], None
                    macro["pins"][pin] = {"direction": None, "use": None, "rects": []}
                elif head == "OBS":
                    state, layer = "obs", None
                continue
            if head == "LAYER":
                layer = fields[1]
            elif head == "RECT":
                rect = tuple(float(v) for v in fields[1:5])
                if state == "pin":
                    macro["pins"][pin]["rects"].append((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif head == "POLYGON":
                raise ValueError(f"POLYGON in {path}: not read by this check")
            elif state == "pin" and head == "DIRECTION":
                macro["pins"][pin]["direction"] = fields[1]
            elif state == "pin" and head == "USE":
                macro["pins"][pin]["use"] = fields[1]
            elif state == "pin" and head == "END" and fields[1:2] == [pin]:
                state = None
            elif state == "obs" and head == "END" and len(fields) == 1:
                state = None
    return macro


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

ROUTE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|V\d+)\s+(?:(\d+)\s+)?"
                   r"(?:\+\s+SHAPE\s+\S+\s+)?(?:\+\s+MASK\s+\d+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?")


def parse_def(path, region):
    """Die, pins, routing blockages, and wires or vias that touch region (um)."""
    design = {"die": None, "pins": {}, "blockages": [], "wires": []}
    units = None
    part = None
    pin_text = []
    with open(path) as handle:
        for line in handle:
            if part is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    v = [int(t) for t in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(c / units for c in (v[0], v[1], v[2], v[3]))
                elif line.startswith("PINS"):
                    part = "pins"
                elif line.startswith("BLOCKAGES"):
                    part = "blockages"
                elif line.startswith("SPECIALNETS"):
                    part = "special"
                elif line.startswith("NETS"):
                    part = "nets"
                continue
            if line.startswith("END "):
                part = None
                continue
            if part == "pins":
                pin_text.append(line)
            elif part == "blockages":
                match = re.search(r"LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    design["blockages"].append((match.group(1), tuple(int(v) / units for v in match.groups()[1:])))
            elif part in ("special", "nets"):
                if "(" not in line:
                    continue
                for match in ROUTE.finditer(line):
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1) / units, int(y1) / units
                    x2 = x1 if x2 in (None, "*") else int(x2) / units
                    y2 = y1 if y2 in (None, "*") else int(y2) / units
                    # A special wire ends at its points; across, it is as wide as given.
                    # Signal wires and vias: their centre line, 1 nm wide.
                    half = (int(width) / units / 2) if width and part == "special" else 0.0005
                    along_x, along_y = (half, 0.0) if x1 == x2 and y1 != y2 else \
                        (0.0, half) if y1 == y2 and x1 != x2 else (half, half)
                    if part != "special":
                        along_x, along_y = max(along_x, 0.0005), max(along_y, 0.0005)
                    box = (min(x1, x2) - along_x, min(y1, y2) - along_y,
                           max(x1, x2) + along_x, max(y1, y2) + along_y)
                    if overlap(box, region):
                        design["wires"].append((layer, box, part))
    for record in "".join(pin_text).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", record)
        if not name:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        rects = []
        if place:
            ox, oy, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (int(v) for v in corners)
                a = ORIENT[orient](x1, y1)
                b = ORIENT[orient](x2, y2)
                rects.append((layer, ((ox + min(a[0], b[0])) / units, (oy + min(a[1], b[1])) / units,
                                      (ox + max(a[0], b[0])) / units, (oy + max(a[1], b[1])) / units)))
        design["pins"][name.group(1).replace("\\", "")] = rects
    return design


def overlap(a, b):
    return a[0] < b[2] - 1e-9 and b[0] < a[2] - 1e-9 and a[1] < b[3] - 1e-9 and b[1] < a[3] - 1e-9


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    if not overlap(rect, hole):
        return [rect]
    parts = []
    if y1 < hole[1]:
        parts.append((x1, y1, x2, hole[1]))
    if hole[3] < y2:
        parts.append((x1, hole[3], x2, y2))
    low, high = max(y1, hole[1]), min(y2, hole[3])
    if x1 < hole[0]:
        parts.append((x1, low, hole[0], high))
    if hole[2] < x2:
        parts.append((hole[2], low, x2, high))
    return [p for p in parts if p[2] - p[0] > 1e-9 and p[3] - p[1] > 1e-9]


def covered(box, rects):
    left = [box]
    for rect in rects:
        if not left:
            break
        left = [piece for part in left for piece in subtract(part, rect)]
    return not left


def same_rect(a, b):
    return all(abs(x - y) <= EPS for x, y in zip(a, b))


# ============================================================================
# Checks
# ============================================================================

def expected_files():
    files = ["README.txt", f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.lef", f"{DESIGN}.spef",
             f"{DESIGN}_scan_chains.txt", f"{DESIGN}_bist_map.txt"]
    files += [f"lre_{mode}.sdc" for mode in MODES]
    files += [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    return files


def check_files(args, res):
    section("Files")
    present = set(os.listdir(args.handoff)) if os.path.isdir(args.handoff) else set()
    missing = []
    for name in expected_files():
        path = os.path.join(args.handoff, name)
        if name not in present:
            res.fail(f"{name} is missing")
            missing.append(name)
        elif os.path.getsize(path) == 0:
            res.fail(f"{name} is empty")
            missing.append(name)
    for name in sorted(present - set(expected_files())):
        res.fail(f"{name} is no hand-off view")
    if not missing:
        res.ok(f"{len(expected_files())} views present and not empty")
    # README lists each view, with size and checksum
    readme = os.path.join(args.handoff, "README.txt")
    if "README.txt" in present:
        listed = {}
        for line in open(readme):
            match = re.match(r"^(\S+)\s+(\d+)\s+bytes\s+sha256\s+([0-9a-f]{64})\s*$", line)
            if match:
                listed[match.group(1)] = (int(match.group(2)), match.group(3))
        for name in expected_files():
            if name == "README.txt" or name in missing:
                continue
            if name not in listed:
                res.fail(f"README.txt does not list {name}")
                continue
            path = os.path.join(args.handoff, name)
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
            if (os.path.getsize(path), digest.hexdigest()) != listed[name]:
                res.fail(f"{name} differs from the size and checksum in README.txt")
        if not re.search(r"one SPEF serves every corner", open(readme).read()):
            res.fail("README.txt does not say that the one SPEF serves every corner")
        else:
            res.ok("README.txt lists every view with its checksum")
    return missing


def check_netlist(args, res):
    section("Netlist")
    path = os.path.join(args.handoff, f"{DESIGN}.v")
    try:
        netlist = read_design(path)
    except Exception as error:  # noqa: BLE001 - any reader error is a failure
        res.fail(f"{DESIGN}.v cannot be read: {error}")
        return None
    signal_ports = {name: direction for name, (direction, _net) in netlist.ports.items()}
    if not signal_ports or not netlist.master:
        res.fail(f"{DESIGN}.v has no ports or no instances")
        return None
    res.ok(f"{DESIGN}.v: {len(signal_ports)} port bits, {len(netlist.master)} instances")
    return netlist


def check_models(args, res, netlist, tools):
    section("Timing models")
    models = {}
    ports = set(netlist.ports) if netlist else None
    conditions = {}
    for corner in CORNERS:
        libs = os.environ.get(f"LIBS_{corner.upper()}")
        if libs:
            conditions[corner] = kit_conditions(libs)
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}"
            path = os.path.join(args.handoff, f"{name}.lib")
            if not os.path.isfile(path):
                continue
            try:
                library = parse_liberty(open(path).read())
                if library.args != [name]:
                    raise ValueError(f"library is named {library.args}, expected {name}")
                cells = library.find("cell")
                if len(cells) != 1 or cells[0].args != [DESIGN]:
                    raise ValueError(f"cells {[c.args for c in cells]}, expected {DESIGN} alone")
                if library.attrs.get("time_unit") != "1ps" or \
                        library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
                    raise ValueError("units are not ps and fF")
                voltage = float(library.attrs["nom_voltage"])
                temperature = float(library.attrs["nom_temperature"])
                pins = set(lib_pins(cells[0]))
                supplies = {g.args[0]: (g.attrs.get("pg_type"), g.attrs.get("voltage_name"))
                            for g in cells[0].find("pg_pin")}
                maps = {args_[0]: float(args_[1]) for args_ in library.complex.get("voltage_map", [])}
                if supplies != {"VDD": ("primary_power", "VDD"), "VSS": ("primary_ground", "VSS")} \
                        or maps.get("VSS") != 0.0 or abs(maps.get("VDD", -1) - voltage) > 1e-6:
                    raise ValueError(f"supply pins {supplies}, voltage map {maps}")
            except (ValueError, KeyError, IndexError) as error:
                res.fail(f"{name}.lib cannot be read: {error}")
                continue
            expected = conditions.get(corner)
            if expected and (abs(expected.get("nom_voltage", -1) - voltage) > 1e-6
                             or abs(expected.get("nom_temperature", -999) - temperature) > 1e-6):
                res.fail(f"{name}.lib is at {voltage} V {temperature} C, the kit's {corner} "
                         f"Liberty at {expected.get('nom_voltage')} V {expected.get('nom_temperature')} C")
            if ports is not None and pins != ports:
                res.fail(f"{name}.lib pins differ from the netlist's ports: "
                         f"{sorted(ports - pins)[:4]} missing, {sorted(pins - ports)[:4]} extra")
            models[(mode, corner)] = cells[0]
    if len(models) == len(MODES) * len(CORNERS):
        res.ok(f"{len(models)} models parsed, each {DESIGN} with the netlist's ports at its corner")

    # OpenSTA reads each model, in a session of its own (a second library with
    # the same cell is taken for another corner of the first), and reports its cell
    read = 0
    for mode in MODES:
        for corner in CORNERS:
            lib = f"{DESIGN}_{mode}_{corner}"
            path = os.path.join(args.handoff, f"{lib}.lib")
            if not os.path.isfile(path):
                continue
            script = os.path.join(tools["tmp"], f"{lib}.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_liberty {{{path}}}\n")
                handle.write(f"set cell [get_lib_cells {{{lib}/{DESIGN}}}]\n")
                # report_lib_cell itself stops on a segmentation fault on these models
                handle.write(f"puts \"MODEL [get_name $cell] [get_property $cell area] "
                             f"[llength [get_lib_pins {{{lib}/{DESIGN}/*}}]]\"\n")
            status, text = run(["sta", "-no_init", "-no_splash", "-exit", script],
                               os.path.join(args.logs, f"handoff_check_{lib}.log"), quiet=True)
            reported = re.search(r"^MODEL (\S+) (\S+) (\d+)$", text, re.M)
            problems = re.findall(r"^(?:Warning|Error|\[WARNING|\[ERROR).*$", text, re.M)
            if status != 0 or problems or not reported or reported.group(1) != DESIGN:
                res.fail(f"OpenSTA does not read {lib}.lib cleanly or reports no cell {DESIGN}: "
                         f"{(problems or ['status %d' % status])[0]}")
            else:
                read += 1
    if read == len(MODES) * len(CORNERS):
        res.ok(f"OpenSTA reads each model with no warning and reports cell {DESIGN}")
    return models


def check_lef(args, res, netlist, design, tools):
    section("Abstract LEF")
    path = os.path.join(args.handoff, f"{DESIGN}.lef")
    if not os.path.isfile(path):
        return
    # OpenROAD reads it with the technology LEF
    script = os.path.join(tools["tmp"], "lef.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {{{os.environ['TECH_LEF']}}}\n")
        handle.write(f"read_lef {{{path}}}\n")
        handle.write(f"set master [[ord::get_db] findMaster {DESIGN}]\n")
        handle.write("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]\n")
        handle.write("puts \"LEF [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] "
                     "[expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]] "
                     "[llength [$master getObstructions]]\"\n")
    status, text = run(["openroad", "-no_init", "-no_splash", "-exit", script],
                       os.path.join(args.logs, "handoff_check_lef.log"))
    match = re.search(r"^LEF (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$", text, re.M)
    problems = re.findall(r"^\[(?:ERROR|WARNING) \S+\].*$", text, re.M)
    if status != 0 or not match or problems:
        res.fail(f"OpenROAD does not read {DESIGN}.lef cleanly: {(problems or ['status %d' % status])[0]}")
        return
    res.ok(f"OpenROAD reads it: {match.group(1)} {match.group(2)} {match.group(3)} x {match.group(4)} um, "
           f"{match.group(5)} pins, {match.group(6)} obstructions")

    try:
        lef = parse_lef(path)
    except (ValueError, IndexError) as error:
        res.fail(f"{DESIGN}.lef cannot be parsed: {error}")
        return
    if int(match.group(5)) != len(lef["pins"]):
        res.fail(f"OpenROAD reads {match.group(5)} pins, the file has {len(lef['pins'])}")
    if lef["name"] != DESIGN or lef["class"] != "BLOCK" or lef["size"] is None:
        res.fail(f"MACRO {lef['name']} CLASS {lef['class']} SIZE {lef['size']}")
        return
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef["size"][0] - width) > EPS or abs(lef["size"][1] - height) > EPS:
        res.fail(f"SIZE {lef['size']} differs from the die {width} x {height}")

    # Pins: the netlist's ports and the supplies, each as placed in the DEF
    ports = {name: direction for name, (direction, _net) in netlist.ports.items()} if netlist else {}
    names = set(lef["pins"])
    if ports and names != set(ports) | {"VDD", "VSS"}:
        res.fail(f"pins differ from the ports: {sorted(set(ports) - names)[:4]} missing, "
                 f"{sorted(names - set(ports) - {'VDD', 'VSS'})[:4]} extra")
    wrong = []
    for name, pin in sorted(lef["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        rects = pin["rects"]
        direction = {"input": "INPUT", "output": "OUTPUT"}.get(ports.get(name))
        if direction and pin["direction"] != direction:
            wrong.append(f"{name} is {pin['direction']}, the netlist says {direction}")
        if pin["use"] != "SIGNAL":
            wrong.append(f"{name} USE {pin['use']}")
        rule = next((r for r in PIN_RULES if re.fullmatch(r[0], name)), None)
        if rule is None:
            wrong.append(f"{name}: no floorplan rule")
            continue
        if len(rects) != 1:
            wrong.append(f"{name} has {len(rects)} shapes")
            continue
        layer, (x1, y1, x2, y2) = rects[0]
        side = ("west" if abs(x1 - die[0]) <= EPS else "east" if abs(x2 - die[2]) <= EPS else
                "north" if abs(y2 - die[3]) <= EPS else "south" if abs(y1 - die[1]) <= EPS else "inside")
        if side != rule[1] or layer != rule[2]:
            wrong.append(f"{name} is on the {side} edge on {layer}, the floorplan gives {rule[1]} on {rule[2]}")
        if rule[3]:
            centre = (x1 + x2) / 2 - die[0]
            if not rule[3][0] * width - EPS <= centre <= rule[3][1] * width + EPS:
                wrong.append(f"{name} at x {centre:.3f} is outside its third of the north edge")
        if name.startswith("smp_") and y1 < die[1] + args.keepout_um + 2.0:
            wrong.append(f"{name} at y {y1:.3f} is beside the keep-out")
        placed = design["pins"].get(name)
        if not placed or len(placed) != 1 or placed[0][0] != layer or not same_rect(placed[0][1], (x1, y1, x2, y2)):
            wrong.append(f"{name} {layer} {(x1, y1, x2, y2)} differs from the DEF's {placed}")
    for line in wrong[:12]:
        res.fail(f"pin {line}")
    if len(wrong) > 12:
        res.fail(f"... and {len(wrong) - 12} more pin problems")
    if not wrong:
        res.ok(f"{len(names) - 2} signal pins on the edges and layers of the floorplan, as placed in the DEF")

    # Supplies: pins on the M7 straps, as in the DEF
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None:
            res.fail(f"no pin {net}")
            continue
        layers = {layer for layer, _ in pin["rects"]}
        straps = sorted(rect for layer, rect in pin["rects"] if layer == SUPPLY_LAYER)
        placed = sorted(rect for layer, rect in design["pins"].get(net, []) if layer == SUPPLY_LAYER)
        if pin["use"] != use or layers != {SUPPLY_LAYER} or not straps:
            res.fail(f"{net}: USE {pin['use']}, layers {sorted(layers)}, expected {use} on {SUPPLY_LAYER}")
        elif len(straps) != len(placed) or not all(same_rect(a, b) for a, b in zip(straps, placed)):
            res.fail(f"{net}: {len(straps)} {SUPPLY_LAYER} straps, the DEF has {len(placed)} others")
        else:
            span = min(r[3] - r[1] for r in straps)
            res.ok(f"{net} ({use}): {len(straps)} {SUPPLY_LAYER} straps, {straps[0][2] - straps[0][0]:.3f} um wide, "
                   f"{span:.1f} um long, as in the DEF")

    # Obstructions
    obs = lef["obs"]
    used = [f"M{i}" for i in range(1, 8)]
    missing = [layer for layer in used if not obs.get(layer)]
    if missing:
        res.fail(f"no obstruction on {', '.join(missing)}")
    outside = [(layer, r) for layer, rects in obs.items() for r in rects
               if r[0] < -EPS or r[1] < -EPS or r[2] > width + EPS or r[3] > height + EPS]
    if outside:
        res.fail(f"{len(outside)} obstructions leave the outline, first {outside[0]}")
    keepouts = [(layer, box) for layer, box in design["blockages"]]
    blocked = sorted({layer for layer, _ in keepouts})
    if blocked != list(KEEPOUT_OPEN):
        res.fail(f"the DEF's routing blockages are on {blocked}, expected {list(KEEPOUT_OPEN)}")
    square = (die[0], die[1], die[0] + args.keepout_um, die[1] + args.keepout_um)
    for layer, box in keepouts:
        if not same_rect(box, square):
            res.fail(f"the DEF's {layer} blockage {box} is not the {args.keepout_um} um keep-out")
    hits = [(layer, r) for layer in KEEPOUT_OPEN for r in obs.get(layer, []) if overlap(r, square)]
    if hits:
        res.fail(f"{len(hits)} obstructions on M1 to M5 overlap the keep-out, first {hits[0]}")
    else:
        res.ok(f"no M1 to M5 obstruction over the keep-out {square}")
    # What the block has in the keep-out: nothing below M6, and M6 and M7 obstructed
    low = [(layer, box) for layer, box, _ in design["wires"]
           if overlap(box, square) and layer not in KEEPOUT_ROUTED]
    if low:
        res.fail(f"the block has {len(low)} shapes below M6 in the keep-out, first {low[0]}")
    uncovered = []
    count = 0
    for layer, box, _part in design["wires"]:
        if layer not in KEEPOUT_ROUTED or not overlap(box, square):
            continue
        count += 1
        clipped = (max(box[0], square[0]), max(box[1], square[1]), min(box[2], square[2]), min(box[3], square[3]))
        if not covered(clipped, [r for r in obs.get(layer, []) if overlap(r, clipped)]):
            uncovered.append((layer, box))
    if uncovered:
        res.fail(f"{len(uncovered)} M6 or M7 shapes of the block in the keep-out are not obstructed, "
                 f"first {uncovered[0]}")
    elif not low:
        res.ok(f"over the keep-out the block has M6 and M7 only ({count} shapes), all obstructed")
    counts = ", ".join(f"{layer} {len(obs.get(layer, []))}" for layer in used)
    res.note(f"obstruction rectangles: {counts}")


def check_gds(args, res, design, tools):
    section("GDS")
    path = os.path.join(args.handoff, f"{DESIGN}.gds")
    if not os.path.isfile(path):
        return
    script = os.path.join(tools["tmp"], "gds.py")
    with open(script, "w") as handle:
        handle.write(
            "import sys\n"
            "try:\n    import klayout.db as db\nexcept ImportError:\n    import pya as db\n"
            "path = sys.argv[1] if len(sys.argv) > 1 else gds\n"
            "layout = db.Layout()\nlayout.read(path)\n"
            "tops = [c.name for c in layout.top_cells()]\n"
            f"cell = layout.cell('{DESIGN}')\n"
            "print('TOPS', ' '.join(tops))\n"
            "if cell is not None:\n"
            "    box = cell.dbbox()\n"
            "    shapes = sum(cell.shapes(i).size() for i in layout.layer_indexes())\n"
            "    empty = [c.name for c in layout.each_cell() if c.is_empty()]\n"
            "    print('CELL', box.left, box.bottom, box.right, box.top, shapes, cell.child_instances(),\n"
            "          layout.cells(), ' '.join(sorted(empty)))\n")
    python = os.environ.get("PYTHON_EXE")
    command = None
    if python and subprocess.run([python, "-c", "import klayout.db"], capture_output=True).returncode == 0:
        command = [python, script, path]
    elif shutil.which("klayout"):
        command = ["klayout", "-zz", "-rd", f"gds={path}", "-r", script]
    if command is None:
        res.fail("no KLayout: neither $PYTHON_EXE with the klayout module nor klayout on PATH")
        return
    status, text = run(command, os.path.join(args.logs, "handoff_check_gds.log"))
    tops = re.search(r"^TOPS (.*)$", text, re.M)
    cell = re.search(r"^CELL (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) ?(.*)$", text, re.M)
    if status != 0 or not tops or not cell:
        res.fail(f"KLayout does not read {DESIGN}.gds or finds no cell {DESIGN} (status {status})")
        return
    if tops.group(1).split() != [DESIGN]:
        res.fail(f"top cells {tops.group(1).split()}, expected {DESIGN} alone")
    box = tuple(float(v) for v in cell.groups()[:4])
    shapes, instances = int(cell.group(5)), int(cell.group(6))
    empty = [name for name in cell.group(8).split() if not name.startswith("fake")]
    if shapes + instances == 0:
        res.fail(f"{DESIGN} is empty")
    if design["die"] and not same_rect(box, design["die"]):
        res.fail(f"{DESIGN} spans {box}, the die is {design['die']}")
    if empty:
        res.fail(f"{len(empty)} empty cells other than the fake macros, first {empty[0]}")
    if not (shapes + instances == 0 or empty or tops.group(1).split() != [DESIGN]
            or (design["die"] and not same_rect(box, design["die"]))):
        res.ok(f"KLayout reads it: top cell {DESIGN}, {shapes} shapes and {instances} instances, "
               f"{cell.group(7)} cells, extent {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um "
               f"(the fake macros have no layout)")


def check_spef(args, res, tools):
    section("SPEF and netlist in OpenSTA")
    spef = os.path.join(args.handoff, f"{DESIGN}.spef")
    verilog = os.path.join(args.handoff, f"{DESIGN}.v")
    if not (os.path.isfile(spef) and os.path.isfile(verilog)):
        return
    with open(spef) as handle:
        head = handle.read(4000)
    design_name = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    if not head.startswith("*SPEF") or not design_name or design_name.group(1) != DESIGN:
        res.fail(f"{DESIGN}.spef has no SPEF header for {DESIGN}")
    script = os.path.join(tools["tmp"], "spef.tcl")
    with open(script, "w") as handle:
        handle.write(f"foreach lib {{{os.environ['LIBS_SS']}}} {{ read_liberty $lib }}\n")
        handle.write(f"read_verilog {{{verilog}}}\nlink_design {DESIGN}\n")
        handle.write(f"read_spef {{{spef}}}\n")
        handle.write("puts \"CELLS [llength [get_cells *]]\"\n"
                     "sta::redirect_string_begin\n"
                     "report_parasitic_annotation -report_unannotated\n"
                     "set report [sta::redirect_string_end]\n"
                     "puts [lindex [split $report \\n] 0]\n"
                     "set floating 0\nset connected {}\n"
                     "foreach line [lrange [split $report \\n] 1 end] {\n"
                     "  set name [string trim $line]\n"
                     "  if {$name eq {} || [string match Found* $name]} { if {$name ne {}} { puts $name }; continue }\n"
                     "  set pin [get_pins -quiet $name]\n"
                     "  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : {}}]\n"
                     "  if {$net ne {} && $net ne {NULL}} { lappend connected $name } "
                     "else { incr floating }\n"
                     "}\n"
                     "puts \"UNANNOTATED [llength $connected] FLOATING $floating [lrange $connected 0 4]\"\n")
    status, text = run(["sta", "-no_init", "-no_splash", "-exit", script],
                       os.path.join(args.logs, "handoff_check_spef.log"))
    cells = re.search(r"^CELLS (\d+)$", text, re.M)
    unannotated = re.search(r"^UNANNOTATED (\d+) FLOATING (\d+) ?(.*)$", text, re.M)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    if status != 0 or not cells or errors or not unannotated or not partial:
        res.fail(f"OpenSTA does not link {DESIGN}.v with {DESIGN}.spef: {(errors or ['status %d' % status])[0]}")
        return
    # Drivers with no net (the clock tree's dummy loads) have nothing to annotate
    if int(unannotated.group(1)) or int(partial.group(1)):
        res.fail(f"{unannotated.group(1)} connected drivers unannotated ({unannotated.group(3)}), "
                 f"{partial.group(1)} partly, by {DESIGN}.spef")
    else:
        res.ok(f"OpenSTA links {DESIGN}.v ({cells.group(1)} instances) and {DESIGN}.spef annotates every "
               f"driver with a net ({unannotated.group(2)} outputs left open, such as dummy clock loads)")


def check_sdc(args, res, tools):
    section("SDC")
    for mode in MODES:
        path = os.path.join(args.handoff, f"lre_{mode}.sdc")
        if not os.path.isfile(path):
            continue
        again = os.path.join(tools["tmp"], f"lre_{mode}.sdc")
        process = subprocess.run([sys.executable, os.path.join(HERE, "handoff_sdc.py"),
                                  "--mode-sdc", f"constraints/lre_{mode}.sdc", "--out", again],
                                 capture_output=True, text=True, cwd=args.root)
        if process.returncode != 0 or open(again).read() != open(path).read():
            res.fail(f"lre_{mode}.sdc is not constraints/lre_{mode}.sdc with lre_common.sdc as sign-off reads them")
            continue
        relative = [line for line in open(path) if re.match(r"^\s*source\s+(?!/)", line)]
        if relative:
            res.fail(f"lre_{mode}.sdc sources a relative path: {relative[0].strip()}")
        else:
            res.ok(f"lre_{mode}.sdc is lre_{mode}.sdc with lre_common.sdc inlined, no relative source")


def check_scan(args, res, netlist):
    section("Scan chain order")
    path = os.path.join(args.handoff, f"{DESIGN}_scan_chains.txt")
    if not os.path.isfile(path) or netlist is None:
        return
    chains, headers, problems = read_chains(path)
    ports = {}
    for line in open(path):
        match = re.match(r"#\s*chain\s+(\d+)\s+length\s+\d+\s+scan_out_inverted\s+[01]\s+"
                         r"scan_in\s+(\S+)\s+scan_out\s+(\S+)\s*$", line)
        if match:
            ports[int(match.group(1))] = (match.group(2), match.group(3))
    for problem in problems:
        res.fail(problem)
    if sorted(chains) != list(range(CHAINS)) or sorted(headers) != list(range(CHAINS)):
        res.fail(f"chains {sorted(chains)} with headers {sorted(headers)}, expected 0 to {CHAINS - 1}")
        return
    wrong = []
    for chain in range(CHAINS):
        if ports.get(chain) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            wrong.append(f"chain {chain}: ports {ports.get(chain)}")
        if headers[chain][0] != len(chains[chain]):
            wrong.append(f"chain {chain}: header length {headers[chain][0]}, {len(chains[chain])} flops listed")
        wrong += trace_chain(netlist, chain, chains[chain], headers[chain][1])
    listed = [inst for flops in chains.values() for inst, _ in flops]
    scan = {inst for inst, master in netlist.master.items() if master.startswith("SDFH")}
    if len(set(listed)) != len(listed) or set(listed) != scan:
        wrong.append(f"{len(listed)} listed ({len(set(listed))} distinct), {len(scan)} scan flops in the netlist")
    for line in wrong[:10]:
        res.fail(line)
    if not wrong:
        lengths = [len(flops) for flops in chains.values()]
        res.ok(f"{CHAINS} chains with their ports, {len(listed)} flops, lengths {min(lengths)} to "
               f"{max(lengths)}, each traced from scan_in to scan_out in {DESIGN}.v, polarity included")


def check_bist(args, res, netlist, tools):
    section("BIST register map")
    path = os.path.join(args.handoff, f"{DESIGN}_bist_map.txt")
    if not os.path.isfile(path):
        return
    again = os.path.join(tools["tmp"], "bist_map.txt")
    process = subprocess.run([sys.executable, os.path.join(HERE, "bist_map.py"),
                              "--doc", "doc/interface.rst", "--out", again],
                             capture_output=True, text=True, cwd=args.root)
    if process.returncode != 0:
        res.fail(f"doc/interface.rst does not give a register map: {process.stderr.strip()}")
        return
    if open(again).read() != open(path).read():
        res.fail(f"{DESIGN}_bist_map.txt differs from doc/interface.rst")
        return
    registers = [l.split() for l in open(path) if l.startswith("register ")]
    bits = [l.split() for l in open(path) if l.startswith("macro_bit ")]
    problems = []
    if netlist is not None:
        for _, bit, name, size in bits:
            found = [inst for inst, master in netlist.master.items()
                     if inst.startswith(name + ".") and master.startswith("fake") and master.endswith("_" + size)]
            if len(found) != 1:
                problems.append(f"bit {bit}: {name} ({size}) is {len(found)} macros in the netlist")
        macros = [inst for inst, master in netlist.master.items() if master.startswith("fake")]
        if len(macros) != len(bits):
            problems.append(f"the netlist has {len(macros)} macros, the map {len(bits)} bits")
    for problem in problems:
        res.fail(problem)
    if not problems:
        res.ok(f"as doc/interface.rst gives it: {len(registers)} registers, {len(bits)} BIST_RESULT bits, "
               f"each bit one macro of the netlist at its size")


# ============================================================================
# Timing against the block
# ============================================================================

FIGURES = [
    ("setup", "smp_data[0]", "clk"), ("hold", "smp_data[0]", "clk"),
    ("clkout", "res_data[0]", "clk"),
    ("setup", "reg_wdata[0]", "REG"), ("hold", "reg_wdata[0]", "REG"),
    ("clkout", "reg_rdata[0]", "REG"),
]

BLOCK_TCL = r"""
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIBS_SS) { read_liberty $lib }
read_db {@ODB@}
read_spef {@SPEF@}
# The chip drives the ports: the model is written without the SDC's drivers
rename set_driving_cell check_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc {@SDC@}
rename set_driving_cell {}
rename check_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Setup: port to register data delay less capture clock latency plus the
# register's setup time; hold: latency less data delay plus hold time; the
# worst over the registers that the port reaches, as write_timing_model
# takes them. Clock to output: the latest arrival at the port.
proc ps {seconds} { return [expr {$seconds * 1e12}] }
proc figure {kind port clock rf} {
  set best ""
  if {$kind eq "clkout"} {
    set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -${rf}_from [get_ports $port] \
      -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  foreach end $ends {
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} continue
    if {$kind eq "clkout"} {
      if {![$end is_output_delay]} continue
      set value [ps [$end data_arrival_time]]
    } else {
      if {![$end is_check]} continue
      set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    }
    if {$best eq "" || $value > $best} { set best $value }
  }
  return [expr {$best eq "" ? "none" : $best}]
}
set figures {@FIGURES@}
foreach condition {derated nominal} {
  if {$condition eq "nominal"} { unset_timing_derate }
  foreach {kind port clock} $figures {
    foreach rf {rise fall} {
      puts "FIG $condition $kind $port $clock $rf [figure $kind $port $clock $rf]"
    }
  }
}
"""


def sdc_load(path):
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", open(path).read(), re.M)
    if len(loads) != 1:
        raise ValueError(f"{len(loads)} set_load lines on all outputs")
    return float(loads[0])


def check_timing(args, res, models, tools):
    section(f"Timing models against the block at SS (tolerance {TOLERANCE_PS:g} ps)")
    odb = os.path.join(args.build, "6_final.odb")
    spef = os.path.join(args.build, "6_final.spef")
    for path in (odb, spef):
        if not os.path.isfile(path):
            res.fail(f"{path} is missing, the block cannot be timed")
            return
    rows = []
    untimed = []
    for mode in args.modes.split(","):
        sdc = os.path.join(args.handoff, f"lre_{mode}.sdc")
        cell = models.get((mode, "ss"))
        if cell is None or not os.path.isfile(sdc):
            res.fail(f"{mode}: no SS model or SDC to compare")
            continue
        try:
            load = sdc_load(sdc)
        except ValueError as error:
            res.fail(f"lre_{mode}.sdc: {error}")
            continue
        reg = "clk" if mode == "shift" else "reg_clk"
        figures = [(k, p, reg if c == "REG" else c) for k, p, c in FIGURES]
        script = os.path.join(tools["tmp"], f"block_{mode}.tcl")
        with open(script, "w") as handle:
            handle.write(BLOCK_TCL.replace("@ODB@", odb).replace("@SPEF@", spef).replace("@SDC@", sdc)
                         .replace("@FIGURES@", " ".join(f"{k} {{{p}}} {c}" for k, p, c in figures)))
        # From a folder of its own, so that the SDC may not lean on the project's paths
        workdir = os.path.join(tools["tmp"], f"run_{mode}")
        os.makedirs(workdir, exist_ok=True)
        status, text = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script],
                           os.path.join(args.logs, f"handoff_check_block_{mode}.log"), cwd=workdir)
        if status != 0:
            error = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.M)
            res.fail(f"{mode}: the block session failed: {(error or ['status %d' % status])[0]}")
            continue
        block = {}
        for match in re.finditer(r"^FIG (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
            block[match.groups()[:5]] = match.group(6)
        for kind, port, clock in figures:
            for rf in ("rise", "fall"):
                label = f"{mode:5s} {kind:6s} {port:12s} {clock:7s} {rf:4s}"
                values = [block.get((condition, kind, port, clock, rf)) for condition in ("nominal", "derated")]
                if values == ["none", "none"]:
                    # The block times no path from this port in this mode (in bist,
                    # bist_en holds the loader), so the model must have no arc either
                    arcs = model_arcs(cell, kind, port, clock)
                    if arcs:
                        res.fail(f"{label}: the model has {arcs} arc(s) where the block times no path")
                    else:
                        untimed.append(label)
                    continue
                try:
                    nominal = float(values[0])
                    derated = float(values[1])
                except (TypeError, ValueError):
                    res.fail(f"{label}: no figure from the block session")
                    continue
                try:
                    model = model_figure(cell, kind, port, clock, rf, load)
                except (ValueError, KeyError, IndexError) as error:
                    res.fail(f"{label}: the model's arc cannot be read: {error}")
                    continue
                rows.append((label, model, nominal, derated))
    if rows:
        print(f"       {'mode  figure port         clock   edge':44s} {'model':>9s} {'block':>9s} "
              f"{'diff':>7s}   {'derated':>9s}")
        for label, model, nominal, derated in rows:
            diff = model - nominal
            flag = "" if abs(diff) <= TOLERANCE_PS else "   <-- beyond tolerance"
            print(f"       {label:44s} {model:9.2f} {nominal:9.2f} {diff:7.2f}   {derated:9.2f}{flag}", flush=True)
        bad = [(label, model - nominal) for label, model, nominal, _ in rows if abs(model - nominal) > TOLERANCE_PS]
        for label, diff in bad:
            res.fail(f"{label.split()[0]}: model {' '.join(label.split()[1:])} is {diff:+.2f} ps off the block")
        if not bad:
            worst = max(abs(m - n) for _, m, n, _ in rows)
            res.ok(f"{len(rows)} figures within {TOLERANCE_PS:g} ps (worst {worst:.2f} ps)")
        res.note("model and block: nominal (no OCV derate, ports undriven, SDC load); derated: the same")
        res.note("with the SDC's derates, as the block's sign-off times it. The chip applies its own.")

    if untimed:
        res.ok(f"{len(untimed)} figures untimed in both the model and the block: "
               + ", ".join(" ".join(label.split()) for label in untimed))

    # Corners in order at every mode: SS slower than TT slower than FF
    for mode in MODES:
        try:
            delays = [model_figure(models[(mode, c)], "clkout", "res_data[0]", "clk", "rise", 10.0)
                      for c in CORNERS]
        except (KeyError, ValueError):
            continue
        if not delays[0] > delays[1] > delays[2]:
            res.fail(f"{mode}: clk to res_data[0] at 10 fF is {delays} ps at SS, TT, FF, not in corner order")
        else:
            res.ok(f"{mode}: clk to res_data[0] at 10 fF {delays[0]:.1f} / {delays[1]:.1f} / {delays[2]:.1f} ps "
                   f"at SS / TT / FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default="build/lre/handoff")
    parser.add_argument("--build", default="build/lre", help="folder of 6_final.odb, .spef and .def")
    parser.add_argument("--logs", help="default: BUILD/logs")
    parser.add_argument("--keepout-um", type=float, default=float(os.environ.get("KEEPOUT_UM", "30.0")))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip-timing", action="store_true", help="leave out the block sessions (fails)")
    parser.add_argument("--modes", default=",".join(MODES), help="modes timed against the block")
    args = parser.parse_args()
    args.root = os.path.dirname(HERE)
    args.handoff = os.path.abspath(args.handoff)
    args.build = os.path.abspath(args.build)
    args.logs = os.path.abspath(args.logs or os.path.join(args.build, "logs"))
    os.makedirs(args.logs, exist_ok=True)
    for name in ("TECH_LEF", "SC_LEFS", "MACRO_LEFS", "LIBS_SS", "PLATFORM_DIR"):
        if not os.environ.get(name):
            print(f"check_handoff: {name} is not set (run it from make, which exports it)")
            return 1

    res = Result()
    tools = {"tmp": tempfile.mkdtemp(prefix="handoff_check_")}
    print(f"check_handoff: {args.handoff} against {args.build}")
    try:
        check_files(args, res)
        netlist = check_netlist(args, res)
        def_path = os.path.join(args.build, "6_final.def")
        square = (0.0, 0.0, args.keepout_um, args.keepout_um)
        try:
            design = parse_def(def_path, square)
        except (OSError, ValueError, AttributeError, TypeError) as error:
            res.fail(f"{def_path} cannot be read: {error}")
            design = None
        models = check_models(args, res, netlist, tools)
        if design:
            check_lef(args, res, netlist, design, tools)
            check_gds(args, res, design, tools)
        check_spef(args, res, tools)
        check_sdc(args, res, tools)
        check_scan(args, res, netlist)
        check_bist(args, res, netlist, tools)
        if args.skip_timing:
            res.fail("timing against the block left out (--skip-timing)")
        else:
            check_timing(args, res, models, tools)
            left = [mode for mode in MODES if mode not in args.modes.split(",")]
            if left:
                res.fail(f"timing of {', '.join(left)} against the block left out (--modes)")
    finally:
        shutil.rmtree(tools["tmp"], ignore_errors=True)

    print()
    if res.failures:
        print(f"check_handoff: FAIL, {len(res.failures)} problems")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
