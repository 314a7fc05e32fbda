#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_no_corner.py : written constraints must refuse a reader without a corner
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

MODE = "shift"
PINS = {
    "slow":    "u_lane.store[0]$_DFFE_PP_/CLK",
    "typical": "u_writer.fifo[2]$_DFFE_PP_/CLK",
    "fast":    "u_lane.store[1]$_DFFE_PP_/CLK",
}
WRITTEN = """\
###############################################################################
# Created by write_sdc
###############################################################################
current_design pamba_fbc
create_clock -name scan_clk -period 40.0000 [get_ports {{scan_clk}}]
set_input_delay 16.0000 -clock [get_clocks {{scan_clk}}] -max -add_delay -reference_pin [get_pins {{{pin}}}] [get_ports {{drain_req}}]
"""

# Stand-ins for the timer's commands, so that tclsh reads the file alone
STUBS = """\
proc current_design {args} {}
proc create_clock {args} {}
proc get_ports {pattern} { return "port $pattern" }
proc get_clocks {pattern} { return "clock $pattern" }
proc get_pins {pattern} { return "pin $pattern" }
proc set_input_delay {args} {
    set at [lsearch $args -reference_pin]
    puts "reference [lindex [lindex $args [expr {$at + 1}]] 1]"
}
"""


def read(path, corner):
    script = STUBS + (f"set pamba_fbc_corner {corner}\n" if corner is not None else "")
    script += f"if {{[catch {{source {{{path}}}}} message]}} {{\n    puts stderr $message\n    exit 1\n}}\n"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    written = []
    for corner, pin in PINS.items():
        path = os.path.join(args.work, f"pamba_fbc.{MODE}.{corner}.sdc")
        with open(path, "w") as sdc:
            sdc.write(WRITTEN.format(pin=pin))
        written.append(path)
    merged = os.path.join(args.work, f"pamba_fbc.{MODE}.sdc")
    if os.path.exists(merged):
        os.remove(merged)
    result = subprocess.run([sys.executable, "flow/sdc_corners.py", *written, "--output", merged],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, end="")
    if result.returncode or not os.path.exists(merged):
        print(f"FAIL: sdc_corners.py wrote no constraints (exit {result.returncode}) {result.stderr.strip()}")
        return 1

    # A corner that the file knows selects its own pin
    good = read(merged, "typical")
    if good.returncode or good.stdout.split() != ["reference", PINS["typical"]]:
        print(f"FAIL: with pamba_fbc_corner typical the file gave '{good.stdout.strip()}' "
              f"{good.stderr.strip()}, expected the typical pin")
        return 1
    print(f"control: pamba_fbc_corner typical selects {PINS['typical']}")

    # No corner, and an unknown one, must stop the reader before any constraint
    failures = []
    for corner, expected in ((None, "set pamba_fbc_corner to slow, typical or fast first"),
                             ("ss", "no corner ss, set pamba_fbc_corner to slow, typical or fast")):
        bad = read(merged, corner)
        label = "no corner" if corner is None else f"corner {corner}"
        if bad.returncode == 0:
            failures.append(f"{label}: read without an error, reference {bad.stdout.strip() or 'none'}")
        elif expected not in bad.stderr:
            failures.append(f"{label}: failed for another reason: {bad.stderr.strip()}")
        elif bad.stdout.strip():
            failures.append(f"{label}: a constraint was read before the error: {bad.stdout.strip()}")
        else:
            print(f"bad input: {label}: {expected}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    # A file whose name carries no corner must not be merged
    unnamed = os.path.join(args.work, f"pamba_fbc.{MODE}.sdc.in")
    with open(unnamed, "w") as sdc:
        sdc.write(WRITTEN.format(pin=PINS["slow"]))
    result = subprocess.run([sys.executable, "flow/sdc_corners.py", unnamed, "--output",
                             os.path.join(args.work, "unnamed.sdc")], capture_output=True, text=True, timeout=60)
    if result.returncode == 0 or "no corner in the name" not in result.stdout:
        print(f"FAIL: sdc_corners.py took a file without a corner: {result.stdout.strip()}")
        return 1
    print(f"bad input: {os.path.basename(unnamed)}: {result.stdout.strip()}")
    print("test-handoff-corner: pass, the written constraints need a corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
