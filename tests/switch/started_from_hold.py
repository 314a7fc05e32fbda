# ----------------------------------------------------------------------------
# started_from_hold.py : netlist whose clock root forgets start-up at hold_sel
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s+\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

HOLD_SEL = r"\u_mode_control.hold_sel "


def fail(text):
    print(f"started from hold: FAIL: {text}")
    sys.exit(1)


def driving(text, net):
    return [match for match in STATEMENT.finditer(text) if f".Q({net})" in match.group(3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="netlist of the block")
    parser.add_argument("target", help="netlist with both started synchronizers on hold_sel")
    arguments = parser.parse_args()

    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"cannot read {arguments.source}: {error.strerror}")

    drivers = driving(text, HOLD_SEL)
    if len(drivers) != 1:
        fail(f"{len(drivers)} cells drive {HOLD_SEL.strip()}, one expected")

    # First stage of each side's started synchronizer, by the net it drives
    for side in ("sys", "vid"):
        net = rf"\u_clock_root.u_{side}_started.stage1 "
        found = driving(text, net)
        if len(found) != 1:
            fail(f"{len(found)} cells drive {net.strip()}, one expected")
        cell = found[0]
        pins = dict(PIN.findall(cell.group(3)))
        if "D" not in pins or pins["D"] == HOLD_SEL:
            fail(f"{cell.group(2)} has D {pins.get('D')}, a net other than {HOLD_SEL.strip()} expected")
        start, end = cell.span(3)
        text = text[:start] + cell.group(3).replace(f".D({pins['D']})", f".D({HOLD_SEL})", 1) + text[end:]
        print(f"started from hold: {cell.group(2)} takes {HOLD_SEL.strip()} in place of {pins['D'].strip()}")

    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
