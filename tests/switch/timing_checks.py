# ----------------------------------------------------------------------------
# timing_checks.py : timing check violations of a timed switch run
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# The first register of every two-stage synchronizer samples a signal of
# another clock, so its setup, hold, recovery and removal checks can fail at
# any close edge pair. Both registers of a reset synchronizer leave reset
# together, and the second one holds its reset value at its input then, so
# its recovery and removal checks can fail too. Every other violation, and
# every pulse width violation, is a fault of the layout or of the run.
SYNCHRONIZER_STAGE = re.compile(r"\.stage1(\$\w*)?$")
RESET_STAGE = re.compile(r"_reset\.u_sync\.q(\$\w*)?$")
SAMPLING_CHECKS = {"$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem"}
COLUMNS = ("instance", "check", "short_by")


def fail(text):
    print(f"timing checks: FAIL: {text}")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                fail(f"{path}:{number}: header without the columns {', '.join(missing)}")
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected: {line}")
        row = dict(zip(header, fields))
        try:
            row["short_by"] = float(row["short_by"])
        except ValueError:
            fail(f"{path}:{number}: no number in short_by: {line}")
        rows.append(row)

    if header is None:
        fail(f"{path} has no header row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="tab-separated violations with a header row")
    parser.add_argument("--unit-ps", type=float, default=1.0, help="time unit of the report in ps")
    parser.add_argument("--expect", type=int, help="violations that the run counted")
    arguments = parser.parse_args()

    rows = read_report(arguments.report)
    if arguments.expect is not None and len(rows) != arguments.expect:
        fail(f"{len(rows)} violations in {arguments.report}, the run counted {arguments.expect}")

    groups = defaultdict(list)
    for row in rows:
        groups[(row["instance"], row["check"])].append(row["short_by"] * arguments.unit_ps)

    faults = 0
    print(f"{'violations':>10}  {'worst ps':>9}  {'check':<11}  instance")
    for (instance, check), shortfalls in sorted(groups.items()):
        allowed = ((check in SAMPLING_CHECKS and SYNCHRONIZER_STAGE.search(instance))
                   or (check in RESET_CHECKS and RESET_STAGE.search(instance)))
        faults += 0 if allowed else len(shortfalls)
        marker = "" if allowed else "   <- fault"
        print(f"{len(shortfalls):>10}  {max(shortfalls):>9.1f}  {check:<11}  {instance}{marker}")

    if faults:
        fail(f"{faults} of {len(rows)} violations are not at a synchronizer's input")
    print(f"timing checks: PASS, {len(rows)} violations, all at synchronizer inputs")


if __name__ == "__main__":
    main()
