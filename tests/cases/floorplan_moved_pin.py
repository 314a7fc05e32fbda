#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_moved_pin.py : floorplan check must reject a moved pin
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

PORT = "s_axis_tvalid"


def move_pin(source, target):
    """Copies a DEF with the port moved from the west edge to the north edge."""
    with open(source) as def_in:
        text = def_in.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    north = int(die.group(4))
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    entry = re.compile(r"(- " + re.escape(PORT) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)",
                       re.S)
    moved, count = entry.subn(lambda m: f"{m.group(1)}{middle} {north}{m.group(4)}S{m.group(6)}", text, count=1)
    if count != 1:
        raise SystemExit(f"FAIL: {PORT} not found in {source}")
    with open(target, "w") as def_out:
        def_out.write(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    moved = os.path.join(args.work, "moved_pin.def")
    move_pin(args.def_file, moved)

    check = os.path.join(os.path.dirname(__file__), "..", "..", "checks", "floorplan_check.py")
    result = subprocess.run([sys.executable, check, "--def", moved, "--netlist", args.netlist,
                             "--chains", args.chains, "--views", args.views],
                            capture_output=True, text=True)
    pin_lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL pins")]
    caught = result.returncode == 1 and any(PORT in line and "off the west edge" in line
                                            for line in pin_lines)
    for line in pin_lines:
        print(line)
    if not caught:
        print(f"FAIL: the floorplan check did not reject {PORT} on the north edge (exit {result.returncode})")
        return 1
    print(f"pass: the floorplan check rejects {PORT} moved to the north edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
