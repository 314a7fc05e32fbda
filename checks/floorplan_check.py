#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py : placed layout held to the floorplan and scan targets
# ----------------------------------------------------------------------------
"""Rules, each a line of the report:

utilization  Starting utilization is the standard-cell area of the netlist
             (before scan, taps, buffers and the clock tree) plus the macro
             area, over the core area; it must lie within the target and its
             tolerance. Placed utilization is every placed cell but fillers,
             plus the macros, over the core area; it must stay under the
             placed limit.
keep-outs    Every macro has a halo of the set width on each side, no row
             comes within that halo, and every channel between facing macros
             narrower than the blocking width has a soft placement blockage.
pins         Every port belongs to a pin group and stands on its group's edge,
             within the group's span, on the group's layer; supply pins stand
             on the west or east edge on met5.
macros       Every macro stands where the table puts it, in an allowed
             orientation, with the set channel to its neighbours and its top
             edge the set lift above the routing grid.
chains       The chain file holds the set number of chains, each from its
             scan input to its scan output, of balanced lengths, with no
             register twice, none that is kept off the chains, and each
             link wired in the DEF from Q to SCD.
layers       Signal and clock routing layers lie within met1 to met4, signal
             pins too, and no routed signal wire or via uses met5.
"""
import argparse
import os
import re
import subprocess
import sys

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    """Settings from the flow's Tcl file, as line records."""
    script = f"""
source {{{path}}}
puts "die $die_area"
puts "core $core_area"
puts "utilization $utilization_target $utilization_tolerance $placed_utilization_max"
puts "halo $macro_halo $macro_min_channel $channel_block_width"
puts "grid $macro_grid_pitch $macro_grid_lift"
puts "orientations $macro_orientations"
foreach place $macro_places {{ puts "macro [join $place]" }}
foreach group $pin_groups {{ lassign $group edge from to patterns; puts "pins $edge $from $to [join $patterns]" }}
puts "pin_layers $pin_layer_horizontal $pin_layer_vertical"
puts "scan $scan_chain_count $scan_in_pattern $scan_out_pattern"
puts "layers $signal_layers $clock_layers"
puts "lefs $tech_lef $cell_lef"
puts "srams [join $sram_masters]"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {"macros": [], "groups": []}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "macro":
            settings["macros"].append(values)
        elif key == "pins":
            settings["groups"].append(values)
        else:
            settings[key] = values
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+\S")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def statements(lines):
    """DEF statements of a section, one string each, up to the ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "routed_layers": {}}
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
                    design["die"] = [int(value) for value in match.groups()]
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
                if match:
                    design["rows"].append([int(value) for value in match.groups()])
                match = re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS) \d+ ;", stripped)
                if match:
                    section = match.group(1)
                    buffer = []
                continue
            if stripped.startswith("END " + section):
                parse_section(design, section, buffer)
                section = None
                continue
            buffer.append(line)
    return design


def parse_section(design, section, lines):
    for text in statements(lines):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*);", text)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            design["components"][name] = {
                "master": master,
                "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
                "halo": [int(value) for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)(.*);", text)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            design["pins"].setdefault(name, []).append({
                "net": net,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
            })
        elif section == "BLOCKAGES":
            if "PLACEMENT" not in text:
                continue
            soft = "+ SOFT" in text
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                design["blockages"].append((soft, [int(value) for value in rect]))
        elif section == "NETS":
            match = re.match(r"- (\S+)(.*);", text)
            if not match:
                continue
            name, rest = match.groups()
            wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", rest, maxsplit=1)
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", wiring[0])
            if len(wiring) > 1:
                layers = set(re.findall(r"(?:^|NEW )\s*(\w+)", wiring[1]))
                layers |= set(re.findall(r"\bM(\d)M(\d)", wiring[1]) and
                              [f"via{a}" for a, b in re.findall(r"\bM(\d)M(\d)", wiring[1])])
                design["routed_layers"][name] = layers


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def unescape(name):
    return name.replace("\\", "")


