# ----------------------------------------------------------------------------
# sram_read_delay.py : derated SRAM read delays for a timed run
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Plusarg of each SRAM model
MODELS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": "sram_32x256_read_ns",
    "sky130_sram_2kbyte_1rw1r_32x512_8": "sram_32x512_read_ns",
}

# A slow run stands for the setup side of its corner and takes the late
# derate, a fast run the hold side and the early one. The read delay is the
# latest arc of the slow run and the earliest of the fast one.
CORNER_DERATE = {"slow": ("late", max), "fast": ("early", min)}

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s+\$sram_cells\s*$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)\s*$')
IOPATH = re.compile(r"^(\s*\(IOPATH\s+(\S+)\s+(\S+)\s+)(.*)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def fail(text):
    print(f"sram read delay: FAIL: {text}")
    sys.exit(1)


def read_derates(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    derates = {}
    for line in lines:
        match = DERATE.match(line)
        if match:
            if match.group(1) in derates:
                fail(f"{path} sets the {match.group(1)} SRAM derate twice")
            derates[match.group(1)] = float(match.group(2))
    missing = [kind for kind in ("early", "late") if kind not in derates]
    if missing:
        fail(f"no {' or '.join(missing)} set_timing_derate on $sram_cells in {path}")
    return derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="SDF of the whole design")
    parser.add_argument("target", help="SDF with the SRAM arcs derated")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_DERATE))
    parser.add_argument("--constraints", required=True, help="SDC file with the SRAM derates")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the SRAM models")
    arguments = parser.parse_args()

    kind, pick = CORNER_DERATE[arguments.corner]
    derate = read_derates(arguments.constraints)[kind]

    def scale(match):
        return f"{float(match.group(0)) * derate:.4f}"

    arcs = defaultdict(int)
    delays_of = defaultdict(list)
    instances = defaultdict(int)
    celltype = None
    try:
        source = open(arguments.source)
        target = open(arguments.target, "w")
    except OSError as error:
        fail(f"cannot open {error.filename}: {error.strerror}")
    with source, target:
        for number, line in enumerate(source, 1):
            match = CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                instances[celltype] += celltype in MODELS
            elif line.strip() == "(CELL":
                celltype = None
            elif celltype in MODELS and line.lstrip().startswith("(IOPATH"):
                match = IOPATH.match(line.rstrip("\n"))
                if not match:
                    fail(f"{arguments.source}:{number}: unparsed arc: {line.strip()}")
                start, clock, output, values = match.groups()
                if not re.fullmatch(r"clk([01])", clock) or not re.fullmatch(rf"dout{clock[-1]}\[\d+\]", output):
                    fail(f"{arguments.source}:{number}: {celltype} arc {clock} to {output} is no read")
                delays = [float(value.group(0)) for value in NUMBER.finditer(values)]
                if not delays:
                    fail(f"{arguments.source}:{number}: no delay in {line.strip()}")
                arcs[celltype] += 1
                delays_of[celltype].extend(delays)
                line = start + NUMBER.sub(scale, values) + "\n"
            target.write(line)

    missing = [name for name in MODELS if not delays_of[name]]
    if missing:
        fail(f"no read arcs of {', '.join(missing)} in {arguments.source}")

    print(f"sram read delay: {arguments.corner} corner, {kind} SRAM derate {derate:.2f} from {arguments.constraints}")
    print(f"{'master':<36}  {'macros':>6}  {'arcs':>5}  {'Liberty ns':>13}  {'read ns':>7}")
    plusargs = []
    for name, plusarg in MODELS.items():
        delays = delays_of[name]
        delay = pick(delays) * derate
        plusargs.append(f"+{plusarg}={delay:.4f}")
        print(f"{name:<36}  {instances[name]:>6}  {arcs[name]:>5}  {min(delays):.4f}-{max(delays):.4f}  {delay:>7.4f}")
    try:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.plusargs}: {error.strerror}")
    print(f"sram read delay: {' '.join(plusargs)} written to {arguments.plusargs}")


if __name__ == "__main__":
    main()
