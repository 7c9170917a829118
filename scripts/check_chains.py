#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_chains.py : scan chains of a netlist against its chain file
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 32
CHAINS_PER_GROUP = 8
LENGTH_TOLERANCE = 0.05

GROUP_MUX = "u_clock_root.g_group[{}].u_mux.u_cell"
FABRIC_MUX = "u_clock_root.u_fabric_mux.u_cell"
SYNC_STAGE = re.compile(r"^(.*sync)\.stage\[(\d+)\]")

BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    outputs = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
                inputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
                pin = None
    if not outputs:
        raise Unreadable("no cell found in the LEF files")
    return outputs, inputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[plain(match.group(1))] = match.group(2)
    if top not in modules:
        raise Unreadable(f"module {top} not found")
    tokens = TOKEN.findall(modules[top])

    netlist = {"inputs": set(), "outputs": set(), "instances": {}, "aliases": {}}
    position = tokens.index(";") + 1

    def expression(at):
        """One connected net: a name with an optional bit select, or a constant."""
        token = tokens[at]
        if re.match(r"\d+'", token):
            return f"const:{token}", at + 1
        name = plain(token)
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            if tokens[at + 2] != "]":
                raise Unreadable(f"part select of {name} is not supported")
            name = f"{name}[{tokens[at + 1]}]"
            at += 3
        return name, at

    while position < len(tokens):
        statement_start = position
        token = tokens[position]
        if token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = plain(word)
                names = [name]
                if width:
                    low, high = sorted(width)
                    names = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                if token == "input":
                    netlist["inputs"].update(names)
                elif token == "output":
                    netlist["outputs"].update(names)
            position = end + 1
        elif token == "assign":
            left, at = expression(position + 1)
            if tokens[at] != "=":
                raise Unreadable("assign without a single net on each side")
            right, at = expression(at + 1)
            if tokens[at] != ";":
                raise Unreadable("assign of an expression is not supported")
            netlist["aliases"][left] = right
            position = at + 1
        else:
            cell = plain(token)
            name = plain(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise Unreadable(f"statement at {cell} {name} is not an instance")
            at = position + 3
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ",":
                    at += 1
                    continue
                if tokens[at] != ".":
                    raise Unreadable(f"instance {name} uses ordered connections")
                pin = tokens[at + 1]
                if tokens[at + 2] != "(":
                    raise Unreadable(f"pin {name}/{pin} is malformed")
                at += 3
                if tokens[at] == ")":
                    at += 1
                    continue
                if tokens[at] == "{":
                    parts = []
                    at += 1
                    while tokens[at] != "}":
                        if tokens[at] == ",":
                            at += 1
                            continue
                        net, at = expression(at)
                        parts.append(net)
                    at += 1
                    for bit, net in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = net
                    if tokens[at] != ")":
                        raise Unreadable(f"pin {name}/{pin} is malformed")
                    at += 1
                    continue
                net, at = expression(at)
                if tokens[at] != ")":
                    raise Unreadable(f"pin {name}/{pin} is malformed")
                pins[pin] = net
                at += 1
            if tokens[at + 1] != ";":
                raise Unreadable(f"instance {name} is not closed")
            netlist["instances"][name] = (cell, pins)
            position = at + 2
        if position <= statement_start:
            raise Unreadable("netlist parse made no progress")
    return netlist


def index_drivers(netlist, outputs):
    drivers = {}
    for name, (cell, pins) in netlist["instances"].items():
        if cell not in outputs:
            raise Unreadable(f"cell {cell} of {name} has no LEF view")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers.setdefault(net, []).append((name, pin))
    return drivers


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace_back(net, netlist, drivers, through_gates=False):
    """Follows a net back through buffers and inverters (and clock gates on
    request) to its source: ('port', name, inversions) or
    ('pin', instance, pin, inversions), or ('none', net, inversions)."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return ("none", net, inversions)
        seen.add(net)
        if net in netlist["aliases"]:
            net = netlist["aliases"][net]
            continue
        if net in netlist["inputs"]:
            return ("port", net, inversions)
        found = drivers.get(net, [])
        if len(found) != 1:
            return ("none", net, inversions)
        instance, pin = found[0]
        cell, pins = netlist["instances"][instance]
        if BUFFER_CELL.match(cell) and "A" in pins:
            net = pins["A"]
        elif INVERTER_CELL.match(cell) and "A" in pins:
            net = pins["A"]
            inversions += 1
        elif through_gates and CLOCK_GATE_CELL.match(cell) and pin == "GCLK":
            net = pins["CLK"]
        else:
            return ("pin", instance, pin, inversions)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "chain" and len(words) == 2 and chain is None:
            chain = {"index": int(words[1]), "flops": [], "line": where}
        elif chain is None:
            raise Unreadable(f"{where}: '{line.strip()}' outside a chain")
        elif words[0] in ("scan_in", "scan_out", "clock") and len(words) == 2:
            chain[words[0]] = words[1]
        elif words[0] in ("group", "length", "out_parity") and len(words) == 2:
            chain[words[0]] = int(words[1])
        elif words[0] == "flop" and len(words) == 4:
            chain["flops"].append((int(words[1]), int(words[2]), words[3]))
        elif words[0] == "end" and len(words) == 1:
            for key in ("scan_in", "scan_out", "clock", "group", "length", "out_parity"):
                if key not in chain:
                    raise Unreadable(f"{chain['line']}: chain {chain['index']} has no {key}")
            chains.append(chain)
            chain = None
        else:
            raise Unreadable(f"{where}: '{line.strip()}' is not a chain line")
    if chain is not None:
        raise Unreadable(f"{path}: chain {chain['index']} has no end")
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(netlist, chains, outputs, inputs):
    misses = []
    drivers = index_drivers(netlist, outputs)
    instances = netlist["instances"]
    scan_cells = {cell for cell in inputs if {"SI", "SE"} <= inputs[cell]}
    scan_flops = {name for name, (cell, _) in instances.items() if cell in scan_cells}

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        misses.append(f"chains {[chain['index'] for chain in chains]} are not 0 to {CHAINS - 1} in order")

    chained = {}
    lengths = []
    for chain in chains:
        index = chain["index"]
        group = index // CHAINS_PER_GROUP
        label = f"chain {index}"
        flops = chain["flops"]
        lengths.append(len(flops))

        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            misses.append(f"{label} runs from {chain['scan_in']} to {chain['scan_out']}")
        if chain["group"] != group or chain["clock"] != f"shift_clk{group}":
            misses.append(f"{label} is in group {chain['group']} on {chain['clock']}, not group {group}")
        if chain["length"] != len(flops):
            misses.append(f"{label} says length {chain['length']} but lists {len(flops)} flip-flops")
        if [flop[0] for flop in flops] != list(range(len(flops))):
            misses.append(f"{label} positions are not 0 to {len(flops) - 1} in order")
        if not flops:
            misses.append(f"{label} is empty")
            continue
        if chain["scan_in"] not in netlist["inputs"]:
            misses.append(f"{label}: no input port {chain['scan_in']}")
        if chain["scan_out"] not in netlist["outputs"]:
            misses.append(f"{label}: no output port {chain['scan_out']}")

        # Links
        parity = 0
        previous = None
        for position, stated, name in flops:
            if name in chained:
                misses.append(f"{label}: {name} is already in chain {chained[name]}")
            chained[name] = index
            if name not in scan_flops:
                misses.append(f"{label}: {name} is no scan flip-flop of the netlist")
                previous = None
                continue
            cell, pins = instances[name]
            source = trace_back(pins.get("SI", "unconnected"), netlist, drivers)
            if previous is None:
                expected = ("port", chain["scan_in"]) if position == 0 else None
            else:
                expected = ("pin", previous, "QN")
            if expected is None or source[:-1] != expected:
                misses.append(f"{label}: SI of {name} (position {position}) comes from "
                              f"{' '.join(source[1:-1])}, not {' '.join(expected[1:]) if expected else 'a listed flip-flop'}")
                parity = stated
            else:
                parity = (parity + source[-1] + (1 if previous else 0)) % 2
                if stated != parity:
                    misses.append(f"{label}: {name} has parity {parity}, the file says {stated}")

            # Clock and enable
            clock = trace_back(pins.get("CLK", "unconnected"), netlist, drivers, through_gates=True)
            muxes = [GROUP_MUX.format(group)] + ([FABRIC_MUX] if group == 0 else [])
            if clock[0] != "pin" or clock[1] not in muxes or clock[2] != "Y" or clock[-1] % 2:
                misses.append(f"{label}: {name} is clocked from {' '.join(map(str, clock[1:-1]))}, "
                              f"not {' or '.join(muxes)}")
            enable = trace_back(pins.get("SE", "unconnected"), netlist, drivers)
            if enable[:2] != ("port", "scan_en") or enable[-1] % 2:
                misses.append(f"{label}: SE of {name} comes from {' '.join(map(str, enable[1:-1]))}, "
                              f"not the scan_en tree")
            previous = name

        # Tail
        last = flops[-1][2]
        source = trace_back(chain["scan_out"], netlist, drivers)
        if previous is None or source[:-1] != ("pin", last, "QN"):
            misses.append(f"{label}: {chain['scan_out']} comes from {' '.join(map(str, source[1:-1]))}, "
                          f"not {last} QN")
        else:
            tail = (parity + 1 + source[-1]) % 2
            if tail != chain["out_parity"]:
                misses.append(f"{label}: {chain['scan_out']} has parity {tail}, the file says {chain['out_parity']}")
        stage = SYNC_STAGE.match(last)
        if stage and int(stage.group(2)) == 0:
            misses.append(f"{label} ends on synchronizer first stage {last}")

        # Synchronizer stages stay adjacent, first stage first
        names = [flop[2] for flop in flops]
        for position, name in enumerate(names):
            stage = SYNC_STAGE.match(name)
            if not stage:
                continue
            following = f"{stage.group(1)}.stage[{int(stage.group(2)) + 1}]"
            if any(other.startswith(following) for other in scan_flops) and (
                    position + 1 >= len(names) or not names[position + 1].startswith(following)):
                misses.append(f"{label}: {name} is not followed by {following}")

    for name in sorted(scan_flops - set(chained)):
        misses.append(f"scan flip-flop {name} is in no chain")

    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) / min(lengths) > LENGTH_TOLERANCE:
        misses.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                      f"{LENGTH_TOLERANCE:.0%}")
    return misses, lengths, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description="Check scan chains of a netlist against its chain file.")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog")
    parser.add_argument("--chains", required=True, help="chain definition file")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro")
    parser.add_argument("--top", default="sse")
    args = parser.parse_args()

    try:
        outputs, inputs = read_lef_pins(args.lef)
        netlist = read_netlist(args.netlist, args.top)
        chains = read_chains(args.chains)
        misses, lengths, flops = check(netlist, chains, outputs, inputs)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"chain check: cannot read input: {error}")
        print("chain check: FAIL")
        sys.exit(2)

    for miss in misses[:200]:
        print(f"MISS {miss}")
    if len(misses) > 200:
        print(f"MISS ... and {len(misses) - 200} more")
    if lengths:
        print(f"chain check: {len(chains)} chains, {flops} scan flip-flops, lengths {min(lengths)} to {max(lengths)}")
    print("chain check: " + ("FAIL" if misses else "PASS"))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
