#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# async_inputs.py : chip bounds of the asynchronous inputs
# ----------------------------------------------------------------------------
"""Times the routed netlist with its parasitics under each mode's own
constraints, drivers included, one OpenSTA session a mode and corner, and
writes the chip's fragment for the inputs that the block bounds by
set_max_delay -ignore_clock_latency. The timing models carry no arcs where
an input is bounded, so the fragment hands the bound to the chip, less the
block's internal delay from the pin. Where the constraints time an input
against a clock instead, the models carry its arcs and the fragment sets
nothing on it in that mode."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import textwrap

DESIGN = "pamba_fbc"
SESSION_TIMEOUT_S = 1800

# Inputs that the block may take asynchronously, each with the reason for its chip bound
ASYNC_INPUTS = {
    "clk_sel": "clk_sel changes at any time and is captured only by the first stages of its synchronizers.",
    "rst_n":   "rst_n asserts asynchronously and is released through a synchronizer in each domain.",
}

SESSION = r"""
foreach library $::env(ASYNC_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(ASYNC_NETLIST)
link_design $::env(ASYNC_TOP)
read_spef $::env(ASYNC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ASYNC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(ASYNC_WRITTEN)

# Worst internal delay of each input under a path delay exception, the
# arrival at the register less the arrival at the pin, which holds the
# driver's transition. Pins where case analysis stops a path have no
# register and are passed over. Each endpoint keeps several paths, because
# the worst slack can fall on the edge with the larger setup time rather
# than the later arrival.
set out [open $::env(ASYNC_FIGURES).part w]
foreach port $::env(ASYNC_PORTS) {
    set worst {}
    set clocks {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 16] {
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} {
            continue
        }
        if {![$path_end is_path_delay]} {
            dict set clocks [get_name $clock] 1
            continue
        }
        set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set bound [expr {[$path_end data_required_time] + [$path_end margin]}]
        if {$worst eq {} || $delay > [lindex $worst 0]} {
            set worst [list $delay $bound [get_full_name [[$path_end path] pin]]]
        }
    }
    set slews [lmap side {slew_max_rise slew_max_fall} { format %.4f [get_property [get_ports $port] $side] }]
    if {$worst ne {}} {
        lassign $worst delay bound pin
        puts $out [join [list bounded $port [format %.4f [expr {$delay * 1e9}]] [format %.4f [expr {$bound * 1e9}]] \
                             $pin {*}$slews] "\t"]
    }
    if {[dict size $clocks]} {
        puts $out [join [list clocked $port [join [lsort [dict keys $clocks]] ,] {*}$slews] "\t"]
    }
}
puts $out "end"
close $out
file rename -force $::env(ASYNC_FIGURES).part $::env(ASYNC_FIGURES)
"""

DRIVER = re.compile(r"^set_driving_cell\s+(.*)\[get_ports \{?([^}\]\s]+)\}?\]\s*$")
TRANSITION = re.compile(r"^set_input_transition\s+(.*)\[get_ports \{?([^}\]\s]+)\}?\]\s*$")


class GenerateError(Exception):
    pass


def read_settings(path):
    script = f"""
source {{{path}}}
puts "lib_dir $cell_lib_dir"
puts "srams [join $sram_masters]"
dict for {{corner lib}} $view_corners {{ puts "corner $corner $lib" }}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise GenerateError(f"can't read {path}: {result.stderr.strip()}")
    settings = {"corners": {}}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "corner":
            settings["corners"][values[0]] = values[1]
        else:
            settings[key] = values
    return settings


def drivers(written):
    """Driving cell or input transition of each port, as the written constraints hold them."""
    found = {}
    with open(written) as sdc:
        for line in sdc.read().replace("\\\n", " ").splitlines():
            for pattern, kind in ((DRIVER, "cell"), (TRANSITION, "transition")):
                match = pattern.match(line.strip())
                if match:
                    words = match.group(1).split()
                    label = words[words.index("-lib_cell") + 1] if kind == "cell" and "-lib_cell" in words \
                        else f"{kind} {' '.join(words)}"
                    found.setdefault(match.group(2), []).append(label)
    return found


def run_one(args, settings, mode, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    sdc = os.path.join(args.constraints, f"{mode}.sdc")
    spef = f"{args.spef_stem}.{corner}.spef"
    if corner not in settings["corners"]:
        raise GenerateError(f"no corner {corner} in the settings, only {' '.join(settings['corners'])}")
    for path in (sdc, spef, args.netlist):
        if not os.path.exists(path):
            raise GenerateError(f"missing {path}")
    libraries = [os.path.join(settings["lib_dir"][0], settings["corners"][corner])]
    libraries += [os.path.join(args.views, f"{master}_TT_1p8V_25C.lib") for master in settings["srams"]]
    script = os.path.join(args.work, "session.tcl")
    figures = os.path.join(work, "figures.tsv")
    written = os.path.join(work, "written.sdc")
    log_path = os.path.join(work, "session.log")
    for stale in (figures, written):
        if os.path.exists(stale):
            os.remove(stale)
    environment = {**os.environ, "ASYNC_LIBERTY": " ".join(libraries), "ASYNC_NETLIST": args.netlist,
                   "ASYNC_TOP": DESIGN, "ASYNC_SPEF": spef, "ASYNC_SDC": sdc, "ASYNC_WRITTEN": written,
                   "ASYNC_FIGURES": figures, "ASYNC_PORTS": " ".join(ASYNC_INPUTS)}
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise GenerateError(f"{mode} {corner}: session timed out after {SESSION_TIMEOUT_S} s, log {log_path}")
    with open(log_path) as log:
        errors = [line for line in log.read().splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode or errors or not os.path.exists(figures):
        raise GenerateError(f"{mode} {corner}: session failed ({(errors or ['exit ' + str(result.returncode)])[0]}), "
                            f"log {log_path}")

    driven = drivers(written)
    rows = {}
    complete = False
    with open(figures) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif fields[0] == "bounded" and len(fields) == 7:
                rows.setdefault(fields[1], {})["bounded"] = {
                    "delay": float(fields[2]), "bound": float(fields[3]), "pin": fields[4], "slews": fields[5:7]}
            elif fields[0] == "clocked" and len(fields) == 5:
                rows.setdefault(fields[1], {})["clocked"] = {"clocks": fields[2].split(","), "slews": fields[3:5]}
            else:
                raise GenerateError(f"{figures}:{number}: can't read '{line.strip()}'")
    if not complete:
        raise GenerateError(f"{figures} ends early")
    for port in ASYNC_INPUTS:
        kinds = rows.get(port, {})
        if not kinds:
            raise GenerateError(f"{mode} {corner}: {port} reaches no register")
        if len(kinds) > 1:
            raise GenerateError(f"{mode} {corner}: {port} is both bounded and timed against "
                                f"{', '.join(kinds['clocked']['clocks'])}, and a chip bound on the pin would override "
                                f"the models' arcs")
        if "bounded" in kinds and not driven.get(port):
            raise GenerateError(f"{mode} {corner}: the constraints set no driver or transition on {port}, "
                                f"so its internal delay would start from an ideal input")
        for kind in kinds.values():
            kind["driver"] = ", ".join(driven.get(port, []))
    return rows


# ----------------------------------------------------------------------------
# Fragment
# ----------------------------------------------------------------------------

def join_words(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def join_choices(words):
    return f"one of {', '.join(words)}" if len(words) > 1 else words[0]


def write_fragment(path, modes, corners, figures):
    bounds = sorted({row["bounded"]["bound"] for by_corner in figures.values() for by_port in by_corner.values()
                     for row in by_port.values() if "bounded" in row})
    if len(bounds) != 1:
        raise GenerateError(f"asynchronous inputs are bounded by {', '.join(f'{b:.4f}' for b in bounds) or 'nothing'} ns, "
                            f"expected one bound")
    bound = bounds[0]

    bounded_modes = {port: [mode for mode in modes if "bounded" in figures[mode][corners[0]][port]]
                     for port in ASYNC_INPUTS}
    for port in ASYNC_INPUTS:
        for mode in modes:
            kinds = {tuple(sorted(figures[mode][corner][port])) for corner in corners}
            if len(kinds) != 1:
                raise GenerateError(f"{port} is bounded at some corners of {mode} and timed at others")
    timed = {port: [(mode, figures[mode][corners[0]][port]["clocked"]["clocks"]) for mode in modes
                    if "clocked" in figures[mode][corners[0]][port]] for port in ASYNC_INPUTS}
    drivers = sorted({row["bounded"]["driver"] for by_corner in figures.values() for by_port in by_corner.values()
                      for row in by_port.values() if "bounded" in row})
    name = os.path.basename(path)

    lines = [
        "# ----------------------------------------------------------------------------",
        f"# {name} : chip bounds of the asynchronous inputs",
        "# ----------------------------------------------------------------------------",
        "",
    ]
    scope = []
    for port in ASYNC_INPUTS:
        where = "in every mode" if bounded_modes[port] == modes else f"in {join_words(bounded_modes[port])}"
        scope.append(f"{port} {where}")
    text = (f"The timing models carry no arc on a pin where the block bounds it. The block bounds "
            f"{join_words(scope)} by {bound:.4f} ns from the pin to every receiving register, clock latency "
            f"aside, and the chip must hold its own delay to the pin within what the block's internal delay "
            f"leaves of that bound.")
    for port in ASYNC_INPUTS:
        for mode, clocks in timed[port]:
            text += f" In {mode} the models time {port} against {join_words(clocks)}, and this file sets nothing on it."
    lines += textwrap.wrap(text, width=78, initial_indent="# ", subsequent_indent="# ")
    lines += [
        "#",
        "# Set before sourcing:",
        "#   pamba_fbc_instance  hierarchical name of the block instance",
        f"#   pamba_fbc_mode      {join_choices(modes)}",
        f"#   pamba_fbc_corner    {join_choices(corners)}",
        "",
        f"set pamba_fbc_async_bound {bound:.4f}",
        "",
        "# Internal delay in ns from the pin to its farthest receiving register (D or",
        "# RESET_B), derated, with the pin driven as the block's constraints drive it",
        f"# ({join_words(drivers)}), as sign-off times the routed layout",
        f"#   {'pin':8s} {'mode':7s} {'corner':8s} {'delay':>7s}  {'slew':>6s}  register",
    ]
    entries = []
    for port in ASYNC_INPUTS:
        for mode in bounded_modes[port]:
            for corner in corners:
                row = figures[mode][corner][port]["bounded"]
                slew = max(float(value) for value in row["slews"])
                lines.append(f"#   {port:8s} {mode:7s} {corner:8s} {row['delay']:7.4f}  {slew:6.4f}  {row['pin']}")
                entries.append(f"    {port + ',' + mode + ',' + corner:24s} {row['delay']:.4f}")
    lines += ["array set pamba_fbc_internal_delay {", *entries, "}", ""]
    lines += [
        f"set pamba_fbc_async_modes   {{{' '.join(modes)}}}",
        f"set pamba_fbc_async_corners {{{' '.join(corners)}}}",
        "if {![info exists pamba_fbc_mode] || $pamba_fbc_mode ni $pamba_fbc_async_modes} {",
        f"    error \"{name}: set pamba_fbc_mode to {join_choices(modes)}\"",
        "}",
        "if {![info exists pamba_fbc_corner] || $pamba_fbc_corner ni $pamba_fbc_async_corners} {",
        f"    error \"{name}: set pamba_fbc_corner to {join_choices(corners)}\"",
        "}",
        "set pamba_fbc_async_key $pamba_fbc_mode,$pamba_fbc_corner",
    ]
    for port, reason in ASYNC_INPUTS.items():
        if not bounded_modes[port]:
            continue
        body = [
            f"set pamba_fbc_budget [expr {{$pamba_fbc_async_bound - $pamba_fbc_internal_delay({port},$pamba_fbc_async_key)}}]",
            f"set_max_delay $pamba_fbc_budget -ignore_clock_latency -to [get_pins $pamba_fbc_instance/{port}]",
            f"# No hold check on the asynchronous {port}",
            f"set_false_path -hold -to [get_pins $pamba_fbc_instance/{port}]",
        ]
        lines += [
            "",
            "# ----------------------------------------------------------------------------",
            f"# {port}",
            "# ----------------------------------------------------------------------------",
            "",
        ]
        if bounded_modes[port] == modes:
            lines += [f"# {reason}", *body]
        else:
            lines += [f"if {{$pamba_fbc_mode in {{{' '.join(bounded_modes[port])}}}}} {{",
                      f"    # {reason}", *[f"    {line}" for line in body], "}"]
    with open(path, "w") as fragment:
        fragment.write("\n".join(lines) + "\n")
    return bound, bounded_modes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-stem", required=True, help="parasitics are STEM.CORNER.spef")
    parser.add_argument("--views", required=True, help="folder of the SRAM Liberty views")
    parser.add_argument("--constraints", default="constraints", help="folder of the modes' own constraints")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        os.makedirs(args.work, exist_ok=True)
        with open(os.path.join(args.work, "session.tcl"), "w") as script:
            script.write(SESSION)
        jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
        figures = {mode: {} for mode in args.modes}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {job: pool.submit(run_one, args, settings, *job) for job in jobs}
            for mode, corner in jobs:
                figures[mode][corner] = futures[(mode, corner)].result()
        if os.path.exists(args.output):
            os.remove(args.output)
        bound, bounded_modes = write_fragment(args.output, args.modes, args.corners, figures)
    except (GenerateError, OSError) as error:
        print(f"async_inputs: FAIL: {error}")
        return 1
    for mode in args.modes:
        for corner in args.corners:
            parts = []
            for port in ASYNC_INPUTS:
                row = figures[mode][corner][port]
                if "bounded" in row:
                    parts.append(f"{port} {row['bounded']['delay']:.4f} ns to {row['bounded']['pin']}")
                else:
                    parts.append(f"{port} timed against {', '.join(row['clocked']['clocks'])}")
            print(f"async_inputs: {mode} {corner}: {'; '.join(parts)}")
    print(f"async_inputs: {args.output}, bound {bound:.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
