#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arc_compare.py : port arcs of two sets of timing models
# ----------------------------------------------------------------------------
import argparse
import bisect
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_check import CheckError, attribute, children_of, parse_liberty  # noqa: E402

TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
LOAD_UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}

# reach outside the built index, as a share of its range, that is noted
EXTRAPOLATION = 0.10


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def unit_of(name, text, units):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([a-zA-Z]+)", text or "")
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{name} '{text}' does not read")
    return float(match.group(1)) * units[match.group(2).lower()]


def index_scale(variable, time_scale, load_scale):
    if "capacitance" in variable:
        return load_scale
    if "transition" in variable or "time" in variable:
        return time_scale
    return 1.0


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise Unreadable(f"{where}: '{text}' does not read as numbers")


def read_table(table, templates, time_scale, load_scale, where):
    """Index variables, indices scaled to ns and pF, and the values in ns in
    row order."""
    values_attribute = table[2]["values"]
    if len(values_attribute) != 1:
        raise Unreadable(f"{where}: values stand {len(values_attribute)} times")
    values = [value * time_scale for row in values_attribute[0] for value in numbers(row, where)]
    name = table[1][0] if table[1] else "scalar"
    if name == "scalar":
        template = ("lu_table_template", ["scalar"], {}, [])
    elif name in templates:
        template = templates[name]
    else:
        raise Unreadable(f"{where}: no template {name}")
    variables, indices = [], []
    for dimension in (1, 2, 3):
        key = f"index_{dimension}"
        text = attribute(table, key) or attribute(template, key)
        if text is None:
            break
        variable = attribute(template, f"variable_{dimension}") or "-"
        scale = index_scale(variable, time_scale, load_scale)
        points = [round(point * scale, 9) for point in numbers(text, f"{where} {key}")]
        if not points or any(later <= earlier for earlier, later in zip(points, points[1:])):
            raise Unreadable(f"{where}: {key} does not rise")
        variables.append(variable)
        indices.append(points)
    size = 1
    for points in indices:
        size *= len(points)
    if size != len(values):
        raise Unreadable(f"{where}: {len(values)} values on an index of {size} points")
    return variables, indices, values


def timing_key(timing):
    parts = [attribute(timing, "related_pin") or "-", attribute(timing, "timing_type") or "combinational"]
    condition = []
    for name in ("timing_sense", "when", "sdf_cond"):
        value = attribute(timing, name)
        if value is not None:
            condition.append(f"{name}={value}")
    return (*parts, " ".join(condition) or "-")


def label(arc):
    cell, pin, related, kind, condition = arc
    return f"{pin} {related} {kind}" + ("" if condition == "-" else f" {condition}")


def tables_of(group, path, found):
    for child in group[3]:
        name = f"{path}/{child[0]}" if path else child[0]
        if "values" in child[2]:
            found.append((name, child))
        tables_of(child, name, found)


def read_models(path):
    """Arcs by (cell, pin, related pin, timing type, condition), each a dict
    of tables by name."""
    try:
        library = parse_liberty(path)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error).removeprefix(f"{path}: "))
    time_scale = unit_of("time_unit", attribute(library, "time_unit"), TIME_UNITS)
    load_text = library[2].get("capacitive_load_unit")
    load_scale = 1.0
    if load_text:
        load_scale = unit_of("capacitive_load_unit", "".join(load_text[0]), LOAD_UNITS)
    templates = {template[1][0]: template for template in children_of(library, "lu_table_template")}

    cells = children_of(library, "cell")
    if not cells:
        raise Unreadable("no cell")
    pins, arcs = set(), {}
    for cell in cells:
        cell_name = cell[1][0]
        groups = children_of(cell, "pin")
        for bus in children_of(cell, "bus"):
            groups += [bus] + children_of(bus, "pin")
        for group in groups:
            for pin in group[1]:
                pins.add((cell_name, pin))
                seen = {}
                for timing in children_of(group, "timing"):
                    key = timing_key(timing)
                    seen[key] = seen.get(key, 0) + 1
                    if seen[key] > 1:
                        key = (*key[:2], f"{key[2]} #{seen[key]}")
                    where = label((cell_name, pin, *key))
                    tables = []
                    tables_of(timing, "", tables)
                    arcs[(cell_name, pin, *key)] = {
                        name: read_table(table, templates, time_scale, load_scale, f"{where} {name}")
                        for name, table in tables
                    }
    return pins, arcs


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def weights(points, at):
    """Positions and weights of the two index points that a value at `at` is
    drawn from, linear beyond the ends."""
    if len(points) == 1:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    fraction = (at - points[upper - 1]) / (points[upper] - points[upper - 1])
    return [(upper - 1, 1.0 - fraction), (upper, fraction)]


