#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# invariants_bad.py : RTL copy with each gate-enable invariant broken
# ----------------------------------------------------------------------------
import argparse
import os
import shutil
import sys

# One fault for each proof's unit
FAULTS = [
    ("fbc_fifo.sv",         "write_hot <= DEPTH'(1);",
                            "write_hot <= DEPTH'(2);"),
    ("fbc_verify.sv",       "write_hot     <= DEPTH'({write_hot, write_hot[DEPTH-1]});",
                            "write_hot     <= DEPTH'({write_hot[0], write_hot[DEPTH-1:1]});"),
    ("fbc_distributor.sv",  "lane_beat_hot   <= 8'b1 << beat_index;",
                            "lane_beat_hot   <= 8'b1 << (beat_index ^ 3'd1);"),
    ("fbc_ingress.sv",      "beat_first <= beat_count == 3'd0;",
                            "beat_first <= beat_count == 3'd1;"),
    ("fbc_mode_control.sv", "axi_hold     <= 1'b1;",
                            "axi_hold     <= 1'b0;"),
]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of rtl/ with the invariant faults")
    parser.add_argument("output", help="folder to write")
    args = parser.parse_args()

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    shutil.copytree("rtl", args.output)

    # Exactly one match each, so that a changed line is noticed
    for name, good, bad in FAULTS:
        path = os.path.join(args.output, name)
        with open(path) as source:
            text = source.read()
        if text.count(good) != 1:
            print(f"FAIL: {text.count(good)} matches of '{good}' in rtl/{name}, 1 expected")
            return 1
        with open(path, "w") as source:
            source.write(text.replace(good, bad))
        print(f"invariants_bad: rtl/{name}: '{good}' made '{bad}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
