#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_async_arcs.py : model check must reject arcs on asynchronous inputs
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import model_check  # noqa: E402

MODE = "mode_a"
CORNER = "slow"
ASYNC_INPUTS = ["clk_sel", "rst_n"]


def run_session(args, environment, log_path):
    with open(log_path, "w") as log:
        session = subprocess.run(["bash", "-c", args.session], env={**os.environ, **environment}, stdout=log,
                                 stderr=subprocess.STDOUT, timeout=1800)
    with open(log_path) as log:
        return session.returncode, log.read()


def write_fragment(args, fragment):
    """The chip fragment of the mode and corner, as make handoff writes it."""
    log_path = os.path.join(args.work, "async_inputs.log")
    with open(log_path, "w") as log:
        result = subprocess.run([sys.executable, "flow/async_inputs.py", "--netlist", args.netlist,
                                 "--spef-stem", args.spef_stem, "--views", args.views, "--modes", MODE,
                                 "--corners", CORNER, "--work", os.path.join(args.work, "async_inputs"),
                                 "--output", fragment, "--jobs", "1"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not os.path.exists(fragment):
        print(f"FAIL: the fragment was not written, log {log_path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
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

    # the model as release 1.0 wrote it, with its fragment
    model = os.path.join(args.work, f"pamba_fbc_{MODE}_{CORNER}.lib")
    fragment = os.path.join(args.work, model_check.FRAGMENT_NAME)
    for stale in (model, fragment):
        if os.path.exists(stale):
            os.remove(stale)
    common = {"HANDOFF_DIR": args.work, "HANDOFF_CORNER": CORNER, "HANDOFF_MODES": MODE, "HANDOFF_CORNERS": CORNER}
    status, log = run_session(args, {**common, "HANDOFF_KIND": "model", "HANDOFF_MODE": MODE,
                                     "HANDOFF_SDC": os.path.join(constraints, f"{MODE}.sdc"),
                                     "HANDOFF_ASYNC_ARCS": "keep"}, os.path.join(args.work, "model.log"))
    kept = re.search(rf"^flow: model {MODE} {CORNER}: arcs of .* keep$", log, re.M)
    if status or not os.path.exists(model) or not kept:
        print(f"FAIL: the bad model was not written, log {os.path.join(args.work, 'model.log')}")
        return 1
    if not write_fragment(args, fragment):
        return 1

    arcs = model_check.read_model(model)["arcs"]
    bare = [port for port in ASYNC_INPUTS if not arcs.get(port)]
    if bare:
        print(f"FAIL: the bad model has no arcs on {' '.join(bare)}, so it is no bad input")
        return 1
    print(f"bad input: {model}, arcs kept on " +
          ", ".join(f"{port} ({len(arcs[port])})" for port in ASYNC_INPUTS))

    check = subprocess.run([sys.executable, "checks/model_check.py", "--models", args.work,
                            "--netlist", args.netlist, "--spef-stem", args.spef_stem, "--views", args.views,
                            "--work", os.path.join(args.work, "check"), "--modes", MODE, "--corners", CORNER,
                            "--jobs", "1"], capture_output=True, text=True, timeout=3600)
    print(check.stdout, end="")
    print(check.stderr, end="")

    # It must fail on each pin's arcs, after comparing the model and the fragment.
    compared = re.search(rf"^{MODE} {CORNER}: \d+ arcs compared.*: (\d+ arcs over the tolerance, )?FAIL$",
                         check.stdout, re.M)
    if check.returncode == 0:
        print("FAIL: the model check passed a model with arcs on the asynchronous inputs")
        return 1
    if not compared:
        print("FAIL: the model check failed without comparing the model")
        return 1
    missing = [port for port in ASYNC_INPUTS
               if not re.search(rf"^    {port}: the model has \d+ timing arcs \(.*\), expected none under the path "
                                rf"delay exception$", check.stdout, re.M)]
    if missing:
        print(f"FAIL: no failure on the arcs of {' '.join(missing)}")
        return 1
    failures = re.findall(r"^    (?!ports without arcs).*$", check.stdout, re.M)
    others = [line for line in failures if not any(re.match(rf"\s+(input )?{port}\b", line) for port in ASYNC_INPUTS)]
    print(f"test-model-check-async: pass, the check rejected the arcs of {' and '.join(ASYNC_INPUTS)} "
          f"({len(failures) - len(others)} failures on them, {len(others)} others)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
