#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_bad_corner.py : model check must list a model with wrong parasitics
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys

MODE = "mode_a"
CORNER = "slow"
WRONG_CORNER = "fast"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True, help="output of the check, for the excess step")
    parser.add_argument("--session", required=True, help="shell command that runs flow/handoff.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-stem", required=True)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()

    constraints = os.path.join(args.work, "model_constraints")
    os.makedirs(constraints, exist_ok=True)
    for source in glob.glob("constraints/*.sdc"):
        with open(source) as sdc:
            text = re.sub(r"(?m)^[ \t]*set_driving_cell.*\n", "", sdc.read())
        with open(os.path.join(constraints, os.path.basename(source)), "w") as copy:
            copy.write(text)

    # the slow model, timed with the fast corner's parasitics
    model = os.path.join(args.work, f"pamba_fbc_{MODE}_{CORNER}.lib")
    if os.path.exists(model):
        os.remove(model)
    wrong_spef = f"{args.spef_stem}.{WRONG_CORNER}.spef"
    environment = {**os.environ, "HANDOFF_DIR": args.work, "HANDOFF_KIND": "model", "HANDOFF_CORNER": CORNER,
                   "HANDOFF_MODE": MODE, "HANDOFF_SDC": os.path.join(constraints, f"{MODE}.sdc"),
                   "HANDOFF_SPEF": wrong_spef}
    log_path = os.path.join(args.work, "session.log")
    with open(log_path, "w") as log:
        session = subprocess.run(["bash", "-c", args.session], env=environment, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=1800)
    with open(log_path) as log:
        written = re.search(rf"^flow: model {MODE} {CORNER}: \S+ from (\S+)$", log.read(), re.M)
    if session.returncode or not os.path.exists(model) or not written:
        print(f"FAIL: the bad model was not written, log {log_path}")
        return 1
    if written.group(1) != os.path.basename(wrong_spef):
        print(f"FAIL: the bad model was timed with {written.group(1)}, not {os.path.basename(wrong_spef)}")
        return 1
    print(f"bad input: {model}, {CORNER} Liberty with {written.group(1)}")

    # the fragment of the same mode and corner, with the right parasitics
    fragment = os.path.join(args.work, "pamba_fbc.async_inputs.sdc")
    if os.path.exists(fragment):
        os.remove(fragment)
    fragment_log = os.path.join(args.work, "async_inputs.log")
    with open(fragment_log, "w") as log:
        result = subprocess.run([sys.executable, "flow/async_inputs.py", "--netlist", args.netlist,
                                 "--spef-stem", args.spef_stem, "--views", args.views, "--modes", MODE,
                                 "--corners", CORNER, "--work", os.path.join(args.work, "async_inputs"),
                                 "--output", fragment, "--jobs", "1"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not os.path.exists(fragment):
        print(f"FAIL: the fragment was not written, log {fragment_log}")
        return 1

    check = subprocess.run([sys.executable, "checks/model_check.py", "--models", args.work,
                            "--netlist", args.netlist, "--spef-stem", args.spef_stem, "--views", args.views,
                            "--work", os.path.join(args.work, "check"), "--modes", MODE, "--corners", CORNER,
                            "--jobs", "1"], capture_output=True, text=True, timeout=3600)
    with open(args.log, "w") as log:
        log.write(check.stdout)
    print(check.stdout, end="")
    print(check.stderr, end="")

    # It must list arcs over the tolerance after comparing the model, and
    # write the figure that the excess step judges.
    compared = re.search(rf"^{MODE} {CORNER}: \d+ arcs compared.*: (\d+) arcs over the tolerance(, FAIL)?$",
                         check.stdout, re.M)
    differences = re.findall(r"^    .* differs by ", check.stdout, re.M)
    figure = re.search(r"^model check: largest excess over the tolerance ([0-9.]+) ps, ", check.stdout, re.M)
    if not compared or not differences:
        print(f"FAIL: the model check listed no arc over the tolerance for a model written with the "
              f"{WRONG_CORNER} parasitics")
        return 1
    if not figure:
        print("FAIL: the model check wrote no excess figure")
        return 1
    print(f"bad model: {compared.group(1)} arcs over the tolerance, largest excess {figure.group(1)} ps"
          + (", and other failures" if compared.group(2) else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
