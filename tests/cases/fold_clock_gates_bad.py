#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fold_clock_gates_bad.py : routed netlists that the gate fold must refuse
# ----------------------------------------------------------------------------
"""Writes two copies of a routed netlist: in one, a gate copy takes its
enable from another RTL gate's enable net; in the other, a tied-high leaf
takes its enable from a register enable instead of its tie cell."""

import re
import sys

source, copy_out, leaf_out = sys.argv[1:4]
text = open(source).read()

gates = re.findall(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+|\S+)\s*\(\s*\.GATE\(\s*([^()]*?)\s*\)", text)
originals = [(name, net) for name, net in gates if name.endswith(".u_cell")]
copy = next(name for name, net in gates if re.search(r"\.u_cell_copy_\d+$", name))
base = copy.rsplit("_copy_", 1)[0]
own = dict(gates)[base]
other = next(net for name, net in originals if name != base and net != own)
leaf = next(name for name, net in gates if re.match(r"^clock_leaf_\d+$", name))


def rewire(text, gate, net):
    start = text.index(f" {gate} ")
    head, tail = text[:start], text[start:]
    tail = re.sub(r"\.GATE\(\s*[^()]*?\s*\)", f".GATE({net}{' ' if net.startswith(chr(92)) else ''})", tail, count=1)
    return head + tail


open(copy_out, "w").write(rewire(text, copy, other))
open(leaf_out, "w").write(rewire(text, leaf, own))
print(f"bad netlists: {copy} on {other}, {leaf} on {own}")
