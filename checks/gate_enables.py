#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_enables.py : clock gate enables, clocks and test pins
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import sys

# A level is any combinational cell except a single-input buffer or inverter,
# so an and4 counts one and a nand2 with an inverter behind it also counts one.


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "inputs outputs functions sequential clocks gating")

CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_LINE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_LINE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_LINE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATE_LINE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
GATING_LINE = re.compile(r'^\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true"?')
CLOCK_LINE = re.compile(r'^\s*clock\s*:\s*"?true"?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"no Liberty file {path}: {error.strerror}")
        name = None
        pin = None
        for line in lines:
            match = CELL_LINE.match(line)
            if match:
                name = match.group(1)
                cells[name] = Cell({}, {}, {}, [False, set()], set(), {})
                pin = None
                continue
            if name is None:
                continue
            cell = cells[name]
            match = PIN_LINE.match(line)
            if match:
                # Bit pins inside a bus take the bus's direction
                if "[" not in match.group(2):
                    pin = match.group(2)
                continue
            match = STATE_LINE.match(line)
            if match:
                cell.sequential[0] = True
                cell.sequential[1].add(match.group(1))
                continue
            if pin is None:
                continue
            match = DIRECTION_LINE.match(line)
            if match:
                if match.group(1) == "output":
                    cell.outputs[pin] = True
                elif match.group(1) in ("input", "inout"):
                    cell.inputs[pin] = True
                continue
            match = FUNCTION_LINE.match(line)
            if match:
                cell.functions[pin] = match.group(1)
                continue
            match = GATING_LINE.match(line)
            if match:
                cell.gating[match.group(1)] = pin
                continue
            if CLOCK_LINE.match(line):
                cell.clocks.add(pin)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def is_buffer(cell):
    """Single-input cell whose output is its input or the inverse."""
    if cell.sequential[0] or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    (source,) = cell.inputs
    (output,) = cell.outputs
    function = cell.functions.get(output, "").replace(" ", "").replace("(", "").replace(")", "")
    return function in (source, "!" + source, source + "'")


def is_plain_buffer(cell):
    if not is_buffer(cell):
        return False
    (source,) = cell.inputs
    (output,) = cell.outputs
    return cell.functions[output].replace(" ", "").strip("()") == source


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r'(?:^|;|\n)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed connection {expression[:60]}")
        items = re.findall(r'\\\S+|[^,\s{}]+', expression[1:-1])
        return [net_name(item) for item in items]
    return [net_name(expression)] if expression else []


class Netlist:
    def __init__(self, path, cells):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"no netlist {path}: {error.strerror}")
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        if text.count("endmodule") != 1:
            raise CheckError(f"{path} holds {text.count('endmodule')} modules, one flat module expected")

        self.ports = {}
        for direction, _, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if high:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        self.aliases = {}
        for target, source in ASSIGN.findall(text):
            targets = split_nets(target)
            sources = split_nets(source)
            if len(targets) != len(sources):
                raise CheckError(f"unparsed assignment {target} = {source}")
            self.aliases.update(zip(targets, sources))

        # Instances, with the driver of every net and the pins that each one feeds
        self.instances = {}
        self.driver = {}
        body = text[text.index(");") + 2:] if "module" in text else text
        for cell_name, instance, connections in INSTANCE.findall(body):
            if cell_name in KEYWORDS:
                continue
            if cell_name not in cells:
                raise CheckError(f"cell {cell_name} of {net_name(instance)} is in no Liberty file")
            cell = cells[cell_name]
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[pin] = split_nets(expression)
            name = net_name(instance)
            self.instances[name] = (cell_name, pins)
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    for bit, net in enumerate(nets):
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, pin)
        if not self.instances:
            raise CheckError(f"no instances in {path}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver:
            if net in seen:
                raise CheckError(f"assignments loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# ----------------------------------------------------------------------------
# Cone walks
# ----------------------------------------------------------------------------

CONSTANT = re.compile(r"^(\d*'[bhdo][0-9a-fA-FxzXZ_]+|[01])$")


class Walker:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.depths = {}

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def source_kind(self, net):
        """None for logic, else what starts the cone at this net."""
        net = self.netlist.resolve(net)
        if CONSTANT.match(net):
            return "constant"
        if net in self.netlist.driver:
            cell = self.cell_of(self.netlist.driver[net][0])
            output = self.netlist.driver[net][1]
            if cell.sequential[0] or output not in cell.functions:
                return "register"
            if not cell.inputs:
                return "constant"
            return None
        if self.netlist.ports.get(net) == "input":
            return "port"
        raise CheckError(f"net {net} has no driver")

    def depth(self, net):
        """Logic levels from registers and ports to the net, with its sources."""
        stack = [(self.netlist.resolve(net), False)]
        on_stack = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.depths:
                continue
            kind = self.source_kind(current)
            if kind:
                self.depths[current] = (0, frozenset([(kind, current)]))
                continue
            instance, _ = self.netlist.driver[current]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            inputs = [self.netlist.resolve(n) for pin in cell.inputs for n in pins.get(pin, [])]
            if not expanded:
                if current in on_stack:
                    raise CheckError(f"combinational loop through {instance}")
                on_stack.add(current)
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self.depths)
                continue
            on_stack.discard(current)
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                raise CheckError(f"combinational loop through {instance}")
            level = 0 if is_buffer(cell) else 1
            deepest = max((self.depths[n][0] for n in inputs), default=0)
            sources = frozenset().union(*(self.depths[n][1] for n in inputs)) if inputs else frozenset()
            self.depths[current] = (deepest + level, sources)
        return self.depths[self.netlist.resolve(net)]

    def through_buffers(self, net, inverters=True):
        """The net behind buffers (and inverters), with the instance driving it."""
        net = self.netlist.resolve(net)
        for _ in range(10000):
            if net not in self.netlist.driver:
                return net, None
            instance, _ = self.netlist.driver[net]
            cell = self.cell_of(instance)
            if not (is_buffer(cell) if inverters else is_plain_buffer(cell)):
                return net, instance
            (source,) = cell.inputs
            nets = self.netlist.instances[instance][1].get(source)
            if not nets:
                raise CheckError(f"{instance} has no {source} connection")
            net = self.netlist.resolve(nets[0])
        raise CheckError(f"buffer chain without end at {net}")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    walker = Walker(netlist, cells)
    faults = []

    gates = {name: entry for name, entry in netlist.instances.items() if cells[entry[0]].gating}
    skipped = {name for name in gates if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip)}
    for name, (cell_name, _) in gates.items():
        if name in skipped:
            continue
        missing = {"clock", "enable", "test", "out"} - set(cells[cell_name].gating)
        if missing:
            raise CheckError(f"{cell_name} of {name} lacks the clock gate pins {sorted(missing)}")

    depths = {}
    for name, (cell_name, pins) in sorted(gates.items()):
        if name in skipped:
            continue
        gating = cells[cell_name].gating

        # Enable cone
        enable = pins.get(gating["enable"])
        if not enable:
            faults.append(f"{name}: {gating['enable']} is not connected")
        else:
            depth, sources = walker.depth(enable[0])
            depths[name] = (depth, enable[0])
            for kind, source in sorted(sources):
                if kind == "port" and source in args.forbid:
                    faults.append(f"{name}: enable {enable[0]} is reached from {source}")

        # Clock input
        clock = pins.get(gating["clock"])
        if not clock:
            faults.append(f"{name}: {gating['clock']} is not connected")
        else:
            root, instance = walker.through_buffers(clock[0])
            if instance in gates:
                faults.append(f"{name}: clock {clock[0]} comes from the gate {instance}")
            elif args.clock and root != args.clock:
                faults.append(f"{name}: clock {clock[0]} comes from {root}, not {args.clock}")

        # Test enable, through buffers only
        test = pins.get(gating["test"])
        if not test:
            faults.append(f"{name}: {gating['test']} is not connected")
        else:
            root, instance = walker.through_buffers(test[0], inverters=False)
            if instance is not None or root != args.test_enable:
                faults.append(f"{name}: {gating['test']} comes from {root}, not the port {args.test_enable}")

    # Registers, and those behind a gate
    registers = 0
    gated = 0
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if "ff" not in cell.sequential[1] or not cell.clocks:
            continue
        registers += 1
        clock_pin = sorted(cell.clocks)[0]
        nets = pins.get(clock_pin)
        if not nets:
            faults.append(f"{name}: {clock_pin} is not connected")
            continue
        _, instance = walker.through_buffers(nets[0])
        if instance in gates and instance not in skipped:
            gated += 1

    checked = len(gates) - len(skipped)
    print(f"gate enables: {checked} gates, {gated} of {registers} registers gated, {len(skipped)} gates left out")

    # Enable depth figure, with the gates deeper than the rule by unit. The
    # depth is judged apart from this check against its rule and its row, so
    # a deep enable is listed and does not fail here.
    if depths:
        deeper = {name: entry for name, entry in depths.items() if entry[0] > args.max_depth}
        print(f"gate enables: deepest enable {max(depth for depth, _ in depths.values())} levels, "
              f"{len(deeper)} of {len(depths)} gates deeper than {args.max_depth} levels")
        histogram = collections.Counter(depth for depth, _ in depths.values())
        for depth in sorted(histogram):
            print(f"gate enables: {histogram[depth]:6d} gates with enables {depth} levels deep")
        units = collections.defaultdict(list)
        for name in depths:
            units[re.sub(r"\[\d+\]", "[*]", name)].append(name)
        for unit, names in sorted(units.items()):
            listed = sorted(name for name in names if name in deeper)
            if not listed:
                continue
            spread = collections.Counter(deeper[name][0] for name in listed)
            levels = ", ".join(f"{spread[depth]} at {depth}" for depth in sorted(spread))
            print(f"gate enables: {unit}: {len(listed)} of {len(names)} gates deeper than "
                  f"{args.max_depth} levels ({levels})")
            for name in listed:
                print(f"gate enables:   {deeper[name][0]} levels  {name}  enable {deeper[name][1]}")

    if checked < args.min_gates:
        faults.append(f"{checked} gates, at least {args.min_gates} expected")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"gate enables: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Checks the enables, clocks and test pins of clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--max-depth", type=int, default=2, help="levels of the rule, above which gates are listed")
    parser.add_argument("--clock", default="", help="net that every gate's clock must come from")
    parser.add_argument("--test-enable", default="scan_en")
    parser.add_argument("--forbid", action="append", default=[], help="port that must not reach an enable")
    parser.add_argument("--min-gates", type=int, default=1)
    parser.add_argument("--skip", action="append", default=[], help="instance pattern of gates left out")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("gate enables: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
