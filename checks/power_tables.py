#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_tables.py : power tables from the mode and corner sessions
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")

# A register counts as idle when its output changes in fewer cycles than this
RARE_TOGGLES = 0.05

CORNERS = ("typical", "fast")

# Lines of a session log that the tables read
PREFIXES = ("corner: ", "sram: ", "activity: ", "power: ", "cells: ", "registers: ")
NUMBER = r"-?[0-9.]+(?:e[-+]?\d+)?"
SUMS = rf"(?P<sums>{NUMBER} {NUMBER} {NUMBER} {NUMBER})"
LINES = [
    (re.compile(r"corner: \S+ \S+ cells [0-9.]+ V srams [0-9.]+ V"), "corner"),
    (re.compile(r"sram: \S+ \d+"), "sram"),
    (re.compile(r"activity: origins .*"), "origins"),
    (re.compile(rf"activity: mode_b scale (?P<scale>{NUMBER}) \(.*"), "scale"),
    (re.compile(rf"power: (?P<mode>\w+) periods sys_clk {NUMBER} vid_clk {NUMBER} core_clk (?P<core>{NUMBER})"),
     "periods"),
    (re.compile(rf"power: (?P<mode>\w+) (?P<part>clock network without a clock|clock gates in the clock group|"
                rf"clock gates in the register group|clock root) (?P<count>\d+) cells {SUMS}"), "part"),
    (re.compile(r"cells: (?P<mode>\w+) (?P<counts>(?:\w+ \d+ ?)+)"), "cells"),
    (re.compile(r"registers: (?P<mode>\w+) (?P<count>\d+) written"), "registers"),
]
PARTS = ("clock network without a clock", "clock gates in the clock group", "clock gates in the register group",
         "clock root")
CELL_GROUPS = ("srams", "gates", "tree", "registers", "other", "physical")
GATE_CELLS = "sky130_fd_sc_hd__sdlclkp_*"

# Baseline rows: the groups of the tables beside which the earlier figures
# are printed
BASELINE_GROUPS = ("sram_views", "sram_allowance", "clock_tree", "clock_gates", "registers",
                   "register_clock_pins", "other_logic", "total", "current")


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

