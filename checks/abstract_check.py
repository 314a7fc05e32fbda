#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_check.py : block abstract held to the final layout
# ----------------------------------------------------------------------------
"""Items, one line each:

size          The abstract is a BLOCK with its origin at the die's lower-left
              corner and the size of the DEF's DIEAREA.
pins/names    The abstract has exactly the DEF's pins, by name.
pins/kinds    Each pin has the DEF's direction and use.
pins/shapes   Each pin covers exactly the DEF's region on each layer: the
              union of its rectangles, after the DEF's placement and
              orientation, equals the union in the abstract.
pins/edges    Each signal pin touches the die's boundary, on the same edge
              as in the DEF.
supplies      The power and ground pins have shapes on met5 only, and every
              feed point that the sign-off configuration lists under
              [power] sources lies on a met5 shape of its own net's pin
              (edges included) and on none of the other supply's.
obstructions  On each of met1 to met4 the obstructions cover the core. Cover
              means that no point of the core area lies outside the union
              of the layer's OBS rectangles, except within a pin's access
              zone, which is the pin's shape on that layer grown by one
              routing pitch. Every obstruction lies inside the block.
readback      OpenROAD reads the technology LEF, the cell LEF and the
              abstract, then a small DEF with one placed instance of the
              block. Any [ERROR], and any [WARNING] from the abstract on, fails.
access        In that DEF every signal pin of the block has a net, and the
              router's pin access finds an access point on each of them.
              Only the kit's DRT-0349 warnings (LEF58 enclosures of its cut
              layers) are allowed here.

The check fails when an input is missing, when a LEF statement in the macro
is not understood, or when the read-back session crashes or times out.
"""
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
READBACK_SECONDS = 600


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


