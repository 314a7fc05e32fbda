#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_bad_lef.py : abstract check must reject planted faults
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "checks", "abstract_check.py")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def pin_block(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL: no pin {name} in the abstract")
    return match


def move_pin(text):
    """clk_sel 10 um along the south edge."""
    block = pin_block(text, "clk_sel")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + 10:g} {y0:g} {x1 + 10:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def rename_pin(text):
    """drain_req written as drain_request."""
    block = pin_block(text, "drain_req")
    renamed = block.group(0).replace("PIN drain_req\n", "PIN drain_request\n").replace(
        "END drain_req\n", "END drain_request\n")
    return text[:block.start()] + renamed + text[block.end():]


def drop_obstruction(text):
    """The met3 layer left out of the obstructions."""
    obs = text.index("\n  OBS\n")
    head, tail = text[:obs], text[obs:]
    dropped, count = re.subn(r"\n    LAYER met3 ;\n(?:\s+RECT [^\n]*\n)+", "\n", tail, count=1)
    if count != 1:
        raise SystemExit("FAIL: no met3 obstruction in the abstract")
    return head + dropped


def lift_supply(text):
    """The west VPWR shapes at the first feed point raised by 5 um."""
    block = pin_block(text, "VPWR")

    def lift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if x0 == 0 and y0 < 62 and y1 > 58:
            return f"RECT  {x0:g} {y0 + 5:g} {x1:g} {y1 + 5:g} ;"
        return match.group(0)

    lifted = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lift, block.group(0))
    if lifted == block.group(0):
        raise SystemExit("FAIL: no VPWR shape at the first feed point")
    return text[:block.start()] + lifted + text[block.end():]


def drop_semicolon(text):
    """clk_sel's direction without its ';', which only the LEF reader notices."""
    block = pin_block(text, "clk_sel")
    bad = block.group(0).replace("    DIRECTION INPUT ;\n", "    DIRECTION INPUT\n", 1)
    if bad == block.group(0):
        raise SystemExit("FAIL: clk_sel has no DIRECTION INPUT line")
    return text[:block.start()] + bad + text[block.end():]


# fault, change, item that must fail, words its line must hold
FAULTS = [
    ("moved_pin", move_pin, "pins/shapes", "clk_sel on met2"),
    ("renamed_pin", rename_pin, "pins/names", "drain_req"),
    ("dropped_obstruction", drop_obstruction, "obstructions/met3", "uncovered"),
    ("lifted_supply", lift_supply, "supplies/VPWR", "(1.6, 59.84) on no VPWR shape"),
    ("dropped_semicolon", drop_semicolon, "readback", "[ERROR"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_check(args, lef, work):
    command = [sys.executable, CHECK, "--lef", lef, "--def", args.def_file, "--config", args.config,
               "--work", work]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.lef) as source:
        original = source.read()

    status, control = run_check(args, args.lef, os.path.join(args.work, "control"))
    failed = 0
    for name, change, item, words in FAULTS:
        lef = os.path.join(args.work, f"{name}.lef")
        with open(lef, "w") as target:
            target.write(change(original))
        status, lines = run_check(args, lef, os.path.join(args.work, name))
        caught = [line for line in lines if line.startswith(f"FAIL {item}:") and words in line]
        already = [line for line in control if line.startswith(f"FAIL {item}:")]
        if status == 1 and caught and not already:
            print(f"pass {name}: {caught[0]}")
        else:
            failed += 1
            reason = "the unchanged abstract fails it too" if already else f"exit {status}, no such line"
            print(f"FAIL {name}: expected 'FAIL {item}: ...{words}...' ({reason})")
            for line in lines:
                if line.startswith("FAIL"):
                    print(f"    {line}")
    print(f"abstract check test: {'FAIL' if failed else 'pass'} ({len(FAULTS) - failed} of {len(FAULTS)} faults caught)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