def beyond(points, targets):
    """How far the targets reach outside the points, as a share of their
    range, or None for a single point that some target misses."""
    outside = max(max(points[0] - target, target - points[-1], 0.0) for target in targets)
    span = points[-1] - points[0]
    if not span:
        return None if outside else 0.0
    return outside / span


def compare_tables(base, built):
    """Largest difference built less base at the base's index points, the
    built table read off its own index where the two differ. Returns the
    difference, whether the indices differ, the notes of extrapolation, and
    a failure when the tables don't have the same dimensions."""
    base_variables, base_indices, base_values = base
    built_variables, built_indices, built_values = built
    if len(base_indices) != len(built_indices):
        return None, False, [], f"{len(base_indices)} against {len(built_indices)} dimensions"
    if base_variables != built_variables:
        return None, False, [], f"index variables {', '.join(base_variables)} against {', '.join(built_variables)}"

    differs = base_indices != built_indices
    notes = []
    for dimension, (base_points, built_points) in enumerate(zip(base_indices, built_indices), 1):
        share = beyond(built_points, base_points)
        if share is None:
            notes.append(f"index_{dimension} held at its one point")
        elif share > EXTRAPOLATION:
            notes.append(f"index_{dimension} extrapolated by {share * 100:.0f}%")

    # built value at every base point
    strides = [1] * len(built_indices)
    for dimension in range(len(built_indices) - 2, -1, -1):
        strides[dimension] = strides[dimension + 1] * len(built_indices[dimension + 1])
    worst = None
    for flat, point in enumerate(itertools.product(*base_indices)):
        value = 0.0
        corners = [weights(points, at) for points, at in zip(built_indices, point)]
        for corner in itertools.product(*corners):
            weight = 1.0
            offset = 0
            for (position, share), stride in zip(corner, strides):
                weight *= share
                offset += position * stride
            value += weight * built_values[offset]
        difference = value - base_values[flat]
        if worst is None or abs(difference) > abs(worst):
            worst = difference
    return worst, differs, notes, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the reference models")
    parser.add_argument("--built", required=True, help="folder of the models compared with them")
    parser.add_argument("--limit", type=float, default=0.050, help="largest movement of an arc, ns")
    parser.add_argument("--report", type=float, default=0.010, help="movement listed from, ns")
    args = parser.parse_args()

    failures = []
    unreadable = 0
    names = {}
    for side, folder in (("base", args.base), ("built", args.built)):
        if not os.path.isdir(folder):
            failures.append(f"unreadable: no folder {folder}")
            unreadable += 1
            names[side] = set()
            continue
        names[side] = {name for name in os.listdir(folder) if name.endswith(".lib")}
    for name in sorted(names["base"] ^ names["built"]) if not unreadable else []:
        where = args.base if name in names["base"] else args.built
        failures.append(f"{name}: only in {where}")

    # Arcs of each pair
    files = 0
    compared = 0
    rows = []
    worst = None
    interpolated = 0
    extrapolated = []
    for name in sorted(names["base"] & names["built"]):
        models = {}
        for side, folder in (("base", args.base), ("built", args.built)):
            path = os.path.join(folder, name)
            try:
                models[side] = read_models(path)
            except Unreadable as error:
                failures.append(f"unreadable: {path}: {error}")
                unreadable += 1
        if len(models) != 2:
            continue
        files += 1
        (base_pins, base_arcs), (built_pins, built_arcs) = models["base"], models["built"]
        for cell, pin in sorted(base_pins ^ built_pins):
            failures.append(f"{name}: pin {pin} only in {args.base if (cell, pin) in base_pins else args.built}")
        for arc in sorted(base_arcs.keys() ^ built_arcs.keys()):
            if arc[:2] in base_pins & built_pins:
                failures.append(f"{name}: arc {label(arc)} only in {args.base if arc in base_arcs else args.built}")

        for arc in sorted(base_arcs.keys() & built_arcs.keys()):
            compared += 1
            base_tables, built_tables = base_arcs[arc], built_arcs[arc]
            for table in sorted(base_tables.keys() ^ built_tables.keys()):
                failures.append(f"{name}: {label(arc)} {table} only in "
                                f"{args.base if table in base_tables else args.built}")
            movement = None
            for table in sorted(base_tables.keys() & built_tables.keys()):
                difference, differs, notes, failure = compare_tables(base_tables[table], built_tables[table])
                if failure:
                    failures.append(f"{name}: {label(arc)} {table}: {failure}")
                    continue
                interpolated += differs
                if notes:
                    extrapolated.append(f"{name}: {label(arc)} {table}: {', '.join(notes)}")
                if movement is None or abs(difference) > abs(movement[0]):
                    movement = (difference, table, ["interpolated"] * differs + notes)
            if movement is None:
                continue
            row = (name, *arc[1:], *movement)
            if worst is None or abs(movement[0]) > abs(worst[5]):
                worst = row
            if round(abs(movement[0]), 9) > args.report:
                rows.append(row)

    # Arcs that moved
    over_limit = [row for row in rows if round(abs(row[5]), 9) > args.limit]
    if rows:
        heading = ("file", "pin", "related pin", "timing type", "condition", "table", "ps", "note")
        lines = [heading]
        for row in sorted(rows, key=lambda row: (-round(abs(row[5]), 5), row[:5])):
            notes = [f"over {args.limit * 1000:g} ps"] * (row in over_limit) + row[7]
            lines.append((*row[:5], row[6], f"{row[5] * 1000:+.2f}", ", ".join(notes)))
        widths = [max(len(line[column]) for line in lines) for column in range(7)]
        print(f"arc_compare: arcs moved by more than {args.report * 1000:g} ps")
        for line in lines:
            cells = [f"{cell:<{width}s}" for cell, width in zip(line[:6], widths)]
            print("    " + "  ".join(cells + [f"{line[6]:>{widths[6]}s}", line[7]]).rstrip())
    if interpolated:
        print(f"arc_compare: {interpolated} table{'s' * (interpolated != 1)} with other index points, "
              f"compared at the base's points")
    for line in extrapolated:
        print(f"note: arc_compare: {line}")
    if files and not compared:
        failures.append("no arc compared")
    if not names["base"] and not names["built"] and not unreadable:
        failures.append("no model in either folder")
    for failure in failures:
        print(f"FAIL: arc_compare: {failure}")

    if worst and round(abs(worst[5]), 9):
        at = f"{worst[0]} {worst[1]} {worst[2]} {worst[3]}" + ("" if worst[4] == "-" else f" {worst[4]}")
        summary = f"worst {abs(worst[5]) * 1000:.2f} ps at {at} {worst[6]}"
    elif compared:
        summary = "worst 0.00 ps at every arc"
    else:
        summary = "worst none"
    verdict = "FAIL" if failures or over_limit else "pass"
    print(f"arc_compare: {files} files, {compared} arcs, {summary}, {len(rows)} over {args.report * 1000:g} ps, "
          f"{len(over_limit)} over {args.limit * 1000:g} ps: {verdict}")
    return 1 if failures or over_limit else 0


if __name__ == "__main__":
    sys.exit(main())