class Unparsed(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Settings and configuration
# ----------------------------------------------------------------------------

def read_settings(path):
    script = f"""
source {{{path}}}
puts "design $design_name"
puts "core $core_area"
puts "lefs $tech_lef $cell_lef"
puts "supplies $power_net $ground_net"
puts "tracks $track_script"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unparsed(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        settings[key] = values
    return settings


def read_feed_points(path, nets):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            raise Unparsed(f"{path} lists no [power] sources.{net}")
        points[net] = []
        for entry in entries:
            if len(entry) != 3:
                raise Unparsed(f"{path}: feed point {entry} of {net} is not [layer, x, y]")
            layer, x, y = entry
            points[net].append((layer, float(x), float(y)))
    return points


def layer_pitches(path):
    pitches = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            line = line.split("#")[0]
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", line)
            if match and layer:
                pitches[layer] = float(match.group(1))
            if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
                layer = None
    return pitches


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# DEF orientations as maps of a point relative to the placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def place_rect(rect, at, orient):
    x0, y0 = TRANSFORMS[orient](rect[0], rect[1])
    x1, y1 = TRANSFORMS[orient](rect[2], rect[3])
    return (min(x0, x1) + at[0], min(y0, y1) + at[1], max(x0, x1) + at[0], max(y0, y1) + at[1])


def read_def(path):
    """Units, die and pins of a DEF; the reading stops at END PINS."""
    design = {"pins": {}}
    statement = []
    in_pins = False
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not in_pins:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    design["dbu"] = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                elif text.startswith("DIEAREA"):
                    raise Unparsed(f"{path}: DIEAREA is not a rectangle: {text}")
                if re.match(r"PINS \d+ ;", text):
                    in_pins = True
                    design["pin_count"] = int(text.split()[1])
                continue
            if text.startswith("END PINS"):
                break
            statement.append(text)
            if text.endswith(";"):
                parse_def_pin(design, " ".join(statement), path)
                statement = []
        else:
            raise Unparsed(f"{path}: no complete PINS section")
    for key in ("dbu", "die"):
        if key not in design:
            raise Unparsed(f"{path}: no {key}")
    return design


def parse_def_pin(design, text, path):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unparsed(f"{path}: pin statement {text[:80]}")
    pin = {"name": unescape(tokens[1]), "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    at = None
    index = 2
    while index < len(tokens) - 1:
        word = tokens[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            pin["net"] = unescape(tokens[index + 1])
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            if ports[-1]:
                ports.append([])
            index += 1
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = tokens[index:index + 10]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise Unparsed(f"{path}: pin {pin['name']}: layer shape {' '.join(numbers)}")
            rect = (int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6]))
            ports[-1].append(("shape", layer, rect))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            numbers = tokens[index + 1:index + 5]
            if numbers[0] != "(" or numbers[3] != ")":
                raise Unparsed(f"{path}: pin {pin['name']}: placement {' '.join(numbers)}")
            at = (int(numbers[1]), int(numbers[2]))
            orient = tokens[index + 5]
            if orient not in TRANSFORMS:
                raise Unparsed(f"{path}: pin {pin['name']}: orientation {orient}")
            ports[-1].append(("place", at, orient))
            index += 6
        else:
            raise Unparsed(f"{path}: pin {pin['name']}: '{word}' is not understood")
    for port in ports:
        places = [entry for entry in port if entry[0] == "place"]
        if len(places) != 1:
            raise Unparsed(f"{path}: pin {pin['name']} has a port with {len(places)} placements")
        _, at, orient = places[0]
        for entry in port:
            if entry[0] == "shape":
                pin["shapes"].append((entry[1], place_rect(entry[2], at, orient)))
    if not pin["shapes"]:
        raise Unparsed(f"{path}: pin {pin['name']} has no shape")
    design["pins"][pin["name"]] = pin


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "PROPERTY"}


BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def lef_statements(path):
    """Statements of a LEF as word lists, without the closing ';'."""
    pending = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not pending and words[0] in BLOCK_WORDS and not words[-1].endswith(";"):
                yield number, words
                continue
            pending += words
            if pending[-1].endswith(";"):
                last = pending.pop()[:-1]
                if last:
                    pending.append(last)
                yield number, pending
                pending = []
    if pending:
        raise Unparsed(f"{path}: statement without an end: {' '.join(pending)}")


def read_lef(path, top):
    lef = {"units": None, "macro": None, "pins": {}, "obstructions": [], "class": None,
           "size": None, "origin": (0.0, 0.0), "foreign": None}
    state = "top"
    pin = None
    target = None
    layer = None
    for number, words in lef_statements(path):
        where = f"{path}:{number}"
        if not words:
            continue
        head = words[0]
        if state == "top":
            if head == "MACRO":
                if lef["macro"] is not None:
                    raise Unparsed(f"{where}: a second MACRO {words[1]}")
                lef["macro"] = words[1]
                state = "macro"
            elif head == "DATABASE" and len(words) == 3:
                lef["units"] = int(float(words[2]))
            elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "NAMESCASESENSITIVE") or \
                    words in (["END", "UNITS"], ["END", "LIBRARY"]):
                pass
            else:
                raise Unparsed(f"{where}: '{' '.join(words)}' is not understood")
        elif state == "macro":
            if head == "CLASS":
                lef["class"] = " ".join(words[1:])
            elif head == "FOREIGN":
                lef["foreign"] = words[1:]
            elif head == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif head in ("SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif head == "PIN":
                pin = {"name": unescape(words[1]), "direction": None, "use": "SIGNAL", "shapes": []}
                lef["pins"][pin["name"]] = pin
                state = "pin"
            elif head == "OBS":
                target = lef["obstructions"]
                layer = None
                state = "geometry_obs"
            elif words == ["END", lef["macro"]]:
                state = "top"
            else:
                raise Unparsed(f"{where}: '{' '.join(words)}' is not understood in the macro")
        elif state == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head.startswith("ANTENNA") or head in PIN_WORDS:
                pass
            elif head == "PORT":
                target = pin["shapes"]
                layer = None
                state = "geometry_pin"
            elif head == "END" and unescape(words[1]) == pin["name"]:
                state = "macro"
            else:
                raise Unparsed(f"{where}: '{' '.join(words)}' is not understood in pin {pin['name']}")
        elif state.startswith("geometry"):
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unparsed(f"{where}: rectangle '{' '.join(words)}'")
                target.append((layer, tuple(float(value) for value in values)))
            elif head in ("WIDTH", "CLASS"):
                pass
            elif words == ["END"] or (head == "END" and len(words) == 1):
                state = "pin" if state == "geometry_pin" else "macro"
            else:
                raise Unparsed(f"{where}: '{' '.join(words)}' is not understood in a geometry")
    if lef["macro"] != top:
        raise Unparsed(f"{path}: macro {lef['macro']}, not {top}")
    if state != "top" or lef["size"] is None:
        raise Unparsed(f"{path}: the macro is not complete")
    return lef


def to_dbu(rect, units):
    return tuple(round(value * units) for value in rect)


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def uncovered(inside, covers):
    """Area of the union of inside less the union of covers, and a point of it."""
    xs = sorted({value for rect in inside + covers for value in (rect[0], rect[2])})
    ys = sorted({value for rect in inside + covers for value in (rect[1], rect[3])})
    if len(xs) < 2 or len(ys) < 2:
        return 0, None
    x_index = {value: index for index, value in enumerate(xs)}
    y_index = {value: index for index, value in enumerate(ys)}

    def mark(rects):
        rows = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
        for x0, y0, x1, y1 in rects:
            if x1 <= x0 or y1 <= y0:
                continue
            first, last = x_index[x0], x_index[x1]
            for row in range(y_index[y0], y_index[y1]):
                rows[row][first:last] = b"\x01" * (last - first)
        return rows

    want = mark(inside)
    have = mark(covers)
    area = 0
    point = None
    for row in range(len(ys) - 1):
        height = ys[row + 1] - ys[row]
        for column in range(len(xs) - 1):
            if want[row][column] and not have[row][column]:
                area += (xs[column + 1] - xs[column]) * height
                if point is None:
                    point = ((xs[column] + xs[column + 1]) / 2, (ys[row] + ys[row + 1]) / 2)
    return area, point


def same_region(first, second):
    missing, point = uncovered(first, second)
    if missing:
        return False, point
    extra, point = uncovered(second, first)
    return extra == 0, point


def edges_touched(rects, die):
    edges = set()
    for x0, y0, x1, y1 in rects:
        if x0 <= die[0]:
            edges.add("west")
        if x1 >= die[2]:
            edges.add("east")
        if y0 <= die[1]:
            edges.add("south")
        if y1 >= die[3]:
            edges.add("north")
    return edges


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_size(report, lef, design):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    problems = []
    if lef["class"] != "BLOCK":
        problems.append(f"CLASS {lef['class']}")
    if abs(lef["size"][0] - width) > 0.5 / dbu or abs(lef["size"][1] - height) > 0.5 / dbu:
        problems.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]}, die {width} by {height}")
    if lef["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {lef['origin']}")
    if lef["foreign"] and [float(value) for value in lef["foreign"][1:3]] not in ([], [0.0, 0.0]):
        problems.append(f"FOREIGN {' '.join(lef['foreign'])}")
    report.item(not problems, "size", "; ".join(problems) if problems else f"{width} by {height} um, BLOCK")


def lef_pin_shapes(lef, design):
    """Pin shapes of the abstract in the DEF's database units and die position."""
    units = lef["units"] or 1000
    if units != design["dbu"]:
        raise Unparsed(f"LEF database units {units}, DEF {design['dbu']}")
    shift = design["die"][:2]
    shapes = {}
    for name, pin in lef["pins"].items():
        for layer, rect in pin["shapes"]:
            x0, y0, x1, y1 = to_dbu(rect, units)
            shapes.setdefault(name, {}).setdefault(layer, []).append(
                (x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1]))
    return shapes


