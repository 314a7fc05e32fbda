#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_enables_bad.py : netlist with three clock gate faults
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GATE = re.compile(r'^(\s*)(\S+)\s+(\\\S+|\w+)\s*\(\n((?:\s*\.\w+\(.*?\),?\n)+)\s*\);', re.M)


def pins(body):
    return dict(re.findall(r'\.(\w+)\((.*?)\)', body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--levels", type=int, default=3, help="AND cells added in front of the first enable")
    args = parser.parse_args()
    source, target = args.source, args.target
    text = open(source).read()
    gates = [match for match in GATE.finditer(text)
             if {"GATE", "SCE", "CLK", "GCLK"} <= set(pins(match.group(4)))]
    if len(gates) < 3:
        sys.exit(f"gate_enables_bad.py: {len(gates)} clock gates with a test pin in {source}, 3 needed")
    first, second, third = gates[0], gates[1], gates[2]

    # Enable of the first gate behind a chain of AND cells
    enable = pins(first.group(4))["GATE"]
    chain = []
    previous = enable
    for step in range(args.levels):
        net = f"bad_enable_{step}"
        chain.append(f"  wire {net};\n  sky130_fd_sc_hd__and2_1 bad_and_{step} (.A({previous}), .B({previous}), .X({net}));\n")
        previous = net
    first_text = first.group(0).replace(f".GATE({enable})", f".GATE({previous})")

    # Second gate clocked by the first, third gate's test pin on test_mode
    gated = pins(first.group(4))["GCLK"]
    clock = pins(second.group(4))["CLK"]
    second_text = second.group(0).replace(f".CLK({clock})", f".CLK({gated})")
    test = pins(third.group(4))["SCE"]
    third_text = third.group(0).replace(f".SCE({test})", ".SCE(test_mode)")

    pieces = []
    last = 0
    for match, replacement in ((first, "".join(chain) + first_text), (second, second_text), (third, third_text)):
        pieces.append(text[last:match.start()])
        pieces.append(replacement)
        last = match.end()
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    print(f"gate_enables_bad.py: {first.group(3).strip()} enable {args.levels} levels deeper, "
          f"{second.group(3).strip()} clocked by it, {third.group(3).strip()} tested by test_mode")


if __name__ == "__main__":
    main()
