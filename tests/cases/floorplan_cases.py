# ----------------------------------------------------------------------------
# floorplan_cases.py : shared steps of the floorplan check's failing inputs
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

CHECK_TIMEOUT = 900
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "floorplan_check.py")


def arguments(*extra):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    for name in extra:
        parser.add_argument(name, required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    return args


def run_check(args, def_file, chains, log):
    """Runs the check on a bad input; returns its exit code, its failed items
    and their lines."""
    try:
        result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--netlist", args.netlist,
                                 "--chains", chains, "--views", args.views],
                                capture_output=True, text=True, timeout=CHECK_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL: the floorplan check gave no result on {def_file} in {CHECK_TIMEOUT} s")
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    failed = {}
    for line in result.stdout.splitlines():
        match = re.match(r"FAIL (\S+?):", line)
        if match:
            failed[match.group(1)] = line
    closing = [line for line in result.stdout.splitlines() if line.startswith("floorplan check:")]
    if not closing:
        failed["(no closing line)"] = f"the check printed no closing line, exit {result.returncode}, log {log}"
    return result.returncode, failed


def expect_failure(label, code, failed, item, words):
    """Passes only when the check exits 1 and the named item alone fails,
    with every one of the words in its line."""
    for line in failed.values():
        print(line[:300])
    line = failed.get(item, "")
    missing = [word for word in words if word not in line]
    others = sorted(set(failed) - {item})
    if code == 1 and line and not missing and not others:
        print(f"pass: {label}: the floorplan check fails {item} and nothing else")
        return True
    reasons = []
    if code != 1:
        reasons.append(f"exit {code}")
    if not line:
        reasons.append(f"{item} did not fail")
    elif missing:
        reasons.append(f"the {item} line lacks {missing}")
    if others:
        reasons.append(f"other items failed: {others}")
    print(f"FAIL: {label}: {'; '.join(reasons)}")
    return False


def expect_pass(label, code, failed):
    for line in failed.values():
        print(line[:300])
    if code == 0 and not failed:
        print(f"pass: {label}: the floorplan check passes")
        return True
    print(f"FAIL: {label}: exit {code}, failed {sorted(failed)}")
    return False


def pin_statement(text, name):
    """Span of a pin's statement in a DEF's PINS section."""
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    match = re.compile(r"\n    - " + re.escape(name) + r" \+ NET .*?;", re.S).search(text, start, end)
    if not match:
        raise SystemExit(f"FAIL: no pin {name} in the DEF")
    return match.start() + 1, match.end()
