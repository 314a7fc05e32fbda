#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py : routed ECO nets written into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from hold_nets import split_entries

DIODE = "sky130_fd_sc_hd__diode_2"


def fail(text):
    sys.exit(f"splice: {text}")


def connections(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


def section(lines, name):
    start = [index for index, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)]
    end = [index for index, line in enumerate(lines) if line.startswith(f"END {name}")]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        return None
    return start[0], end[0]


def entries_by_name(lines, bounds):
    if bounds is None:
        return {}
    start, end = bounds
    found = {}
    for entry in split_entries(lines[start + 1:end]):
        words = entry.split()
        if words[:1] != ["-"]:
            fail(f"unparsed entry: {entry.strip()[:80]}")
        found[words[1]] = entry
    return found


def tech_vias(path):
    names = set()
    for line in open(path):
        match = re.match(r"\s*VIA\s+(\S+)", line)
        if match:
            names.add(match.group(1))
    return names


def vias_used(entry):
    """Via names in a net's wiring: the word after a point, not a keyword."""
    routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
    used = set()
    for path in re.split(r"\bNEW\b|\+\s*ROUTED", routing):
        words = re.sub(r"\([^)]*\)", " ( ) ", path).split()
        for index, word in enumerate(words):
            if word == ")" and index + 1 < len(words):
                following = words[index + 1]
                if following not in {"(", ")", ";", "+", "NEW"} and not following.startswith("RECT"):
                    used.add(following)
    return used


def placement(entry):
    """Master, place and orientation of a component, whatever its status."""
    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
    return entry.split()[2], match.groups() if match else None


def normal(entry):
    return " ".join(entry.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    lines = open(args.patched).readlines()
    routed_lines = open(args.routed).readlines()

    # Routed nets
    routed_nets = section(routed_lines, "NETS")
    if routed_nets is None:
        fail(f"no NETS section in {args.routed}")
    routed = {}
    for name, entry in entries_by_name(routed_lines, routed_nets).items():
        if name in names:
            if "+ ROUTED" not in entry:
                fail(f"{name} has no wiring in {args.routed}")
            routed[name] = entry
    missing = names - set(routed)
    if missing:
        fail("not routed: " + " ".join(sorted(missing)))

    # Diodes that the routing session placed, and the fillers that gave way
    patched_cells = entries_by_name(lines, section(lines, "COMPONENTS"))
    routed_cells = entries_by_name(routed_lines, section(routed_lines, "COMPONENTS"))
    added = {name: entry for name, entry in routed_cells.items() if name not in patched_cells}
    removed = [name for name in patched_cells if name not in routed_cells]
    for name, entry in added.items():
        if entry.split()[2] != DIODE:
            fail(f"{name} of {entry.split()[2]} is new in {args.routed}, only diodes may be")
    for name in removed:
        master = patched_cells[name].split()[2]
        if "__fill_" not in master and "__decap_" not in master:
            fail(f"{name} of {master} is missing from {args.routed}, only fillers may give way")
    for name, entry in patched_cells.items():
        if name in routed_cells and placement(routed_cells[name]) != placement(entry):
            fail(f"{name} differs in {args.routed}")

    # Generated vias of the routed nets go along with them. A tech LEF via
    # needs no entry; a name that the patched DEF defines otherwise, or that
    # is defined nowhere, stops the splice.
    lef_vias = tech_vias(args.tech_lef)
    patched_vias = entries_by_name(lines, section(lines, "VIAS"))
    routed_vias = entries_by_name(routed_lines, section(routed_lines, "VIAS"))
    carried = {}
    for name in sorted(routed):
        for via in sorted(vias_used(routed[name])):
            if via in routed_vias:
                if via in patched_vias:
                    if normal(patched_vias[via]) != normal(routed_vias[via]):
                        fail(f"via {via} of {name} is defined otherwise in {args.patched}")
                else:
                    carried[via] = routed_vias[via]
            elif via in patched_vias:
                fail(f"via {via} of {name} is not defined in {args.routed}")
            elif via not in lef_vias:
                fail(f"via {via} of {name} is defined nowhere")

    # Nets
    start, end = section(lines, "NETS")
    entries = split_entries(lines[start + 1:end])
    replaced = 0
    diode_pins = {(name, "DIODE") for name in added}
    for index, entry in enumerate(entries):
        name = entry.split()[1]
        if name in routed:
            # The connections must be those of the patched design, and the diodes'
            patched_pins = set(connections(entry))
            routed_pins = set(connections(routed[name]))
            if patched_pins != routed_pins - diode_pins:
                fail(f"{name} connects other pins in {args.routed}")
            entries[index] = routed[name]
            replaced += 1
    if replaced != len(names):
        fail(f"{replaced} of {len(names)} nets found in {args.patched}")
    body = lines[:start + 1] + entries + lines[end:]

    # Components and vias, from the end of the file backwards
    if added or removed:
        cells = section(body, "COMPONENTS")
        kept = [entry for entry in split_entries(body[cells[0] + 1:cells[1]])
                if entry.split()[1] not in removed]
        kept += [added[name] for name in sorted(added)]
        body = (body[:cells[0]] + [f"COMPONENTS {len(kept)} ;\n"] + kept + body[cells[1]:])
    if carried:
        vias = section(body, "VIAS")
        if vias is None:
            fail(f"no VIAS section in {args.patched}")
        old = split_entries(body[vias[0] + 1:vias[1]])
        new = old + [carried[name] for name in sorted(carried)]
        body = body[:vias[0]] + [f"VIAS {len(new)} ;\n"] + new + body[vias[1]:]

    with open(args.output, "w") as out:
        out.writelines(body)
    print(f"splice: wiring of {replaced} nets written into {args.output}, "
          f"{len(carried)} vias carried, {len(added)} diodes added, {len(removed)} fillers removed")


if __name__ == "__main__":
    main()
