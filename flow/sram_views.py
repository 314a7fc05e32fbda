#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_views.py : run-time LEF and Liberty copies of the SRAMs
# ----------------------------------------------------------------------------
import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def antenna_lef(text):
    # The kit's LEF has no antenna values, so the router would never protect
    # the nets into these pins. Every input pin gets one gate area.
    out = []
    pin = None
    for line in text.splitlines():
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}{GATE_AREA}")
            pin = None
    return "\n".join(out) + "\n"


def free_liberty(text):
    # The 0.04 ns pin limit is met by no cell of the kit and stops repair;
    # the constraints set the transition limit on these pins instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    pdk = os.environ["PDK_ROOT"]
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    kit = f"{pdk}/sky130A/libs.ref/sky130_sram_macros"

    for macro in MACROS:
        with open(f"{kit}/lef/{macro}.lef") as source:
            lef = antenna_lef(source.read())
        with open(f"{out_dir}/{macro}.lef", "w") as target:
            target.write(lef)

        with open(f"{kit}/lib/{macro}_TT_1p8V_25C.lib") as source:
            lib = free_liberty(source.read())
        with open(f"{out_dir}/{macro}_TT_1p8V_25C.lib", "w") as target:
            target.write(lib)

        inputs = lef.count(GATE_AREA)
        limits = len(re.findall(r"max_transition\s*:\s*0\.04", lib))
        print(f"{macro}: {inputs} input pins with gate area, {limits} pin limits left")


if __name__ == "__main__":
    main()
