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


# Cells that pass a value on unchanged, and flip-flops
PASSING = re.compile(r"__(buf|clkbuf|dlygate|inv|clkinv)")
FLOP    = re.compile(r"__(s?df|edf)")
CELL    = re.compile(r"^\s*(sky130_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN     = re.compile(r"\.(\w+)\(([^()]*)\)")


def observable_instances(text):
    """SOURCE_CELL instances within three levels of an output register's D pin.

    The mode control's output registers are left out: they change only after
    the 16-cycle start-up count, beyond the depth at which the proof looks
    for a difference, so a gate in their cones is not refuted.
    """
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M)) - {"scan_out"}
    driver, cells = {}, {}
    for cell, name, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                driver[pins[pin]] = name
    found = set()
    for net in driver:
        if re.sub(r"\[.*", "", net) not in outputs:
            continue
        while net in driver and PASSING.search(cells[driver[net]][0]):
            net = cells[driver[net]][1].get("A", "")
        if net not in driver or not FLOP.search(cells[driver[net]][0]):
            continue
        if driver[net].lstrip("\\").startswith("u_mode_control."):
            continue
        frontier = [cells[driver[net]][1].get("D")]
        for _ in range(3):
            following = []
            for cone_net in frontier:
                name = driver.get(cone_net)
                if not name or FLOP.search(cells[name][0]):
                    continue
                if cells[name][0] == SOURCE_CELL:
                    found.add(name)
                following += [n for pin, n in cells[name][1].items() if pin not in ("X", "Y")]
            frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--observable", action="store_true",
                        help="change the first gate within three levels of an output register instead")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"FAIL: cannot read {args.netlist}: {error}")
        return 1

    # First instance in file order, so every run changes the same gate
    allowed = observable_instances(text) if args.observable else None
    found = None
    for match in re.finditer(r"^(\s*)" + SOURCE_CELL + r"(\s+)(\S+)(\s*\()", text, re.M):
        if allowed is None or match.group(3) in allowed:
            found = match
            break
    if not found:
        print(f"FAIL: no {SOURCE_CELL}{' near an output register' if args.observable else ''} in {args.netlist}")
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