def def_pin_shapes(design):
    shapes = {}
    for name, pin in design["pins"].items():
        for layer, rect in pin["shapes"]:
            shapes.setdefault(name, {}).setdefault(layer, []).append(rect)
    return shapes


def check_pins(report, lef, design, lef_shapes, def_shapes):
    dbu = design["dbu"]
    names_lef, names_def = set(lef["pins"]), set(design["pins"])
    missing, extra = sorted(names_def - names_lef), sorted(names_lef - names_def)
    counted = design.get("pin_count")
    problems = []
    if missing:
        problems.append(f"{len(missing)} DEF pins missing, such as {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the DEF, such as {', '.join(extra[:5])}")
    if counted != len(names_def):
        problems.append(f"the DEF announces {counted} pins and holds {len(names_def)}")
    report.item(not problems, "pins/names", "; ".join(problems) if problems else f"{len(names_def)} pins")

    kinds = []
    for name in sorted(names_def & names_lef):
        ours, theirs = lef["pins"][name], design["pins"][name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            kinds.append(f"{name} {ours['direction']}/{ours['use']}, DEF {theirs['direction']}/{theirs['use']}")
    report.item(not kinds, "pins/kinds", "; ".join(kinds[:5]) if kinds else "directions and uses agree")

    shapes = []
    for name in sorted(names_def & names_lef):
        ours, theirs = lef_shapes.get(name, {}), def_shapes.get(name, {})
        for layer in sorted(set(ours) | set(theirs)):
            if layer not in ours or layer not in theirs:
                shapes.append(f"{name} on {layer} only in the {'DEF' if layer in theirs else 'abstract'}")
                continue
            equal, point = same_region(theirs[layer], ours[layer])
            if not equal:
                shapes.append(f"{name} on {layer} differs near ({point[0] / dbu:.3f}, {point[1] / dbu:.3f})")
    report.item(not shapes, "pins/shapes",
                "; ".join(shapes[:5]) + (f" and {len(shapes) - 5} more" if len(shapes) > 5 else "")
                if shapes else "every pin's region equals the DEF's on every layer")

    die = design["die"]
    edges = []
    signal = 0
    for name in sorted(names_def & names_lef):
        if design["pins"][name]["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        ours = edges_touched([rect for rects in lef_shapes.get(name, {}).values() for rect in rects], die)
        theirs = edges_touched([rect for rects in def_shapes.get(name, {}).values() for rect in rects], die)
        if not ours:
            edges.append(f"{name} touches no edge")
        elif ours != theirs:
            edges.append(f"{name} on the {'/'.join(sorted(ours))} edge, DEF {'/'.join(sorted(theirs)) or 'none'}")
    report.item(not edges, "pins/edges", "; ".join(edges[:5]) if edges else f"{signal} signal pins on their DEF edges")


def check_supplies(report, lef, lef_shapes, points, nets, dbu):
    for net in nets:
        problems = []
        pin = lef["pins"].get(net)
        if pin is None:
            report.item(False, f"supplies/{net}", "no pin in the abstract")
            continue
        expected = "POWER" if net == nets[0] else "GROUND"
        if pin["use"] != expected:
            problems.append(f"USE {pin['use']}, not {expected}")
        layers = set(lef_shapes.get(net, {}))
        if layers != {SUPPLY_LAYER}:
            problems.append(f"shapes on {', '.join(sorted(layers)) or 'no layer'}")
        own = lef_shapes.get(net, {}).get(SUPPLY_LAYER, [])
        other = [rect for name in nets if name != net for rect in lef_shapes.get(name, {}).get(SUPPLY_LAYER, [])]
        off = []
        for layer, x, y in points[net]:
            px, py = round(x * dbu), round(y * dbu)

            def on(rects):
                return any(r[0] <= px <= r[2] and r[1] <= py <= r[3] for r in rects)

            if layer != SUPPLY_LAYER:
                off.append(f"({x}, {y}) is named on {layer}")
            elif not on(own):
                off.append(f"({x}, {y}) on no {net} shape")
            elif on(other):
                off.append(f"({x}, {y}) also on the other supply")
        if off:
            problems.append(f"{len(off)} of {len(points[net])} feed points off: " + "; ".join(off[:4]))
        report.item(not problems, f"supplies/{net}",
                    "; ".join(problems) if problems else
                    f"{len(own)} shapes on {SUPPLY_LAYER}, all {len(points[net])} feed points on them")


def check_obstructions(report, lef, design, lef_shapes, core, pitches):
    dbu = design["dbu"]
    units = lef["units"] or 1000
    shift = design["die"][:2]
    block = (shift[0], shift[1], shift[0] + round(lef["size"][0] * dbu), shift[1] + round(lef["size"][1] * dbu))
    core_rect = tuple(round(float(value) * dbu) for value in core)
    by_layer = {}
    outside = []
    for layer, rect in lef["obstructions"]:
        x0, y0, x1, y1 = to_dbu(rect, units)
        placed = (x0 + shift[0], y0 + shift[1], x1 + shift[0], y1 + shift[1])
        by_layer.setdefault(layer, []).append(placed)
        if placed[0] < block[0] or placed[1] < block[1] or placed[2] > block[2] or placed[3] > block[3]:
            outside.append(f"{layer} {rect}")
    for layer in SIGNAL_LAYERS:
        grow = round(pitches.get(layer, 0.0) * dbu)
        access = [(r[0] - grow, r[1] - grow, r[2] + grow, r[3] + grow)
                  for shapes in lef_shapes.values() for r in shapes.get(layer, [])]
        area, point = uncovered([core_rect], by_layer.get(layer, []) + access)
        if area:
            text = (f"{area / dbu / dbu:.1f} um2 of the core uncovered, "
                    f"such as ({point[0] / dbu:.3f}, {point[1] / dbu:.3f})")
        else:
            text = f"core covered by {len(by_layer.get(layer, []))} rectangles"
        report.item(area == 0, f"obstructions/{layer}", text)
    others = sorted(set(by_layer) - set(SIGNAL_LAYERS))
    report.item(not outside, "obstructions/inside",
                f"{len(outside)} outside the block, such as {outside[0]}" if outside else
                f"all inside the block; further layers: {', '.join(others) or 'none'}")


# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

READBACK_SCRIPT = """
puts "=== kit"
read_lef {tech_lef}
read_lef {cell_lef}
puts "=== abstract"
read_lef {abstract}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
    puts "READBACK no master {top}"
    exit 1
}}
puts "READBACK master [$master getWidth] [$master getHeight] [llength [$master getMTerms]] [$master getType]"
read_def {def_file}
set inst [[ord::get_db_block] findInst u_block]
puts "READBACK instance [$inst getPlacementStatus] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"
puts "=== access"
source {tracks}
set_thread_count 4
pin_access
puts "=== end"
"""

# kit warnings that the router's pin access gives for the technology LEF
ACCESS_KIT_WARNINGS = ("DRT-0349",)


def readback_def(path, top, dbu, width, height, pins, pitches):
    # The block stands a common multiple of the routing pitches in, so that
    # its pins keep their place on the tracks.
    margin = math.lcm(*(round(pitch * dbu) for pitch in pitches.values()))
    signal = [name for name, pin in sorted(pins.items()) if pin["use"] not in ("POWER", "GROUND")]
    with open(path, "w") as handle:
        handle.write(
            "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN readback ;\n"
            f"UNITS DISTANCE MICRONS {dbu} ;\n"
            f"DIEAREA ( 0 0 ) ( {width + 2 * margin} {height + 2 * margin} ) ;\n"
            f"COMPONENTS 1 ;\n    - u_block {top} + FIXED ( {margin} {margin} ) N ;\nEND COMPONENTS\n"
            f"NETS {len(signal)} ;\n")
        for index, name in enumerate(signal):
            handle.write(f"    - net{index} ( u_block {name} ) ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    return len(signal)


def readback(report, args, settings, lef, design, pitches, work):
    dbu = design["dbu"]
    width, height = round(lef["size"][0] * dbu), round(lef["size"][1] * dbu)
    top = settings["design"][0]
    def_file = os.path.join(work, "readback.def")
    connected = readback_def(def_file, top, dbu, width, height, lef["pins"], pitches)
    script = READBACK_SCRIPT.format(tech_lef=settings["lefs"][0], cell_lef=settings["lefs"][1],
                                    abstract=os.path.abspath(args.lef), top=top, def_file=def_file,
                                    tracks=settings["tracks"][0])
    script_file = os.path.join(work, "readback.tcl")
    log_file = os.path.join(work, "readback.log")
    with open(script_file, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run([args.openroad, "-no_init", "-exit", script_file],
                                capture_output=True, text=True, timeout=READBACK_SECONDS)
        output, status = result.stdout + result.stderr, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = str(error), -1
    with open(log_file, "w") as handle:
        handle.write(output)

    phase = None
    errors, warnings, kit_warnings = [], [], []
    found = {}
    for line in output.splitlines():
        code = re.search(r"\[(?:WARNING|ERROR) (\S+)\]", line)
        if line.startswith("=== "):
            phase = line[4:]
        elif "[ERROR" in line:
            errors.append(line.strip())
        elif "[WARNING" in line:
            if phase == "kit" or (phase == "access" and code and code.group(1) in ACCESS_KIT_WARNINGS):
                kit_warnings.append(line.strip())
            else:
                warnings.append(line.strip())
        elif line.startswith("READBACK "):
            words = line.split()
            found[words[1]] = words[2:]
        else:
            match = re.match(r"#(macroGenAp|macroNoAp)\s*=\s*(\d+)", line)
            if match:
                found[match.group(1)] = int(match.group(2))
    ended = status == 0 and phase == "end"

    problems = []
    if not ended:
        problems.append(f"session ended with {status} in the '{phase}' step, log {log_file}")
    problems += errors[:3] + warnings[:3]
    master = found.get("master")
    if master and ended:
        if [int(master[0]), int(master[1])] != [width, height]:
            problems.append(f"read as {master[0]} by {master[1]} units")
        if int(master[2]) != len(design["pins"]):
            problems.append(f"read with {master[2]} pins of {len(design['pins'])}")
        if master[3] != "BLOCK":
            problems.append(f"read as {master[3]}")
    if kit_warnings:
        print(f"note: {len(kit_warnings)} warnings on the kit's LEF, such as {kit_warnings[0]}")
    report.item(not problems, "readback",
                "; ".join(problems) if problems else
                f"read with {master[2]} pins and placed in a test design, no error or warning (log {log_file})")

    if not ended:
        report.item(False, "access", "not run, because the read-back session failed")
        return
    points, blocked = found.get("macroGenAp"), found.get("macroNoAp")
    if points is None or blocked is None:
        report.item(False, "access", f"no access point counts in {log_file}")
        return
    report.item(points > 0 and blocked == 0, "access",
                f"{points} access points on the {connected} signal pins, {blocked} pins without one")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="block abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--work", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.config, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL input: no file {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    report = Report()
    try:
        settings = read_settings(args.settings)
        nets = settings["supplies"]
        points = read_feed_points(args.config, nets)
        pitches = layer_pitches(settings["lefs"][0])
        missing = [layer for layer in SIGNAL_LAYERS if layer not in pitches]
        if missing:
            raise Unparsed(f"{settings['lefs'][0]}: no pitch for {', '.join(missing)}")
        design = read_def(args.def_file)
        lef = read_lef(args.lef, settings["design"][0])
        lef_shapes = lef_pin_shapes(lef, design)
    except (Unparsed, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL input: {error}")
        print("abstract check: FAIL (inputs not read)")
        return 1

    print(f"abstract {args.lef}, layout {args.def_file}")
    def_shapes = def_pin_shapes(design)
    check_size(report, lef, design)
    check_pins(report, lef, design, lef_shapes, def_shapes)
    check_supplies(report, lef, lef_shapes, points, nets, design["dbu"])
    check_obstructions(report, lef, design, lef_shapes, settings["core"], pitches)
    readback(report, args, settings, lef, design, pitches, args.work)

    print(f"abstract check: {'FAIL' if report.failures else 'pass'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
