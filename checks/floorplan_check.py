#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : layout held to the specification's floorplan and scan
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
import traceback

# ----------------------------------------------------------------------------
# Specification figures
# ----------------------------------------------------------------------------

# Pamba-FBC Specification, section 12.1 Die size
DIE_AREA_MAX           = 7.0e6              # um2
OUTLINE                = (2970.0, 2285.0)   # um, frozen at RTL freeze
ASPECT                 = 1.30
ASPECT_TOLERANCE       = 0.01
CORE_ORIGIN            = (5.06, 5.44)       # um inside the die
CORE_SIZE              = (2959.88, 2274.12)
UTILIZATION            = 55.0               # %, cells and macros over core
UTILIZATION_TOLERANCE  = 1.0
PLACED_UTILIZATION_MAX = 68.0

# Cell area of the 1.0 netlist on which the outline was frozen, as the flow
# settings give it beside the die (54.8% with the macros). The 55% rule is
# held to this netlist, and a later netlist's utilization is printed only.
FROZEN_NETLIST_AREA    = 1.216e6            # um2

# Pamba-FBC Specification, section 12.1 Die size, from the macro views
MACRO_SIZES = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.50),
    "sky130_sram_2kbyte_1rw1r_32x512_8": (683.10, 416.54),
}

# Pamba-FBC Specification, section 10.1 Macros and section 12.2 Macro placement
DICTIONARY = "sky130_sram_1kbyte_1rw1r_32x256_8"
STAGING    = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACROS = {
    "u_verify.g_slice[0].u_slice.u_sram.u_macro": (DICTIONARY,   80.00, 1804.70, "MX"),
    "u_verify.g_slice[1].u_slice.u_sram.u_macro": (DICTIONARY,  659.78, 1804.70, "MX"),
    "u_verify.g_slice[2].u_slice.u_sram.u_macro": (DICTIONARY, 1239.56, 1804.70, "MX"),
    "u_verify.g_slice[3].u_slice.u_sram.u_macro": (DICTIONARY,   80.00,   79.70, "R0"),
    "u_verify.g_slice[4].u_slice.u_sram.u_macro": (DICTIONARY,  659.78,   79.70, "R0"),
    "u_verify.g_slice[5].u_slice.u_sram.u_macro": (DICTIONARY, 1530.00,   79.70, "MY"),
    "u_hash.u_sram.u_macro":                      (DICTIONARY,   80.00,  700.70, "R0"),
    "u_staging.g_bank[0].u_sram.u_macro":         (STAGING,    2090.00, 1737.36, "MX"),
    "u_staging.g_bank[1].u_sram.u_macro":         (STAGING,    2090.00, 1199.16, "R0"),
    "u_staging.g_bank[2].u_sram.u_macro":         (STAGING,    2090.00,  660.96, "MX"),
    "u_staging.g_bank[3].u_sram.u_macro":         (STAGING,    2090.00,  122.76, "R0"),
}
PLACE_TOLERANCE = 0.005

# Pamba-FBC Specification, section 12.2 Macro placement
ORIENTATIONS   = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
GRID_PITCH     = 6.9
GRID_LIFT      = 1.1
LIFT_TOLERANCE = 0.01

# Pamba-FBC Specification, section 12.3 Channels
# The blockage rule is held to channels between two facing macros, as the
# floorplan stage draws them, and not to the margins at the die edge.
HALO            = 10.0
CHANNEL_MIN     = 60.0
CHANNEL_BLOCKED = 150.0

# Pamba-FBC Specification, section 12.4 Pins
# edge, span in um, layer, pin count, ports
PIN_EDGES = [
    ("west",  1210.0, 1690.0, "met3", 101, ["s_axis_*"]),
    ("east",   943.0, 1343.0, "met3", 198, ["m_axi_*"]),
    ("south", 1233.0, 1437.0, "met2",  45, ["sys_clk", "vid_clk", "scan_clk", "clk_sel", "drain_req", "rst_n",
                                            "test_mode", "scan_en", "scan_in[*]", "scan_out[*]", "stat_*"]),
]
SPAN_TOLERANCE = 1.0

# Pamba-FBC Specification, section 12.5 Layers and grid
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
RAIL_LAYER    = "met1"
RAIL_WIDTH    = 0.48
# layer, width, pitch, offset from the core origin, direction
STRIPES = [
    ("met4", 1.60, 54.28, 13.57, "vertical"),
    ("met5", 3.20, 54.40, 27.20, "horizontal"),
]
SUPPLY_NETS = ("VPWR", "VGND")

# Pamba-FBC Specification, section 9 Test mode and scan
CHAIN_COUNT = 16

