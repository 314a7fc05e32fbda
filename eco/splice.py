#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice.py : routed ECO nets written into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from hold_nets import split_entries


def connections(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))


def net_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}

    routed_lines = open(args.routed).readlines()
    start, end = net_section(routed_lines)
    routed = {}
    for entry in split_entries(routed_lines[start + 1:end]):
        name = entry.split()[1]
        if name in names:
            if "+ ROUTED" not in entry:
                sys.exit(f"splice: {name} has no wiring in {args.routed}")
            routed[name] = entry
    missing = names - set(routed)
    if missing:
        sys.exit("splice: not routed: " + " ".join(sorted(missing)))

    lines = open(args.patched).readlines()
    start, end = net_section(lines)
    entries = split_entries(lines[start + 1:end])
    replaced = 0
    for index, entry in enumerate(entries):
        name = entry.split()[1]
        if name in routed:
            # The connections must be those of the patched design
            if connections(entry) != connections(routed[name]):
                sys.exit(f"splice: {name} connects other pins in {args.routed}")
            entries[index] = routed[name]
            replaced += 1
    if replaced != len(names):
        sys.exit(f"splice: {replaced} of {len(names)} nets found in {args.patched}")

    with open(args.output, "w") as out:
        out.writelines(lines[:start + 1])
        out.writelines(entries)
        out.writelines(lines[end:])
    print(f"splice: wiring of {replaced} nets written into {args.output}")


if __name__ == "__main__":
    main()
