#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_tables.py : SRAM path slack tables by mode and corner
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

VARIANTS = ["locked", "ratio", "ratio_ocv"]
HEADINGS = {"locked": "locked 10%", "ratio": "ratio", "ratio_ocv": "ratio, 5% OCV"}
SIDES = {"slow": "setup", "fast": "hold"}
DIRECTIONS = ["into", "out"]
CLOSING = "sram corners: done"

SLACK_LINE = re.compile(r"sram: (\S+) (\S+) (\S+) (setup|hold) (into|out) (-?[0-9.]+) (\S+) (\S+)$")
OVERALL_LINE = re.compile(r"worst slack overall: setup (-?[0-9.]+) hold (-?[0-9.]+)$")
CELL_LINE = re.compile(r"path cell: (\S+) (\d+)$")
RATIO_LINE = re.compile(r"ratio (slow|fast) ([0-9.]+) ")


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_ratios(path):
    lines = read_lines(path)
    ratios = {}
    for line in lines:
        match = RATIO_LINE.match(line)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    for corner in SIDES:
        if corner not in ratios:
            raise Missing(f"{path} gives no {corner} ratio")
    return lines, ratios


def read_session(directory, mode, corner):
    path = os.path.join(directory, f"{mode}.{corner}.log")
    lines = read_lines(path)
    failures = [line for line in lines if line.startswith(("FAIL", "Error", "[ERROR"))]
    if failures:
        raise Missing(f"{path}: {failures[0]}")
    if CLOSING not in lines:
        raise Missing(f"{path}: the session did not finish ('{CLOSING}' missing)")
    if "exit status 0" not in lines:
        raise Missing(f"{path}: no 'exit status 0' after the session")

    session = {"slack": {}, "cells": {}}
    for line in lines:
        match = SLACK_LINE.match(line)
        if match and match.group(1) == mode and match.group(2) == corner:
            slack = float(match.group(6))
            session["slack"][(match.group(3), match.group(4), match.group(5))] = (slack, match.group(7), match.group(8))
        match = OVERALL_LINE.match(line)
        if match:
            session["overall"] = (float(match.group(1)), float(match.group(2)))
        match = CELL_LINE.match(line)
        if match:
            session["cells"][match.group(1)] = int(match.group(2))
    if "overall" not in session:
        raise Missing(f"{path}: no overall worst slack")
    for variant in VARIANTS:
        for direction in DIRECTIONS:
            if (variant, SIDES[corner], direction) not in session["slack"]:
                raise Missing(f"{path}: no {variant} {SIDES[corner]} slack {direction} an SRAM")
    if corner == "slow" and not session["cells"]:
        raise Missing(f"{path}: no cell count of the SRAM paths")
    return session


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--ratios", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    try:
        ratio_lines, ratios = read_ratios(args.ratios)
        sessions = {(mode, corner): read_session(args.dir, mode, corner)
                    for mode in args.modes for corner in SIDES}
    except (Missing, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    print("Cell delay ratios to typical")
    for line in ratio_lines:
        print("  " + line)
    print()
    print(f"SRAM derates on the typical view: locked 0.90/1.10 on delays (sign-off); ratio {ratios['slow']:.3f} "
          f"at slow and {ratios['fast']:.3f} at fast on delays and checks; the same with 0.95/1.05 on delays")
    print()

    # ratio cells against the cells on the SRAM paths
    listed = {}
    for line in ratio_lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] != "cell":
            listed[fields[0]] = {"slow": float(fields[3]), "fast": float(fields[4])}
    counts = {}
    for mode in args.modes:
        for master, count in sessions[(mode, "slow")]["cells"].items():
            counts[master] = counts.get(master, 0) + count
    total = sum(counts.values())
    covered = sum(count for master, count in counts.items() if master in listed)
    if not covered:
        print("FAIL: no cell on the SRAM paths has a ratio")
        sys.exit(1)
    ranked = sorted(counts.items(), key=lambda item: -item[1])[:8]
    print(f"Cells on the worst setup path of each SRAM pin, all modes: {total}, "
          f"{covered / total:.0%} of them of a master in the ratio list")
    print("  " + ", ".join(f"{master} {count}" for master, count in ranked))
    weighted = {corner: sum(listed[master][corner] * count for master, count in counts.items() if master in listed)
                / covered for corner in SIDES}
    print(f"  ratio weighted by these cells: slow {weighted['slow']:.3f}, fast {weighted['fast']:.3f}")
    print()

    short = []
    for mode in args.modes:
        print(f"{mode}: worst SRAM-path slack, ns")
        print(f"  {'check':<22}" + "".join(f" {HEADINGS[variant]:>14}" for variant in VARIANTS))
        for corner, side in SIDES.items():
            session = sessions[(mode, corner)]
            for direction in DIRECTIONS:
                label = f"{side} {corner}, {direction}"
                values = [session["slack"][(variant, side, direction)][0] for variant in VARIANTS]
                print(f"  {label:<22}" + "".join(f" {value:>14.3f}" for value in values))
                for variant in VARIANTS:
                    slack, start, end = session["slack"][(variant, side, direction)]
                    if slack < 0:
                        short.append((mode, corner, variant, side, direction, slack, start, end))
        slow = sessions[(mode, "slow")]["overall"]
        fast = sessions[(mode, "fast")]["overall"]
        print(f"  whole design, locked derates: setup slow {slow[0]:.3f}, hold fast {fast[1]:.3f}")
        for corner, side in SIDES.items():
            slack, start, end = sessions[(mode, corner)]["slack"][("ratio_ocv", side, min(
                DIRECTIONS, key=lambda direction: sessions[(mode, corner)]["slack"][("ratio_ocv", side, direction)][0]))]
            print(f"  worst {side} {corner}, ratio with OCV: {start} -> {end}")
        print()

    for mode, corner, variant, side, direction, slack, start, end in short:
        print(f"short: {mode} {side} {corner} {direction} an SRAM, {variant}, by {-slack * 1000:.0f} ps: {start} -> {end}")
    if not short:
        print("no SRAM path is short under any of the derates")
    print(f"sram corners: {len(args.modes)} modes, 2 corners, {len(VARIANTS)} derates, all figures present")


if __name__ == "__main__":
    main()
