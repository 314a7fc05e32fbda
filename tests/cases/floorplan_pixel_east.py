#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_pixel_east.py : floorplan check must reject pixel pins on the east
# ----------------------------------------------------------------------------
import os
import re
import shlex
import shutil
import subprocess
import sys

# no bytecode beside the committed cases, which are compared as a folder
sys.dont_write_bytecode = True
from floorplan_cases import arguments, expect_failure, pin_statement, run_check

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")


def east_settings(work):
    """Copies the floorplan stage with settings that put the pixel input's
    pin group on the east edge."""
    folder = os.path.join(work, "flow")
    os.makedirs(folder, exist_ok=True)
    for name in ("common.tcl", "floorplan.tcl"):
        shutil.copy(os.path.join(FLOW, name), folder)
    with open(os.path.join(FLOW, "settings.tcl")) as source:
        text = source.read()
    text, count = re.subn(r"\{west(\s+\d+\s+\d+\s+\{s_axis_)", r"{east\1", text)
    if count != 1:
        raise SystemExit(f"FAIL: the pixel input's pin group was found {count} times in the settings")
    with open(os.path.join(folder, "settings.tcl"), "w") as target:
        target.write(text)
    return os.path.join(folder, "floorplan.tcl")


def run_floorplan(args, script):
    environment = dict(os.environ, FLOW_BUILD=args.work, FLOW_VIEWS=args.views, FLOW_HOOKS=args.hooks,
                       FLOW_NETLIST=args.netlist, FLOW_SDC=args.sdc)
    log = os.path.join(args.work, "1_floorplan.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(shlex.split(args.pnr) + ["-exit", script], env=environment,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL: the floorplan stage gave no result in 600 s, log {log}")
    floorplan = os.path.join(args.work, "1_floorplan.def")
    if result.returncode != 0 or not os.path.exists(floorplan):
        raise SystemExit(f"FAIL: the floorplan stage on the changed settings failed (exit {result.returncode}), log {log}")
    with open(log) as out:
        for line in out:
            if line.startswith("flow: west") or line.startswith("flow: east"):
                print(f"floorplan stage: {line[6:].strip()}")
    os.remove(os.path.join(args.work, "1_floorplan.odb"))
    return floorplan


def transplant(floorplan, source, target):
    """Copies the placed DEF with the pixel pins as the rerun floorplan put
    them; every other statement stays as placed."""
    with open(floorplan) as def_in:
        moved = def_in.read()
    with open(source) as def_in:
        text = def_in.read()
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", moved)
    names = re.findall(r"\n    - (s_axis_\S+) \+ NET", moved)
    if not die or not names:
        raise SystemExit(f"FAIL: no pixel pins in {floorplan}")
    east = 0
    for name in names:
        start, end = pin_statement(moved, name)
        port = moved[start:end]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) ", port)
        if place and int(place.group(1)) > int(die.group(1)) // 2:
            east += 1
        start, end = pin_statement(text, name)
        head = text[start:end].split("+ PORT", 1)[0]
        text = text[:start] + head + "+ PORT" + port.split("+ PORT", 1)[1] + text[end:]
    if east != len(names):
        raise SystemExit(f"FAIL: the rerun floorplan put {east} of {len(names)} pixel pins in the east half")
    print(f"{len(names)} pixel pins taken from the rerun floorplan, all in the east half")
    with open(target, "w") as def_out:
        def_out.write(text)


def main():
    args = arguments("--pnr", "--hooks", "--sdc")
    floorplan = run_floorplan(args, east_settings(args.work))
    bad = os.path.join(args.work, "pixel_east.def")
    transplant(floorplan, args.def_file, bad)
    code, failed = run_check(args, bad, args.chains, os.path.join(args.work, "check.log"))
    ok = expect_failure("pixel pins placed on the east edge by the floorplan stage", code, failed,
                        "pins/west", ["101 faults", "s_axis_", "on the east edge, not the west"])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
