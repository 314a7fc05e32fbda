#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice_cases.py : splice of routed ECO nets on small DEF pairs
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

LEF = """VERSION 5.8 ;
VIA L1M1_PR DEFAULT
  LAYER li1 ; RECT -85 -85 85 85 ;
END L1M1_PR
VIA M1M2_PR DEFAULT
  LAYER met1 ; RECT -115 -130 115 130 ;
END M1M2_PR
END LIBRARY
"""

GENERATED = ("    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2 "
             " + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;\n")
OTHER = ("    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2 "
         " + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 4  ;\n")
HELD = ("    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4 "
        " + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;\n")

CELLS = [
    "    - u_driver sky130_fd_sc_hd__buf_2 + PLACED ( 1000 2720 ) N ;\n",
    "    - u_load sky130_fd_sc_hd__inv_1 + PLACED ( 9000 2720 ) N ;\n",
    "    - fill_0 sky130_fd_sc_hd__fill_2 + PLACED ( 5000 2720 ) N ;\n",
]
DIODE = "    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 5000 2720 ) N ;\n"
BUFFER = "    - extra_1 sky130_fd_sc_hd__buf_1 + PLACED ( 5000 2720 ) N ;\n"

PATCHED_NET = "    - eco_net ( u_driver X ) ( u_load A ) + USE SIGNAL ;\n"


def routed_net(via, diode=False):
    pins = "( u_driver X ) ( u_load A )" + (" ( ANTENNA_1 DIODE )" if diode else "")
    return (f"    - eco_net {pins} + USE SIGNAL\n"
            f"      + ROUTED met1 ( 1500 3000 ) ( 9200 * ) {via}\n"
            f"      NEW li1 ( 1500 3000 ) L1M1_PR ;\n")


def design(vias, cells, net):
    text = "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    text += f"VIAS {len(vias)} ;\n" + "".join(vias) + "END VIAS\n"
    text += f"COMPONENTS {len(cells)} ;\n" + "".join(cells) + "END COMPONENTS\n"
    text += "NETS 1 ;\n" + net + "END NETS\nEND DESIGN\n"
    return text


# name, expected outcome, patched DEF, routed DEF, text that the output or message must hold
CASES = [
    ("generated via carried", "pass",
     design([HELD], CELLS, PATCHED_NET),
     design([GENERATED], CELLS, routed_net("via2_3_1600_480_1_5_320_320")),
     "1 vias carried"),
    ("via defined otherwise in the patched DEF", "fail",
     design([HELD, OTHER], CELLS, PATCHED_NET),
     design([GENERATED], CELLS, routed_net("via2_3_1600_480_1_5_320_320")),
     "is defined otherwise"),
    ("via defined nowhere", "fail",
     design([HELD], CELLS, PATCHED_NET),
     design([GENERATED], CELLS, routed_net("via9_lost")),
     "is defined nowhere"),
    ("tech LEF via", "pass",
     design([HELD], CELLS, PATCHED_NET),
     design([], CELLS, routed_net("M1M2_PR")),
     "0 vias carried"),
    ("diode in place of a filler", "pass",
     design([HELD], CELLS, PATCHED_NET),
     design([], CELLS[:2] + [DIODE], routed_net("M1M2_PR", diode=True)),
     "1 diodes added, 1 fillers removed"),
    ("new cell that is no diode", "fail",
     design([HELD], CELLS, PATCHED_NET),
     design([], CELLS[:2] + [BUFFER], routed_net("M1M2_PR")),
     "only diodes may be"),
    ("net on other pins", "fail",
     design([HELD], CELLS, PATCHED_NET),
     design([], CELLS, routed_net("M1M2_PR").replace("( u_load A )", "( fill_0 A )")),
     "connects other pins"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    splice = os.path.join(os.path.dirname(__file__), "..", "..", "eco", "splice.py")

    lef = os.path.join(args.work, "tech.lef")
    with open(lef, "w") as out:
        out.write(LEF)
    nets = os.path.join(args.work, "nets.txt")
    with open(nets, "w") as out:
        out.write("eco_net\n")

    failures = 0
    for index, (name, expected, patched, routed, text) in enumerate(CASES):
        stem = os.path.join(args.work, f"case{index}")
        for suffix, content in (("patched", patched), ("routed", routed)):
            with open(f"{stem}.{suffix}.def", "w") as out:
                out.write(content)
        run = subprocess.run([sys.executable, splice, "--tech-lef", lef, f"{stem}.patched.def",
                              f"{stem}.routed.def", nets, f"{stem}.spliced.def"],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        outcome = "pass" if run.returncode == 0 else "fail"
        good = outcome == expected and text in output
        if good and name == "generated via carried":
            spliced = open(f"{stem}.spliced.def").read()
            good = "VIAS 2 ;" in spliced and "via2_3_1600_480_1_5_320_320 + VIARULE" in spliced
        print(f"  {name}: {outcome}, {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
        if not good:
            print(f"test-eco-splice: {name} should {expected} with '{text}'")
            failures += 1

    if failures:
        print(f"test-eco-splice: FAIL, {failures} of {len(CASES)} cases")
        sys.exit(1)
    print(f"test-eco-splice: pass, {len(CASES)} cases, a via defined otherwise or nowhere and a new cell "
          f"that is no diode stop the splice")


if __name__ == "__main__":
    main()
