#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lost_reset_variant.py : RTL copy with one register's reset removed
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Reset assignments that the bench's reset run must miss
VARIANTS = {
    "rows":    ("rtl/fbc_commit.sv",     r"^ *rows_in_flight *<= *'0;\n"),
    "written": ("rtl/fbc_axi_writer.sv", r"^ *frame_written *<= *1'b0;\n"),
}


def main():
    parser = argparse.ArgumentParser(description="Writes an RTL file without one reset assignment")
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("output", help="file to write")
    args = parser.parse_args()

    source, pattern = VARIANTS[args.variant]
    if not os.path.isfile(source):
        print(f"FAIL: {source} is missing")
        return 1
    with open(source) as rtl_in:
        text = rtl_in.read()

    # Exactly one match, so that a renamed or duplicated register is noticed
    found = list(re.finditer(pattern, text, re.MULTILINE))
    if len(found) != 1:
        print(f"FAIL: {len(found)} reset assignments of the {args.variant} variant in {source}, 1 expected")
        return 1

    start, end = found[0].span()
    line = text.count("\n", 0, start) + 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as rtl_out:
        rtl_out.write(text[:start] + text[end:])
    print(f"{args.variant}: {source} without line {line}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