# Pamba-FBC Interface, section 1 Ports
SCAN_IN  = "scan_in"
SCAN_OUT = "scan_out"

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# bufinv is an inverter despite its name, so inverters are matched first
INVERTER      = re.compile(r"__(inv|clkinv|bufinv)\w*_\d+$")
BUFFER        = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
REGISTER      = re.compile(r"__s?e?df[a-z]*_\d+$")
SCAN_REGISTER = re.compile(r"__s(e)?df[a-z]*_\d+$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

def read_paths(settings):
    """LEF paths of the kit, and the router's layer settings."""
    script = f"""
source {{{settings}}}
puts "lefs $tech_lef $cell_lef"
puts "layers $signal_layers $clock_layers"
puts "outline $die_area $core_area"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"cannot read {settings}: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        key, *words = line.split()
        values[key] = words
    if len(values.get("lefs", [])) != 2 or len(values.get("layers", [])) != 2 or len(values.get("outline", [])) != 8:
        raise InputError(f"{settings} lacks the LEF paths, the routing layers or the die and core areas")
    values["outline"] = [float(value) for value in values["outline"]]
    return values


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"no LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+\S")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise InputError(f"no cells in {path}")
    return counts


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

NUMBER = re.compile(r"-?\d+$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
RECT = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

CUT = re.compile(r"(mcon|via\d?)$")

# via prefixes of the kit and the layers they join
VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if any(text):
        yield " ".join(text)


def transform(rect, x, y, orient):
    """Pin shape relative to its placement, turned and moved into place."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (-b, a),
            "W": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    moved = [turn(a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    design = {"rows": [], "vias": {}, "components": {}, "pins": {}, "blockages": [], "special": {},
              "nets": {}, "wiring": {"wire_layers": {}, "via_names": {}, "nets": 0}, "unparsed": [],
              "counts": {}, "sections": set()}
    section = None
    buffer = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    design["dbu"] = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if match:
                    design["rows"].append(tuple(int(value) for value in match.groups()))
                match = re.match(r"([A-Z]+) (\d+) ;$", stripped)
                if match:
                    section = match.group(1)
                    design["counts"][section] = int(match.group(2))
                    buffer = []
                continue
            if stripped == "END " + section:
                design["sections"].add(section)
                parse_section(design, section, buffer)
                section = None
                continue
            buffer.append(line)
    if section is not None:
        raise InputError(f"{path} ends inside its {section} section")
    for key, statement in (("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in design:
            raise InputError(f"{path} has no {statement} line")
    if not design["rows"]:
        raise InputError(f"{path} has no rows")
    missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - design["sections"]
    if missing:
        raise InputError(f"{path} lacks the sections {sorted(missing)}")
    return design


def parse_section(design, section, lines):
    parsed = 0
    for text in statements(lines):
        if section == "VIAS":
            match = re.match(r"- (\S+)", text)
            if match:
                layers = re.search(r"\+ LAYERS (\w+) \w+ (\w+)", text)
                metals = layers.groups() if layers else \
                    tuple(layer for layer in re.findall(r"\+ RECT (\w+)", text) if not CUT.match(layer))
                design["vias"][match.group(1)] = metals
                parsed += 1
                continue
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*);", text)
            if match:
                name, master, rest = match.groups()
                place = PLACE.search(rest)
                halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
                design["components"][name.replace("\\", "")] = {
                    "master": master,
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                    "halo": tuple(int(value) for value in halo.groups()) if halo else None,
                }
                parsed += 1
                continue
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)(.*);", text)
            if match:
                name, net, rest = match.groups()
                direction = re.search(r"\+ DIRECTION (\w+)", rest)
                use = re.search(r"\+ USE (\w+)", rest)
                ports = []
                for port in re.split(r"\+ PORT\b", rest):
                    rects = re.findall(r"\+ LAYER (\w+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                       port)
                    place = PLACE.search(port)
                    if not rects:
                        continue
                    shapes = []
                    for layer, *corners in rects:
                        if place:
                            box = transform(tuple(int(value) for value in corners),
                                            int(place.group(2)), int(place.group(3)), place.group(4))
                        else:
                            box = None
                        shapes.append((layer, box))
                    ports.append(shapes)
                design["pins"][name.replace("\\", "")] = {
                    "net": net.replace("\\", ""),
                    "direction": direction.group(1) if direction else None,
                    "use": use.group(1) if use else "SIGNAL",
                    "shapes": [shape for port in ports for shape in port],
                }
                parsed += 1
                continue
        elif section == "BLOCKAGES":
            rects = RECT.findall(text)
            if text.startswith("-") and rects:
                if "PLACEMENT" in text:
                    soft = "+ SOFT" in text
                    for rect in rects:
                        design["blockages"].append((soft, tuple(int(value) for value in rect)))
                parsed += 1
                continue
        elif section == "SPECIALNETS":
            match = re.match(r"- (\S+)(.*);", text)
            if match:
                name, rest = match.groups()
                parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", rest, maxsplit=1)
                segments = []
                if len(parts) > 1:
                    for segment in re.split(r"\bNEW\b", parts[1]):
                        segments.append(special_segment(segment))
                design["special"][name] = segments
                parsed += 1
                continue
        elif section == "NETS":
            match = re.match(r"- (\S+)(.*);", text)
            if match:
                name, rest = match.groups()
                name = name.replace("\\", "")
                parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)
                connections = re.findall(r"\( (\S+) (\S+) \)", parts[0].split("+", 1)[0])
                design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
                if len(parts) > 1:
                    net_wiring(design["wiring"], name, parts[1])
                parsed += 1
                continue
        else:
            parsed += 1
            continue
        design["unparsed"].append(f"{section}: {text[:80]}")
    if section in design["counts"] and parsed != design["counts"][section]:
        design["unparsed"].append(f"{section}: {parsed} statements read, the header gives {design['counts'][section]}")


def special_segment(text):
    """One piece of special wiring: layer, width, shape, points, via."""
    words = text.split()
    segment = {"layer": words[0] if words else None, "width": None, "shape": None, "points": [], "via": None}
    if len(words) > 1 and NUMBER.match(words[1]):
        segment["width"] = int(words[1])
    shape = re.search(r"\+ SHAPE (\w+)", text)
    segment["shape"] = shape.group(1) if shape else None
    last = None
    for x, y in POINT.findall(text):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        segment["points"].append(last)
    via = re.search(r"\) (\w+)(?: [NSEWF]{1,2})?\s*$", text.strip())
    if via and not via.group(1).isdigit():
        segment["via"] = via.group(1)
    return segment


def net_wiring(wiring, name, text):
    wiring["nets"] += 1
    for segment in re.split(r"\bNEW\b", text):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = len(POINT.findall(segment))
        via = re.search(r"\) (\w+)(?: [NSEWF]{1,2})?\s*$", segment.strip())
        if points >= 2 or "RECT" in words:
            wiring["wire_layers"].setdefault(layer, name)
        if via and not via.group(1).isdigit():
            wiring["via_names"].setdefault(via.group(1), name)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, ok, name, text):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def um(value, design):
    return value / design["dbu"]


def core_box(design):
    """Core as the rows span it, in um."""
    dbu = design["dbu"]
    height = row_height(design)
    x0 = min(x for x, y, count, _, step, _ in design["rows"])
    y0 = min(y for x, y, count, _, step, _ in design["rows"])
    x1 = max(x + count * step for x, y, count, _, step, _ in design["rows"])
    y1 = max(y for x, y, count, _, step, _ in design["rows"]) + height
    return (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)


def row_height(design):
    ys = sorted({y for _, y, *_ in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    if not steps:
        raise InputError("a single row gives no row height")
    return min(steps)


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(report, design, settings):
    x0, y0, x1, y1 = [um(value, design) for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    area = width * height
    report.item(area <= DIE_AREA_MAX, "outline/area",
                f"{area:.0f} um2, limit {DIE_AREA_MAX:.0f} um2")

    # The die area must equal the frozen one, and so must the flow settings.
    frozen_area = OUTLINE[0] * OUTLINE[1]
    problems = []
    if abs(width - OUTLINE[0]) >= 0.005 or abs(height - OUTLINE[1]) >= 0.005 or x0 != 0 or y0 != 0:
        problems.append(f"die {width:.2f} x {height:.2f} um at ({x0:g}, {y0:g})")
    if abs(area - frozen_area) > 0.5:
        problems.append(f"die area {area:.0f} um2")
    if settings[:4] != [0.0, 0.0, OUTLINE[0], OUTLINE[1]]:
        problems.append(f"the flow settings give the die as {' '.join(f'{value:g}' for value in settings[:4])}")
    report.item(not problems, "outline/frozen",
                "; ".join(problems) + (", " if problems else "") +
                f"frozen outline {OUTLINE[0]:g} x {OUTLINE[1]:g} um at (0, 0), {frozen_area:.0f} um2")

    core = core_box(design)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_aspect = width / height
    core_aspect = core_width / core_height
    report.item(abs(die_aspect - ASPECT) <= ASPECT_TOLERANCE and abs(core_aspect - ASPECT) <= ASPECT_TOLERANCE,
                "outline/aspect",
                f"die {die_aspect:.4f}:1, core {core_aspect:.4f}:1, target {ASPECT:.2f} +- {ASPECT_TOLERANCE}")

    # The rows fill the frozen core less at most one site across and one row
    # up, which the floorplan stage leaves when it fits them to the core.
    site = min(step for *_, step, _ in design["rows"]) / design["dbu"]
    height_row = row_height(design) / design["dbu"]
    frozen_core = CORE_SIZE[0] * CORE_SIZE[1]
    core_area = core_width * core_height
    problems = []
    if abs(core[0] - CORE_ORIGIN[0]) > 0.005 or abs(core[1] - CORE_ORIGIN[1]) > 0.005:
        problems.append(f"rows start at ({core[0]:.2f}, {core[1]:.2f})")
    if not CORE_SIZE[0] - site < core_width <= CORE_SIZE[0] + 0.005:
        problems.append(f"rows span {core_width:.2f} um across, not within a site of {CORE_SIZE[0]}")
    if not CORE_SIZE[1] - height_row < core_height <= CORE_SIZE[1] + 0.005:
        problems.append(f"rows span {core_height:.2f} um up, not within a row of {CORE_SIZE[1]}")
    wanted = [CORE_ORIGIN[0], CORE_ORIGIN[1], CORE_ORIGIN[0] + CORE_SIZE[0], CORE_ORIGIN[1] + CORE_SIZE[1]]
    if any(abs(value - target) > 0.005 for value, target in zip(settings[4:], wanted)):
        problems.append(f"the flow settings give the core as {' '.join(f'{value:g}' for value in settings[4:])}")
    report.item(not problems, "outline/core",
                "; ".join(problems) if problems else
                f"rows span {core_width:.2f} x {core_height:.2f} um from ({core[0]:.2f}, {core[1]:.2f}), "
                f"{core_area:.0f} um2 of the frozen core's {frozen_core:.0f} um2 "
                f"({CORE_SIZE[0]} x {CORE_SIZE[1]} um)")


def check_utilization(report, design, sizes, netlist):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    for component in design["components"].values():
        if component["master"] in MACRO_SIZES:
            width, height = sizes[component["master"]]
            macro_area += width * height

    cell_area = 0.0
    unknown = set()
    for master, count in netlist.items():
        if master in MACRO_SIZES:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1] * count
    frozen = 100.0 * (FROZEN_NETLIST_AREA + macro_area) / core_area
    report.item(abs(frozen - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization/frozen",
                f"{frozen:.2f}% ({FROZEN_NETLIST_AREA:.0f} um2 of the 1.0 netlist's cells and {macro_area:.0f} um2 "
                f"of macros over {core_area:.0f} um2 of rows), target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
    starting = 100.0 * (cell_area + macro_area) / core_area
    report.item(not unknown, "utilization/starting",
                f"{starting:.2f}% ({cell_area:.0f} um2 of synthesized cells, {cell_area - FROZEN_NETLIST_AREA:+.0f} um2 "
                f"on the 1.0 netlist, and the macros), reported only"
                + (f", masters without a LEF: {sorted(unknown)[:5]}" if unknown else ""))

    placed = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master in MACRO_SIZES or "__fill_" in master or "__decap_" in master:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        placed += sizes[master][0] * sizes[master][1]
    placed_pct = 100.0 * (placed + macro_area) / core_area
    report.item(not unknown and placed_pct <= PLACED_UTILIZATION_MAX, "utilization/placed",
                f"{placed_pct:.2f}% ({placed:.0f} um2 of placed cells but fill and decap, and the macros), "
                f"limit {PLACED_UTILIZATION_MAX:.0f}"
                + (f", masters without a LEF: {sorted(unknown)[:5]}" if unknown else ""))


# ----------------------------------------------------------------------------
# Macros and channels
# ----------------------------------------------------------------------------

def macro_boxes(design, sizes):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in MACRO_SIZES:
            continue
        if not component["place"]:
            boxes[name] = None
            continue
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient, component)
    return boxes


def check_macros(report, design, sizes, boxes):
    wrong = [f"{master} {sizes.get(master)}" for master, size in MACRO_SIZES.items()
             if master not in sizes or abs(sizes[master][0] - size[0]) > 0.005 or abs(sizes[master][1] - size[1]) > 0.005]
    report.item(not wrong, "macros/views",
                "; ".join(f"LEF size of {item} differs" for item in wrong) if wrong else
                "; ".join(f"{master} {w} x {h} um" for master, (w, h) in MACRO_SIZES.items()))

    for name in sorted(set(boxes) | set(MACROS)):
        box = boxes.get(name)
        problems = []
        if name not in MACROS:
            problems.append("not a macro of the specification")
        elif name not in boxes:
            problems.append("missing from the layout")
        elif box is None:
            problems.append("not placed")
        else:
            master, x, y, orient = MACROS[name]
            if box[5]["master"] != master:
                problems.append(f"master {box[5]['master']}, not {master}")
            if box[4] not in ORIENTATIONS.values():
                problems.append(f"orientation {box[4]} is none of {', '.join(ORIENTATIONS)}")
            elif box[4] != ORIENTATIONS[orient]:
                problems.append(f"orientation {box[4]}, the specification gives {orient} ({ORIENTATIONS[orient]})")
            if abs(box[0] - x) > PLACE_TOLERANCE or abs(box[1] - y) > PLACE_TOLERANCE:
                problems.append(f"at ({box[0]:.3f}, {box[1]:.3f}), the specification gives ({x}, {y})")
            lift = box[3] % GRID_PITCH
            if abs(lift - GRID_LIFT) > LIFT_TOLERANCE:
                problems.append(f"top edge {lift:.2f} um above the {GRID_PITCH} um grid, not {GRID_LIFT}")
        text = "; ".join(problems) if problems else \
            f"{box[4]} at ({box[0]:.2f}, {box[1]:.2f}), top {box[3]:.2f} um"
        report.item(not problems, f"macros/{name}", text)


def face_channels(boxes, die):
    """Free width in front of each face of each macro, to the nearest macro
    whose side overlaps the face or to the die edge."""
    placed = {name: box for name, box in boxes.items() if box}
    for name, box in sorted(placed.items()):
        x0, y0, x1, y1 = box[:4]
        faces = {"north": (die[3] - y1, "the die edge"), "south": (y0 - die[1], "the die edge"),
                 "west": (x0 - die[0], "the die edge"), "east": (die[2] - x1, "the die edge")}
        for other, obox in placed.items():
            if other == name:
                continue
            ox0, oy0, ox1, oy1 = obox[:4]
            if min(x1, ox1) > max(x0, ox0):
                if oy0 >= y1 and oy0 - y1 < faces["north"][0]:
                    faces["north"] = (oy0 - y1, other)
                if oy1 <= y0 and y0 - oy1 < faces["south"][0]:
                    faces["south"] = (y0 - oy1, other)
            if min(y1, oy1) > max(y0, oy0):
                if ox0 >= x1 and ox0 - x1 < faces["east"][0]:
                    faces["east"] = (ox0 - x1, other)
                if ox1 <= x0 and x0 - ox1 < faces["west"][0]:
                    faces["west"] = (x0 - ox1, other)
        yield name, faces


def facing_pairs(boxes):
    placed = {name: box for name, box in boxes.items() if box}
    names = sorted(placed)
    for first in names:
        for second in names:
            a, b = placed[first], placed[second]
            if first == second:
                continue
            if min(a[3], b[3]) > max(a[1], b[1]) and b[0] >= a[2]:
                yield first, second, b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif min(a[2], b[2]) > max(a[0], b[0]) and b[1] >= a[3]:
                yield first, second, b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])


def check_channels(report, design, boxes):
    dbu = design["dbu"]
    die = [um(value, design) for value in design["die"]]
    height = row_height(design) / dbu
    for name, box in sorted((name, box) for name, box in boxes.items() if box):
        component = box[5]
        halo = component["halo"]
        ok = halo is not None and min(halo) >= round(HALO * dbu)
        report.item(ok, f"channels/halo/{name}",
                    f"halo {[value / dbu for value in halo] if halo else 'none'} um, at least {HALO:g} um")
        near = 0
        for x, y, count, _, step_x, _ in design["rows"]:
            row = (x / dbu, y / dbu, (x + count * step_x) / dbu, y / dbu + height)
            if (row[0] < box[2] + HALO - 0.01 and row[2] > box[0] - HALO + 0.01 and
                    row[1] < box[3] + HALO - 0.01 and row[3] > box[1] - HALO + 0.01):
                near += 1
        report.item(near == 0, f"channels/rows/{name}", f"{near} rows within the halo")

    for name, faces in face_channels(boxes, die):
        narrow = [f"{side} {gap:.1f} um to {other}" for side, (gap, other) in faces.items() if gap < CHANNEL_MIN]
        report.item(not narrow, f"channels/faces/{name}",
                    "; ".join(narrow) + f", least {CHANNEL_MIN:g} um" if narrow else
                    ", ".join(f"{side} {gap:.1f}" for side, (gap, _) in faces.items()) +
                    f" um, least {CHANNEL_MIN:g} um")

    soft = [[value / dbu for value in rect] for is_soft, rect in design["blockages"] if is_soft]
    for first, second, gap, region in facing_pairs(boxes):
        if gap > CHANNEL_BLOCKED:
            continue
        covered = any(rect[0] <= region[0] + 0.01 and rect[2] >= region[2] - 0.01 and
                      rect[1] <= region[1] + 0.01 and rect[3] >= region[3] - 0.01 for rect in soft)
        report.item(covered, f"channels/blockage/{first}/{second}",
                    f"{gap:.1f} um channel {'has' if covered else 'lacks'} a soft placement blockage "
                    f"(needed at {CHANNEL_BLOCKED:g} um or less)")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_edge(box, die):
    """Edges that a pin shape stands on, with its position along the edge."""
    x0, y0, x1, y1 = box
    edges = {}
    if x0 == die[0]:
        edges["west"] = (y0 + y1) / 2
    if x1 == die[2]:
        edges["east"] = (y0 + y1) / 2
    if y0 == die[1]:
        edges["south"] = (x0 + x1) / 2
    if y1 == die[3]:
        edges["north"] = (x0 + x1) / 2
    return edges


def port_matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    owner = {}
    for name in signal:
        for edge, *_, patterns in PIN_EDGES:
            if any(port_matches(name, pattern) for pattern in patterns):
                owner.setdefault(name, edge)

    stray = sorted(name for name in signal if name not in owner)
    report.item(not stray, "pins/ports",
                f"{len(stray)} ports on no edge of the specification: {stray[:8]}" if stray else
                f"{len(signal)} signal ports, each on an edge of the specification")

    for edge, low, high, layer, count, patterns in PIN_EDGES:
        names = sorted(name for name in signal if owner.get(name) == edge)
        bad = []
        positions = []
        for name in names:
            shapes = signal[name]["shapes"]
            if not shapes:
                bad.append(f"{name} has no shape")
                continue
            if any(box is None for _, box in shapes):
                bad.append(f"{name} is not placed")
                continue
            for shape_layer, box in shapes:
                edges = pin_edge(box, die)
                centre = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
                if edge not in edges:
                    where = " and ".join(f"the {side} edge" for side in edges) or "no edge"
                    bad.append(f"{name} at ({centre[0]:.2f}, {centre[1]:.2f}) on {where}, not the {edge}")
                    continue
                along = edges[edge] / dbu
                positions.append(along)
                if not low - SPAN_TOLERANCE <= along <= high + SPAN_TOLERANCE:
                    bad.append(f"{name} at {along:.2f} um, outside {low:g} to {high:g}")
                if shape_layer != layer:
                    bad.append(f"{name} on {shape_layer}, not {layer}")
        if len(names) != count:
            bad.insert(0, f"{len(names)} ports, the specification gives {count}")
        positions.sort()
        gaps = [b - a for a, b in zip(positions, positions[1:])]
        spread = f", pitch {min(gaps):.2f} to {max(gaps):.2f} um" if gaps else ""
        text = (f"{len(bad)} faults: " + "; ".join(bad[:6])) if bad else \
            f"{len(names)} pins of {' '.join(patterns)} on {layer}, {positions[0]:.2f} to {positions[-1]:.2f} um{spread}"
        report.item(not bad, f"pins/{edge}", text)


def supply_straps(design):
    """met5 straps of each supply net: (y0, y1, x0, x1) in DBU."""
    layer, width, *_ = [stripe for stripe in STRIPES if stripe[0] == "met5"][0]
    straps = {}
    for net in SUPPLY_NETS:
        for segment in design["special"].get(net, []):
            if segment["layer"] == layer and segment["via"] is None and len(segment["points"]) == 2:
                (ax, ay), (bx, by) = segment["points"]
                half = (segment["width"] or 0) // 2
                if ay == by:
                    straps.setdefault(net, []).append((ay - half, ay + half, min(ax, bx), max(ax, bx)))
    return straps


def check_supply_pins(report, design):
    die = design["die"]
    dbu = design["dbu"]
    straps = supply_straps(design)
    problems = []
    total = 0
    for net in SUPPLY_NETS:
        pin = design["pins"].get(net)
        if not pin or pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"no supply pin {net}")
            continue
        shapes = [box for layer, box in pin["shapes"] if layer == "met5" and box]
        others = [layer for layer, box in pin["shapes"] if layer != "met5"]
        if others:
            problems.append(f"{net} has pins on {sorted(set(others))}")
        for box in shapes:
            if not pin_edge(box, die).keys() & {"west", "east"}:
                problems.append(f"{net} pin at ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) on neither the west nor the east edge")
        if not straps.get(net):
            problems.append(f"{net} has no met5 straps")
        for y0, y1, x0, x1 in straps.get(net, []):
            for side, x_edge in (("west", die[0]), ("east", die[2])):
                total += 1
                if not any((box[0] == x_edge or box[2] == x_edge) and box[1] <= y0 and box[3] >= y1 for box in shapes):
                    problems.append(f"{net} strap at y {(y0 + y1) / 2 / dbu:.2f} has no pin on the {side} edge")
    report.item(not problems, "pins/supply",
                ("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")) if problems
                else f"{total} met5 feed pins, one at each end of every strap of {' and '.join(SUPPLY_NETS)}")


# ----------------------------------------------------------------------------
# Layers and power grid
# ----------------------------------------------------------------------------

def via_layers(design, name):
    if name in design["vias"]:
        return design["vias"][name]
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_"):
            return layers
    return None


def check_signal_layers(report, design, settings_layers):
    problems = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"pin {name} on {layer}")
    wiring = design["wiring"]
    if wiring["nets"]:
        for layer, net in sorted(wiring["wire_layers"].items()):
            if layer not in SIGNAL_LAYERS:
                problems.append(f"wires on {layer} (net {net}, among others)")
        for via, net in sorted(wiring["via_names"].items()):
            layers = via_layers(design, via)
            if layers is None:
                problems.append(f"via {via} of net {net} joins unknown layers")
            elif any(layer not in SIGNAL_LAYERS for layer in layers) and layers != VIA_LAYERS["L1M1"]:
                problems.append(f"via {via} joins {layers[0]} and {layers[-1]} (net {net}, among others)")
        text = (f"{wiring['nets']} routed nets with wires on {', '.join(sorted(wiring['wire_layers']))}, "
                f"li1 only under pin-access vias")
    else:
        for label, span in zip(("signal", "clock"), settings_layers):
            low, _, high = span.partition("-")
            if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                problems.append(f"the router's {label} layers {span} leave met1 to met4")
        text = (f"no signal wiring in the DEF; pins, and the router's layer settings "
                f"(signal {settings_layers[0]}, clock {settings_layers[1]}), lie within met1 to met4")
    report.item(not problems, "layers/signal", "; ".join(problems[:8]) if problems else text)


