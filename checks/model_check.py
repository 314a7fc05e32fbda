#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_check.py : timing models against flat timing of the layout
# ----------------------------------------------------------------------------
"""Each model of each mode and corner is compared with flat timing of the
routed netlist under the same boundary conditions: the mode's constraints
without set_driving_cell, the corner's Liberty and parasitics, propagated
clocks. OpenSTA times the flat netlist and a wrapper that instantiates the
model cell, with the flat session's port constraints, and both sessions
write the same figures per port, clock, edge and analysis
(model_check.tcl). Port arcs are compared through the wrapper, so that
OpenSTA picks, interpolates and derates the model's tables as it would at
the top. The clock latency that the model carries is read from its
min_clock_tree_path and max_clock_tree_path tables at the flat clock port's
transition (0, since no driver is set) and compared with the flat latency
without derates, because OpenSTA applies none to a model's latency.

Inputs bounded by a path delay exception (the asynchronous inputs'
set_max_delay -ignore_clock_latency) can only be held by a model as clocked
checks that count the clock latency, so the models carry no arc on them and
the bound goes to the chip in the asynchronous inputs fragment. For such an
input the model must have no timing group, neither in its Liberty nor
through the wrapper. The wrapper session reads the fragment for the
model's mode and corner in place of the block's own bounds, as a chip
would, and lists the path ends of every asynchronous input. A bounded
input must end at the model pin under the flat bound less the flat
internal delay (the latest arrival at a register less the arrival at the
pin, with the pin's driver as the mode's constraints set it), with no hold
check. An asynchronous input that the mode times against a clock (rst_n in
shift) must end at the model's own checks, and the fragment must not bound
it.

An arc that only one side has fails, and so does an exception that the
fragment does not cover, a fragment bound without an exception, a missing
path end, a warning of the wrapper session and an unconstrained endpoint.
An arc beyond the tolerance below is listed under its session, and the run
ends with the largest excess of any arc over its tolerance as a figure,
which the model-arc-excess step holds to its row in signoff/pending.
"""
import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import time

DESIGN = "pamba_fbc"
WRAPPER = "pamba_fbc_wrapper"
MODES = ["mode_a", "mode_b", "shift"]
CORNERS = ["slow", "typical", "fast"]
CORE_CLOCK = {"mode_a": "sys_clk", "mode_b": "vid_clk", "shift": "scan_clk"}
SCAN_PORTS = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en)$")

# A model figure may differ from the flat one by 20 ps or by 2% of the
# model's arc value (setup or hold time, clock to output, latency),
# whichever is larger.
TOLERANCE_NS = 0.020
TOLERANCE_FRACTION = 0.02

SESSION_TIMEOUT_S = 1800
FRAGMENT_NAME = f"{DESIGN}.async_inputs.sdc"
MODEL_INSTANCE = "u_model"
ASYNC_INPUTS = ["clk_sel", "rst_n"]
CHECK_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_check.tcl")

