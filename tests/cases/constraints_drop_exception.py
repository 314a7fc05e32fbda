#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# constraints_drop_exception.py : written SDC without its clk_sel false path
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: constraints_drop_exception.py WRITTEN.sdc OUTPUT.sdc", file=sys.stderr)
        return 1
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")

    # Whole commands, joined across their continuation lines
    commands = []
    start = 0
    for number, line in enumerate(lines):
        if not line.endswith("\\"):
            commands.append((start, number))
            start = number + 1

    kept = []
    dropped = 0
    for first, last in commands:
        text = " ".join(lines[first:last + 1])
        if text.startswith("set_false_path -hold") and re.search(r"-from .*get_ports \{clk_sel\}", text) \
                and "-to" not in text:
            dropped += 1
            while kept and kept[-1].startswith("#") and not kept[-1].startswith("####"):
                kept.pop()
            continue
        kept.extend(lines[first:last + 1])

    if dropped != 1:
        print(f"FAIL input: {dropped} hold false paths from clk_sel in {sys.argv[1]}, expected 1")
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(kept))
    print(f"dropped the hold false path from clk_sel: {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
