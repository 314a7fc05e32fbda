#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_chain_inversion.py : floorplan check must reject an unrecorded inversion
# ----------------------------------------------------------------------------
import os
import re
import sys

# no bytecode beside the committed cases, which are compared as a folder
sys.dont_write_bytecode = True
from floorplan_cases import arguments, expect_failure, expect_pass, run_check

CHAIN = 3
POSITION = 1


def chain_register(chains):
    """The register at a chain position, read from the chain file."""
    index = None
    position = 0
    with open(chains) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                index = int(words[1])
                position = 0
            elif words[0] not in ("off", "end") and index == CHAIN:
                if position == POSITION:
                    return words[0]
                position += 1
    raise SystemExit(f"FAIL: chain {CHAIN} has no register at position {POSITION} in {chains}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def add_inverter(source, target, register, master):
    """Copies a DEF with one more inverter on the way into the register's
    scan input, placed on the register itself."""
    with open(source) as def_in:
        text = def_in.read()
    name = escaped(register)
    component = re.search(r"\n    - " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                          text)
    pin = f"( {name} SCD )"
    if not component or text.count(pin) != 1:
        raise SystemExit(f"FAIL: {register} or its scan input not found once in {source}")
    inverter = "scan_fault_inverter"
    net = "scan_fault_net"
    x, y, orient = component.groups()
    text = text.replace(pin, f"( {inverter} A )")
    text = re.sub(r"\nCOMPONENTS (\d+) ;", lambda m: f"\nCOMPONENTS {int(m.group(1)) + 1} ;", text)
    text = text.replace("\nEND COMPONENTS",
                        f"\n    - {inverter} {master} + PLACED ( {x} {y} ) {orient} ;\nEND COMPONENTS")
    text = re.sub(r"\nNETS (\d+) ;", lambda m: f"\nNETS {int(m.group(1)) + 1} ;", text)
    text = text.replace("\nEND NETS", f"\n    - {net} ( {inverter} Y ) {pin} + USE SIGNAL ;\nEND NETS")
    with open(target, "w") as def_out:
        def_out.write(text)


def record_inversion(source, target, register):
    """Copies a chain file in the as-built form, with only the link into the
    register recorded as inverted."""
    lines = []
    output = None
    with open(source) as chains:
        for line in chains:
            words = line.split()
            if words and words[0] in ("chain", "off", "end") and output:
                lines.append(f"end {output} 0")
                output = None
            if not words or words[0].startswith("#") or words[0] == "off":
                lines.append(line.rstrip("\n"))
            elif words[0] == "chain":
                output = words[4]
                lines.append(line.rstrip("\n"))
            elif words[0] != "end":
                lines.append(f"  {words[0]} {words[1]} {1 if words[0] == register else 0}")
    if output:
        lines.append(f"end {output} 0")
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    args = arguments()
    register = chain_register(args.chains)
    ok = True
    for master in ("sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__bufinv_8"):
        label = master.split("__")[-1]
        bad = os.path.join(args.work, f"extra_{label}.def")
        add_inverter(args.def_file, bad, register, master)
        code, failed = run_check(args, bad, args.chains, os.path.join(args.work, f"check.{label}.log"))
        ok &= expect_failure(f"one {label} added into {register}", code, failed,
                             "chains/inversions", ["1 of", f"chain {CHAIN} into {register}", label])

    recorded = os.path.join(args.work, "recorded.chains.txt")
    record_inversion(args.chains, recorded, register)
    code, failed = run_check(args, bad, recorded, os.path.join(args.work, "check.recorded.log"))
    ok &= expect_pass(f"the same bufinv_8 with its inversion recorded in the chain file", code, failed)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
