#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arc_compare_bad_model.py : model set with one arc table changed
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys
from decimal import Decimal

TIME_UNITS = {"fs": Decimal("0.000001"), "ps": Decimal("0.001"), "ns": Decimal(1), "us": Decimal(1000)}


def block_end(text, start):
    """Offset just past the brace that closes the block opened at start."""
    depth = 0
    quoted = False
    for offset in range(start, len(text)):
        character = text[offset]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return offset + 1
    sys.exit(f"no end to the block at offset {start}")


def blocks(text, start, end, pattern):
    for match in re.finditer(pattern, text[start:end]):
        opening = text.index("{", start + match.start())
        yield start + match.start(), block_end(text, opening)


# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

def move_value(text, path, table, ps):
    """First value of the table moved by ps, in the library's time unit."""
    unit = re.search(r'^\s*time_unit\s*:\s*"?(\d+)\s*(fs|ps|ns|us)"?\s*;', text, re.M)
    if not unit:
        sys.exit(f"{path}: no time_unit")
    delta = ps * Decimal("0.001") / (Decimal(unit.group(1)) * TIME_UNITS[unit.group(2)])
    value = re.compile(r'values\s*\(\s*"\s*([-0-9.eE+]+)').search(text, *table)
    if not value:
        sys.exit(f"{path}: no values in the table")
    moved = Decimal(value.group(1)) + delta
    text = text[:value.start(1)] + f"{moved:f}" + text[value.end(1):]
    return text, f"{value.group(1)} -> {moved:f} ({ps:+} ps)"


def scale_index(text, path, table, dimension, factor):
    """One index of the table scaled, values left alone. An index that the
    table takes from its template is written into the table itself, so other
    tables of the template keep theirs."""
    start, end = table
    key = f"index_{dimension}"
    pattern = re.compile(rf'\b{key}\s*\(\s*"([^"]*)"\s*\)\s*;')
    own = pattern.search(text, start, end)
    if own:
        points = own.group(1)
    else:
        template = re.match(r"\s*\w+\s*\(\s*(\w+)\s*\)", text[start:end])
        if not template:
            sys.exit(f"{path}: no template on the table")
        body = list(blocks(text, 0, len(text), rf"\blu_table_template\s*\(\s*{template.group(1)}\s*\)\s*\{{"))
        inherited = pattern.search(text, *body[0]) if len(body) == 1 else None
        if not inherited:
            sys.exit(f"{path}: no {key} in template {template.group(1)}")
        points = inherited.group(1)
    scaled = ",".join(f"{(Decimal(point) * factor).normalize():f}" for point in points.split(","))
    line = f'{key}("{scaled}");'
    if own:
        text = text[:own.start()] + line + text[own.end():]
    else:
        opening = text.index("{", start) + 1
        text = text[:opening] + f"\n {line}" + text[opening:]
    return text, f"{key} scaled by {factor} ({points} -> {scaled})"

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the models to copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", default="pamba_fbc_mode_a_slow.lib")
    parser.add_argument("--pin", default="s_axis_tvalid")
    parser.add_argument("--related", default="sys_clk")
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--table", default="rise_constraint")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--ps", type=Decimal, help="change of the table's first value")
    change.add_argument("--index-scale", type=Decimal, help="factor on every point of one index of the table")
    parser.add_argument("--dimension", type=int, default=1, help="index that --index-scale acts on")
    args = parser.parse_args()

    # copies of every model
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in sorted(os.listdir(args.base)):
        if name.endswith(".lib"):
            shutil.copy(os.path.join(args.base, name), args.out)
    path = os.path.join(args.out, args.model)
    with open(path) as model:
        text = model.read()

    # the arc's table
    pins = list(blocks(text, 0, len(text), rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{'))
    if len(pins) != 1:
        sys.exit(f"{path}: {len(pins)} pins {args.pin}")
    found = None
    for start, end in blocks(text, *pins[0], r"\btiming\s*\(\s*\)\s*\{"):
        group = text[start:end]
        if (re.search(rf'related_pin\s*:\s*"?{re.escape(args.related)}"?\s*;', group)
                and re.search(rf"timing_type\s*:\s*{re.escape(args.type)}\s*;", group)
                and "sdf_cond" not in group and "when" not in group):
            found = (start, end)
            break
    if not found:
        sys.exit(f"{path}: no {args.type} arc of {args.pin} from {args.related}")
    tables = list(blocks(text, *found, rf"\b{re.escape(args.table)}\s*\([^)]*\)\s*\{{"))
    if len(tables) != 1:
        sys.exit(f"{path}: {len(tables)} {args.table} tables in the arc")
    arc = f"{args.pin} {args.related} {args.type} {args.table}"

    if args.index_scale is not None:
        text, note = scale_index(text, path, tables[0], args.dimension, args.index_scale)
    else:
        text, note = move_value(text, path, tables[0], args.ps)
    with open(path, "w") as model:
        model.write(text)
    print(f"{path}: {arc} {note}")


if __name__ == "__main__":
    main()
