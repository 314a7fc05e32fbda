#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fold_clock_gates.py : routed netlist with the tree's gate copies folded
# ----------------------------------------------------------------------------
"""The clock tree copies each RTL clock gate once for every cluster of its
registers and gives plain registers a gate with its enable tied high. The
equivalence proof reads the routed netlist with these folded back: a copy's
registers move to its original's output, and a tied-high leaf becomes a
wire from its clock input to its output. A copy folds only when its enable
and test enable come from the original's nets through buffers alone, and a
leaf only when a tie cell holds its enable high and its test enable low, so
that every fold leaves the registers' clocks as they are once the clock has
had one low phase."""

import argparse
import re
import sys

GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__((clk)?buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__((clk)?inv|bufinv)_\d+$")
TIE_CELL = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
RTL_GATE = re.compile(r"\.u_cell$")
COPY = re.compile(r"^(.*)_copy_\d+$")
LEAF = re.compile(r"^clock_leaf_\d+(_copy_\d+)?$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class FoldError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances.append({"cell": cell, "name": plain(name), "pins": pins, "span": match.span()})
    return instances


def fold(text):
    instances = read_instances(text)
    drivers = {}
    for inst in instances:
        for pin in ("X", "Y", "GCLK", "HI", "LO", "Q", "Q_N"):
            net = inst["pins"].get(pin)
            if net:
                drivers[net] = (inst, pin)

    # the net behind buffers and inverters, with the count of inversions
    def root(net):
        seen = set()
        inversions = 0
        while net in drivers and net not in seen:
            seen.add(net)
            inst, pin = drivers[net]
            if INVERTER_CELL.match(inst["cell"]):
                inversions += 1
            elif not BUFFER_CELL.match(inst["cell"]):
                break
            net = inst["pins"]["A"]
        return net, inversions % 2

    gates = {inst["name"]: inst for inst in instances if GATE_CELL.match(inst["cell"])}
    rename = {}
    removed = set()
    copies = 0
    leaves = 0
    for name, inst in sorted(gates.items()):
        pins = inst["pins"]
        if RTL_GATE.search(name):
            continue
        if LEAF.match(name):
            high = drivers.get(pins.get("GATE"))
            low = drivers.get(pins.get("SCE"))
            if not (high and TIE_CELL.match(high[0]["cell"]) and high[1] == "HI"):
                raise FoldError(f"leaf {name}: GATE is not tied high")
            if not (low and TIE_CELL.match(low[0]["cell"]) and low[1] == "LO"):
                raise FoldError(f"leaf {name}: SCE is not tied low")
            rename[pins["GCLK"]] = pins["CLK"]
            removed.add(name)
            leaves += 1
            continue
        match = COPY.match(name)
        if not match or match.group(1) not in gates or not RTL_GATE.search(match.group(1)):
            raise FoldError(f"clock gate {name} is neither an RTL gate, a copy of one nor a tree leaf")
        original = gates[match.group(1)]
        for pin in ("GATE", "SCE"):
            if root(pins[pin]) != root(original["pins"][pin]):
                raise FoldError(f"copy {name}: {pin} comes from {root(pins[pin])}, "
                                f"the original's from {root(original['pins'][pin])}")
        rename[pins["GCLK"]] = original["pins"]["GCLK"]
        removed.add(name)
        copies += 1

    def final(net):
        seen = set()
        while net in rename and net not in seen:
            seen.add(net)
            net = rename[net]
        return net

    pieces = []
    last = 0
    for inst in instances:
        start, end = inst["span"]
        pieces.append(text[last:start])
        last = end
        if inst["name"] in removed:
            continue
        body = text[start:end]
        body = CONNECTION.sub(lambda m: f".{m.group(1)}({final(m.group(2))}{' ' if final(m.group(2)).startswith(chr(92)) else ''})"
                              if m.group(2) in rename else m.group(0), body)
        pieces.append(body)
    pieces.append(text[last:])
    originals = len([name for name in gates if RTL_GATE.search(name)])
    return "".join(pieces), originals, copies, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folded")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL fold: no netlist {args.netlist}: {error.strerror}")
        return 1
    try:
        folded, originals, copies, leaves = fold(text)
    except FoldError as problem:
        print(f"FAIL fold: {problem}")
        return 1
    if originals == 0:
        print(f"FAIL fold: no RTL clock gate in {args.netlist}")
        return 1
    open(args.folded, "w").write(folded)
    print(f"fold: {copies} copies folded into {originals} RTL clock gates, {leaves} tied-high leaves made wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
