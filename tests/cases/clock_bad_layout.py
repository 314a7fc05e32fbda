#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_bad_layout.py : clock check must reject a delayed leaf register
# ----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys

DELAY_MASTER = "sky130_fd_sc_hd__clkdlybuf4s50_1"
DELAY_COUNT = 4
DELAY_NAME = "clock_test_delay"
MODE = "mode_a"
CORNER = "fast"
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "clock_latency.tcl")


def section(text, name):
    start = text.index(f"\n{name} ")
    start = text.index("\n", start + 1) + 1
    return start, text.index(f"\nEND {name}", start)


def delay_register(source, target):
    """Copies a DEF with a chain of delay cells between one leaf register's
    clock pin and its leaf buffer or clock gate. Returns the register's
    clock pin."""
    with open(source) as def_in:
        text = def_in.read()

    components_start, components_end = section(text, "COMPONENTS")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text[components_start:components_end], re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    nets_start, nets_end = section(text, "NETS")
    nets = text[nets_start:nets_end]
    chosen = None
    for match in re.finditer(r"^\s*- \S+ ((?:\( \S+ \S+ \)\s+)+)\+ USE CLOCK", nets, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        drivers = [name for name, pin in pins if pin in ("X", "Y", "GCLK")]
        if len(drivers) != 1 or not re.search(r"__(clk(buf|inv)|s?dlclkp)_", places.get(drivers[0], ("",))[0]):
            continue
        for name, pin in pins:
            if pin == "CLK" and not name.startswith("u_clock_root") and \
                    re.search(r"__s?e?dfx?[rs]?tp_", places.get(name, ("",))[0]):
                chosen = (match, name)
                break
        if chosen:
            break
    if not chosen:
        raise SystemExit(f"FAIL: no leaf register on a clock net in {source}")
    match, register = chosen
    _, x, y = places[register]

    connections = match.group(1).replace(f"( {register} CLK )", f"( {DELAY_NAME}_0 A )", 1)
    nets = nets[:match.start(1)] + connections + nets[match.end(1):]
    for index in range(DELAY_COUNT):
        sink = f"( {DELAY_NAME}_{index + 1} A )" if index + 1 < DELAY_COUNT else f"( {register} CLK )"
        nets += f"\n    - {DELAY_NAME}_net_{index} ( {DELAY_NAME}_{index} X ) {sink} + USE CLOCK ;"
    cells = "".join(f"    - {DELAY_NAME}_{index} {DELAY_MASTER} + PLACED ( {x} {y} ) N ;\n"
                    for index in range(DELAY_COUNT))

    text = (text[:components_start] + text[components_start:components_end] + "\n" + cells.rstrip("\n") +
            text[components_end:nets_start] + nets + text[nets_end:])
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + DELAY_COUNT} ;",
                  text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + DELAY_COUNT} ;", text, count=1, flags=re.M)
    with open(target, "w") as def_out:
        def_out.write(text)
    return register.replace("\\", "") + "/CLK"


def start_check(args, name, def_file, spef):
    environment = dict(os.environ, FLOW_VIEWS=args.views, CLOCK_DEF=def_file, CLOCK_SPEF=spef,
                       CLOCK_ESTIMATE="0" if spef else "1", CLOCK_MODE=MODE, CLOCK_CORNER=CORNER,
                       MODE_A_SDC=args.sdc)
    log = open(os.path.join(args.work, f"{name}.log"), "w")
    process = subprocess.Popen([args.openroad, "-no_init", "-exit", CHECK], env=environment,
                               stdout=log, stderr=subprocess.STDOUT, text=True)
    return process, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    delayed = os.path.join(args.work, "delayed_register.def")
    sink = delay_register(args.def_file, delayed)
    print(f"{DELAY_COUNT} x {DELAY_MASTER} in front of {sink}, in {delayed}")

    # The unchanged layout under the same estimate shows that the chain alone
    # fails the skew. The old SPEF lacks the chain's nets and must be refused.
    runs = {
        "clean_estimate": start_check(args, "clean_estimate", args.def_file, ""),
        "delayed_estimate": start_check(args, "delayed_estimate", delayed, ""),
        "delayed_spef": start_check(args, "delayed_spef", delayed, args.spef),
    }
    results = {}
    for name, (process, log) in runs.items():
        try:
            code = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "time-out"
        log.close()
        with open(log.name) as log_in:
            lines = log_in.read().splitlines()
        results[name] = (code, lines)
        for line in lines:
            if line.startswith((f"{MODE} {CORNER}: arrival", "FAIL", "clock latency", "parasitics")):
                print(f"{name}: {line}")

    def summary(lines):
        found = [line for line in lines if line.startswith(f"{MODE} {CORNER}: arrival")]
        return found[0] if len(found) == 1 else ""

    def latest(lines):
        found = [line.split(" at ", 1)[1] for line in lines if line.startswith(f"{MODE} {CORNER}: latest")]
        return found[0] if len(found) == 1 else ""

    code, lines = results["clean_estimate"]
    clean = summary(lines)
    problems = []
    if code != 0 or "clock latency: pass" not in lines or not clean.endswith("ns pass") or ", skew" not in clean:
        problems.append(f"the unchanged layout did not pass (exit {code})")

    code, lines = results["delayed_estimate"]
    line = summary(lines)
    if code != 1 or "clock latency: FAIL" not in lines:
        problems.append(f"the delayed register was not rejected (exit {code})")
    if not re.search(r", skew \d+\.\d+ > \d+\.\d+ ns FAIL$", line):
        problems.append("no failing skew on the summary line")
    if not re.search(r", insertion \d+\.\d+ <= \d+\.\d+ ns pass,", line):
        problems.append("insertion did not pass, so the skew is not the only fault")
    if latest(lines) != sink:
        problems.append(f"the latest sink is {latest(lines) or 'not reported'}, not {sink}")
    if any(other.startswith("FAIL") for other in lines):
        problems.append("other faults were reported")

    code, lines = results["delayed_spef"]
    if code != 1 or not any(re.match(r"FAIL: .*clock tree nets have no parasitics", other) for other in lines):
        problems.append(f"the old SPEF was taken for the delayed layout (exit {code})")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"FAIL: the clock check did not reject the delayed register for its skew (logs in {args.work})")
        return 1
    print(f"pass: the clock check rejects {sink} behind {DELAY_COUNT} delay cells for its skew, "
          "and the old SPEF for the changed layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
