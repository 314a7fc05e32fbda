# ----------------------------------------------------------------------------
# or3_root.py : netlist with the earlier OR3 clock root combiner
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\u_clock_root\.u_clock_(?:inv_(?:sys|vid|scan)|nand))\s+\((.*?)\);",
                      re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

EXPECTED = {
    r"\u_clock_root.u_clock_inv_sys": "sky130_fd_sc_hd__clkinv_2",
    r"\u_clock_root.u_clock_inv_vid": "sky130_fd_sc_hd__clkinv_2",
    r"\u_clock_root.u_clock_inv_scan": "sky130_fd_sc_hd__clkinv_2",
    r"\u_clock_root.u_clock_nand": "sky130_fd_sc_hd__nand3_4",
}


def fail(text):
    print(f"or3 root: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="routed netlist with the inverters and NAND3")
    parser.add_argument("target", help="netlist with one or3_4 in their place")
    arguments = parser.parse_args()

    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"cannot read {arguments.source}: {error.strerror}")

    # Combiner cells and their pins
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if name in found:
            fail(f"{name} appears twice")
        found[name] = (master, dict(PIN.findall(pins)), match.span())
    for name, master in EXPECTED.items():
        if name not in found or found[name][0] != master:
            fail(f"no {master} {name}")

    # Each NAND input is the output of one inverter
    nand_pins = found[r"\u_clock_root.u_clock_nand"][1]
    gated = {}
    for source in ("sys", "vid", "scan"):
        inverter = found[rf"\u_clock_root.u_clock_inv_{source}"][1]
        if inverter.get("Y") not in nand_pins.values():
            fail(f"the {source} inverter does not drive the NAND3")
        gated[source] = inverter["A"]

    # The OR3 takes the NAND's place, the inverters go
    or3 = (f" sky130_fd_sc_hd__or3_4 \\u_clock_root.u_clock_or  (.A({gated['vid']}),\n"
           f"    .B({gated['sys']}),\n"
           f"    .C({gated['scan']}),\n"
           f"    .X({nand_pins['Y']}));")
    edits = sorted(((span, or3 if name.endswith("nand") else "") for name, (_, _, span) in found.items()),
                   reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]

    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"or3 root: 3 clkinv_2 and the nand3_4 replaced by an or3_4 driving {nand_pins['Y']}, "
          f"written to {arguments.target}")


if __name__ == "__main__":
    main()
