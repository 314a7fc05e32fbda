# ----------------------------------------------------------------------------
# scan_chains.py : chain table for the shift bench, and a cut chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAIN_COUNT = 16


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

class Chain:

    def __init__(self, index, length, scan_input, scan_output):
        self.index = index
        self.length = length
        self.scan_input = scan_input
        self.scan_output = scan_output
        self.registers = []
        self.parity = 0
        self.ended = False


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "off":
                continue
            if words[0] == "chain":
                if len(words) != 5:
                    raise ValueError(f"{path}:{number}: chain line needs INDEX LENGTH INPUT OUTPUT")
                index = int(words[1])
                if index in chains:
                    raise ValueError(f"{path}:{number}: chain {index} listed twice")
                current = Chain(index, int(words[2]), words[3], words[4])
                chains[index] = current
            elif words[0] == "end":
                if current is None:
                    raise ValueError(f"{path}:{number}: end outside a chain")
                if len(words) > 2:
                    current.parity ^= int(words[2]) & 1
                current.ended = True
                current = None
            elif line.startswith(" ") and current is not None:
                current.registers.append(words[0])
                if len(words) > 2:
                    current.parity ^= int(words[2]) & 1
            else:
                raise ValueError(f"{path}:{number}: unexpected line")
    return chains


def check_chains(chains):
    problems = []
    for index in range(CHAIN_COUNT):
        chain = chains.get(index)
        if chain is None:
            problems.append(f"chain {index} missing")
            continue
        if chain.scan_input != f"scan_in[{index}]" or chain.scan_output != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {chain.scan_input} to {chain.scan_output}")
        if len(chain.registers) != chain.length:
            problems.append(f"chain {index} lists {len(chain.registers)} registers, its length is {chain.length}")
        if chain.length < 1:
            problems.append(f"chain {index} is empty")
    extra = sorted(set(chains) - set(range(CHAIN_COUNT)))
    if extra:
        problems.append(f"chains {extra} beyond the {CHAIN_COUNT} scan ports")
    return problems


# ----------------------------------------------------------------------------
# Table for the bench
# ----------------------------------------------------------------------------

# One line a chain: length (32 bits) and the parity of its inversions (8 bits)
def write_table(chains, path):
    with open(path, "w") as handle:
        handle.write("// chain length and inversion parity, one line a chain\n")
        for index in range(CHAIN_COUNT):
            chain = chains[index]
            handle.write(f"{chain.length:08x}{chain.parity:02x}\n")


# ----------------------------------------------------------------------------
# Netlist copy with one link cut
# ----------------------------------------------------------------------------

def instance_pattern(register):
    escaped = "\\" + register + " "
    names = [re.escape(escaped)]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", register):
        names.append(re.escape(register) + r"\b")
    return re.compile(r"(sky130_fd_sc_hd__\w+\s+(?:" + "|".join(names) + r")\s*\()(.*?)(\);)", re.S)


# The scan input of the register in the middle of the chain is tied low, so
# every bit shifted in ahead of it is lost.
def cut_link(chains, netlist_path, output_path, chain_index):
    chain = chains[chain_index]
    register = chain.registers[chain.length // 2]
    with open(netlist_path) as handle:
        text = handle.read()

    found = instance_pattern(register).search(text)
    if found is None:
        raise ValueError(f"register {register} not found in {netlist_path}")
    pins, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", found.group(2))
    if count != 1:
        raise ValueError(f"register {register} has {count} SCD connections")

    with open(output_path, "w") as handle:
        handle.write(text[:found.start(2)])
        handle.write(pins)
        handle.write(text[found.end(2):])
    print(f"chain {chain_index} cut at register {chain.length // 2} of {chain.length}: {register}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(prog="scan_chains.py")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table")
    table.add_argument("chains")
    table.add_argument("output")

    cut = commands.add_parser("cut")
    cut.add_argument("chains")
    cut.add_argument("netlist")
    cut.add_argument("output")
    cut.add_argument("--chain", type=int, default=5)

    options = parser.parse_args(arguments)
    try:
        chains = read_chains(options.chains)
        problems = check_chains(chains)
        if problems:
            for problem in problems:
                print(f"chain file {options.chains}: {problem}", file=sys.stderr)
            return 1
        if options.command == "table":
            write_table(chains, options.output)
            lengths = [chains[index].length for index in range(CHAIN_COUNT)]
            print(f"{CHAIN_COUNT} chains, {sum(lengths)} registers, lengths {min(lengths)} to {max(lengths)}")
        else:
            cut_link(chains, options.netlist, options.output, options.chain)
    except (OSError, ValueError) as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