def check_utilization(report, settings, design, sizes, netlist):
    x0, y0, x1, y1 = [float(value) for value in settings["core"]]
    core = (x1 - x0) * (y1 - y0)
    srams = set(settings["srams"])
    target, tolerance, placed_max = [float(value) for value in settings["utilization"]]

    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"] in srams)
    cell_area = 0.0
    unknown = set()
    for master, count in netlist.items():
        if master in srams:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1] * count
    starting = 100.0 * (cell_area + macro_area) / core
    report.item(not unknown and abs(starting - target) <= tolerance, "utilization/starting",
                f"{starting:.1f}% ({cell_area:.0f} um2 of netlist cells and {macro_area:.0f} um2 of macros "
                f"over {core:.0f} um2 of core), target {target:.1f} +- {tolerance:.1f}"
                + (f", masters without a LEF: {sorted(unknown)[:5]}" if unknown else ""))

    placed = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in srams or "__fill_" in master or "__decap_" in master:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        placed += width * height
    placed_pct = 100.0 * (placed + macro_area) / core
    report.item(placed_pct <= placed_max, "utilization/placed",
                f"{placed_pct:.1f}% (limit {placed_max:.1f})")


def macro_boxes(settings, design, sizes):
    dbu = design["dbu"]
    srams = set(settings["srams"])
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] not in srams or not component["place"]:
            continue
        x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[unescape(name)] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient, component)
    return boxes


def facing_channels(boxes):
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if first == second:
                continue
            if min(a[3], b[3]) > max(a[1], b[1]) and b[0] > a[2]:
                yield first, second, b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif min(a[2], b[2]) > max(a[0], b[0]) and b[1] > a[3]:
                yield first, second, b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])


def check_keepouts(report, settings, design, boxes):
    dbu = design["dbu"]
    halo, min_channel, block_width = [float(value) for value in settings["halo"]]
    for name, box in sorted(boxes.items()):
        component = box[5]
        ok = component["halo"] is not None and min(component["halo"]) >= round(halo * dbu)
        report.item(ok, f"keep-outs/halo/{name}",
                    f"halo {[v / dbu for v in component['halo']] if component['halo'] else 'none'} um, "
                    f"least {halo} um")
        near = 0
        for x, y, count, _, step_x, _ in design["rows"]:
            row = (x / dbu, y / dbu, (x + count * step_x) / dbu, y / dbu + 2.72)
            if (row[0] < box[2] + halo - 0.01 and row[2] > box[0] - halo + 0.01 and
                    row[1] < box[3] + halo - 0.01 and row[3] > box[1] - halo + 0.01):
                near += 1
        report.item(near == 0, f"keep-outs/rows/{name}", f"{near} rows within the halo")

    soft = [[v / dbu for v in rect] for is_soft, rect in design["blockages"] if is_soft]
    for first, second, gap, region in facing_channels(boxes):
        if gap > block_width:
            continue
        covered = any(rect[0] <= region[0] + 0.01 and rect[2] >= region[2] - 0.01 and
                      rect[1] <= region[1] + 0.01 and rect[3] >= region[3] - 0.01 for rect in soft)
        report.item(covered, f"keep-outs/channel/{first}/{second}",
                    f"{gap:.1f} um channel {'has' if covered else 'lacks'} a soft blockage")


def port_matches(name, pattern):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None or \
        re.fullmatch(pattern.replace("*", ".*"), base) is not None


def check_pins(report, settings, design):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    horizontal, vertical = settings["pin_layers"]
    groups = []
    for edge, low, high, *patterns in settings["groups"]:
        groups.append((edge, float(low), float(high), patterns))
    owner = {}
    for name in design["pins"]:
        plain = unescape(name)
        for group in groups:
            if any(port_matches(plain, pattern) for pattern in group[3]):
                owner.setdefault(plain, group)
                break

    bad = []
    count = 0
    for name, shapes in sorted(design["pins"].items()):
        plain = unescape(name)
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                x = shape["at"][0] / dbu if shape["at"] else None
                ok = shape["layer"] == "met5" and x is not None and (abs(x - die[0]) < 5 or abs(x - die[2]) < 5)
                if not ok:
                    bad.append(f"{plain} (supply) at {shape['at']} on {shape['layer']}")
                continue
            count += 1
            if plain not in owner:
                bad.append(f"{plain} belongs to no pin group")
                continue
            edge, low, high, _ = owner[plain]
            if not shape["at"]:
                bad.append(f"{plain} is not placed")
                continue
            x, y = shape["at"][0] / dbu, shape["at"][1] / dbu
            on_edge = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1,
                       "south": abs(y - die[1]) < 1, "north": abs(y - die[3]) < 1}[edge]
            along = y if edge in ("west", "east") else x
            layer = horizontal if edge in ("west", "east") else vertical
            if not on_edge:
                bad.append(f"{plain} at ({x:.2f}, {y:.2f}) is off the {edge} edge")
            elif not low - 1 <= along <= high + 1:
                bad.append(f"{plain} at {along:.2f} um is outside {low:.0f} to {high:.0f} on the {edge} edge")
            elif shape["layer"] != layer:
                bad.append(f"{plain} on {shape['layer']}, not {layer}")
    report.item(not bad, "pins", f"{count} signal pins" + ("; " + "; ".join(bad[:10]) if bad else " on their sides"))


