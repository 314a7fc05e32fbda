# ----------------------------------------------------------------------------
# target_from_port.py : netlist whose clock root follows clk_sel after start-up
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s+\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"target from port: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="netlist of the block")
    parser.add_argument("target", help="netlist with both target synchronizers on the clk_sel port")
    arguments = parser.parse_args()

    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"cannot read {arguments.source}: {error.strerror}")

    # First stage of each side's target synchronizer, by the net it drives
    for side in ("sys", "vid"):
        net = rf"\u_clock_root.u_{side}_target.stage1 "
        found = [match for match in STATEMENT.finditer(text) if f".Q({net})" in match.group(3)]
        if len(found) != 1:
            fail(f"{len(found)} cells drive {net.strip()}, one expected")
        cell = found[0]
        pins = dict(PIN.findall(cell.group(3)))
        if "D" not in pins or pins["D"].strip() == "clk_sel":
            fail(f"{cell.group(2)} has D {pins.get('D')}, a net other than clk_sel expected")
        start, end = cell.span(3)
        text = text[:start] + cell.group(3).replace(f".D({pins['D']})", ".D(clk_sel)", 1) + text[end:]
        print(f"target from port: {cell.group(2)} takes clk_sel in place of {pins['D'].strip()}")

    with open(arguments.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
