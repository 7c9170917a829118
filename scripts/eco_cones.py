#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : changed logic cones between two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import hashlib
import os
import re
import sys

import numpy as np

# Random patterns, 64 to a word: uniform words, then words in which every
# start point is mostly 0 or mostly 1, so that wide decodes (an address of
# 0, a count at its end) are hit too
UNIFORM_WORDS = 128
BIASES = (1 / 16, 15 / 16, 1 / 64, 63 / 64)
BIASED_WORDS = 32
WORDS = UNIFORM_WORDS + BIASED_WORDS * len(BIASES)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.next_state = None
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.next_state is not None:
            return "register"
        if self.buses:
            return "macro"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        if not self.outputs and not self.inputs:
            return "physical"
        return "macro"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"\\\n", " ", text)
        widths = {}
        stack = []
        cell = None
        pin = None
        bus = None
        type_name = None
        for line in text.split("\n"):
            line = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "type":
                    type_name = name
                elif kind == "bus" and cell is not None:
                    bus = name
                    cell.buses[bus] = [None, None]
                elif kind == "pin" and cell is not None and len(stack) >= 2 and stack[-2] in ("cell", "bus"):
                    pin = name
                elif kind in ("ff",) and cell is not None:
                    cell.next_state = ""
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                if stack[-1] == "type" and key == "bit_width":
                    widths[type_name] = int(value)
                elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif stack[-1] == "bus" and key == "bus_type":
                    cell.buses[bus][0] = widths[value]
                elif stack[-1] == "bus" and key == "direction":
                    cell.buses[bus][1] = value
                elif stack[-1] == "ff" and key == "next_state":
                    cell.next_state = value
                elif stack[-1] == "pin" and pin is not None and len(stack) >= 2 and stack[-2] == "cell":
                    if key == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif key == "function" and pin in cell.outputs:
                        cell.outputs[pin] = value
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(max(opened, 0)):
                stack.append("?")
            for _ in range(closed):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "bus":
                    bus = None
                elif kind == "cell":
                    cell = None
    for cell in cells.values():
        for name, (width, direction) in cell.buses.items():
            for bit in range(width or 0):
                if direction == "input":
                    cell.inputs.append(f"{name}[{bit}]")
                else:
                    cell.outputs[f"{name}[{bit}]"] = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over v[pin]."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONE"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return expression


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.header = []
        self.declarations = []
        self.instances = {}
        self.read(path, cells)
        self.index()

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        ranges = {}
        position = 0

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            position += 1
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = name_of(token)
            if position < len(tokens) and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{name}[{high}]"]
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                position += 2
                while tokens[position] != ";":
                    if tokens[position] not in ("(", ")", ","):
                        self.header.append(name_of(tokens[position]))
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(name_of(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if token in ("input", "output"):
                        self.declarations.append((token, width, name))
                    if width:
                        ranges[name] = width
                        high, low = width
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
            elif token == "assign":
                fail(f"{path}: assign statements are not read")
            elif token == "endmodule":
                position += 1
            else:
                cell_name = token
                instance = name_of(tokens[position + 1])
                position += 3
                cell = cells.get(cell_name)
                if cell is None and tokens[position] == ")":
                    position += 2
                    continue
                if cell is None:
                    fail(f"{path}: cell {cell_name} of {instance} has no Liberty view")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    bits = [] if tokens[position] == ")" else expression()
                    position += 1
                    if pin in cell.buses:
                        width = cell.buses[pin][0]
                        if len(bits) != width:
                            fail(f"{path}: {instance}.{pin} has {len(bits)} bits, not {width}")
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{width - 1 - offset}]"] = net
                    elif bits:
                        pins[pin] = bits[0]
                position += 2
                self.instances[instance] = (cell, pins)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ----------------------------------------------------------------------------
# Simulation and structure
# ----------------------------------------------------------------------------

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = [generator.integers(0, 2**64, UNIFORM_WORDS, dtype=np.uint64, endpoint=False)]
    for bias in BIASES:
        bits = generator.random((BIASED_WORDS, 64)) < bias
        words.append(np.packbits(bits, axis=1, bitorder="little").view(np.uint64).ravel())
    return np.concatenate(words)


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


class Model:
    """Net values and structure of a netlist from named starting points."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.value = {}
        self.shape = {}
        self.leaves = {}
        self.shapes = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.shapes_inverse = {}
        self.digests = []
        for name, (cell, pins) in netlist.instances.items():
            if cell.kind == "register":
                self.registers[register_key(name)] = name
            elif cell.kind == "gate":
                self.gates[name] = name
            elif cell.kind == "macro":
                self.macros[name] = name
        self.evaluate()

    def source_of(self, net):
        """Leaf key of a net that no logic gate drives, or None."""
        if net in ("1'b0", "1'b1"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return f"port {net}"
            return f"undriven {net}"
        name, pin = driver
        cell = self.netlist.instances[name][0]
        if cell.kind == "register":
            return f"register {register_key(name)} {pin}"
        if cell.kind == "gate":
            return f"gate {name} {pin}"
        if cell.kind == "macro":
            return f"macro {name} {pin}"
        return None

    def shape_id(self, shape):
        """Interned shape; its digest holds no net or instance names."""
        if shape not in self.shapes:
            if shape[0] == "leaf":
                text = repr(shape)
            else:
                function, pin, children = shape
                text = repr((function, pin, tuple(self.digests[child] for child in children)))
            self.shapes[shape] = len(self.digests)
            self.digests.append(hashlib.sha256(text.encode()).hexdigest())
        return self.shapes[shape]

    def evaluate(self):
        netlist = self.netlist
        order = []
        pending = {}
        ready = collections.deque()
        for name, (cell, pins) in netlist.instances.items():
            if cell.kind != "logic":
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            waiting = sum(1 for net in inputs if netlist.driver.get(net) and
                          netlist.instances[netlist.driver[net][0]][0].kind == "logic")
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        consumers = collections.defaultdict(list)
        for name in pending:
            cell, pins = netlist.instances[name]
            for pin in cell.inputs:
                net = pins.get(pin)
                driver = netlist.driver.get(net)
                if driver and driver[0] in pending:
                    consumers[driver[0]].append(name)
        while ready:
            name = ready.popleft()
            order.append(name)
            for consumer in consumers[name]:
                pending[consumer] -= 1
                if pending[consumer] == 0:
                    ready.append(consumer)
        if len(order) != len(pending):
            fail(f"{netlist.path}: {len(pending) - len(order)} gates lie on combinational loops")

        for name in order:
            cell, pins = netlist.instances[name]
            values = {}
            shapes = []
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    fail(f"{netlist.path}: input {pin} of {name} is open")
                values[pin] = self.net_value(net)
                shapes.append(self.shape[net])
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                compiled = self.functions[(cell.name, pin)]
                self.value[net] = np.broadcast_to(
                    eval(compiled, {"v": values, "ZERO": ZERO, "ONE": ONE}), (WORDS,)).astype(np.uint64)
                if function == "A":
                    self.shape[net] = shapes[0]
                elif function in ("!A", "(!A)") and self.shapes_inverse.get(shapes[0]) is not None:
                    self.shape[net] = self.shapes_inverse[shapes[0]]
                else:
                    node = self.shape_id((function, pin, tuple(shapes)))
                    if function in ("!A", "(!A)"):
                        self.shapes_inverse[node] = shapes[0]
                    self.shape[net] = node

    def net_value(self, net):
        if net not in self.value:
            key = self.source_of(net)
            if key is None:
                fail(f"{self.netlist.path}: net {net} has no source")
            if key == "1'b0":
                self.value[net] = ZERO
            elif key == "1'b1":
                self.value[net] = ONE
            elif key.startswith("register ") and key.endswith(" QN"):
                self.value[net] = ~leaf_value(key.rsplit(" ", 1)[0])
            elif key.startswith("register "):
                self.value[net] = leaf_value(key.rsplit(" ", 1)[0])
            else:
                self.value[net] = leaf_value(key)
            self.shape[net] = self.shape_id(("leaf", key))
        return self.value[net]

    def roots(self, scan_outputs):
        """Each point whose function is compared, with the net that feeds it."""
        roots = {}
        for name, (cell, pins) in self.netlist.instances.items():
            kind = cell.kind
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if kind == "register":
                    if pin in ("SI", "SE"):
                        continue
                    roots[f"register {register_key(name)} {pin}"] = net
                elif kind in ("gate", "macro"):
                    roots[f"{kind} {name} {pin}"] = net
        for port in self.netlist.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in scan_outputs):
                roots[f"port {port}"] = port
        return roots


def prepare(cells):
    functions = {}
    for cell in cells.values():
        if cell.kind != "logic":
            continue
        for pin, function in cell.outputs.items():
            functions[(cell.name, pin)] = compile(compile_function(function), cell.name, "eval")
    return functions


def build(path, cells, functions):
    return Model(Netlist(path, cells), functions)


def signature(model, net):
    return model.net_value(net).tobytes()


def structure(model, net):
    model.net_value(net)
    return model.digests[model.shape[net]]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def cone_gates(model, net, stop):
    """Logic gates in the fan-in of a net, up to the leaves or stop(net)."""
    netlist = model.netlist
    gates = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in seen or stop(current):
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        name = driver[0]
        cell, pins = netlist.instances[name]
        if cell.kind != "logic":
            continue
        if name not in gates:
            gates.append(name)
        for pin in cell.inputs:
            todo.append(pins[pin])
    return gates


def buffer_depth(netlist, net):
    """Buffers and inverters between a net and the logic that drives it."""
    depth = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return depth
        cell, pins = netlist.instances[driver[0]]
        if cell.kind != "logic" or cell.outputs.get(driver[1]) not in ("A", "!A", "(!A)"):
            return depth
        net = pins["A"]
        depth += 1


def escape(net, ports):
    if net in ports or net.startswith("1'b") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return f"\\{net} "


def write_netlist(path, top, netlist, instances):
    """Flat Verilog of a netlist's ports with the given instances."""
    ports = set(netlist.inputs) | set(netlist.outputs)
    nets = set()
    for cell, pins in instances.values():
        nets.update(net for net in pins.values() if net not in ports and not net.startswith("1'b"))
    with open(path, "w") as handle:
        handle.write(f"module {top}({', '.join(netlist.header)});\n")
        for direction, width, name in netlist.declarations:
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {direction} {bits}{name};\n")
        for net in sorted(nets):
            handle.write(f"  wire {escape(net, ports)};\n")
        spare = 0
        for name, (cell, pins) in instances.items():
            fields = []
            for bus, (width, direction) in cell.buses.items():
                bits = []
                for bit in reversed(range(width)):
                    net = pins.get(f"{bus}[{bit}]")
                    if net is None:
                        net = f"eco_open_{spare}"
                        spare += 1
                        handle.write(f"  wire {net};\n")
                    bits.append(escape(net, ports))
                fields.append(f".{bus}({{ {', '.join(bits)} }})")
            for pin, net in pins.items():
                if "[" not in pin or pin.split("[")[0] not in cell.buses:
                    fields.append(f".{pin}({escape(net, ports)})")
            handle.write(f"  {cell.name} {escape(name, set())} ({', '.join(fields)});\n")
        handle.write("endmodule\n")


def root_of_point(point, roots):
    """Root key of a point that the equivalence checker names."""
    if point in roots:
        return point
    name = point.split(":")[0]
    key = register_key(name)
    instance, _, pin = name.rpartition(".")
    for candidate in (f"register {key} D", f"port {name}", f"macro {instance} {pin}", f"gate {instance} {pin}"):
        if candidate in roots:
            return candidate
    fail(f"point {point} matches no root")


def main():
    parser = argparse.ArgumentParser(description="changed cones of a functional ECO")
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the start's layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--extra-roots", help="points found changed by the equivalence checker")
    parser.add_argument("--scan-outputs", nargs="*", default=[r"scan_out\[\d+\]"])
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--top", default="sse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    functions = prepare(cells)
    old = build(args.old, cells, functions)
    new = build(args.new, cells, functions)
    layout = build(args.layout, cells, functions)

    # ------------------------------------------------------------------------
    # Changed roots
    # ------------------------------------------------------------------------

    old_roots = old.roots(args.scan_outputs)
    new_roots = new.roots(args.scan_outputs)
    common = sorted(set(old_roots) & set(new_roots))
    shape_changed = set()
    changed = set()
    for root in common:
        if structure(old, old_roots[root]) != structure(new, new_roots[root]):
            shape_changed.add(root)
        if signature(old, old_roots[root]) != signature(new, new_roots[root]):
            changed.add(root)
    by_simulation = set(changed)

    # Points that the proof of an earlier round found different, which the
    # patterns missed
    proven = set()
    if args.extra_roots and os.path.exists(args.extra_roots):
        with open(args.extra_roots) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    proven.add(root_of_point(line.strip(), new_roots))
    changed |= proven
    changed = sorted(changed)
    restructured = sorted(shape_changed - set(changed))

    added_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    for kind, old_set, new_set in (("gate", old.gates, new.gates), ("macro", old.macros, new.macros)):
        if set(old_set) != set(new_set):
            fail(f"{kind} instances differ: the patch may change registers and logic only")

    patched = [root for root in changed if not root.endswith(" CLK")]
    for root in changed:
        if root.endswith(" CLK"):
            fail(f"the clock of {root} changed, which the ECO does not handle")
    for key in added_registers:
        patched.append(f"register {key} D")
        if f"register {key} D" not in new_roots:
            fail(f"new register {key} has no data pin")

    # ------------------------------------------------------------------------
    # Layout nets that a new cone can use
    # ------------------------------------------------------------------------

    # A new net is taken from the layout only where both have the same shape
    # over the same registers, ports and macros, which proves them equal;
    # equal values on the patterns alone miss differences that no pattern
    # reaches (a read of the ID register, for one). Of equal nets the one
    # fewest buffers and inverters from its logic is used, and never a port's own net.
    by_shape = {}
    for net in layout.value:
        if net in layout.netlist.inputs or net in layout.netlist.outputs or net not in layout.netlist.driver:
            continue
        key = structure(layout, net)
        depth = buffer_depth(layout.netlist, net)
        if key not in by_shape or depth < by_shape[key][0]:
            by_shape[key] = (depth, net)

    def match(net):
        if net.startswith("1'b"):
            return None
        found = by_shape.get(structure(new, net))
        if found and signature(layout, found[1]) == signature(new, net):
            return found[1]
        return None

    def reusable(net):
        return match(net) is not None

    # ------------------------------------------------------------------------
    # Patch of the layout
    # ------------------------------------------------------------------------

    created = {}
    for root in patched:
        for gate in cone_gates(new, new_roots[root], reusable):
            created.setdefault(gate, f"{args.prefix}{len(created)}")

    names = {}
    for gate, name in created.items():
        cell, pins = new.netlist.instances[gate]
        for pin, net in pins.items():
            if pin in cell.outputs:
                names[net] = f"new {name}_{pin}"
    for index, key in enumerate(added_registers):
        cell, pins = new.netlist.instances[new.registers[key]]
        for pin, net in pins.items():
            if pin in cell.outputs:
                names[net] = f"new {args.prefix}q{index}_{pin}"

    def reference(net):
        """Where a net of the new netlist is found in the layout."""
        if net in names:
            return names[net]
        if net.startswith("1'b"):
            return f"const {net[-1]}"
        found = match(net)
        if found is not None:
            driver = layout.netlist.driver[found]
            return f"pin {{{driver[0]}}} {driver[1]}"
        source = new.source_of(net) or ""
        words = source.split(" ")
        if words[0] == "register":
            return f"pin {{{old.registers[words[1]]}}} {words[2]}"
        if words[0] in ("gate", "macro"):
            return f"pin {{{words[1]}}} {words[2]}"
        if words[0] == "port":
            return f"port {words[1]}"
        fail(f"net {net} of the new netlist has no counterpart in the layout")

    cell_lines = []
    for gate, name in created.items():
        cell, pins = new.netlist.instances[gate]
        fields = [f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items())]
        cell_lines.append(f"cell {name} {cell.name} {' '.join(fields)}")

    # A new register takes its clock from the kept registers that share its
    # clock function, those of its own unit first
    register_lines = []
    for key in added_registers:
        name = new.registers[key]
        cell, pins = new.netlist.instances[name]
        fields = [f"{{{pin} {{{reference(net)}}}}}" for pin, net in sorted(pins.items()) if pin != "CLK"]
        clock = signature(new, new_roots[f"register {key} CLK"])
        peers = sorted(other for other in old.registers if other in new.registers
                       and signature(old, old_roots[f"register {other} CLK"]) == clock)
        local = [peer for peer in peers if peer.split(".")[0] == key.split(".")[0]]
        if not (local or peers):
            fail(f"no kept register shares the clock of {key}")
        register_lines.append(f"register {{{name}}} {cell.name} {' '.join(fields)}")
        register_lines.append(f"clock {{{name}}} " + " ".join(f"{{{old.registers[peer]}}}" for peer in local or peers))

    connect_lines = []
    for root in changed:
        words = root.split(" ")
        if words[0] == "port":
            connect_lines.append(f"port {words[1]} {{{reference(new_roots[root])}}}")
        elif words[0] == "register":
            connect_lines.append(f"connect {{{old.registers[words[1]]}}} {words[2]} {{{reference(new_roots[root])}}}")
        else:
            connect_lines.append(f"connect {{{words[1]}}} {words[2]} {{{reference(new_roots[root])}}}")
    remove_lines = [f"remove {{{old.registers[key]}}}" for key in removed_registers]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.txt"), "w") as handle:
        handle.write("# patch.txt : cells, registers and connections of the ECO\n")
        handle.write("# Tcl lists; references: new NET, pin INSTANCE PIN, port NAME, const 0|1\n")
        for line in cell_lines + register_lines + connect_lines + remove_lines:
            handle.write(line + "\n")

    # ------------------------------------------------------------------------
    # Netlist for the proof
    # ------------------------------------------------------------------------

    # The start's netlist with the full new cones of the changed roots, down
    # to the registers, ports and macros. It equals the new netlist exactly
    # when every root outside the list is unchanged.
    instances = dict(old.netlist.instances)
    copies = {}
    for root in patched:
        for gate in cone_gates(new, new_roots[root], lambda net: False):
            copies.setdefault(gate, f"{args.prefix}proof_{len(copies)}")
    proof_nets = {}

    def proof_net(net):
        if net in proof_nets:
            return proof_nets[net]
        if net.startswith("1'b"):
            return net
        driver = new.netlist.driver.get(net)
        if driver and driver[0] in copies:
            proof_nets[net] = f"{copies[driver[0]]}_{driver[1]}"
        elif driver and new.netlist.instances[driver[0]][0].kind == "register":
            key = register_key(driver[0])
            if key in added_registers:
                proof_nets[net] = f"{args.prefix}proof_{key}_{driver[1]}"
            else:
                proof_nets[net] = old.netlist.instances[old.registers[key]][1][driver[1]]
        elif driver is None and net in new.netlist.inputs:
            proof_nets[net] = net
        elif driver and (new.netlist.instances[driver[0]][0].kind in ("gate", "macro")
                         or not driver[0].startswith("_")) and driver[0] in old.netlist.instances:
            # Clock gates, macros and the named clock muxes keep their names
            proof_nets[net] = old.netlist.instances[driver[0]][1][driver[1]]
        else:
            fail(f"net {net} of a new cone has no source in the start's netlist")
        return proof_nets[net]

    outputs = {root.split(" ")[1] for root in changed if root.startswith("port ")}
    for gate, name in copies.items():
        cell, pins = new.netlist.instances[gate]
        instances[name] = (cell, {pin: (net if net in outputs and pin in cell.outputs else proof_net(net))
                                  for pin, net in pins.items()})
    for key in added_registers:
        cell, pins = new.netlist.instances[new.registers[key]]
        instances[new.registers[key]] = (cell, {pin: proof_net(net) for pin, net in pins.items()})
    for root in changed:
        words = root.split(" ")
        if words[0] == "port":
            port = words[1]
            name, pin = old.netlist.driver[port]
            cell, pins = instances[name]
            instances[name] = (cell, {**pins, pin: f"{args.prefix}proof_unread_{port}"})
            continue
        name = old.registers[words[1]] if words[0] == "register" else words[1]
        cell, pins = instances[name]
        instances[name] = (cell, {**pins, words[2]: proof_net(new_roots[root])})
    tie = next(cell for cell in cells.values() if cell.kind == "logic" and not cell.inputs
               and list(cell.outputs.values()) == ["0"])
    for key in removed_registers:
        cell, pins = instances.pop(old.registers[key])
        for pin, net in pins.items():
            if pin in cell.outputs:
                instances[f"{args.prefix}proof_tie_{len(instances)}"] = (tie, {next(iter(tie.outputs)): net})
    # Kept registers take the new netlist's names, whose suffix may differ,
    # so that the proof pairs them by name
    for key, name in old.registers.items():
        if key in new.registers and new.registers[key] != name and name in instances:
            instances[new.registers[key]] = instances.pop(name)
    write_netlist(os.path.join(args.out, "proof.v"), args.top, old.netlist, instances)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    layout_references = set()
    for line in cell_lines + register_lines + connect_lines:
        layout_references.update(re.findall(r"pin \{[^}]*\} \S+", line))
    types = collections.Counter(new.netlist.instances[gate][0].name for gate in created)
    types.update(new.netlist.instances[new.registers[key]][0].name for key in added_registers)

    lines = [
        f"roots compared                {len(common)}",
        f"roots of another shape        {len(shape_changed)}",
        f"roots changed by simulation   {len(by_simulation)}",
        f"roots changed by the proof    {len(proven - by_simulation)}",
        f"roots changed                 {len(changed)}",
        f"restructured, same function   {len(restructured)}",
        f"registers added               {len(added_registers)}",
        f"registers removed             {len(removed_registers)}",
        f"gates added                   {len(created)}",
        f"cells added                   {len(created) + len(added_registers)}",
        f"layout pins read              {len(layout_references)}",
        f"roots reconnected             {len(connect_lines)}",
        "",
        "Changed roots: gates of the full cone, gates copied",
    ]
    for root in patched:
        full = len(cone_gates(new, new_roots[root], lambda net: False))
        copied = len(cone_gates(new, new_roots[root], reusable))
        lines.append(f"  {root:58s} {full:6d} {copied:6d}")
    lines += ["", "Registers added"] + [f"  {new.registers[key]}" for key in added_registers]
    lines += ["", "Registers removed"] + [f"  {old.registers[key]}" for key in removed_registers]
    lines += ["", "Cells added by type"] + [f"  {name:28s} {count:4d}" for name, count in sorted(types.items())]
    lines += ["", "Roots of another shape and the same function"] + [f"  {root}" for root in restructured]
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "roots.txt"), "w") as handle:
        handle.write("".join(f"{root}\n" for root in changed))
    print("\n".join(lines[:12]))


if __name__ == "__main__":
    main()
