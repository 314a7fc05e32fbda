#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_ratio.py : cell delay ratios between Liberty corners
# ----------------------------------------------------------------------------

import argparse
import os
import re
import statistics
import subprocess
import sys

# Cells like those on the SRAM paths: flops by their clock-to-Q arc, the
# rest by every input arc
CELLS = [
    "dfxtp_1", "sdfxtp_1", "sedfxtp_1", "sdfrtp_1",
    "buf_1", "buf_2", "buf_4", "buf_6", "clkbuf_1", "clkbuf_4",
    "inv_1", "inv_2", "inv_4", "inv_6", "inv_8",
    "nand2_1", "nor2_1", "mux2_1", "xnor2_1",
]
PREFIX = "sky130_fd_sc_hd__"

# Table point: the fourth of seven input slews and the fourth of seven loads
# of the typical table, near the middle of the range the paths use
SLEW_INDEX = 3
LOAD_INDEX = 3


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def cell_text(text, cell):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    return None


def groups(text, kind):
    """Bodies of the groups of one kind at the top level of text, with their argument."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind)
    while position < len(text):
        match = pattern.search(text, position)
        if not match:
            break
        depth = sum(1 if char == "{" else -1 for char in text[:match.start()] if char in "{}")
        end = match.end()
        level = 1
        while level:
            if text[end] == "{":
                level += 1
            elif text[end] == "}":
                level -= 1
            end += 1
        if depth == 0:
            found.append((match.group(1), text[match.end():end - 1]))
        position = end
    return found


def attribute(text, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, text)
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(r'\b%s\s*\(\s*"([^)]*)"\s*\)' % name, text, re.S)
    if not match:
        return None
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group(1))]


def table(body):
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and match):
        return None
    values = [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group(1))]
    if len(values) != len(index_1) * len(index_2):
        return None
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def lookup(data, slew, load):
    index_1, index_2, rows = data

    def bracket(axis, value):
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    row = bracket(index_1, slew)
    column = bracket(index_2, load)
    x0, x1 = index_1[row], index_1[row + 1]
    y0, y1 = index_2[column], index_2[column + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    low = rows[row][column] * (1 - ty) + rows[row][column + 1] * ty
    high = rows[row + 1][column] * (1 - ty) + rows[row + 1][column + 1] * ty
    return low * (1 - tx) + high * tx


def delay_arcs(text, cell):
    """{(output, related pin, rise/fall): table} of the cell's delay arcs."""
    body = cell_text(text, PREFIX + cell)
    if body is None:
        fail(f"no cell {PREFIX}{cell}")
    arcs = {}
    for output, pin_body in groups(body, "pin"):
        if attribute(pin_body, "direction") != "output":
            continue
        for _, timing_body in groups(pin_body, "timing"):
            kind = attribute(timing_body, "timing_type") or "combinational"
            if kind not in ("combinational", "rising_edge"):
                continue
            related = attribute(timing_body, "related_pin")
            for edge in ("cell_rise", "cell_fall"):
                for _, table_body in groups(timing_body, edge):
                    data = table(table_body)
                    if data is None:
                        fail(f"{cell} {related}->{output} {edge}: unreadable table")
                    arcs[(output, related, edge)] = data
    if not arcs:
        fail(f"{PREFIX}{cell}: no delay arcs")
    return arcs


# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="flow/settings.tcl, for the Liberty paths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # typical from the view corners, the rest from the layout corners
    script = (f"source {{{os.path.abspath(args.settings)}}}\n"
              "puts [file join $cell_lib_dir [dict get $view_corners typical]]\n"
              "dict for {name lib} $corners { puts \"$name [file join $cell_lib_dir $lib]\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {args.settings}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    libraries = {"typical": lines[0]}
    for line in lines[1:]:
        name, _, path = line.partition(" ")
        libraries[name] = path
    if len(libraries) < 2:
        fail(f"{args.settings} names no corner")

    texts = {}
    for name, path in libraries.items():
        try:
            with open(path) as handle:
                texts[name] = handle.read()
        except OSError as error:
            fail(f"{name}: {error}")

    corners = [name for name in libraries if name != "typical"]
    rows = []
    slews = set()
    for cell in CELLS:
        typical = delay_arcs(texts["typical"], cell)
        others = {name: delay_arcs(texts[name], cell) for name in corners}
        ratios = {name: [] for name in corners}
        points = set()
        for key, data in typical.items():
            slew = data[0][SLEW_INDEX]
            load = data[1][LOAD_INDEX]
            points.add((round(slew, 4), round(load, 4)))
            base = lookup(data, slew, load)
            for name in corners:
                if key not in others[name]:
                    fail(f"{cell} {key[1]}->{key[0]} {key[2]}: missing at {name}")
                ratios[name].append(lookup(others[name][key], slew, load) / base)
        loads = sorted({load for _, load in points})
        slews.update(slew for slew, _ in points)
        rows.append((cell, len(typical), loads, {name: statistics.mean(ratios[name]) for name in corners}))

    lines = []
    lines.append(f"{'cell':<12} {'arcs':>4} {'load pF':>14}" + "".join(f" {name:>8}" for name in corners))
    for cell, count, loads, ratio in rows:
        load_text = "/".join(f"{load:.4f}" for load in loads)
        lines.append(f"{cell:<12} {count:>4} {load_text:>14}" + "".join(f" {ratio[name]:>8.3f}" for name in corners))
    lines.append(f"point: input slew {'/'.join(f'{slew:.4f}' for slew in sorted(slews))} ns, load as listed; "
                 "each cell's ratio is the mean over its arcs, rise and fall")
    summary = {}
    for name in corners:
        values = [ratio[name] for _, _, _, ratio in rows]
        summary[name] = statistics.mean(values)
        lines.append(f"ratio {name} {summary[name]:.4f} mean of {len(values)} cells, "
                     f"range {min(values):.3f} to {max(values):.3f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
