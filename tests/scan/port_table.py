#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_table.py : functional port paths of the netlist for the shift bench
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from chain_table import read_chains

FUNCTIONAL_INPUTS = re.compile(
    r"^(rst_n|s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tlast|s_axis_tuser|m_axis_tready|"
    r"hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)$")
FUNCTIONAL_OUTPUTS = re.compile(
    r"^(s_axis_tready|m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tlast|hrdata\[\d+\]|hreadyout|hresp|irq)$")

BUFFER_CELL = re.compile(r"^BUFx")
INVERTER_CELL = re.compile(r"^INVx")
CLOCK_PINS = {"CLK", "clk"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell views and netlist
# ----------------------------------------------------------------------------

def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    if not outputs:
        raise Unreadable("no cell found in the LEF files")
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    if expression.startswith("{"):
        return [plain(net.strip()) for net in expression[1:-1].split(",") if net.strip()]
    return [plain(expression)] if expression else []


def read_netlist(path):
    text = open(path).read()
    header, body = text.split(";", 1)
    inputs, outputs = set(), set()
    for match in DECLARATION.finditer(body):
        direction, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        (inputs if direction == "input" else outputs).update(bits)
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module"):
            continue
        instances[plain(name)] = (cell, {pin: nets_of(nets.strip()) for pin, nets in CONNECTION.findall(connections)})
    if not instances or not outputs:
        raise Unreadable(f"{path}: no instances or no output ports read")
    return inputs, outputs, instances


def index_nets(instances, cell_outputs):
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        if cell not in cell_outputs:
            raise Unreadable(f"cell {cell} of {name} has no LEF view")
        for pin, nets in pins.items():
            for net in nets:
                if pin in cell_outputs[cell]:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def is_scan_flop(pins):
    return {"SE", "SI", "D", "QN", "CLK"} <= set(pins)


# ----------------------------------------------------------------------------
# Functional inputs: every register pin they reach must be a D pin
# ----------------------------------------------------------------------------

def check_inputs(inputs, outputs, instances, drivers, loads, cell_outputs):
    errors = []
    reached_d = set()
    starts = sorted(port for port in inputs if FUNCTIONAL_INPUTS.match(port))
    for start in starts:
        seen = {start}
        front = [start]
        while front:
            net = front.pop()
            if net in outputs:
                errors.append(f"input {start} reaches output {net} without a register")
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if is_scan_flop(pins) and pin == "D":
                    reached_d.add(name)
                elif CLOCK_PINS & set(pins):
                    errors.append(f"input {start} reaches pin {pin} of {name} ({cell})")
                else:
                    for output in cell_outputs[cell]:
                        for onward in pins.get(output, []):
                            if onward not in seen:
                                seen.add(onward)
                                front.append(onward)
    return starts, reached_d, errors


# ----------------------------------------------------------------------------
# Functional outputs: buffers and inverters back to one chain register
# ----------------------------------------------------------------------------

def trace_back(port, instances, drivers):
    net, inverters, cells = port, 0, 0
    while True:
        if net not in drivers:
            raise Unreadable(f"output {port}: net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if is_scan_flop(pins) and pin == "QN":
            return name, inverters, cells
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) or len(pins.get("A", [])) != 1:
            raise Unreadable(f"output {port}: driven through {cell} {name}, not a buffer or inverter")
        inverters += bool(INVERTER_CELL.match(cell))
        cells += 1
        net = pins["A"][0]


def trace_outputs(outputs, instances, drivers, chains):
    places = {}
    for chain in chains.values():
        for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parities"])):
            places[flop] = (chain["index"], position, parity)

    table, errors = [], []
    for port in sorted(port for port in outputs if FUNCTIONAL_OUTPUTS.match(port)):
        try:
            name, inverters, cells = trace_back(port, instances, drivers)
        except Unreadable as error:
            errors.append(str(error))
            continue

        # The register holds the port's value and QN its complement, so the
        # path from QN to the port must invert an odd number of times.
        if name not in places:
            errors.append(f"output {port}: register {name} is in no chain")
        elif not name.split("$")[0].endswith("." + port):
            errors.append(f"output {port}: driven by {name}, not by a register of that name")
        elif inverters % 2 == 0:
            errors.append(f"output {port}: {inverters} inverters after QN of {name}, so the port shows QN")
        else:
            chain, position, parity = places[name]
            table.append((port, chain, position, (parity + 1 + inverters) % 2, cells, name))
    return table, errors


def main():
    parser = argparse.ArgumentParser(description="Write the shift bench's functional output table.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--table", required=True, help="lines of: port chain position inversion")
    args = parser.parse_args()

    try:
        cell_outputs = read_lef_outputs(args.lef)
        chains = read_chains(args.chains)
        inputs, outputs, instances = read_netlist(args.netlist)
        drivers, loads = index_nets(instances, cell_outputs)
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"port table: {error}")
        sys.exit(2)

    starts, reached_d, input_errors = check_inputs(inputs, outputs, instances, drivers, loads, cell_outputs)
    table, output_errors = trace_outputs(outputs, instances, drivers, chains)
    errors = input_errors + output_errors
    for error in errors[:30]:
        print(f"port table: {error}")

    others = f"{len(input_errors)} other pins or outputs" if input_errors else "no other register, clock or macro pin"
    print(f"port table: {len(starts)} functional input bits reach D pins of {len(reached_d)} registers and {others}")
    cells = [row[4] for row in table]
    print(f"port table: {len(table)} functional output bits traced to their registers through "
          f"{min(cells, default=0)} to {max(cells, default=0)} buffers and inverters, {len(output_errors)} refused")
    if len(starts) != 318 or len(table) != 102:
        errors.append(f"{len(starts)} functional inputs and {len(table)} outputs, not 318 and 102")
        print(f"port table: {errors[-1]}")
    if errors:
        print(f"port table: FAIL, {len(errors)} errors")
        sys.exit(1)

    with open(args.table, "w") as file:
        for port, chain, position, inversion, cells, name in table:
            file.write(f"{port} {chain} {position} {inversion}\n")
    print("port table: PASS")


if __name__ == "__main__":
    main()