def check_macros(report, settings, boxes):
    allowed = {ORIENT[name] for name in settings["orientations"]}
    halo, min_channel, _ = [float(value) for value in settings["halo"]]
    pitch, lift = [float(value) for value in settings["grid"]]
    table = {name: (master, float(x), float(y), orient) for name, master, x, y, orient in settings["macros"]}
    for name, box in sorted(boxes.items()):
        problems = []
        if box[4] not in allowed:
            problems.append(f"orientation {box[4]} not allowed")
        if name not in table:
            problems.append("not in the macro table")
        else:
            master, x, y, orient = table[name]
            if abs(box[0] - x) > 0.005 or abs(box[1] - y) > 0.005:
                problems.append(f"at ({box[0]:.3f}, {box[1]:.3f}), table ({x}, {y})")
            if box[4] != ORIENT[orient]:
                problems.append(f"orientation {box[4]}, table {ORIENT[orient]}")
        top_lift = box[3] % pitch
        if not 0.8 <= top_lift <= 1.5:
            problems.append(f"top edge {top_lift:.2f} um above the {pitch} um grid")
        report.item(not problems, f"macros/{name}",
                    "; ".join(problems) if problems else f"{box[4]} at ({box[0]:.2f}, {box[1]:.2f})")
    missing = sorted(set(table) - set(boxes))
    report.item(not missing, "macros/table", f"missing {missing}" if missing else f"{len(table)} macros placed")
    narrow = [(a, b, gap) for a, b, gap, _ in facing_channels(boxes) if gap < min_channel]
    report.item(not narrow, "macros/channels",
                "; ".join(f"{a} to {b} {gap:.1f} um" for a, b, gap in narrow) or f"every channel {min_channel} um or more")


def read_chains(path):
    chains = []
    off = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "length": int(words[2]), "input": words[3],
                               "output": words[4], "registers": []})
            elif words[0] == "off":
                off[words[1]] = " ".join(words[2:])
            else:
                chains[-1]["registers"].append((words[0], words[1]))
    return chains, off


