#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_bad_inputs.py : SRAM corner report must reject bad inputs
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
TABLES = os.path.join(ROOT, "checks", "sram_tables.py")
MODE = "mode_a"

RATIO_TABLE = """cell         arcs        load pF     slow     fast
dfxtp_1         2         0.0090    1.899    0.651
point: input slew 0.1225 ns, load as listed; each cell's ratio is the mean over its arcs, rise and fall
"""


def report(work, extra):
    command = ["make", "--no-print-directory", "-C", ROOT, "report-sram-corners",
               f"SRAM_MODES={MODE}", f"SRAM_REPORT={work}"] + extra
    return subprocess.run(command, capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def missing_spef(args, work):
    # The DEF is linked into a directory without the parasitics beside it
    os.makedirs(work)
    os.symlink(os.path.abspath(args.def_file), os.path.join(work, "7_final.def"))
    result = report(work, [f"SRAM_DEF={work}/7_final.def"])
    return result, "cannot read " + os.path.join(work, "7_final.slow.spef")


def ratio_without_ratio(args, work):
    os.makedirs(work)
    ratios = os.path.join(work, "no_ratio.txt")
    with open(ratios, "w") as handle:
        handle.write(RATIO_TABLE)
    result = report(work, [f"SRAM_RATIO_FILE={ratios}", f"SRAM_DEF={os.path.abspath(args.def_file)}"])
    return result, f"{ratios} gives no slow ratio"


def missing_figure(args, work):
    # Complete session logs, less the fast corner's worst hold path out of an SRAM
    os.makedirs(work)
    ratios = os.path.join(work, "cell_ratio.txt")
    with open(ratios, "w") as handle:
        handle.write(RATIO_TABLE + "ratio slow 1.6500 mean of 1 cells, range 1.650 to 1.650\n"
                     "ratio fast 0.6800 mean of 1 cells, range 0.680 to 0.680\n")
    for corner, side in (("slow", "setup"), ("fast", "hold")):
        lines = ["worst slack overall: setup 0.5000 hold 0.2000"]
        for variant in ("locked", "ratio", "ratio_ocv"):
            for direction in ("into", "out"):
                if (corner, variant, direction) != ("fast", "ratio_ocv", "out"):
                    lines.append(f"sram: {MODE} {corner} {variant} {side} {direction} 0.1000 a/Q b/D")
        if corner == "slow":
            lines.append("path cell: dfxtp_1 4")
        lines += ["sram corners: done", "exit status 0"]
        with open(os.path.join(work, f"{MODE}.{corner}.log"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, TABLES, "--dir", work, "--ratios", ratios, "--modes", MODE],
                            capture_output=True, text=True)
    return result, "no ratio_ocv hold slack out an SRAM"


CASES = [("missing slow SPEF", missing_spef), ("ratio file without a ratio", ratio_without_ratio),
         ("session log without a figure", missing_figure)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)

    rejected = 0
    for number, (name, case) in enumerate(CASES):
        result, expected = case(args, os.path.join(work, f"case{number}"))
        output = result.stdout + result.stderr
        if result.returncode != 0 and expected in output:
            rejected += 1
            print(f"rejected: {name} (exit {result.returncode}, '{expected}')")
        else:
            print(f"FAIL: {name} was not rejected as expected (exit {result.returncode})")
            print("\n".join("  " + line for line in output.splitlines()[-10:]))
    print(f"sram bad inputs: {rejected} of {len(CASES)} rejected")
    sys.exit(0 if rejected == len(CASES) else 1)


if __name__ == "__main__":
    main()
