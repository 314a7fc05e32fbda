#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_bypass_issue_limit.py : ECO netlist with its issue-limit gate bypassed
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GATE = "eco_issue_limit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    match = re.search(rf"\n\s*(\S+)\s+{GATE}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"bypass: no {GATE} in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", match.group(2)))
    if not {"B1_N", "Y"} <= set(pins):
        sys.exit(f"bypass: {GATE} has pins {sorted(pins)}, B1_N and Y expected")

    # The gate's output net is dropped, and its loads take the old next value
    text = text[:match.start()] + "\n" + text[match.end():]
    loads = len(re.findall(rf"\(\s*{re.escape(pins['Y'])}\s*\)", text))
    if loads != 1:
        sys.exit(f"bypass: {pins['Y']} has {loads} loads, the register's D pin expected")
    text = re.sub(rf"\(\s*{re.escape(pins['Y'])}\s*\)", f"({pins['B1_N']})", text)
    text = re.sub(rf"\n\s*wire\s+{re.escape(pins['Y'])}\s*;", "", text)
    open(args.output, "w").write(text)
    print(f"bypass: {GATE} removed, {pins['Y']} replaced by {pins['B1_N']} in {args.output}")


if __name__ == "__main__":
    main()
