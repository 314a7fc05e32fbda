#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate_bad_layout.py : flow gate must reject a broken final layout
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

MACRO = "u_hash.u_sram.u_macro"
TARGET = "u_verify.g_slice[3].u_slice.u_sram.u_macro"


def break_layout(source, target):
    """Copies a DEF with one macro moved off the grid onto another, and the
    wiring of one signal net taken away."""
    with open(source) as def_in:
        text = def_in.read()

    places = {}
    for name in (MACRO, TARGET):
        entry = re.search(r"- " + re.escape(name.replace("[", "\\[").replace("]", "\\]")) +
                          r" \S+ .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.S)
        if not entry:
            raise SystemExit(f"FAIL: {name} not found in {source}")
        places[name] = entry
    x, y = (int(value) for value in places[TARGET].groups())
    moved = places[MACRO]
    text = text[:moved.start(1)] + f"{x + 3} {y + 40001}" + text[moved.end(2):]

    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start)
    statements = text[start:end].split(";\n")
    for index, statement in enumerate(statements):
        head, routed, _ = statement.partition("+ ROUTED")
        if routed and "+ USE SIGNAL" in statement and head.count("(") >= 2:
            name = statement.split()[1]
            statements[index] = head + "+ USE SIGNAL "
            break
    else:
        raise SystemExit(f"FAIL: no routed signal net in {source}")
    text = text[:start] + ";\n".join(statements) + text[end:]
    with open(target, "w") as def_out:
        def_out.write(text)
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stem", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    broken = os.path.join(args.work, "bad_layout.def")
    net = break_layout(args.stem + ".def", broken)

    gate = os.path.join(os.path.dirname(__file__), "..", "..", "checks", "flow_gate.py")
    result = subprocess.run([sys.executable, gate, "--stem", args.stem, "--def", broken, "--views", args.views,
                             "--work", os.path.join(args.work, "gate"), "--only", "macros,routing",
                             "--pending", os.devnull],
                            capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    wanted = {
        "off grid and overlapping": lambda line: line.startswith(f"FAIL macros:{MACRO}:") and
        "off the manufacturing grid" in line and "overlaps" in line,
        "unrouted net": lambda line: line.startswith("FAIL routing:unrouted:"),
    }
    missed = [name for name, test in wanted.items() if not any(test(line) for line in lines)]
    if result.returncode != 1 or missed:
        print(f"FAIL: the flow gate did not reject the broken layout (exit {result.returncode}, missed {missed})")
        print(result.stdout[-2000:])
        return 1
    print(f"pass: the flow gate rejects {MACRO} moved onto {TARGET} off the grid, and net {net} without wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