def activity_source(directory):
    command = " ".join(read_lines(os.path.join(directory, "run.log.cmd")))
    facts = {}
    for pattern, name in ((r"\+test=(\S+)", "test"), (r"\+period_ns=(\S+)", "period_ns"),
                          (r"\+verilator\+seed\+(\S+)", "seed")):
        match = re.search(pattern, command)
        if not match:
            raise Missing(f"{directory}/run.log.cmd: no {name}")
        facts[name] = match.group(1)
    clocks = {}
    for line in read_lines(os.path.join(directory, "run.log")):
        match = re.match(r"FIGURE cycles (\d+)", line)
        if match:
            facts["cycles"] = int(match.group(1))
        match = re.match(r"SIGNOFF clock (\S+) ([0-9.]+) (\d+)", line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = re.match(r"SIGNOFF reset ([0-9.]+) ([0-9.]+)", line)
        if match:
            facts["end_ns"] = float(match.group(2))
    if "cycles" not in facts or "sys_clk" not in clocks or "end_ns" not in facts:
        raise Missing(f"{directory}/run.log: no cycle count, sys_clk count or end time")
    facts["clocks"] = clocks
    return facts


# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------

def read_mode(directory, corner, mode):
    directory = os.path.join(directory, corner)
    path = os.path.join(directory, f"{mode}.log")
    lines = read_lines(path)
    failures = [line for line in lines if line.startswith(("FAIL", "Error", "[ERROR"))]
    if failures:
        raise Missing(f"{path}: {failures[0]}")
    if "power groups: done" not in lines:
        raise Missing(f"{path}: the session did not finish")

    data = {"groups": {}, "srams": {}, "parts": {}}
    for line in lines:
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) == 6:
            data["groups"][fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
            continue
        if not line.startswith(PREFIXES):
            continue
        for pattern, name in LINES:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            raise Missing(f"{path}: unparsed line '{line}'")
        if name == "corner" and len(fields) == 9:
            data["corner"] = fields[1]
            data["library"] = fields[2]
            data["supply"] = float(fields[4])
            data["sram_supply"] = float(fields[7])
        elif name == "sram":
            data["srams"][fields[1]] = int(fields[2])
        elif name == "periods" and match.group("mode") == mode:
            data["core_period"] = float(match.group("core"))
        elif name == "scale":
            data["scale"] = float(match.group("scale"))
        elif name == "part" and match.group("mode") == mode:
            sums = [float(value) * 1e3 for value in match.group("sums").split()]
            data["parts"][match.group("part")] = (int(match.group("count")), sums)
        elif name == "cells" and match.group("mode") == mode:
            words = match.group("counts").split()
            data["cells"] = {key: int(value) for key, value in zip(words[::2], words[1::2])}
        elif name == "registers" and match.group("mode") == mode:
            data["register_count"] = int(match.group("count"))
    if data.get("corner") != corner:
        raise Missing(f"{path}: no line for the {corner} corner's libraries")
    for group in GROUPS:
        if group not in data["groups"]:
            raise Missing(f"{path}: no {group} line in the power report")
    if "core_period" not in data or sum(data["srams"].values()) != 11:
        raise Missing(f"{path}: no clock periods or not 11 SRAMs")
    if mode == "mode_b" and "scale" not in data:
        raise Missing(f"{path}: no activity scale")
    missing = [part for part in PARTS if part not in data["parts"]]
    if missing:
        raise Missing(f"{path}: no power line for the {missing[0]}")
    if sorted(data.get("cells", {})) != sorted(CELL_GROUPS):
        raise Missing(f"{path}: no count of cells by group")
    data["moved"] = data["parts"]["clock network without a clock"]
    parts = data["parts"]
    data["groups"]["Clock"] = [clock - moved - gates for clock, moved, gates in
                               zip(data["groups"]["Clock"], parts["clock network without a clock"][1],
                                   parts["clock gates in the clock group"][1])]
    data["groups"]["Combinational"] = [logic + moved for logic, moved in
                                       zip(data["groups"]["Combinational"], parts["clock network without a clock"][1])]
    data["groups"]["Sequential"] = [registers - gates for registers, gates in
                                    zip(data["groups"]["Sequential"], parts["clock gates in the register group"][1])]
    data["gates"] = [inside + outside for inside, outside in
                     zip(parts["clock gates in the clock group"][1], parts["clock gates in the register group"][1])]
    data["gate_count"] = parts["clock gates in the clock group"][0] + parts["clock gates in the register group"][0]
    if data["gate_count"] != data["cells"]["gates"]:
        raise Missing(f"{path}: {data['gate_count']} clock gates with power, {data['cells']['gates']} counted")
    total = data["groups"]["Total"][3]
    found = sum(data["groups"][group][3] for group in GROUPS[:-1]) + data["gates"][3]
    if abs(found - total) > 1e-3 * total:
        raise Missing(f"{path}: groups add up to {found:.3f} mW, not {total:.3f}")

    registers = read_lines(os.path.join(directory, f"{mode}.registers.tsv"))
    if len(registers) < 2 or registers[0].split("\t")[0] != "register":
        raise Missing(f"{mode}.registers.tsv is empty")
    rows = []
    for line in registers[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{mode}.registers.tsv: unparsed line '{line}'")
        enable = None if fields[3] == "-" else float(fields[3])
        rows.append((fields[1], float(fields[2]), enable, float(fields[4]) * 1e3, float(fields[5]) * 1e3))
    if len(rows) != data.get("register_count"):
        raise Missing(f"{mode}.registers.tsv holds {len(rows)} registers, the session wrote {data.get('register_count')}")
    data["registers"] = rows
    return data


def gating(rows):
    clock_pins = sum(row[4] for row in rows)
    idle = [row for row in rows if row[1] < RARE_TOGGLES]
    enabled = [row for row in rows if row[2] is not None]
    return {
        "registers": len(rows),
        "internal": sum(row[3] for row in rows),
        "clock_pins": clock_pins,
        "idle": len(idle),
        "idle_pins": sum(row[4] for row in idle),
        "idle_saved": sum(row[4] * (1 - row[1]) for row in idle),
        "enabled": len(enabled),
        "enable_duty": sum(row[2] for row in enabled) / len(enabled) if enabled else 0.0,
        "enabled_pins": sum(row[4] for row in enabled),
        "enabled_saved": sum(row[4] * (1 - row[2]) for row in enabled),
    }


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def sram_share(data, adders):
    missing = [master for master in data["srams"] if master not in adders]
    if missing:
        raise Missing(f"no macro_mw for {missing[0]} in the limits")
    allowance = sum(adders[master] * count for master, count in data["srams"].items())

    # Only typical SRAM views exist. Away from their supply, their dynamic
    # power and the allowance are scaled by the square of the voltage ratio,
    # and their leakage is kept, so the figure is an estimate.
    scale = (data["supply"] / data["sram_supply"]) ** 2
    internal, switching, _, total = data["groups"]["Macro"]
    data["sram_scale"] = scale
    data["sram_views"] = total + (internal + switching) * (scale - 1)
    data["adder"] = allowance * scale
    data["total"] = data["groups"]["Total"][3] - total + data["sram_views"] + data["adder"]
    data["current"] = data["total"] / data["supply"]


def read_baseline(path, corners, modes):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("# ") or lines[1:2] != ["corner\tmode\tgroup\tvalue"]:
        raise Missing(f"{path}: no title line naming its run, or no column line")
    values = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in BASELINE_GROUPS:
            raise Missing(f"{path}: unparsed line '{line}'")
        values[tuple(fields[:3])] = float(fields[3])
    missing = [(corner, mode, group) for corner in corners for mode in modes for group in BASELINE_GROUPS
               if (corner, mode, group) not in values]
    if missing:
        raise Missing(f"{path}: no {' '.join(missing[0])}")
    return lines[0][2:], values


def check_groups(results, gates_required):
    """Every group but the gates must hold cells; the gates must too where
    the RTL has them."""
    for corner, found in results.items():
        for mode, data in found.items():
            cells = data["cells"]
            empty = [name for name, key in (("clock tree", "tree"), ("registers", "registers"),
                                            ("other logic", "other")) if cells[key] == 0]
            if data["parts"]["clock root"][0] == 0:
                empty.append("clock root")
            if cells["srams"] != 11:
                empty.append(f"SRAMs ({cells['srams']} cells, not 11)")
            if gates_required and cells["gates"] == 0:
                empty.append(f"clock gates ({GATE_CELLS}), which the RTL instantiates")
            if empty:
                raise Missing(f"{mode} {corner}: no cells in the group of the {empty[0]}")


def tables(args):
    if sorted(args.corners) != sorted(CORNERS):
        raise Missing(f"corners {' '.join(args.corners)}: the report needs {' and '.join(CORNERS)}")
    with open(args.limits, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    source = activity_source(os.path.dirname(args.activity))
    baseline_run, baseline = read_baseline(args.baseline, args.corners, args.modes)
    results = {}
    for corner in args.corners:
        results[corner] = {mode: read_mode(args.dir, corner, mode) for mode in args.modes}
        for data in results[corner].values():
            sram_share(data, adders)
            data["gating"] = gating(data["registers"])
    check_groups(results, args.gates == "required")

    clocks = source["clocks"]
    print("Workload activity")
    print(f"  test {source['test']}, seed {source['seed']}, +period_ns={source['period_ns']}, "
          f"{source['cycles']} workload cycles, run ends at {source['end_ns']:.1f} ns")
    print("  clock edges: " + ", ".join(f"{name} {period:.3f} ns x {count}" for name, (period, count) in clocks.items()))
    print(f"  file {args.activity}")
    for mode, data in results[args.corners[0]].items():
        if "scale" in data:
            print(f"  {mode}: toggle rates times {data['scale']:.4f}, clock pins at their own clock's rate")
    print(f"  {args.label} columns: {baseline_run}")
    print()

    modes = args.modes
    width = 36
    label = args.label

    for corner in args.corners:
        found = results[corner]
        first = found[modes[0]]

        def row(name, values, digits=2, key=None):
            cells = []
            for mode, value in zip(modes, values):
                cells.append(f" {value:>9.{digits}f}")
                if key:
                    cells.append(f" {baseline[(corner, mode, key)]:>9.{digits}f}")
                else:
                    cells.append(f" {'':>9}")
            print((f"  {name:<{width}}" + "".join(cells)).rstrip())

        def group(name, index=3):
            return [found[mode]["groups"][name][index] for mode in modes]

        print(f"Power by group, mW, {corner} corner ({first['library']}, {first['supply']:.2f} V)")
        print(f"  {'':<{width}}" + "".join(f" {mode:>9} {label:>9}" for mode in modes))
        row("core_clk period, ns", [found[mode]["core_period"] for mode in modes], 3)
        row("SRAMs, from their views", [found[mode]["sram_views"] for mode in modes], key="sram_views")
        row(f"  as read at {first['sram_supply']:.2f} V", group("Macro"))
        row("SRAMs, macro_mw of the limits", [found[mode]["adder"] for mode in modes], key="sram_allowance")
        row("  dynamic scale (V / Vsram)^2", [found[mode]["sram_scale"] for mode in modes], 4)
        row("clock tree", group("Clock"), key="clock_tree")
        row("  of which the clock root", [found[mode]["parts"]["clock root"][1][3] for mode in modes])
        row("clock gates", [found[mode]["gates"][3] for mode in modes], key="clock_gates")
        row("registers", group("Sequential"), key="registers")
        row("  of which their clock pins", [found[mode]["gating"]["clock_pins"] for mode in modes],
            key="register_clock_pins")
        row("other logic", group("Combinational"), key="other_logic")
        row("  of which cells moved from the clock", [found[mode]["moved"][1][3] for mode in modes])
        row("total", [found[mode]["total"] for mode in modes], key="total")
        row("  internal, SRAM views as read", group("Total", 0))
        row("  switching, SRAM views as read", group("Total", 1))
        row("  leakage", group("Total", 2), 3)
        row(f"supply current at {first['supply']:.2f} V, mA", [found[mode]["current"] for mode in modes], 1,
            key="current")
        print()

        print(f"Cells by group, {corner} corner")
        print(f"  {'':<{width}}" + "".join(f" {mode:>9}" for mode in modes))
        for name, key in (("SRAMs", "srams"), ("clock tree", "tree"), ("clock gates", "gates"),
                          ("registers", "registers"), ("other logic", "other"),
                          ("fill, decap, tap and diode", "physical")):
            print(f"  {name:<{width}}" + "".join(f" {found[mode]['cells'][key]:>9d}" for mode in modes))
        print(f"  {'  of the clock tree, the clock root':<{width}}"
              + "".join(f" {found[mode]['parts']['clock root'][0]:>9d}" for mode in modes))
        print(f"  {'  moved from the clock to other logic':<{width}}"
              + "".join(f" {found[mode]['moved'][0]:>9d}" for mode in modes))
        print()

        print(f"Clock gating estimate, mW, {corner} corner (register clock pins only, no gate cost, no tree savings)")
        print(f"  {'':<{width}}" + "".join(f" {mode:>9}" for mode in modes))

        def gating_row(name, key, digits=2):
            values = [found[mode]["gating"][key] for mode in modes]
            print(f"  {name:<{width}}" + "".join(f" {value:>9d}" if isinstance(value, int) else f" {value:>9.{digits}f}"
                                                for value in values))

        gating_row("registers", "registers")
        gating_row(f"  output changes in <{RARE_TOGGLES:.0%} of cycles", "idle")
        gating_row("  their clock pins", "idle_pins")
        gating_row("  saved if gated while idle", "idle_saved")
        gating_row("enable flops (DE pin)", "enabled")
        gating_row("  mean enable duty", "enable_duty", 3)
        gating_row("  their clock pins", "enabled_pins")
        gating_row("  saved if gated while DE is low", "enabled_saved")
        print()

    gates = results[args.corners[0]][modes[0]]["cells"]["gates"]
    if gates:
        print(f"clock gates: {gates} {GATE_CELLS} cells in the layout")
    else:
        print(f"clock gates: none found, the layout has no {GATE_CELLS} cells, so their group is 0")

    # The macro_mw allowance is a flat figure per macro, so the largest group
    # is named from the measured figures alone.
    for corner in args.corners:
        for mode in modes:
            data = results[corner][mode]
            groups = data["groups"]
            largest = max((("SRAMs", data["sram_views"]), ("clock tree", groups["Clock"][3]),
                           ("clock gates", data["gates"][3]), ("registers", groups["Sequential"][3]),
                           ("other logic", groups["Combinational"][3])),
                          key=lambda item: item[1])
            earlier = baseline[(corner, mode, "total")]
            print(f"{mode} {corner}: total {data['total']:.2f} mW ({label} {earlier:.2f} mW, "
                  f"{100 * (data['total'] / earlier - 1):+.1f}%), {data['current']:.1f} mA at {data['supply']:.2f} V, "
                  f"largest measured group {largest[0]} {largest[1]:.1f} mW, "
                  f"SRAMs with macro_mw {data['sram_views'] + data['adder']:.1f} mW")
    print(f"power: {len(args.corners)} corners, {len(modes)} modes, all figures present")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--baseline", required=True, help="earlier figures, printed beside the new ones")
    parser.add_argument("--label", default="1.0.1", help="heading of the earlier figures")
    parser.add_argument("--gates", choices=("required", "optional"), required=True,
                        help="whether the layout must hold clock gates")
    args = parser.parse_args()
    try:
        tables(args)
    except (Missing, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