def check_power_grid(report, design):
    dbu = design["dbu"]
    die = design["die"]
    core = [round(value * dbu) for value in core_box(design)]
    height = row_height(design)
    boundaries = {y for _, y, *_ in design["rows"]} | {y + height for _, y, *_ in design["rows"]}
    stripe_layers = {stripe[0]: stripe for stripe in STRIPES}
    allowed = {RAIL_LAYER} | set(stripe_layers)
    patch_limit = round(STRIPES[0][1] * dbu)

    problems = []
    rails = 0
    centres = {layer: {} for layer in stripe_layers}
    for net in SUPPLY_NETS:
        segments = design["special"].get(net)
        if not segments:
            problems.append(f"no special wiring of {net}")
            continue
        for segment in segments:
            layer = segment["layer"]
            if segment["via"] is not None:
                if via_layers(design, segment["via"]) is None:
                    problems.append(f"{net} via {segment['via']} joins unknown layers")
                continue
            if len(segment["points"]) != 2:
                problems.append(f"{net} wire on {layer} with {len(segment['points'])} points")
                continue
            (ax, ay), (bx, by) = segment["points"]
            length = abs(bx - ax) + abs(by - ay)
            width = segment["width"] or 0
            if layer not in allowed:
                if segment["shape"] == "DRCFILL" and length <= patch_limit:
                    continue
                problems.append(f"{net} {segment['shape']} on {layer}, {length / dbu:.2f} um long")
                continue
            if layer == RAIL_LAYER:
                rails += 1
                if segment["shape"] != "FOLLOWPIN" or width != round(RAIL_WIDTH * dbu) or ay != by or ay not in boundaries:
                    problems.append(f"{net} {segment['shape']} on {layer} of {width / dbu:.2f} um at y {ay / dbu:.2f} "
                                    f"is not a {RAIL_WIDTH} um rail on a row edge")
                continue
            _, stripe_width, pitch, offset, direction = stripe_layers[layer]
            vertical = ax == bx
            if segment["shape"] != "STRIPE" or width != round(stripe_width * dbu) or \
                    vertical != (direction == "vertical") or (not vertical and ay != by):
                problems.append(f"{net} {segment['shape']} on {layer} of {width / dbu:.2f} um from "
                                f"({ax / dbu:.2f}, {ay / dbu:.2f}) to ({bx / dbu:.2f}, {by / dbu:.2f})")
                continue
            if direction == "horizontal" and (min(ax, bx) != die[0] or max(ax, bx) != die[2]):
                problems.append(f"{net} {layer} strap at y {ay / dbu:.2f} runs from {min(ax, bx) / dbu:.2f} "
                                f"to {max(ax, bx) / dbu:.2f}, not edge to edge")
            position = ax if vertical else ay
            centres[layer].setdefault(net, set()).add(position)
    if not rails:
        problems.append(f"no {RAIL_LAYER} rails")

    summary = []
    for layer, stripe_width, pitch, offset, direction in STRIPES:
        origin = core[0] if direction == "vertical" else core[1]
        pitch_dbu = round(pitch * dbu)
        phases = {}
        for net in SUPPLY_NETS:
            found = sorted(centres[layer].get(net, ()))
            if not found:
                problems.append(f"no {layer} {'stripes' if direction == 'vertical' else 'straps'} of {net}")
                continue
            steps = {b - a for a, b in zip(found, found[1:])}
            if steps - {pitch_dbu}:
                problems.append(f"{net} {layer} steps of {sorted(step / dbu for step in steps)} um, "
                                f"not {pitch} um throughout")
            phases[net] = (found[0] - origin) % pitch_dbu
            summary.append(f"{len(found)} {layer} {net}")
        wanted = sorted([round(offset * dbu) % pitch_dbu, round((offset + pitch / 2) * dbu) % pitch_dbu])
        if len(phases) == 2 and sorted(phases.values()) != wanted:
            problems.append(f"{layer} lies {sorted(phase / dbu for phase in phases.values())} um into its pitch "
                            f"from the core origin, not {offset} and {offset + pitch / 2:g}")
    report.item(not problems, "layers/power",
                ("; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")) if problems
                else f"{rails} {RAIL_LAYER} rails of {RAIL_WIDTH} um; " +
                "; ".join(f"{layer} {width} um at {pitch} um pitch, offset {offset}" for layer, width, pitch, offset, _ in STRIPES)
                + f"; {', '.join(summary)}; met2 and met3 only in via stacks")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    """Chains, registers off the chains, and whether inversions are recorded.
    Each link carries the recorded parity, or None where the file has none."""
    chains = []
    off = {}
    flags = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
                chains.append({"index": int(words[1]), "length": int(words[2]), "input": words[3],
                               "output": words[4], "registers": [], "end": None})
            elif words[0] == "off" and len(words) >= 2:
                off[words[1]] = " ".join(words[2:])
            elif words[0] == "end" and len(words) == 3 and words[2] in ("0", "1") and chains:
                if words[1] != chains[-1]["output"] or chains[-1]["end"] is not None:
                    raise InputError(f"{path}:{number}: end line does not close chain {chains[-1]['index']}")
                chains[-1]["end"] = int(words[2])
                flags.add("recorded")
            elif len(words) in (2, 3) and chains and chains[-1]["end"] is None and words[0] not in ("chain", "off", "end"):
                if len(words) == 3 and words[2] not in ("0", "1"):
                    raise InputError(f"{path}:{number}: inversion flag {words[2]!r}")
                flag = int(words[2]) if len(words) == 3 else None
                flags.add("recorded" if flag is not None else "plain")
                chains[-1]["registers"].append((words[0], words[1], flag))
            else:
                raise InputError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    if flags == {"recorded", "plain"}:
        raise InputError(f"{path} records inversions for some links only")
    if not chains:
        raise InputError(f"{path} holds no chain")
    if "recorded" in flags and any(chain["end"] is None for chain in chains):
        raise InputError(f"{path} records inversions but lacks an end line")
    return chains, off, "recorded" in flags


