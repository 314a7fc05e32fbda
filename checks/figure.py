#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figure.py : one measured figure against its rule and row
# ----------------------------------------------------------------------------
"""Rows of the project's own in signoff/pending:

    KEY  FIGURE  REASON

The key has no colon, and the figure is in the rule's unit. Every such row
must read, a key stands in one row only, and a row of a key with a bar
(figure_bars.tsv beside this script) holds a figure no lower than the bar.
"""
import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

# Run 013 figures, held as floors under the rows of their keys. A switch
# run's pulse is judged at 0.1 ps although the simulator runs on the 100 fs
# step of the bench's timescale, because the SDF holds each delay to 0.1 ps.
# A figure printed more coarsely is judged at its own print. A key of a
# family with bars (its name less the corner) must have a bar of its own.
BARS_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "figure_bars.tsv")
NUMBER = r"\d+(\.\d+)?"


def read_bars(path):
    if not os.path.exists(path):
        raise Unreadable(f"no bars file {path}")
    bars = {}
    with open(path) as bars_in:
        for number, line in enumerate(bars_in, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path} line {number}"
            words = text.split(None, 4)
            if len(words) < 5:
                raise Unreadable(f"{where}: a bar needs a name, bar, unit, resolution and reason")
            key, bar, unit, step, _ = words
            if ":" in key or not re.fullmatch(NUMBER, bar) or not re.fullmatch(f"{NUMBER}|-", step):
                raise Unreadable(f"{where}: bar of {key} does not read ({bar} {unit} {step})")
            if key in bars:
                raise Unreadable(f"{where}: {key} stands twice")
            bars[key] = (Decimal(bar), unit, Decimal(0) if step == "-" else Decimal(step))
    if not bars:
        raise Unreadable(f"no bar in {path}")
    return bars


def bar_of(key, bars, path):
    """The key's bar, unit and resolution, or None for a key of no family
    with bars."""
    if key in bars:
        return bars[key]
    if "-" in key and any(name.rsplit("-", 1)[0] == key.rsplit("-", 1)[0] for name in bars):
        raise Unreadable(f"no bar for {key} in {path}")
    return None


def printed_step(figure):
    return Decimal(1).scaleb(min(figure.as_tuple().exponent, 0))


def in_ps(value):
    return f"{(value * 1000).normalize():f} ps"


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def read_rows(path, bars, bars_path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for number, line in enumerate(pending, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split(None, 2)
            if ":" in words[0]:
                continue
            where = f"{path} line {number}"
            if len(words) < 3:
                raise Unreadable(f"{where}: row {words[0]} needs a figure and a reason")
            key, figure, reason = words
            if not re.fullmatch(r"\d+(\.\d+)?", figure):
                raise Unreadable(f"{where}: row {key} has no readable figure ({figure})")
            if key in rows:
                raise Unreadable(f"{where}: row {key} stands twice")
            bar = bar_of(key, bars, bars_path)
            if bar and Decimal(figure) < bar[0]:
                raise Unreadable(f"{where}: row {key} holds {figure}, under its bar {bar[0]}")
            rows[key] = (Decimal(figure), reason)
    return rows


# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

def read_figure(log, pattern, newer):
    if not os.path.exists(log):
        raise Unreadable(f"no log {log}")
    for path in newer or []:
        if not os.path.exists(path):
            raise Unreadable(f"no input {path}")
        if os.path.getmtime(log) < os.path.getmtime(path):
            raise Unreadable(f"{log} is older than {path}")
    with open(log, errors="replace") as log_in:
        found = re.findall(pattern, log_in.read(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{len(found)} figures in {log} where one was expected ({pattern})")
    try:
        return Decimal(found[0])
    except InvalidOperation:
        raise Unreadable(f"unreadable figure {found[0]} in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", nargs="?")
    parser.add_argument("--log")
    parser.add_argument("--pattern", help="regular expression with the figure as its one group")
    bounds = parser.add_mutually_exclusive_group()
    bounds.add_argument("--at-least", type=Decimal, dest="least", metavar="BOUND")
    bounds.add_argument("--at-most", type=Decimal, dest="most", metavar="BOUND")
    parser.add_argument("--unit", default="ns")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--newer", nargs="+", help="inputs that the log must be newer than")
    parser.add_argument("--bar", action="store_true", help="print the key's bar alone")
    parser.add_argument("--bars", default=BARS_FILE, help="bars of the keys")
    args = parser.parse_args()
    key = args.key

    try:
        bars = read_bars(args.bars)
    except Unreadable as problem:
        print(f"{key or 'rows'}: {problem}: FAIL")
        return 1

    if args.bar:
        if key not in bars:
            print(f"{key}: no bar: FAIL")
            return 1
        print(bars[key][0])
        return 0

    # rows alone
    if key is None:
        try:
            rows = read_rows(args.pending, bars, args.bars)
        except Unreadable as problem:
            print(f"rows: {problem}: FAIL")
            return 1
        # A row holds no unit, so its figure is printed bare
        for row_key, (figure, _) in sorted(rows.items()):
            bar = f", bar {bars[row_key][0]}" if row_key in bars else ""
            print(f"rows: {row_key} {figure}{bar}")
        print(f"rows: {len(rows)} rows of the project's own in {args.pending}: pass")
        return 0

    if ":" in key or None in (args.log, args.pattern) or (args.least, args.most) == (None, None):
        parser.error("a key without a colon, --log, --pattern and --at-least or --at-most are needed")
    try:
        rows = read_rows(args.pending, bars, args.bars)
        figure = read_figure(args.log, args.pattern, args.newer)
        bar = bar_of(key, bars, args.bars)
        if bar and bar[1] != args.unit:
            raise Unreadable(f"bar in {bar[1]} in {args.bars}, figure in {args.unit}")
    except Unreadable as problem:
        print(f"{key}: {problem}: FAIL")
        return 1

    # Side of the rule
    at_least = args.least is not None
    bound = args.least if at_least else args.most
    side = "at least" if at_least else "at most"
    margin = figure - bound if at_least else bound - figure

    # A margin under the figure's resolution shows nothing either way
    text = f"{key}: {figure} {args.unit}, rule {side} {bound} {args.unit}"
    step = Decimal(0)
    if bar:
        step = max(bar[2], printed_step(figure))
        text = (f"{key}: {figure} {args.unit} at {in_ps(step)} resolution, rule {side} {bound} {args.unit}, "
                f"bar {bar[0]} {args.unit}")
    meets = margin >= step

    row = rows.get(key)
    if meets:
        if row:
            print(f"{text}: meets the rule, remove the row ({row[0]} {args.unit}) from {args.pending}: pass")
        else:
            print(f"{text}: meets the rule: pass")
        return 0
    if margin >= 0:
        short = f"not shown to meet it, since {margin} {args.unit} over it is within the resolution"
    else:
        short = f"misses it by {-margin} {args.unit}"
    if not row:
        print(f"{text}: {short}, no row in {args.pending}: FAIL")
        return 1
    if (figure < row[0]) if at_least else (figure > row[0]):
        print(f"{text}: {short}, worse than the row's {row[0]} {args.unit}: FAIL")
        return 1
    print(f"{text}: {short}, no worse than the row's {row[0]} {args.unit}: open")
    print(f"{key}: row: {row[1]}")

    # Open mark for the closing line of a run of steps
    marks = os.environ.get("FIGURE_OPEN_MARKS")
    if marks:
        with open(marks, "a") as marks_out:
            marks_out.write(f"{key}\t{os.path.realpath(args.pending)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
