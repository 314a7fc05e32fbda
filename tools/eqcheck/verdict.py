#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# verdict.py : pass or fail of one eqcheck report
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys

# Assumptions that a pass of this block may rest on. Anything else, golden_x: dont_care among
# them, fails the check, because the pass line would then claim less than the job intends.
ALLOWED = [
    (r"inputs held at constants: scan_en=0",                        "scan_en held low"),
    (r"the golden powers up in whatever state serves",              "mode replace"),
    (r"control_rule: off \(.*\)",                                   "three clocks"),
    (r"boxes, compared at their pins alone: \d+",                   "SRAM macros"),
    (r"instances dropped: 0 in the golden, \d+ in the candidate",   "fill and tap cells"),
    (r"cells of the candidate that only load a net let off: \d+",   "antenna diodes"),
]


def fail(message):
    print(f"FAIL equivalence: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--expect", choices=["equivalent", "different", "no-pass"], required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
        verdict = report["verdict"]
        code = report["exit_code"]
        assumes = report["assumes"]
        comparison = report["comparison"]
        designs = report["designs"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"no readable report {args.report} (exit {args.status}): {error!r}")

    if code != args.status:
        return fail(f"the report says exit {code}, the run ended with {args.status}")

    # Bad input whose change the search may not reach: any end but a pass,
    # a refusal or a run that could not start
    if args.expect == "no-pass":
        if args.status not in (1, 2) or verdict not in ("NOT-EQUIVALENT", "INCONCLUSIVE"):
            return fail(f"the changed netlist ended {verdict} (exit {args.status}) after {wall:.0f} s")
        print(f"PASS equivalence: the changed netlist did not pass, {verdict} (exit {args.status}) "
              f"after {wall:.0f} s, {report.get('why', '')}")
        return 0

    # Bad input: the proof has to find the change, not just give up
    if args.expect == "different":
        differences = comparison.get("differences") or []
        if args.status != 1 or verdict != "NOT-EQUIVALENT" or not differences:
            return fail(f"the changed netlist was not refuted: {verdict} (exit {args.status}) "
                        f"after {wall:.0f} s, {report.get('why', '')}")
        first = differences[0]
        print(f"PASS equivalence: the changed netlist is {verdict} (exit {args.status}) after {wall:.0f} s, "
              f"first difference at {first.get('candidate')} in frame {first.get('frames')}")
        return 0

    if args.status != 0 or verdict != "EQUIVALENT" or report.get("end") != "pass":
        reasons = [report.get("why", "")]
        for reason in report.get("reasons", []):
            reasons.append(f"{reason.get('code')}, {reason.get('detail')}" if isinstance(reason, dict) else str(reason))
        return fail(f"{verdict} (exit {args.status}) after {wall:.0f} s: " + " / ".join(filter(None, reasons)))

    compared = comparison.get("compare_points_compared", 0)
    if compared == 0 or compared != comparison.get("compare_points_comparable"):
        return fail(f"{compared} of {comparison.get('compare_points_comparable')} compare points compared")
    for design in designs:
        points = design["compare_points"]
        loose = {key: points[key] for key in ("open", "broken", "one_sided") if points.get(key)}
        if loose:
            return fail(f"{design['role']} has compare points left {loose}")

    unexpected = [line for line in assumes if not any(re.fullmatch(pattern, line) for pattern, _ in ALLOWED)]
    if unexpected:
        return fail("the pass rests on " + "; ".join(unexpected))

    print(f"PASS equivalence: {verdict} (exit 0) after {wall:.0f} s, {compared} compare points, "
          f"no x of the RTL taken as don't-care")
    for line in assumes:
        reason = next(reason for pattern, reason in ALLOWED if re.fullmatch(pattern, line))
        print(f"    {reason:<20} {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, TypeError, AttributeError) as error:
        sys.exit(fail(f"a section of the report is missing or malformed: {error!r}"))
