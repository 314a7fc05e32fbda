# ----------------------------------------------------------------------------
# hold_sync_stages.py : netlist with a resized hold_sel synchronizer
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s+\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"hold sync stages: FAIL: {text}")
    sys.exit(1)


def driver(text, net):
    found = [(match, dict(PIN.findall(match.group(3)))) for match in STATEMENT.finditer(text)
             if f".Q({net})" in match.group(3)]
    if len(found) != 1 or found[0][0].group(1) != "sky130_fd_sc_hd__dfrtn_1":
        fail(f"{len(found)} cells drive {net.strip()}, one dfrtn_1 expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="netlist of the block")
    parser.add_argument("target", help="netlist with another number of stages in one hold_sel synchronizer")
    parser.add_argument("--side", choices=("sys", "vid"), default="sys")
    parser.add_argument("--stages", type=int, required=True, help="falling-edge stages in place of the two")
    arguments = parser.parse_args()
    if arguments.stages < 1 or arguments.stages == 2:
        fail(f"{arguments.stages} stages asked for, 1 or more than 2 expected")

    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"cannot read {arguments.source}: {error.strerror}")

    # Both stages and their nets
    first_net = rf"\u_clock_root.u_{arguments.side}_hold.stage1 "
    last_net = rf"\u_clock_root.u_{arguments.side}_hold.q "
    first, first_pins = driver(text, first_net)
    last, last_pins = driver(text, last_net)
    if last_pins.get("D") != first_net:
        fail(f"{last.group(2)} takes {last_pins.get('D')}, not {first_net.strip()}")
    declaration = f"wire {first_net};"
    if text.count(declaration) != 1:
        fail(f"no single declaration of {first_net.strip()}")

    # Stages added between the two on the same clock and reset, or with one
    # stage the last takes the first stage's input
    names = [rf"\u_clock_root.u_{arguments.side}_hold.extra{number} " for number in range(1, arguments.stages - 1)]
    cells = ""
    previous = first_pins["D"] if arguments.stages == 1 else first_net
    for name in names:
        cells += (f" sky130_fd_sc_hd__dfrtn_1 {name} (.D({previous}),\n"
                  f"    .Q({name}),\n"
                  f"    .RESET_B({last_pins['RESET_B']}),\n"
                  f"    .CLK_N({last_pins['CLK_N']}));\n")
        previous = name
    start, end = last.span(3)
    pins = last.group(3).replace(f".D({first_net})", f".D({previous})", 1)
    text = text[:last.start()] + cells + text[last.start():start] + pins + text[end:]
    text = text.replace(declaration, declaration + "".join(f"\n wire {name};" for name in names), 1)

    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"hold sync stages: {arguments.stages} stages on the {arguments.side}_clk side, "
          f"{last.group(2)} from {previous.strip()}, written to {arguments.target}")


if __name__ == "__main__":
    main()
