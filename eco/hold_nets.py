#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_nets.py : scratch DEF with every held net as special wiring
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# sky130hd routing layers: default width and minimum spacing in DEF units
LAYER_WIDTH   = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
LAYER_SPACING = {"li1": 170, "met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def split_entries(section):
    """Entries of a NETS or SPECIALNETS section, each ending with ';'."""
    entries = []
    current = []
    for line in section:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        raise ValueError("unterminated entry: " + "".join(current)[:200])
    return entries


def read_rules(lines):
    """Non-default rules: name -> layer -> (width, spacing)."""
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"]:
            width = int(words[words.index("WIDTH") + 1]) if "WIDTH" in words else None
            spacing = int(words[words.index("SPACING") + 1]) if "SPACING" in words else None
            rules[name][words[2]] = (width, spacing)
    return rules


def special_paths(routing, rule):
    """Regular wiring as special paths that cover the same metal and vias."""
    paths = []
    for path in re.split(r"\+\s*ROUTED|\bNEW\b", routing):
        path = path.strip()
        if not path:
            continue
        words = path.split()
        layer = words[0]
        if layer not in LAYER_WIDTH:
            raise ValueError("unknown layer in path: " + path)
        taper = "TAPER" in words
        width = LAYER_WIDTH[layer]
        if rule and not taper and layer in rule:
            rule_width, rule_spacing = rule[layer]
            width = rule_width or width
            # The rule's extra spacing is held as wider metal
            if rule_spacing:
                width += 2 * max(0, rule_spacing - LAYER_SPACING[layer])
        points = []
        last_x = last_y = None
        for x, y, ext in POINT.findall(path.split("RECT")[0]):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y, int(ext) if ext else width // 2))
            last_x, last_y = x, y
        tail = path[path.rfind(")") + 1:].strip().split()
        if "RECT" in words:
            box = [int(value) for value in re.search(r"RECT\s*\(([^)]*)\)", path).group(1).split()]
            x, y = points[0][:2]
            xl, yl, xh, yh = x + box[0], y + box[1], x + box[2], y + box[3]
            if xh - xl >= yh - yl:
                size = (yh - yl) + (yh - yl) % 2
                middle = yl + size // 2
                paths.append(f"{layer} {size} ( {xl} {middle} ) ( {xh} {middle} )")
            else:
                size = (xh - xl) + (xh - xl) % 2
                middle = xl + size // 2
                paths.append(f"{layer} {size} ( {middle} {yl} ) ( {middle} {yh} )")
            continue
        if len(points) == 1:
            if not tail:
                raise ValueError("a point with neither via nor rectangle: " + path)
            x, y, _ = points[0]
            paths.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
            continue
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            # Special wiring ends flush, so the regular extensions are drawn
            if y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                paths.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            elif x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                paths.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            else:
                raise ValueError("diagonal segment: " + path)
        if tail:
            x, y, _ = points[-1]
            paths.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    routed = {line.strip() for line in open(args.nets) if line.strip()}
    lines = open(args.patched).readlines()
    starts = {}
    for index, line in enumerate(lines):
        for section in ("NONDEFAULTRULES", "SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                starts[section] = index
            if line.startswith("END " + section):
                starts["END " + section] = index
    rules = read_rules(lines[starts["NONDEFAULTRULES"] + 1:starts["END NONDEFAULTRULES"]]) \
        if "NONDEFAULTRULES" in starts else {}

    special = split_entries(lines[starts["SPECIALNETS"] + 1:starts["END SPECIALNETS"]])
    regular = []
    held = 0
    found = set()
    for entry in split_entries(lines[starts["NETS"] + 1:starts["END NETS"]]):
        name = entry.split()[1]
        if name in routed:
            found.add(name)
            regular.append(entry)
            continue
        held += 1
        head, _, routing = entry.rstrip().rstrip(";").partition("+ ROUTED")
        rule_match = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        rule = rules.get(rule_match.group(1)) if rule_match else None
        connections = head.split("+")[0].rstrip()
        text = connections
        if routing:
            paths = special_paths("+ ROUTED" + routing, rule)
            text += "\n      + ROUTED " + "\n      NEW ".join(paths)
        special.append(text + " ;\n")

    missing = routed - found
    if missing:
        sys.exit("hold_nets: nets to route not in the DEF: " + " ".join(sorted(missing)))

    with open(args.output, "w") as out:
        out.writelines(lines[:starts["SPECIALNETS"]])
        out.write(f"SPECIALNETS {len(special)} ;\n")
        out.writelines(special)
        out.writelines(lines[starts["END SPECIALNETS"]:starts["NETS"]])
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.writelines(lines[starts["END NETS"]:])
    print(f"hold_nets: {held} nets held as special wiring, {len(regular)} left to route")


if __name__ == "__main__":
    main()
