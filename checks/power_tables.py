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

    data = {"groups": {}, "srams": {}}
    for line in lines:
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) == 6:
            data["groups"][fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
        elif line.startswith("sram: "):
            data["srams"][fields[1]] = int(fields[2])
        elif line.startswith("corner: ") and len(fields) == 9:
            data["corner"] = fields[1]
            data["library"] = fields[2]
            data["supply"] = float(fields[4])
            data["sram_supply"] = float(fields[7])
        elif line.startswith(f"power: {mode} periods "):
            data["core_period"] = float(fields[8])
        elif line.startswith("activity: mode_b scale "):
            data["scale"] = float(fields[3])
        elif line.startswith(f"power: {mode} clock network without a clock "):
            data["moved"] = (int(fields[7]), [float(value) * 1e3 for value in fields[9:13]])
        elif line.startswith(f"registers: {mode} "):
            data["register_count"] = int(fields[2])
    if data.get("corner") != corner:
        raise Missing(f"{path}: no line for the {corner} corner's libraries")
    for group in GROUPS:
        if group not in data["groups"]:
            raise Missing(f"{path}: no {group} line in the power report")
    if "core_period" not in data or sum(data["srams"].values()) != 11:
        raise Missing(f"{path}: no clock periods or not 11 SRAMs")
    if mode == "mode_b" and "scale" not in data:
        raise Missing(f"{path}: no activity scale")
    if "moved" not in data:
        raise Missing(f"{path}: no count of the clock network's cells without a clock")
    data["groups"]["Clock"] = [clock - moved for clock, moved in zip(data["groups"]["Clock"], data["moved"][1])]
    data["groups"]["Combinational"] = [logic + moved for logic, moved in zip(data["groups"]["Combinational"], data["moved"][1])]
    total = data["groups"]["Total"][3]
    parts = sum(data["groups"][group][3] for group in GROUPS[:-1])
    if abs(parts - total) > 1e-3 * total:
        raise Missing(f"{path}: groups add up to {parts:.3f} mW, not {total:.3f}")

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


def tables(args):
    if sorted(args.corners) != sorted(CORNERS):
        raise Missing(f"corners {' '.join(args.corners)}: the report needs {' and '.join(CORNERS)}")
    with open(args.limits, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    source = activity_source(os.path.dirname(args.activity))
    results = {}
    for corner in args.corners:
        results[corner] = {mode: read_mode(args.dir, corner, mode) for mode in args.modes}
        for data in results[corner].values():
            sram_share(data, adders)
            data["gating"] = gating(data["registers"])

    clocks = source["clocks"]
    print("Workload activity")
    print(f"  test {source['test']}, seed {source['seed']}, +period_ns={source['period_ns']}, "
          f"{source['cycles']} workload cycles, run ends at {source['end_ns']:.1f} ns")
    print("  clock edges: " + ", ".join(f"{name} {period:.3f} ns x {count}" for name, (period, count) in clocks.items()))
    print(f"  file {args.activity}")
    for mode, data in results[args.corners[0]].items():
        if "scale" in data:
            print(f"  {mode}: toggle rates times {data['scale']:.4f}, clock pins at their own clock's rate")
    print()

    modes = args.modes
    width = 36

    for corner in args.corners:
        found = results[corner]
        first = found[modes[0]]

        def row(label, values, digits=2):
            print(f"  {label:<{width}}" + "".join(f" {value:>9.{digits}f}" for value in values))

        def group(name, index=3):
            return [found[mode]["groups"][name][index] for mode in modes]

        print(f"Power by group, mW, {corner} corner ({first['library']}, {first['supply']:.2f} V)")
        print(f"  {'':<{width}}" + "".join(f" {mode:>9}" for mode in modes))
        row("core_clk period, ns", [found[mode]["core_period"] for mode in modes], 3)
        row("SRAMs, from their views", [found[mode]["sram_views"] for mode in modes])
        row(f"  as read at {first['sram_supply']:.2f} V", group("Macro"))
        row("SRAMs, macro_mw of the limits", [found[mode]["adder"] for mode in modes])
        row("  dynamic scale (V / Vsram)^2", [found[mode]["sram_scale"] for mode in modes], 4)
        row("clock tree", group("Clock"))
        row("registers", group("Sequential"))
        row("  of which their clock pins", [found[mode]["gating"]["clock_pins"] for mode in modes])
        row("other logic", group("Combinational"))
        row("  of which cells moved from the clock", [found[mode]["moved"][1][3] for mode in modes])
        row("total", [found[mode]["total"] for mode in modes])
        row("  internal, SRAM views as read", group("Total", 0))
        row("  switching, SRAM views as read", group("Total", 1))
        row("  leakage", group("Total", 2), 3)
        row(f"supply current at {first['supply']:.2f} V, mA", [found[mode]["current"] for mode in modes], 1)
        print()

        print(f"Clock gating estimate, mW, {corner} corner (register clock pins only, no gate cost, no tree savings)")
        print(f"  {'':<{width}}" + "".join(f" {mode:>9}" for mode in modes))

        def gating_row(label, key, digits=2):
            values = [found[mode]["gating"][key] for mode in modes]
            print(f"  {label:<{width}}" + "".join(f" {value:>9d}" if isinstance(value, int) else f" {value:>9.{digits}f}"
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

    # The macro_mw allowance is a flat figure per macro, so the largest group
    # is named from the measured figures alone.
    for corner in args.corners:
        for mode in modes:
            data = results[corner][mode]
            groups = data["groups"]
            largest = max((("SRAMs", data["sram_views"]), ("clock tree", groups["Clock"][3]),
                           ("registers", groups["Sequential"][3]), ("other logic", groups["Combinational"][3])),
                          key=lambda item: item[1])
            print(f"{mode} {corner}: total {data['total']:.1f} mW, {data['current']:.1f} mA at {data['supply']:.2f} V, "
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
    args = parser.parse_args()
    try:
        tables(args)
    except (Missing, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
