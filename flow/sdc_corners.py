#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_corners.py : one mode's written constraints with a reference pin by corner
# ----------------------------------------------------------------------------
"""The port budgets refer to the register whose clock arrives nearest the
mean arrival, which sign-off picks again at each corner. Each corner's
session writes the mode's constraints, and these differ only in that pin.
The merged file names the pin through a variable that the corner selects."""
import argparse
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CORNER = re.compile(r"\.(slow|typical|fast)\.sdc$")

HEADER = """\
# The port budgets refer to the register nearest the mean clock arrival of
# the core clock, which differs by corner. Set pamba_fbc_corner to slow,
# typical or fast before reading this file; slow is taken when it is unset.
if {{![info exists pamba_fbc_corner]}} {{
    set pamba_fbc_corner slow
}}
set pamba_fbc_reference_pins {{
{pins}
}}
set pamba_fbc_reference_pin [dict get $pamba_fbc_reference_pins $pamba_fbc_corner]
"""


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
        texts[match.group(1)] = text
        pins[match.group(1)] = found.pop()
    if "slow" not in texts:
        fail("no constraints of the slow corner")

    # every corner's file must be the slow one but for its pin
    merged = REFERENCE.sub("-reference_pin [get_pins $pamba_fbc_reference_pin]", texts["slow"])
    for corner, text in texts.items():
        other = REFERENCE.sub("-reference_pin [get_pins $pamba_fbc_reference_pin]", text)
        if other != merged:
            fail(f"the {corner} constraints differ from the slow ones in more than the reference pin")

    lines = merged.splitlines(keepends=True)
    start = 0
    while start < len(lines) and (lines[start].startswith("#") or not lines[start].strip()):
        start += 1
    table = "\n".join(f"    {corner:8s} {{{pins[corner]}}}" for corner in ("slow", "typical", "fast") if corner in pins)
    header = HEADER.format(pins=table)
    with open(args.output, "w") as out:
        out.write("".join(lines[:start]) + header + "".join(lines[start:]))
    print(f"sdc_corners: {args.output}: reference pins " +
          ", ".join(f"{corner} {pins[corner]}" for corner in pins))


if __name__ == "__main__":
    main()
