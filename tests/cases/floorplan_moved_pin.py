#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_moved_pin.py : floorplan check must reject a moved pin
# ----------------------------------------------------------------------------
import os
import re
import sys

# no bytecode beside the committed cases, which are compared as a folder
sys.dont_write_bytecode = True
from floorplan_cases import arguments, expect_failure, pin_statement, run_check

PORT = "s_axis_tvalid"


def move_pin(source, target):
    """Copies a DEF with the port moved from the west edge to the middle of
    the north edge, its shape touching that edge."""
    with open(source) as def_in:
        text = def_in.read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    north = int(die.group(4))
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    start, end = pin_statement(text, PORT)
    statement = text[start:end]
    shape = re.search(r"\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", statement)
    place = re.search(r"\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", statement)
    if not shape or not place:
        raise SystemExit(f"FAIL: {PORT} has no shape or place in {source}")
    moved = statement[:place.start()] + f"+ FIXED ( {middle} {north - int(shape.group(1))} ) N" + statement[place.end():]
    with open(target, "w") as def_out:
        def_out.write(text[:start] + moved + text[end:])


def main():
    args = arguments()
    moved = os.path.join(args.work, "moved_pin.def")
    move_pin(args.def_file, moved)
    code, failed = run_check(args, moved, args.chains, os.path.join(args.work, "check.log"))
    ok = expect_failure(f"{PORT} moved to the north edge", code, failed, "pins/west", [PORT, "north edge"])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