class Netlist:
    def __init__(self, design, outputs):
        self.components = design["components"]
        self.net_of = {}
        self.drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.drivers.setdefault(net, []).append(("port", pin))
                elif pin in outputs.get(self.components.get(inst, {}).get("master"), ()):
                    self.drivers.setdefault(net, []).append(("cell", inst, pin))
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def trace(self, net):
        """Source of a net through buffers and inverters, and the inverters passed."""
        inverters = []
        for _ in range(64):
            if net is None:
                return None, inverters
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"{len(drivers)} drivers of {net}",), inverters
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inverters
            master = self.components[driver[1]]["master"]
            if INVERTER.search(master):
                inverters.append(master.split("__")[-1])
            elif not BUFFER.search(master):
                return driver, inverters
            net = self.net_of.get((driver[1], "A"))
        return ("a loop of 64 buffers",), inverters


def check_chains(report, design, outputs, path):
    if not os.path.exists(path):
        report.item(False, "chains", f"no chain file {path}")
        return
    chains, off, recorded = read_chains(path)
    report.item(len(chains) == CHAIN_COUNT and [chain["index"] for chain in chains] == list(range(len(chains))),
                "chains/count", f"{len(chains)} chains numbered {chains[0]['index']} to {chains[-1]['index']}, "
                f"{CHAIN_COUNT} wanted")
    lengths = [len(chain["registers"]) for chain in chains]
    report.item(max(lengths) - min(lengths) <= 1, "chains/balance", f"lengths {min(lengths)} to {max(lengths)}")

    netlist = Netlist(design, outputs)
    components = design["components"]
    seen = set()
    links = []
    for chain in chains:
        index = chain["index"]
        problems = []
        if chain["input"] != f"{SCAN_IN}[{index}]" or chain["output"] != f"{SCAN_OUT}[{index}]":
            problems.append(f"ends {chain['input']} and {chain['output']}")
        if chain["length"] != len(chain["registers"]):
            problems.append("length line differs from its registers")
        names = [name for name, _, _ in chain["registers"]]
        for name in names:
            if name in seen:
                problems.append(f"{name} twice")
            seen.add(name)
            if name in off:
                problems.append(f"{name} is kept off the chains ({off[name]})")
            if name not in components:
                problems.append(f"{name} not in the layout")
                continue
            if not SCAN_REGISTER.search(components[name]["master"]):
                problems.append(f"{name} is a {components[name]['master']}")
        if names:
            if "first stage" in off.get(names[-1], ""):
                problems.append(f"ends on a synchronizer's first stage {names[-1]}")
            expected = [("port", chain["input"])] + [("cell", name, "Q") for name in names[:-1]]
            for source, (name, _, flag) in zip(expected, chain["registers"]):
                found, inverters = netlist.trace(netlist.net_of.get((name, "SCD")))
                links.append((index, f"into {name}", inverters, flag))
                if found != source:
                    problems.append(f"{name}/SCD comes from {found}, not {source}")
            found, inverters = netlist.trace(netlist.port_net.get(chain["output"]))
            links.append((index, f"out to {chain['output']}", inverters, chain["end"]))
            if found != ("cell", names[-1], "Q"):
                problems.append(f"{chain['output']} comes from {found}, not {names[-1]}/Q")
        report.item(not problems, f"chains/{index}",
                    "; ".join(problems[:5]) if problems else f"{len(names)} registers, wired in order")

    registers = {name: component["master"] for name, component in components.items()
                 if REGISTER.search(component["master"])}
    unchained = sorted(name for name, master in registers.items()
                       if name not in seen and name not in off)
    stray_off = sorted(name for name in off if name not in registers)
    report.item(not unchained and not stray_off, "chains/coverage",
                (f"{len(unchained)} registers neither on a chain nor kept off: {unchained[:4]}" if unchained else "") +
                (f"; kept-off registers missing from the layout: {stray_off[:4]}" if stray_off else "")
                if unchained or stray_off else
                f"{len(seen)} registers on the chains and {len(off)} kept off, of {len(registers)} in the layout")

    odd = [link for link in links if len(link[2]) % 2]
    wrong = [link for link in links if len(link[2]) % 2 != (link[3] or 0)]
    marked = sum(1 for link in links if link[3])
    detail = "; ".join(f"chain {index} {where} passes {len(inverters)} inverters ({' '.join(inverters) or 'none'}), "
                       f"recorded {'inverted' if flag else 'not inverted' if flag == 0 else 'nothing'}"
                       for index, where, inverters, flag in wrong[:4])
    report.item(not wrong, "chains/inversions",
                (f"{len(wrong)} of {len(links)} links disagree with the chain file: {detail}" if wrong else
                 f"{len(links)} links, {len(odd)} pass an odd number of inverters, "
                 + (f"{marked} recorded as inverted in the chain file" if recorded else
                    "the chain file records no inversions")))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.exists(path):
            raise InputError(f"no file {path}")
    paths = read_paths(args.settings)
    lefs = paths["lefs"] + [os.path.join(args.views, f"{master}.lef") for master in MACRO_SIZES]
    sizes, outputs = read_lefs(lefs)
    design = read_def(args.def_file)
    netlist = netlist_masters(args.netlist)

    report = Report()
    report.item(not design["unparsed"], "input",
                "; ".join(design["unparsed"][:4]) if design["unparsed"] else
                f"{args.def_file}: {len(design['components'])} components, {len(design['pins'])} pins, "
                f"{len(design['nets'])} nets, {design['wiring']['nets']} of them routed")
    boxes = macro_boxes(design, sizes)
    check_outline(report, design, paths["outline"])
    check_utilization(report, design, sizes, netlist)
    check_macros(report, design, sizes, boxes)
    check_channels(report, design, boxes)
    check_pins(report, design)
    check_supply_pins(report, design)
    check_signal_layers(report, design, paths["layers"])
    check_power_grid(report, design)
    check_chains(report, design, outputs, args.chains)
    return report


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin, grid and scan chain check of a layout DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--views", required=True, help="folder of the SRAM LEF views")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"),
                        help="flow settings, read for the kit's LEF paths and the router's layers only")
    args = parser.parse_args()

    try:
        report = run(args)
    except InputError as error:
        print(f"FAIL input: {error}")
        print("floorplan check: FAIL (could not run)")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL check: the floorplan check crashed")
        print("floorplan check: FAIL (could not run)")
        return 1

    print(f"floorplan check: {'FAIL' if report.failures else 'pass'} "
          f"({report.items} items, {report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
