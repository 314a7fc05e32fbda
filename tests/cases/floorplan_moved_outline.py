#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_moved_outline.py : floorplan check must reject a moved outline
# ----------------------------------------------------------------------------
import os
import re
import sys

# no bytecode beside the committed cases, which are compared as a folder
sys.dont_write_bytecode = True
from floorplan_cases import arguments, expect_failure, run_check

# The north edge holds no pins, and the die stays within the area limit and
# the aspect tolerance, so the frozen outline alone should fail.
NORTH_SHIFT = 10.0   # um


def move_outline(source, target):
    """Copies a DEF with its north edge moved out."""
    with open(source) as def_in:
        text = def_in.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"FAIL: no DIEAREA in {source}")
    north = int(die.group(4)) + round(NORTH_SHIFT * dbu)
    moved = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {north} )"
    with open(target, "w") as def_out:
        def_out.write(text[:die.start()] + moved + text[die.end():])
    return (int(die.group(4)) / dbu, north / dbu)


def main():
    args = arguments()
    moved = os.path.join(args.work, "moved_outline.def")
    before, after = move_outline(args.def_file, moved)
    code, failed = run_check(args, moved, args.chains, os.path.join(args.work, "check.log"))
    ok = expect_failure(f"north edge moved from {before:g} to {after:g} um", code, failed, "outline/frozen",
                        [f"x {after:.2f} um", "die area", "frozen outline 2970 x 2285 um"])
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