# session warnings that change no figure
HARMLESS_WARNINGS = [
    re.compile(r"module sky130_fd_sc_hd__(fill|tapvpwrvgnd)_\d+ not found\. Creating black box"),
    re.compile(r"No common period was found between clocks"),
    # The model has no arc on a bounded pin, so the timer calls the fragment's
    # pin no valid endpoint, and it still ends the bound there. The path ends
    # that the check reads show whether it did.
    re.compile(rf"Warning 1551: .*{re.escape(FRAGMENT_NAME)} line \d+, "
               rf"'{MODEL_INSTANCE}/({'|'.join(ASYNC_INPUTS)})' is not a valid endpoint\."),
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and Liberty
# ----------------------------------------------------------------------------

def read_settings(path):
    script = f"""
source {{{path}}}
puts "lib_dir $cell_lib_dir"
puts "srams [join $sram_masters]"
dict for {{corner lib}} $view_corners {{ puts "corner $corner $lib" }}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"can't read {path}: {result.stderr.strip()}")
    settings = {"corners": {}}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "corner":
            settings["corners"][values[0]] = values[1]
        else:
            settings[key] = values
    return settings


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children); attribute values
    are kept as token lists."""
    with open(path) as liberty:
        text = liberty.read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: can't read at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)

    def group(index):
        attributes, children = {}, []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                attributes.setdefault(name, []).append(tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                arguments = [token for token in tokens[index + 2:end] if token != ","]
                if tokens[end + 1] == "{":
                    body, index = group(end + 2)
                    if tokens[index] != "}":
                        raise IndexError
                    children.append((name, arguments, *body))
                    index += 1
                else:
                    attributes.setdefault(name, []).append(arguments)
                    index = end + 1 + (tokens[end + 1] == ";")
            else:
                raise CheckError(f"{path}: unexpected '{tokens[index + 1]}' after {name}")
        return (attributes, children), index

    try:
        (attributes, children), _ = group(0)
    except (IndexError, ValueError):
        raise CheckError(f"{path}: ends inside a group or attribute")
    if len(children) != 1 or children[0][0] != "library":
        raise CheckError(f"{path}: no library group")
    return children[0]


def children_of(group, kind):
    return [child for child in group[3] if child[0] == kind]


def attribute(group, name):
    values = group[2].get(name)
    return " ".join(values[0]) if values else None


def table_at(group, templates, x):
    """Value of a one-dimensional table at index x, linear between points
    and beyond the ends."""
    values = [float(value) for value in " ".join(attribute(group, "values").split()).split(",")]
    index = group[2].get("index_1") or templates[group[1][0]][2].get("index_1")
    points = [float(value) for value in " ".join(index[0]).split(",")]
    if len(points) != len(values):
        raise CheckError(f"table of {len(values)} values on {len(points)} points")
    if len(points) == 1:
        return values[0]
    for at in range(len(points) - 1):
        if x <= points[at + 1] or at == len(points) - 2:
            slope = (values[at + 1] - values[at]) / (points[at + 1] - points[at])
            return values[at] + slope * (x - points[at])


def read_model(path):
    library = parse_liberty(path)
    cells = children_of(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    templates = {template[1][0]: template for template in children_of(library, "lu_table_template")}
    templates["scalar"] = ("lu_table_template", ["scalar"], {}, [])
    pins = []
    for bus in children_of(cell, "bus"):
        pins += children_of(bus, "pin")
    pins += children_of(cell, "pin")

    arcs = {}
    latency = {}
    for pin in pins:
        name = pin[1][0]
        arcs[name] = []
        for timing in children_of(pin, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin") or name
            arcs[name].append((related, kind))
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                sense = attribute(timing, "timing_sense")
                for table in timing[3]:
                    if table[0] not in ("cell_rise", "cell_fall"):
                        continue
                    to = "rise" if table[0] == "cell_rise" else "fall"
                    source = to if sense == "positive_unate" else ("fall" if to == "rise" else "rise")
                    column = 0 if kind.startswith("min") else 1
                    entry = latency.setdefault((name, source, to), [None, None])
                    entry[column] = table_at(table, templates, 0.0)
    return {"library": library[1][0], "cell": cell[1][0], "arcs": arcs, "latency": latency}


# ----------------------------------------------------------------------------
# Wrapper netlist and port constraints
# ----------------------------------------------------------------------------

def port_declarations(netlist):
    with open(netlist) as verilog:
        head = ""
        for line in verilog:
            head += line
            if re.match(r"\s*(wire|sky130_|\\|assign)", line):
                break
    module = re.search(r"module\s+" + DESIGN + r"\s*\((.*?)\);", head, re.S)
    if not module:
        raise CheckError(f"{netlist}: no module {DESIGN}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[[^\]]*\])?\s*[^;\s]+)\s*;", head, re.M)
    declared = [declaration.split()[-1] for declaration in declarations]
    if sorted(declared) != sorted(names):
        raise CheckError(f"{netlist}: ports of {DESIGN} and their declarations differ")
    return names, declarations


def write_wrapper(netlist, path):
    names, declarations = port_declarations(netlist)
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    lines += [f"  {declaration};" for declaration in declarations]
    lines.append(f"  {DESIGN} {MODEL_INSTANCE} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


# Commands kept from the flat session's constraints. Inside the block only
# the model knows the cells, so commands that name pins, cells or library
# cells are dropped, and so are the reference pins of port budgets, since
# the figures do not depend on the input and output delays. The design's
# derates stay, because the model's delay arcs are written without them.
# The block's own path exceptions from its ports are the asynchronous
# inputs' bounds, which the fragment replaces at the chip.
PORT_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_load", "set_case_analysis", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_timing_derate", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_clock_transition",
    "set_clock_latency", "set_disable_timing",
}
SKIPPED_COMMANDS = {"current_design"}
PORT_EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path"}
INTERNAL = re.compile(r"\[get_(pins|cells|lib_cells|nets)\b")


def write_port_constraints(flat_sdc, path):
    with open(flat_sdc) as constraints:
        text = constraints.read().replace("\\\n", " ")
    kept = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in SKIPPED_COMMANDS:
            continue
        if command not in PORT_COMMANDS:
            raise CheckError(f"{flat_sdc}: no rule for '{command}'")
        if command in ("set_input_delay", "set_output_delay"):
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", line)
        if INTERNAL.search(line):
            continue
        if command in PORT_EXCEPTIONS and "-from" in line.split() and "get_ports" in line:
            continue
        kept.append(line)
    if not any(line.startswith("create_clock") for line in kept):
        raise CheckError(f"{flat_sdc}: no clock on a port")
    with open(path, "w") as port_sdc:
        port_sdc.write("\n".join(kept) + "\n")


DRIVER_COMMANDS = ("set_driving_cell", "set_input_transition")
DRIVER_OBJECTS = re.compile(r"^(set_driving_cell|set_input_transition)\s+(.*?)\s*"
                            r"\[(all_inputs|get_ports\s+\{?([^}\]]*)\}?)\]\s*$")


def driver_commands(folder, ports):
    """The drivers and input transitions that the constraints in the folder
    set on each of the ports, later commands replacing earlier ones, as
    commands on that port alone."""
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sdc"))):
        with open(path) as sdc:
            for number, line in enumerate(sdc.read().replace("\\\n", " ").splitlines(), 1):
                words = line.split()
                if not words or words[0] not in DRIVER_COMMANDS:
                    continue
                match = DRIVER_OBJECTS.match(line.strip())
                if line[:1].isspace() or not match:
                    raise CheckError(f"{path}:{number}: no rule for '{line.strip()}'")
                command, options, objects, names = match.groups()
                targets = ports if objects == "all_inputs" else [port for port in ports if port in names.split()]
                for port in targets:
                    found.setdefault(port, {})[command] = f"{command} {options} [get_ports {{{port}}}]"
    missing = [port for port in ports if port not in found]
    if missing:
        raise CheckError(f"the constraints in {folder} set no driver or transition on {' '.join(missing)}")
    return "\n".join(command for port in ports for command in found[port].values())


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(sta, environment, log_path):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", CHECK_SCRIPT],
                                    env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"session timed out after {SESSION_TIMEOUT_S} s, log {log_path}")
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode or errors:
        raise CheckError(f"session failed ({(errors or ['exit ' + str(result.returncode)])[0]}), log {log_path}")
    warnings = [line for line in text.splitlines()
                if line.startswith("Warning") and not any(rule.search(line) for rule in HARMLESS_WARNINGS)]
    if warnings:
        raise CheckError(f"{len(warnings)} unexpected warnings, first: {warnings[0]} (log {log_path})")
    return time.time() - start


def read_figures(path):
    if not os.path.exists(path):
        raise CheckError(f"no figures {path}")
    ports, latency, internal, ends, unconstrained = {}, {}, {}, {}, []
    complete = False
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif fields[0] in ("input", "output") and len(fields) == 9:
                key = tuple(fields[:5])
                if key in ports:
                    raise CheckError(f"{path}:{number}: {' '.join(key)} twice")
                ports[key] = {"value": float(fields[5]), "class": fields[6], "role": fields[7],
                              "extra": float(fields[8])}
            elif fields[0] == "latency" and len(fields) == 6:
                key = tuple(fields[1:4])
                if key in latency:
                    raise CheckError(f"{path}:{number}: latency {' '.join(key)} twice")
                latency[key] = [float(fields[4]), float(fields[5])]
            elif fields[0] == "internal" and len(fields) == 4:
                if fields[1] in internal:
                    raise CheckError(f"{path}:{number}: internal {fields[1]} twice")
                internal[fields[1]] = (float(fields[2]), fields[3])
            elif fields[0] == "end" and len(fields) == 8:
                ends.setdefault(fields[1], []).append({
                    "analysis": fields[2], "pin": fields[3], "class": fields[4], "role": fields[5],
                    "clock": fields[6], "required": float(fields[7])})
            elif fields[0] == "unconstrained" and len(fields) == 2:
                unconstrained.append(fields[1])
            else:
                raise CheckError(f"{path}:{number}: can't read '{line.strip()}'")
    if not complete:
        raise CheckError(f"{path} ends early")
    return {"ports": ports, "latency": latency, "internal": internal, "ends": ends, "unconstrained": unconstrained}


def read_port_bounds(port_sdc):
    """set_max_delay -ignore_clock_latency values by port, from the flat
    session's written constraints."""
    with open(port_sdc) as constraints:
        text = constraints.read().replace("\\\n", " ")
    bounds = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_max_delay" or "-from" not in words:
            continue
        if "-to" in words or "-through" in words or "get_ports" not in line:
            continue
        if "-ignore_clock_latency" not in words:
            continue
        for port in re.findall(r"get_ports \{?([^}\]\s]+)\}?\]", line):
            bounds[port] = float(words[-1])
    return bounds


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def tolerance(value):
    return max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(value))


def kind_of(key):
    if key[0] == "output":
        return "clock to output"
    return "hold" if key[4] == "min" else "setup"


def compare(model, flat_ports, flat_latency, model_ports):
    """Clocked arcs against the model; arcs under a path delay exception
    must be absent from it and are returned for the fragment. Arcs beyond
    the tolerance are returned apart from the failures, as their excess in
    ns, label and text."""
    rows, failures, bounded, beyond = [], [], [], []
    counts = {"setup": 0, "hold": 0, "clock to output": 0, "latency": 0, "bounded": 0}

    for key in sorted(set(flat_ports) | set(model_ports)):
        label = " ".join(key[1:])
        flat, modeled = flat_ports.get(key), model_ports.get(key)
        if flat is None:
            failures.append(f"{key[0]} {label}: in the model, not in the flat timing")
            continue
        if flat["class"] == "exception":
            counts["bounded"] += 1
            bounded.append((f"{key[0]} {label}", flat["value"], modeled["value"] if modeled else None))
            if modeled is not None:
                failures.append(f"{key[0]} {label}: the model has an arc ({flat['role']}) under the path delay "
                                f"exception, flat {flat['value']:.4f} model {modeled['value']:.4f}, "
                                f"expected none")
            continue
        if modeled is None:
            failures.append(f"{key[0]} {label}: in the flat timing ({flat['role']}), not in the model")
            continue
        if modeled["class"] == "exception":
            failures.append(f"{key[0]} {label}: under a path delay exception in the model only")
            continue
        if key[0] == "input":
            arc_value = modeled["extra"]
        else:
            arc_value = modeled["value"] - modeled["extra"]
        difference = modeled["value"] - flat["value"]
        limit = tolerance(arc_value)
        counts[kind_of(key)] += 1
        rows.append((abs(difference) / limit, f"{key[0]} {label}", flat["value"], modeled["value"],
                     difference, limit))

    # the model's latency at the clock port's transition, against flat
    for (clock, source, to), (early, late) in sorted(model["latency"].items()):
        flat = flat_latency.get((clock, source, to))
        label = f"latency {clock} {source}->{to}"
        if flat is None:
            failures.append(f"{label}: in the model, not in the flat timing")
            continue
        for side, modeled, measured in (("early", early, flat[0]), ("late", late, flat[1])):
            if modeled is None:
                failures.append(f"{label} {side}: missing in the model")
                continue
            difference = modeled - measured
            limit = tolerance(modeled)
            counts["latency"] += 1
            rows.append((abs(difference) / limit, f"{label} {side}", measured, modeled, difference, limit))
    carried = {key[0] for key in model["latency"]}
    for (clock, source, to) in sorted(flat_latency):
        if clock in carried and (clock, source, to) not in model["latency"]:
            failures.append(f"latency {clock} {source}->{to}: in the flat timing, not in the model")

    for ratio, label, flat, modeled, difference, limit in sorted(rows, reverse=True):
        if ratio > 1.0:
            beyond.append((abs(difference) - limit, label,
                           f"{label}: flat {flat:.4f} model {modeled:.4f} differs by "
                           f"{difference * 1000:+.1f} ps (limit {limit * 1000:.1f} ps)"))
    return rows, failures, counts, bounded, beyond


def check_async_inputs(model, flat_ports, flat_internal, port_bounds, model_ends, unconstrained):
    """Each asynchronous input in the wrapper session with the fragment:
    a bounded one has no arc in the model and ends at the model pin under
    the flat bound less the flat internal delay, with no hold check; one
    that the mode times against a clock ends at the model's checks and has
    no bound of the fragment."""
    failures, rows, ends_seen = [], [], []
    pin_of = {port: f"{MODEL_INSTANCE}/{port}" for port in ASYNC_INPUTS}
    for port in ASYNC_INPUTS:
        flat = [row for key, row in flat_ports.items() if key[0] == "input" and key[1] == port]
        classes = {row["class"] for row in flat}
        ends = model_ends.get(port, [])
        bounds = [end for end in ends if end["class"] == "exception"]
        checks = [end for end in ends if end["class"] == "clocked"]
        ends_seen.append(f"{port}: " + (", ".join(sorted({f"{end['analysis']} {end['role']} at {end['pin']}"
                                                            + (f" of {end['clock']}" if end["clock"] != "none" else "")
                                                            for end in ends})) or "no path end"))
        if not classes:
            failures.append(f"{port}: no path end in the flat timing")
            continue
        if classes == {"exception", "clocked"}:
            failures.append(f"{port}: both bounded and timed against a clock in the flat timing")
            continue

        if "exception" in classes:
            arcs = model["arcs"].get(port)
            if arcs is None:
                failures.append(f"{port}: no pin in the model")
            elif arcs:
                kinds = sorted({f"{kind} of {related}" for related, kind in arcs})
                failures.append(f"{port}: the model has {len(arcs)} timing arcs ({', '.join(kinds)}), "
                                f"expected none under the path delay exception")
            at_pin = [end for end in bounds if end["analysis"] == "max" and end["pin"] == pin_of[port]]
            if not at_pin:
                failures.append(f"{port}: under a path delay exception, no bound of the fragment ends at "
                                f"{pin_of[port]}")
                continue
            others = [end for end in bounds if end not in at_pin]
            if others:
                failures.append(f"{port}: the fragment bounds {len(others)} other path ends, first "
                                f"{others[0]['analysis']} at {others[0]['pin']}")
            if any(end["analysis"] == "min" for end in ends):
                failures.append(f"{port}: the fragment leaves a hold check on the pin")
            if port not in flat_internal or port not in port_bounds:
                failures.append(f"{port}: no flat internal delay or bound")
                continue
            internal, register = flat_internal[port]
            chip = min(end["required"] for end in at_pin)
            fragment_internal = port_bounds[port] - chip
            difference = fragment_internal - internal
            limit = tolerance(internal)
            rows.append((abs(difference) / limit, f"internal {port} to {register}", internal, fragment_internal,
                         difference, limit, chip))
            if abs(difference) > limit:
                failures.append(f"{port}: fragment internal delay {fragment_internal:.4f} (bound {port_bounds[port]:.4f} "
                                f"less {chip:.4f}), flat {internal:.4f} to {register}, differs by "
                                f"{difference * 1000:+.1f} ps (limit {limit * 1000:.1f} ps)")
        else:
            if bounds:
                failures.append(f"{port}: timed against a clock in the flat timing, and the fragment bounds it at "
                                f"{bounds[0]['pin']}, which would override the model's checks")
            for analysis in ("max", "min"):
                if not any(end["analysis"] == analysis for end in checks):
                    failures.append(f"{port}: timed against a clock in the flat timing, and no {analysis} path end "
                                    f"at the model's checks")
    for pin in unconstrained:
        failures.append(f"unconstrained endpoint {pin} with the fragment applied")
    return failures, rows, ends_seen


def check_inventory(mode, model, expected_name):
    failures = []
    if model["library"] != expected_name:
        failures.append(f"library is named {model['library']}, expected {expected_name}")
    if model["cell"] != DESIGN:
        failures.append(f"cell is named {model['cell']}, expected {DESIGN}")
    clock = CORE_CLOCK[mode]
    kinds = {kind for arcs in model["arcs"].values() for related, kind in arcs if related == clock}
    for needed in ("setup_rising", "hold_rising", "rising_edge"):
        if needed not in kinds:
            failures.append(f"no {needed} arc of {clock}")
    if mode == "shift":
        for port, arcs in model["arcs"].items():
            if SCAN_PORTS.match(port) and not any(related == clock for related, _ in arcs):
                failures.append(f"scan port {port} has no arc of {clock}")
    clock_pins = {related for arcs in model["arcs"].values() for related, _ in arcs}
    bare = sorted(port for port, arcs in model["arcs"].items() if not arcs and port not in clock_pins)
    return failures, bare


def check_one(args, settings, mode, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    name = f"{DESIGN}_{mode}_{corner}"
    model_path = os.path.join(args.models, f"{name}.lib")
    sdc = os.path.join(args.constraints, f"{mode}.sdc")
    spef = f"{args.spef_stem}.{corner}.spef"
    for path in (model_path, sdc, spef, args.netlist):
        if not os.path.exists(path):
            raise CheckError(f"missing {path}")

    model = read_model(model_path)
    failures, bare = check_inventory(mode, model, name)
    if not os.path.exists(args.fragment):
        raise CheckError(f"missing {args.fragment}")
    drivers = driver_commands(args.source_constraints, ASYNC_INPUTS)

    cell_lib = os.path.join(settings["lib_dir"][0], settings["corners"][corner])
    srams = [os.path.join(args.views, f"{master}_TT_1p8V_25C.lib") for master in settings["srams"]]
    flat_figures = os.path.join(work, "flat.tsv")
    port_sdc = os.path.join(work, "ports.sdc")
    for stale in (flat_figures, port_sdc):
        if os.path.exists(stale):
            os.remove(stale)
    flat_seconds = run_session(args.sta, {
        "MODEL_CHECK_SIDE": "flat", "MODEL_CHECK_FIGURES": flat_figures, "MODEL_CHECK_TOP": DESIGN,
        "MODEL_CHECK_LIBERTY": " ".join([cell_lib] + srams), "MODEL_CHECK_NETLIST": args.netlist,
        "MODEL_CHECK_SPEF": spef, "MODEL_CHECK_SDC": sdc, "MODEL_CHECK_PORT_SDC": port_sdc,
        "MODEL_CHECK_DRIVERS": drivers, "MODEL_CHECK_ASYNC": " ".join(ASYNC_INPUTS),
    }, os.path.join(work, "flat.log"))

    wrapper = os.path.join(work, "wrapper.v")
    wrapper_sdc = os.path.join(work, "wrapper.sdc")
    write_wrapper(args.netlist, wrapper)
    write_port_constraints(port_sdc, wrapper_sdc)
    model_figures = os.path.join(work, "model.tsv")
    if os.path.exists(model_figures):
        os.remove(model_figures)
    run_session(args.sta, {
        "MODEL_CHECK_SIDE": "model", "MODEL_CHECK_FIGURES": model_figures, "MODEL_CHECK_TOP": WRAPPER,
        "MODEL_CHECK_LIBERTY": model_path, "MODEL_CHECK_NETLIST": wrapper, "MODEL_CHECK_SDC": wrapper_sdc,
        "MODEL_CHECK_FRAGMENT": args.fragment, "MODEL_CHECK_INSTANCE": MODEL_INSTANCE, "MODEL_CHECK_MODE": mode,
        "MODEL_CHECK_CORNER": corner, "MODEL_CHECK_ASYNC": " ".join(ASYNC_INPUTS),
    }, os.path.join(work, "model.log"))

    flat = read_figures(flat_figures)
    modeled = read_figures(model_figures)
    rows, compare_failures, counts, bounded, beyond = compare(model, flat["ports"], flat["latency"],
                                                              modeled["ports"])
    async_failures, internal_rows, ends_seen = check_async_inputs(
        model, flat["ports"], flat["internal"], read_port_bounds(port_sdc), modeled["ends"], modeled["unconstrained"])
    failures += async_failures + compare_failures
    if not rows:
        failures.append("no arc compared")

    with open(os.path.join(work, "comparison.txt"), "w") as report:
        report.write(f"{'arc':60s} {'flat':>10s} {'model':>10s} {'diff ps':>9s} {'limit ps':>9s}\n")
        for ratio, label, flat, modeled, difference, limit in sorted(rows, reverse=True):
            report.write(f"{label:60s} {flat:10.4f} {modeled:10.4f} {difference * 1000:9.1f} {limit * 1000:9.1f}\n")
        report.write(f"\n{'under a path delay exception':60s} {'flat':>10s} {'model':>10s}\n")
        for label, flat_value, model_value in bounded:
            report.write(f"{label:60s} {flat_value:10.4f} "
                         f"{'none' if model_value is None else f'{model_value:.4f}':>10s}\n")
        report.write(f"\n{'fragment':60s} {'flat':>10s} {'fragment':>10s} {'diff ps':>9s} {'limit ps':>9s} "
                     f"{'chip bound':>10s}\n")
        for ratio, label, flat_value, fragment_value, difference, limit, chip in internal_rows:
            report.write(f"{label:60s} {flat_value:10.4f} {fragment_value:10.4f} {difference * 1000:9.1f} "
                         f"{limit * 1000:9.1f} {chip:10.4f}\n")
        report.write("\npath ends of the asynchronous inputs with the fragment\n")
        for line in ends_seen:
            report.write(f"{line}\n")

    total = sum(counts.values())
    summary = (f"{mode} {corner}: {total} arcs compared ({counts['setup']} setup, {counts['hold']} hold, "
               f"{counts['clock to output']} clock to output, {counts['latency']} latency, "
               f"{counts['bounded']} under path delay exceptions against the fragment)")
    if rows:
        worst = max(rows, key=lambda row: abs(row[4]))
        summary += f", worst difference {worst[4] * 1000:+.1f} ps at {worst[1]} (limit {worst[5] * 1000:.1f} ps)"
    for ratio, label, flat_value, fragment_value, difference, limit, chip in internal_rows:
        summary += (f", {label.split()[1]} internal {fragment_value:.4f} flat {flat_value:.4f} "
                    f"({difference * 1000:+.1f} ps), chip bound {chip:.4f}")
    summary += f", flat session {flat_seconds:.0f} s"
    return {"summary": summary, "failures": failures, "beyond": beyond, "bare": bare, "ends": ends_seen}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def excess_figure(excess):
    """Excess in ps to the figures' resolution of 1 fs, rounded up so that
    an arc just beyond its tolerance still reads above zero."""
    return f"{max(1, math.ceil(round(excess * 1e7) / 10)) / 1000:.3f}"


def print_list(lines, more):
    for line in lines[:20]:
        print(f"    {line}")
    if len(lines) > 20:
        print(f"    and {len(lines) - 20} more{more}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the models and model_constraints")
    parser.add_argument("--constraints", help="mode constraints without set_driving_cell; default MODELS/model_constraints")
    parser.add_argument("--fragment", help=f"chip bounds of the asynchronous inputs; default MODELS/{FRAGMENT_NAME}")
    parser.add_argument("--source-constraints", default="constraints",
                        help="the modes' own constraints, whose drivers the internal delays take")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-stem", required=True, help="parasitics are STEM.CORNER.spef")
    parser.add_argument("--views", required=True, help="folder of the SRAM Liberty views")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.constraints = args.constraints or os.path.join(args.models, "model_constraints")
    args.fragment = args.fragment or os.path.join(args.models, FRAGMENT_NAME)

    try:
        settings = read_settings(args.settings)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    failed = unchecked = 0
    over, worst = [], None
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job: pool.submit(check_one, args, settings, *job) for job in jobs}
        for mode, corner in jobs:
            try:
                result = futures[(mode, corner)].result()
            except Exception as error:
                print(f"{mode} {corner}: could not be checked: {error}: FAIL")
                failed += 1
                unchecked += 1
                continue
            beyond = result["beyond"]
            verdicts = [f"{len(beyond)} arcs over the tolerance"] * bool(beyond) + ["FAIL"] * bool(result["failures"])
            print(f"{result['summary']}: {', '.join(verdicts) or 'pass'}")
            print_list(result["failures"], "")
            print_list([text for _, _, text in beyond], " arcs over the tolerance")
            print(f"    ports without arcs: {' '.join(result['bare']) or 'none'}")
            for line in result["ends"]:
                print(f"    path ends of {line}")
            failed += bool(result["failures"])
            if beyond:
                over.append(f"{mode} {corner}")
                excess, _, text = max(beyond)
                if worst is None or excess > worst[0]:
                    worst = (excess, f"{mode} {corner} {text}")

    # Excess figure, over every session or none
    if unchecked:
        print(f"model check: no excess figure, {unchecked} of {len(jobs)} sessions not checked")
    elif worst:
        print(f"model check: largest excess over the tolerance {excess_figure(worst[0])} ps, {worst[1]}")
    else:
        print("model check: largest excess over the tolerance 0.000 ps, every arc within it")
    print(f"model check: {len(jobs) - failed} of {len(jobs)} models meet the rules, {len(over)} with arcs over "
          f"the tolerance" + (f" ({', '.join(over)})" if over else "") + (", FAIL" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