def check_chains(report, settings, design, path):
    count, scan_in, scan_out = settings["scan"]
    count = int(count)
    if not os.path.exists(path):
        report.item(False, "chains", f"no chain file {path}")
        return
    chains, off = read_chains(path)
    report.item(len(chains) == count, "chains/count", f"{len(chains)} chains, {count} wanted")
    lengths = [len(chain["registers"]) for chain in chains]
    if lengths:
        report.item(max(lengths) - min(lengths) <= 1, "chains/balance", f"lengths {min(lengths)} to {max(lengths)}")

    components = {unescape(name): component for name, component in design["components"].items()}
    pin_net = {}
    for name, shapes in design["pins"].items():
        pin_net[unescape(name)] = unescape(shapes[0]["net"])
    net_of = {}
    pins_of = {}
    for net, pins in design["nets"].items():
        net = unescape(net)
        for inst, pin in pins:
            net_of[(unescape(inst), pin)] = net
            pins_of.setdefault(net, []).append((unescape(inst), pin))

    def trace_back(net):
        """Source of a net through buffers and inverters, and the count of inversions."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions
            driver = None
            for inst, pin in pins_of.get(net, []):
                if inst != "PIN" and pin in ("X", "Y", "Q", "Q_N", "LO", "HI"):
                    driver = (inst, pin)
            if driver is None:
                ports = [pin for inst, pin in pins_of.get(net, []) if inst == "PIN"]
                return (("port", ports[0]) if ports else None), inversions
            master = components.get(driver[0], {}).get("master", "")
            if re.search(r"__(buf|clkbuf|dlygate|clkdlybuf)\w*_\d+$", master):
                net = net_of.get((driver[0], "A"))
            elif re.search(r"__(inv|clkinv)\w*_\d+$", master):
                inversions += 1
                net = net_of.get((driver[0], "A"))
            else:
                return ("cell", driver[0], driver[1]), inversions
        return None, inversions

    seen = set()
    inverted_links = 0
    for chain in chains:
        index = chain["index"]
        problems = []
        if chain["input"] != f"{scan_in}[{index}]" or chain["output"] != f"{scan_out}[{index}]":
            problems.append(f"ends {chain['input']} and {chain['output']}")
        if chain["length"] != len(chain["registers"]):
            problems.append("length line differs from its registers")
        registers = [name for name, _ in chain["registers"]]
        for name in registers:
            if name in seen:
                problems.append(f"{name} twice")
            seen.add(name)
            if name in off:
                problems.append(f"{name} is kept off the chains ({off[name]})")
            if name not in components:
                problems.append(f"{name} not in the layout")
            elif "__sdf" not in components[name]["master"] and "__sedf" not in components[name]["master"]:
                problems.append(f"{name} is a {components[name]['master']}")
        if registers:
            last = registers[-1]
            if "first stage" in off.get(last, ""):
                problems.append(f"ends on a synchronizer's first stage {last}")
            expected = [("port", chain["input"])] + [("cell", name, "Q") for name in registers[:-1]]
            for source, register in zip(expected, registers):
                found, inversions = trace_back(net_of.get((register, "SCD")))
                inverted_links += inversions % 2
                if found != source:
                    problems.append(f"{register}/SCD comes from {found}, not {source}")
                    break
            found, inversions = trace_back(pin_net.get(chain["output"]))
            inverted_links += inversions % 2
            if found != ("cell", last, "Q"):
                problems.append(f"{chain['output']} comes from {found}, not {last}/Q")
        report.item(not problems, f"chains/{index}",
                    "; ".join(problems[:5]) if problems else f"{len(registers)} registers, wired in order")
    report.item(True, "chains/inversions", f"{inverted_links} links pass an odd number of inverters")


def check_layers(report, settings, design):
    order = SIGNAL_LAYERS
    problems = []
    for label, span in (("signal", settings["layers"][0]), ("clock", settings["layers"][1])):
        low, high = span.split("-")
        if low not in order or high not in order:
            problems.append(f"{label} layers {span} leave met1 to met4")
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] not in ("POWER", "GROUND") and shape["layer"] not in order:
                problems.append(f"pin {unescape(name)} on {shape['layer']}")
    routed = 0
    for net, layers in design["routed_layers"].items():
        routed += 1
        if "met5" in layers or "via4" in layers:
            problems.append(f"net {unescape(net)} routed on met5")
    text = f"{routed} routed signal nets checked" if routed else "no signal wiring yet; settings and pins checked"
    report.item(not problems, "layers", "; ".join(problems[:10]) if problems else text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    args = parser.parse_args()

    for path in (args.def_file, args.netlist, args.settings):
        if not os.path.exists(path):
            print(f"FAIL input: no file {path}")
            return 1

    settings = read_settings(args.settings)
    lefs = settings["lefs"] + [os.path.join(args.views, f"{name}.lef") for name in settings["srams"]]
    sizes = lef_sizes(lefs)
    design = read_def(args.def_file)
    netlist = netlist_masters(args.netlist)

    report = Report()
    boxes = macro_boxes(settings, design, sizes)
    check_utilization(report, settings, design, sizes, netlist)
    check_keepouts(report, settings, design, boxes)
    check_pins(report, settings, design)
    check_macros(report, settings, boxes)
    check_chains(report, settings, design, args.chains)
    check_layers(report, settings, design)

    print(f"floorplan check: {'FAIL' if report.failures else 'pass'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
