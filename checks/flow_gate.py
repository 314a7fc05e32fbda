#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py : final layout held to the flow's pass rules
# ----------------------------------------------------------------------------
"""Items, one line each, named CHECK:ITEM as the sign-off command names them:

routing:drc                 the router's rule check of the final database is clean
routing:unrouted            every signal net with two or more pins has wiring
routing:opens               the router's wiring trace found no open
slack:setup/MODE/CORNER     setup, recovery and gating slack is not negative
slack:hold/MODE/CORNER      hold and removal slack is not negative
constrained:MODE            no endpoint is unconstrained
sdc:MODE                    every object that the constraints name exists
macros:NAME                 the macro lies inside the die, on the manufacturing
                            grid, and overlaps no other macro
grid:pins                   every supply pin of every instance is on a supply net
grid:NET                    the supply net is one connected grid

Timing reads the final netlist and the final stage's parasitics of each
corner, one mode and one corner a session. An item that signoff/pending
lists (NAME:CHECK or NAME:CHECK:ITEM) is printed as OPEN and does not fail
the gate. An item that can't be judged fails.
"""
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

DESIGN = "pamba_fbc"
MODES = {
    "mode_a": "constraints/mode_a.sdc",
    "mode_b": "constraints/mode_b.sdc",
    "shift": "constraints/shift.sdc",
}
CHECKS = ["routing", "slack", "constrained", "sdc", "macros", "grid"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    script = f"""
source {{{path}}}
puts "lefs $tech_lef $cell_lef"
puts "srams [join $sram_masters]"
puts "lib_dir $cell_lib_dir"
dict for {{corner lib}} $corners {{ puts "corner $corner $lib" }}
puts "supplies $power_net $ground_net"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {"corners": {}}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "corner":
            settings["corners"][values[0]] = values[1]
        else:
            settings[key] = values
    return settings


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            parts = key.split(":")
            if len(parts) < 2:
                continue
            rows.append((parts[0], parts[1], ":".join(parts[2:]) or None, reason.strip()))
    return rows


def pending_reason(rows, check, item):
    for name, row_check, row_item, reason in rows:
        if not fnmatch.fnmatchcase(DESIGN, name) or row_check != check:
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return reason or "listed"
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.items = []
        self.failures = 0
        self.open = 0

    def item(self, ok, check, item, text):
        self.items.append((ok, check, item, text))

    def print(self):
        for ok, check, item, text in sorted(self.items, key=lambda entry: CHECKS.index(entry[1])):
            name = f"{check}:{item}"
            if ok:
                print(f"PASS {name}: {text}")
                continue
            reason = pending_reason(self.pending, check, item)
            if reason:
                self.open += 1
                print(f"OPEN {name}: {text} (pending: {reason})")
            else:
                self.failures += 1
                print(f"FAIL {name}: {text}")


def run_tool(command, script, log):
    with open(log + ".tcl", "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run(command + [log + ".tcl"], capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        status = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        status = -1
    with open(log, "w") as handle:
        handle.write(output)
    return status, output


def results(output, tag):
    """Lines TAG KEY VALUE... that a session printed."""
    found = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == tag:
            found[words[1]] = words[2:]
    return found


# ----------------------------------------------------------------------------
# Router reports
# ----------------------------------------------------------------------------

def check_router(gate, stem):
    drc = stem + ".drc.rpt"
    if not os.path.exists(drc):
        gate.item(False, "routing", "drc", f"no report {drc}")
    else:
        with open(drc) as report:
            count = sum(1 for line in report if re.match(r"\s*violation type", line))
        gate.item(count == 0, "routing", "drc", f"{count} violations in {drc}")

    wiring = stem + ".wiring.rpt"
    match = None
    if os.path.exists(wiring):
        with open(wiring) as report:
            match = re.search(r"wiring faults (\d+)", report.read())
    if not match:
        gate.item(False, "routing", "opens", f"no fault count in {wiring}")
    else:
        count = int(match.group(1))
        gate.item(count == 0, "routing", "opens", f"{count} wiring faults in {wiring}")


# ----------------------------------------------------------------------------
# Layout session
# ----------------------------------------------------------------------------

LAYOUT_SCRIPT = """
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_def {def_file}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {{$grid <= 0}} {{ set grid 1 }}
set die [$block getDieArea]

set macros {{}}
foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] isBlock]}} {{ lappend macros $inst }}
}}
foreach inst $macros {{
    set box [$inst getBBox]
    set name [string map {{\\\\ ""}} [$inst getName]]
    set inside [expr {{[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                       [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}}]
    lassign [$inst getLocation] x y
    set on_grid [expr {{$x % $grid == 0 && $y % $grid == 0}}]
    set overlaps {{}}
    foreach other $macros {{
        if {{$other eq $inst}} {{ continue }}
        set o [$other getBBox]
        if {{[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]}} {{
            lappend overlaps [string map {{\\\\ ""}} [$other getName]]
        }}
    }}
    puts "GATE-MACRO $name $inside $on_grid [$inst getPlacementStatus] [expr {{$x / double($dbu)}}] [expr {{$y / double($dbu)}}] [join $overlaps ,]"
}}

set unconnected 0
set example ""
foreach inst [$block getInsts] {{
    foreach iterm [$inst getITerms] {{
        set type [[$iterm getMTerm] getSigType]
        if {{$type ni {{POWER GROUND}}}} {{ continue }}
        set net [$iterm getNet]
        if {{$net eq "NULL" || [$net getSigType] ne $type}} {{
            incr unconnected
            if {{$example eq ""}} {{ set example "[$inst getName]/[[$iterm getMTerm] getName]" }}
        }}
    }}
}}
puts "GATE-SUPPLY pins $unconnected $example"

foreach net_name {{{supplies}}} {{
    set status [catch {{check_power_grid -net $net_name}} message]
    regsub -all {{\\s+}} $message " " message
    puts "GATE-SUPPLY $net_name $status $message"
}}

set unrouted 0
set example ""
foreach net [$block getNets] {{
    if {{[$net getSigType] in {{POWER GROUND}} || [$net isSpecial]}} {{ continue }}
    set count [expr {{[llength [$net getITerms]] + [llength [$net getBTerms]]}}]
    if {{$count < 2}} {{ continue }}
    if {{[$net getWire] eq "NULL"}} {{
        incr unrouted
        if {{$example eq ""}} {{ set example [$net getName] }}
    }}
}}
puts "GATE-ROUTE unrouted $unrouted $example"
"""


def check_layout(gate, args, settings, work):
    lefs = settings["lefs"] + [os.path.join(args.views, f"{name}.lef") for name in settings["srams"]]
    script = LAYOUT_SCRIPT.format(lefs=" ".join(lefs), def_file=args.def_file,
                                  supplies=" ".join(settings["supplies"]))
    status, output = run_tool(["openroad", "-no_init", "-exit"], script, os.path.join(work, "layout.log"))
    macros = [line.split()[1:] for line in output.splitlines() if line.startswith("GATE-MACRO ")]
    supply = results(output, "GATE-SUPPLY")
    route = results(output, "GATE-ROUTE")
    crashed = status != 0 or "unrouted" not in route
    if crashed:
        note = f"layout session ended with {status}, log {work}/layout.log"

    if "macros" in args.only:
        if crashed or not macros:
            gate.item(False, "macros", "*", note if crashed else "no macro in the layout")
        for words in macros:
            name, inside, on_grid, status_text, x, y = words[:6]
            overlaps = words[6] if len(words) > 6 else ""
            problems = []
            if inside != "1":
                problems.append("outside the die")
            if on_grid != "1":
                problems.append("off the manufacturing grid")
            if overlaps:
                problems.append(f"overlaps {overlaps}")
            if status_text not in ("FIRM", "FIXED", "LOCKED", "PLACED"):
                problems.append(f"not placed ({status_text})")
            gate.item(not problems, "macros", name,
                      "; ".join(problems) if problems else f"at ({float(x):.3f}, {float(y):.3f}), inside, on grid")

    if "grid" in args.only:
        if crashed:
            gate.item(False, "grid", "pins", note)
        else:
            count = int(supply["pins"][0])
            example = " ".join(supply["pins"][1:])
            gate.item(count == 0, "grid", "pins",
                      f"{count} supply pins off their nets" + (f", such as {example}" if example else ""))
            for net in settings["supplies"]:
                words = supply.get(net)
                if words is None:
                    gate.item(False, "grid", net, "not checked")
                    continue
                gate.item(words[0] == "0", "grid", net,
                          "connected" if words[0] == "0" else " ".join(words[1:])[:200])

    if "routing" in args.only:
        if crashed:
            gate.item(False, "routing", "unrouted", note)
        else:
            count = int(route["unrouted"][0])
            example = " ".join(route["unrouted"][1:])
            gate.item(count == 0, "routing", "unrouted",
                      f"{count} signal nets without wiring" + (f", such as {example}" if example else ""))


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

TIMING_SCRIPT = """
read_liberty {cell_lib}
foreach lib {{{sram_libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
set ::clock_tree_built 1
puts "GATE-SDC-BEGIN"
read_sdc {sdc}
puts "GATE-SDC-END"
set_propagated_clock [all_clocks]
read_spef {spef}
puts "GATE-SLACK setup [worst_slack -max]"
puts "GATE-SLACK hold [worst_slack -min]"
check_setup -verbose -unconstrained_endpoints > {listing}
set file [open {listing}]
set unconstrained 0
set bounded 0
foreach line [split [read $file] "\n"] {{
    if {{![regexp {{^\s+(\S+)$}} $line -> name]}} {{ continue }}
    set object [get_pins -quiet $name]
    if {{$object eq ""}} {{ set object [get_ports -quiet $name] }}
    if {{$object ne "" && [llength [find_timing_paths -to $object -path_delay max]]}} {{
        incr bounded
    }} else {{
        incr unconstrained
        puts "GATE-FREE $name"
    }}
}}
close $file
puts "GATE-CONSTRAINED count $unconstrained $bounded"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
"""


def timing_session(args, settings, work, mode, corner):
    lib_dir = settings["lib_dir"][0]
    sram_libs = [os.path.join(args.views, f"{name}_TT_1p8V_25C.lib") for name in settings["srams"]]
    spef = f"{args.stem}.{corner}.spef"
    log = os.path.join(work, f"timing.{mode}.{corner}.log")
    script = TIMING_SCRIPT.format(cell_lib=os.path.join(lib_dir, settings["corners"][corner]),
                                  sram_libs=" ".join(sram_libs), netlist=args.netlist or args.stem + ".v",
                                  design=DESIGN, sdc=MODES[mode], spef=spef, listing=log + ".unconstrained")
    status, output = run_tool(["sta", "-no_init", "-exit"], script, log)
    return mode, corner, status, output, log


def section(output, begin, end):
    inside = False
    lines = []
    for line in output.splitlines():
        if line.startswith(begin):
            inside = True
        elif line.startswith(end):
            break
        elif inside:
            lines.append(line)
    return lines


def check_timing(gate, args, settings, work):
    corners = []
    for corner in settings["corners"]:
        if os.path.exists(f"{args.stem}.{corner}.spef"):
            corners.append(corner)
            continue
        for mode in MODES:
            for kind in ("setup", "hold"):
                gate.item(False, "slack", f"{kind}/{mode}/{corner}", f"no parasitics {args.stem}.{corner}.spef")
    if not corners:
        for mode in MODES:
            gate.item(False, "sdc", mode, "not read: no corner to time")
            gate.item(False, "constrained", mode, "not checked: no corner to time")
        return
    jobs = [(mode, corner) for mode in MODES for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda job: timing_session(args, settings, work, *job), jobs))

    for mode, corner, status, output, log in done:
        slack = results(output, "GATE-SLACK")
        for kind in ("setup", "hold"):
            if "slack" not in args.only:
                break
            value = slack.get(kind, [None])[0]
            if status != 0 or value is None:
                gate.item(False, "slack", f"{kind}/{mode}/{corner}", f"not timed (exit {status}), log {log}")
                continue
            value = float(value)
            gate.item(value >= 0.0, "slack", f"{kind}/{mode}/{corner}", f"worst {value:.3f} ns")
        if corner != corners[0]:
            continue

        if "sdc" in args.only:
            read = section(output, "GATE-SDC-BEGIN", "GATE-SDC-END")
            missing = [line.strip() for line in read if re.search(r"\bnot found\b", line)]
            if status != 0 or not any(line.startswith("GATE-SDC-END") for line in output.splitlines()):
                gate.item(False, "sdc", mode, f"constraints not read (exit {status}), log {log}")
            else:
                gate.item(not missing, "sdc", mode,
                          f"{len(missing)} names match nothing" + (f": {missing[0]}" if missing else ""))

        if "constrained" in args.only:
            counts = results(output, "GATE-CONSTRAINED").get("count")
            free = [line.split()[1] for line in output.splitlines() if line.startswith("GATE-FREE ")]
            if status != 0 or counts is None:
                gate.item(False, "constrained", mode, f"not checked (exit {status}), log {log}")
            else:
                count, bounded = int(counts[0]), int(counts[1])
                gate.item(count == 0, "constrained", mode,
                          f"{count} unconstrained endpoints" + (f", such as {free[0]}" if free else "")
                          + f"; {bounded} more bounded by an exception alone")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stem", default="build/flow/7_final",
                        help="final stage's files without suffix: .def .v .CORNER.spef .drc.rpt .wiring.rpt")
    parser.add_argument("--def", dest="def_file", help="layout to check in place of STEM.def")
    parser.add_argument("--netlist", help="netlist to time in place of STEM.v")
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--work", default="build/flow/gate")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    args.only = [check for check in args.only.split(",") if check]
    args.def_file = args.def_file or args.stem + ".def"
    unknown = [check for check in args.only if check not in CHECKS]
    if unknown:
        print(f"FAIL gate: unknown checks {unknown}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    gate = Gate(read_pending(args.pending))
    for path in (args.def_file, args.netlist or args.stem + ".v", args.settings):
        if not os.path.exists(path):
            print(f"FAIL gate: no file {path}")
            return 1
    settings = read_settings(args.settings)

    if "routing" in args.only:
        check_router(gate, args.stem)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        layout = pool.submit(check_layout, gate, args, settings, args.work)
        if set(args.only) & {"slack", "constrained", "sdc"}:
            check_timing(gate, args, settings, args.work)
        layout.result()

    gate.print()
    left = [check for check in CHECKS if check not in args.only]
    verdict = "FAIL" if gate.failures else "pass"
    print(f"flow gate: {verdict} ({gate.failures} failed, {gate.open} pending"
          + (f", not run: {','.join(left)}" if left else "") + ")")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
