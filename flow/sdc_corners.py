#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_corners.py : one mode's written constraints with a reference pin by corner
# ----------------------------------------------------------------------------
"""The port budgets refer to the register whose clock arrives nearest the
mean arrival, which sign-off picks again at each corner. Each corner's
session writes the mode's constraints, and these differ only in that pin.
The merged file names the pin through a variable that the corner selects,
and stops with an error where the reader names no corner or an unknown one."""
import argparse
import os
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CORNER = re.compile(r"\.(slow|typical|fast)\.sdc$")

HEADER = """\
# The port budgets refer to the register nearest the mean clock arrival of
# the core clock, which differs by corner. Set pamba_fbc_corner to {names}
# before reading this file.
if {{![info exists pamba_fbc_corner]}} {{
    error "{file}: set pamba_fbc_corner to {names} first"
}}
set pamba_fbc_reference_pins {{
{pins}
}}
if {{![dict exists $pamba_fbc_reference_pins $pamba_fbc_corner]}} {{
    error "{file}: no corner $pamba_fbc_corner, set pamba_fbc_corner to {names}"
}}
set pamba_fbc_reference_pin [dict get $pamba_fbc_reference_pins $pamba_fbc_corner]
"""
ORDER = ("slow", "typical", "fast")


def fail(message):
    print(f"sdc_corners: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", nargs="+", help="the mode's SDC of each corner, NAME.MODE.CORNER.sdc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    texts = {}
    pins = {}
    for path in args.written:
        match = CORNER.search(path)
        if not match:
            fail(f"no corner in the name {path}")
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        # the tool's leading comments name the corner's libraries
        text = "".join(line for line in text.splitlines(keepends=True) if not line.startswith("# libraries:"))
        found = set(REFERENCE.findall(text))
        if len(found) != 1:
            fail(f"{path} names {len(found)} reference pins, one expected")
        if match.group(1) in texts:
            fail(f"two files of the {match.group(1)} corner")
        texts[match.group(1)] = text
        pins[match.group(1)] = found.pop()
    corners = [corner for corner in ORDER if corner in texts]

    # every corner's file must be the first one but for its pin
    first = corners[0]
    merged = REFERENCE.sub("-reference_pin [get_pins $pamba_fbc_reference_pin]", texts[first])
    for corner, text in texts.items():
        other = REFERENCE.sub("-reference_pin [get_pins $pamba_fbc_reference_pin]", text)
        if other != merged:
            fail(f"the {corner} constraints differ from the {first} ones in more than the reference pin")

    lines = merged.splitlines(keepends=True)
    start = 0
    while start < len(lines) and (lines[start].startswith("#") or not lines[start].strip()):
        start += 1
    table = "\n".join(f"    {corner:8s} {{{pins[corner]}}}" for corner in corners)
    names = ", ".join(corners[:-1]) + " or " + corners[-1] if len(corners) > 1 else corners[0]
    header = HEADER.format(pins=table, names=names, file=os.path.basename(args.output))
    with open(args.output, "w") as out:
        out.write("".join(lines[:start]) + header + "".join(lines[start:]))
    print(f"sdc_corners: {args.output}: reference pins " +
          ", ".join(f"{corner} {pins[corner]}" for corner in pins))


if __name__ == "__main__":
    main()
