#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_flipped_gate.py : routed netlist with one gate changed
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Both cells have pins A, B and Y, so the copy still links
SOURCE_CELL = "sky130_fd_sc_hd__nand2_1"
TARGET_CELL = "sky130_fd_sc_hd__nor2_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1

    # First instance in file order, so every run changes the same gate
    found = re.search(r"^(\s*)" + SOURCE_CELL + r"(\s+)(\S+)(\s*\()", text, re.M)
    if not found:
        print(f"FAIL: no {SOURCE_CELL} in {args.netlist}")
        return 1
    instance = found.group(3)
    text = text[:found.start()] + found.group(1) + TARGET_CELL + found.group(2) + instance + found.group(4) + \
        text[found.end():]

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"flipped: {instance} from {SOURCE_CELL} to {TARGET_CELL} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
