#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_delta.py : clock figures of two layouts side by side
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from decimal import Decimal

NUMBER = r"([0-9]+\.[0-9]+)"

# ----------------------------------------------------------------------------
# Figures of one clock check session
# ----------------------------------------------------------------------------

# name, pattern after "MODE CORNER: ", group of the figure
SESSION_FIGURES = [
    ("root high phase", rf"steady phases at \S+: high {NUMBER} ns, low {NUMBER} ns", 1),
    ("root low phase",  rf"steady phases at \S+: high {NUMBER} ns, low {NUMBER} ns", 2),
    ("root phase",      rf"shortest phase at the root's output {NUMBER} ns", 1),
    ("sink phase",      rf"shortest phase at a sink {NUMBER} ns", 1),
    ("gate phase",      rf"clock gates behind the root: \d+ CLK pins, shortest phase {NUMBER} ns", 1),
    ("earliest",        rf"arrival min {NUMBER} mean {NUMBER} max {NUMBER} ns", 1),
    ("mean arrival",    rf"arrival min {NUMBER} mean {NUMBER} max {NUMBER} ns", 2),
    ("latest",          rf"arrival min {NUMBER} mean {NUMBER} max {NUMBER} ns", 3),
    ("insertion",       rf"arrival min .*, insertion {NUMBER} ", 1),
    ("skew",            rf"arrival min .*, skew {NUMBER} ", 1),
]
PULSE = rf"^SWITCH PASS: .*, shortest pulse {NUMBER} ns"


class Missing(Exception):
    pass


def read_log(path, inputs):
    if not os.path.isfile(path):
        raise Missing(f"no log {path}")
    for other in inputs:
        if not os.path.exists(other):
            raise Missing(f"no input {other}")
        if os.path.getmtime(path) < os.path.getmtime(other):
            raise Missing(f"{path} is older than {other}")
    with open(path, errors="replace") as log:
        return log.read()


def one_figure(text, pattern, group, path):
    found = [match.group(group) for match in re.finditer(pattern, text, re.M)]
    if len(found) != 1:
        raise Missing(f"{len(found)} figures in {path} where one was expected ({pattern})")
    return Decimal(found[0])


def figures(side, args):
    """{(place, name): figure or the reason it is missing} of one layout"""
    logs, runs, inputs, netlists = side
    found = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(logs, f"clock_latency.{mode}.{corner}.log")
            text, unread = None, None
            try:
                text = read_log(path, inputs)
            except Missing as problem:
                unread = str(problem)
            for name, pattern, group in SESSION_FIGURES:
                key = (f"{mode} {corner}", name)
                if unread:
                    found[key] = unread
                    continue
                try:
                    found[key] = one_figure(text, f"^{mode} {corner}: {pattern}", group, path)
                except Missing as problem:
                    found[key] = str(problem)
    for corner in args.switch_corners:
        path = os.path.join(runs, f"switch-{corner}", "run.log")
        key = (f"switch {corner}", "pulse")
        try:
            found[key] = one_figure(read_log(path, netlists), PULSE, 1, path)
        except Missing as problem:
            found[key] = str(problem)
    return found


def step(figure):
    return Decimal(1).scaleb(figure.as_tuple().exponent)


def in_ps(value, signed=True):
    text = f"{(value * 1000).normalize():f}"
    return "+" + text if signed and value > 0 else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-logs", required=True)
    parser.add_argument("--eco-logs", required=True)
    parser.add_argument("--base-runs", required=True, help="folder of the base's switch-CORNER runs")
    parser.add_argument("--eco-runs", required=True)
    parser.add_argument("--base-inputs", nargs="*", default=[], help="inputs that the base's logs must be newer than")
    parser.add_argument("--eco-inputs", nargs="*", default=[])
    parser.add_argument("--base-netlists", nargs="*", default=[], help="inputs that the base's switch runs must be newer than")
    parser.add_argument("--eco-netlists", nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--switch-corners", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=Decimal, default=Decimal(1))
    parser.add_argument("--name", default="eco-clock-delta")
    args = parser.parse_args()
    name = args.name

    base = figures((args.base_logs, args.base_runs, args.base_inputs, args.base_netlists), args)
    eco = figures((args.eco_logs, args.eco_runs, args.eco_inputs, args.eco_netlists), args)

    # Pairs
    limit = args.limit_ps / 1000
    missing = []
    moved = []
    over = []
    for key in base:
        place, figure = key
        old, new = base[key], eco[key]
        for side, value in (("base", old), ("ECO", new)):
            if isinstance(value, str):
                missing.append(f"{place} {figure}: {side}: {value}")
        if isinstance(old, str) or isinstance(new, str):
            continue
        delta = new - old
        resolution = max(step(old), step(new))
        print(f"{name}: {place} {figure}: base {old} ns, ECO {new} ns, {in_ps(delta)} ps "
              f"at {in_ps(resolution, False)} ps resolution")
        if delta:
            moved.append(f"{place} {figure} {in_ps(delta)} ps")
        if abs(delta) > limit:
            over.append(f"{place} {figure} {in_ps(delta)} ps")

    # Findings
    for text in moved:
        print(f"{name}: moved: {text}")
    for text in over:
        print(f"FAIL: {name}: {text}, over {args.limit_ps} ps")
    for text in missing:
        print(f"FAIL: {name}: missing {text}")
    count = len(base)
    if over or missing:
        print(f"{name}: FAIL, {len(over)} of {count} figures moved by more than {args.limit_ps} ps, "
              f"{len(missing)} missing, {len(moved)} moved at all")
        return 1
    print(f"{name}: pass, {count} figures within {args.limit_ps} ps of the base, {len(moved)} moved at all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
