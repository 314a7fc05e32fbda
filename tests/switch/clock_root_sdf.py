# ----------------------------------------------------------------------------
# clock_root_sdf.py : the clock root's delays out of a whole design's SDF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Cells of fbc_clock_root and the buffers that bring the sources to it
CLOCK_ROOT = re.compile(r"^(u_clock_root\\\.|clock_root_\w+_clk_buffer$)")

# The last dot that no backslash escapes parts instance from pin
PIN = re.compile(r"^(.*[^\\])\.([^.]+)$")

SEQUENTIAL_CHECKS = ("(SETUP ", "(HOLD ", "(SETUPHOLD ", "(RECOVERY ", "(REMOVAL ", "(RECREM ")


def fail(text):
    print(f"clock root delays: FAIL: {text}")
    sys.exit(1)


def instance_of(endpoint):
    match = PIN.match(endpoint)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

def read_sdf(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    header = []
    cells = []
    block = []
    for line in lines:
        if line == " (CELL":
            block = [line]
        elif block:
            block.append(line)
            if line == " )":
                instance = next((entry.strip()[len("(INSTANCE"):-1].strip() for entry in block
                                 if entry.strip().startswith("(INSTANCE")), None)
                if instance is None:
                    fail(f"a cell without an INSTANCE line after {len(cells)} cells")
                cells.append((instance, block))
                block = []
        elif not cells:
            header.append(line)
    if block:
        fail(f"{path} ends inside a cell")
    if not cells or cells[0][0] != "":
        fail(f"{path} has no top cell with the wires first")
    return header, cells


def read_wires(top_block):
    wires = []
    for entry in top_block:
        words = entry.split()
        if words and words[0] == "(INTERCONNECT":
            if len(words) < 3:
                fail(f"unparsed wire: {entry}")
            wires.append((words[1], words[2], entry))
    return wires


# ----------------------------------------------------------------------------
# Cells between clock root cells
# ----------------------------------------------------------------------------

# The enable logic and buffers between two clock root cells are kept, so that
# each synchronizer sees its data arrive with the layout's delay. The search
# stops at registers and at the clock root itself.
def clock_root_cells(cells, wires):
    sequential = {instance for instance, block in cells[1:]
                  if any(entry.strip().startswith(SEQUENTIAL_CHECKS) for entry in block)}
    root = {instance for instance, _ in cells[1:] if CLOCK_ROOT.match(instance)}

    loads = defaultdict(set)
    drivers = defaultdict(set)
    for source, sink, _ in wires:
        driver = instance_of(source)
        load = instance_of(sink)
        if driver and load:
            loads[driver].add(load)
            drivers[load].add(driver)

    def reach(edges):
        seen = set()
        frontier = list(root)
        while frontier:
            instance = frontier.pop()
            for neighbour in edges[instance]:
                if neighbour in root or neighbour in sequential or neighbour in seen:
                    continue
                seen.add(neighbour)
                frontier.append(neighbour)
        return seen

    return root, reach(loads) & reach(drivers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="SDF of the whole design")
    parser.add_argument("target", help="SDF with the clock root's cells and wires alone")
    arguments = parser.parse_args()

    header, cells = read_sdf(arguments.source)
    wires = read_wires(cells[0][1])
    root, between = clock_root_cells(cells, wires)
    kept = root | between
    if not root:
        fail(f"no clock root cell among {len(cells) - 1} cells")

    def kept_endpoint(endpoint):
        instance = instance_of(endpoint)
        return instance is None or instance in kept

    kept_wires = {entry for source, sink, entry in wires if kept_endpoint(source) and kept_endpoint(sink)}
    output = list(header)
    output.extend(entry for entry in cells[0][1]
                  if not entry.split() or entry.split()[0] != "(INTERCONNECT" or entry in kept_wires)
    for instance, block in cells[1:]:
        if instance in kept:
            output.extend(block)
    output.append(")")

    with open(arguments.target, "w") as target:
        target.write("\n".join(output) + "\n")
    print(f"clock root delays: {len(root)} clock root cells, {len(between)} cells between them and "
          f"{len(kept_wires)} wires of {len(cells) - 1} cells written to {arguments.target}")


if __name__ == "__main__":
    main()
