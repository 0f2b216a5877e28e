#!/usr/bin/env python3

import argparse
import collections
import csv
import random
import re
import sys


class Failure(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}           # name: direction
        self.functions = {}      # output pin: function text
        self.kind = "logic"
        self.data_pin = None     # register data input
        self.state_pins = {}     # output pin: True for the stored value, False for its complement


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\']+|[{}():;,]')


def liberty_groups(text):
    """Yields (path of group names, statement) for every attribute."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # Some files end a simple attribute with the line alone.
            value = tokens[position + 2].strip('"')
            yield stack, name, value
            position += 4 if position + 3 < count and tokens[position + 3] == ";" else 3
        elif following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            after = tokens[end + 1] if end + 1 < count else ""
            if after == "{":
                stack.append((name, arguments[0] if arguments else ""))
                yield stack, "{", arguments
                position = end + 2
            else:
                yield stack, name, " ".join(arguments)
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        cell = None
        for stack, name, value in liberty_groups(text):
            groups = [group for group, _ in stack]
            if name == "{":
                if groups[-1] == "cell":
                    cell = Cell(stack[-1][1])
                    cells[cell.name] = cell
                elif groups[-1] in ("ff", "latch") and cell is not None:
                    cell.kind = "register"
                    cell.state_names = value[:2]
                continue
            if cell is None or "cell" not in groups:
                continue
            inner = groups[groups.index("cell") + 1:]
            if not inner:
                if name == "area":
                    cell.area = float(value)
                elif name == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                elif name == "pad_cell" and value.lower() == "true":
                    cell.kind = "pad"
            elif inner[0] in ("pin", "bus") and len(inner) == 1:
                pin = stack[groups.index("cell") + 1][1]
                if name == "direction":
                    cell.pins[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
            elif inner[0] in ("ff", "latch") and name in ("next_state", "data_in"):
                if re.fullmatch(r"\w+", value):
                    cell.data_pin = value
    for cell in cells.values():
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.kind == "register":
            stored, complement = (cell.state_names + ["", ""])[:2]
            for pin in outputs:
                function = cell.functions.get(pin, "").strip("() ")
                if function == stored:
                    cell.state_pins[pin] = True
                elif function == complement:
                    cell.state_pins[pin] = False
        elif cell.kind == "logic":
            if not outputs:
                cell.kind = "physical"
            elif any(pin not in cell.functions for pin in outputs) or len(outputs) > 1:
                cell.kind = "macro"
            else:
                function = cell.functions[outputs[0]]
                cell.output = outputs[0]
                cell.inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
                cell.evaluate = compile_function(function, cell.inputs)
                cell.is_tie = function.strip() in ("0", "1")
                cell.is_xor = "^" in function
                stripped = function.replace(" ", "")
                cell.is_buffer = len(cell.inputs) == 1 and stripped in (cell.inputs[0], f"({cell.inputs[0]})")
                cell.is_inverter = len(cell.inputs) == 1 and stripped in (
                    f"!{cell.inputs[0]}", f"!({cell.inputs[0]})", f"{cell.inputs[0]}'", f"({cell.inputs[0]})'")
    return cells


def compile_function(text, inputs):
    """Turns a Liberty function into a Python function of (values by pin, mask)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(m & ~{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise Failure(f"cannot read the function {text!r}")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "m"
            elif token in inputs:
                value = f"v[{token!r}]"
            else:
                raise Failure(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            value = f"(m & ~{value})"
        return value

    expression = parse_or()
    if position != len(tokens):
        raise Failure(f"cannot read the function {text!r}")
    return eval(f"lambda v, m: {expression}")


# NETLIST

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}         # net: (msb, lsb) or None
        self.directions = {}
        self.instances = []      # (type, name, {pin: tokens})
        self.assigns = []


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        modules[module.name] = module
        end = statement_end(position)
        module.ports = [plain(t) for t in tokens[position + 2:end] if t not in "(),"]
        position = end + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = statement_end(position)
            body = tokens[position + 1:end]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = None
                if body and body[0] == "[":
                    span = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name != ",":
                        module.ranges[plain(name)] = span
                        if word in ("input", "output", "inout"):
                            module.directions[plain(name)] = word
            elif word == "assign":
                split = body.index("=")
                module.assigns.append((body[:split], body[split + 1:]))
            else:
                kind = plain(word)
                if body and body[0] == "#":
                    depth = 0
                    skip = 1
                    while True:
                        if body[skip] == "(":
                            depth += 1
                        elif body[skip] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        skip += 1
                    body = body[skip + 1:]
                name = plain(body[0])
                pins = {}
                index = 2
                while index < len(body) - 1:
                    if body[index] == ".":
                        pin = plain(body[index + 1])
                        depth = 1
                        start = index + 3
                        index = start
                        while depth:
                            if body[index] == "(":
                                depth += 1
                            elif body[index] == ")":
                                depth -= 1
                            index += 1
                        pins[pin] = body[start:index - 1]
                    elif body[index] == ",":
                        index += 1
                    else:
                        raise Failure(f"{path}: instance {name} of {kind} connects by position")
                module.instances.append((kind, name, pins))
            position = end + 1
        position += 1
    return modules


def plain(name):
    return name[1:] if name.startswith("\\") else name


CONSTANT_0 = 0
CONSTANT_1 = 1


class Design:
    """The netlist flattened into leaf cells and bit nets."""

    def __init__(self, modules, library, top):
        self.modules = modules
        self.library = library
        self.parent = [0, 1]
        self.names = ["1'b0", "1'b1"]
        self.cells = []          # (instance path, name, Cell, {pin: [net]})
        self.instances = {"": top}
        self.top = top
        self.port_nets = {}
        bits = {}
        module = modules[top]
        for port in module.ports:
            for bit in self.bits_of(module, port):
                bits[bit] = self.new_net(bit_name("", bit))
                self.port_nets[bits[bit]] = module.directions.get(port, "input")
        self.elaborate(module, "", bits)

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < second:
            self.parent[second] = first
        else:
            self.parent[first] = second

    @staticmethod
    def bits_of(module, name):
        span = module.ranges.get(name)
        if span is None:
            return [(name, None)]
        step = -1 if span[0] >= span[1] else 1
        return [(name, index) for index in range(span[0], span[1] + step, step)]

    def expression(self, module, tokens, nets, path):
        """Net bits of a connection, most significant first."""
        result = []
        position = 0

        def primary():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                    repeat = int(tokens[position])
                    position += 2
                    inner = []
                    while tokens[position] != "}":
                        inner += primary()
                        if tokens[position] == ",":
                            position += 1
                    position += 2
                    return inner * repeat
                inner = []
                while tokens[position] != "}":
                    inner += primary()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return inner
            if "'" in token:
                position += 1
                width, digits = token.split("'")
                base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
                value = int(digits.lstrip("sS")[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
                width = int(width) if width else 32
                return [CONSTANT_1 if (value >> bit) & 1 else CONSTANT_0 for bit in range(width - 1, -1, -1)]
            name = plain(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                first = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    second = int(tokens[position + 3])
                    position += 5
                    step = -1 if first >= second else 1
                    return [self.local(module, nets, path, (name, index))
                            for index in range(first, second + step, step)]
                position += 3
                return [self.local(module, nets, path, (name, first))]
            return [self.local(module, nets, path, bit) for bit in self.bits_of(module, name)]

        while position < len(tokens):
            result += primary()
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        return result

    def local(self, module, nets, path, bit):
        if bit not in nets:
            if bit[0] not in module.ranges and bit[1] is not None:
                raise Failure(f"{module.name}: {bit[0]}[{bit[1]}] is not declared")
            nets[bit] = self.new_net(bit_name(path, bit))
        return nets[bit]

    def elaborate(self, module, path, nets):
        prefix = path + "/" if path else ""
        for left, right in module.assigns:
            targets = self.expression(module, left, nets, path)
            sources = self.expression(module, right, nets, path)
            for target, source in zip(targets, sources[-len(targets):]):
                self.join(target, source)
        for kind, name, pins in module.instances:
            if kind in self.modules:
                child = self.modules[kind]
                child_path = prefix + name
                self.instances[child_path] = kind
                bound = {}
                for pin, tokens in pins.items():
                    if pin not in child.ranges:
                        raise Failure(f"{child_path}: module {kind} has no port {pin}")
                    if not tokens:
                        continue
                    port_bits = self.bits_of(child, pin)
                    connected = self.expression(module, tokens, nets, path)
                    for bit, net in zip(reversed(port_bits), reversed(connected)):
                        bound[bit] = net
                self.elaborate(child, child_path, bound)
            elif kind in self.library:
                cell = self.library[kind]
                connections = {}
                for pin, tokens in pins.items():
                    if pin not in cell.pins:
                        raise Failure(f"{prefix}{name}: cell {kind} has no pin {pin}")
                    connections[pin] = self.expression(module, tokens, nets, path) if tokens else []
                self.cells.append((path, name, cell, connections))
            else:
                raise Failure(f"cell {kind} is not in the Liberty: {prefix}{name}")

    def settle(self):
        """Replaces every net by its representative once all joins are made."""
        for _, _, _, connections in self.cells:
            for pin, nets in connections.items():
                connections[pin] = [self.find(net) for net in nets]
        self.port_nets = {self.find(net): direction for net, direction in self.port_nets.items()}


def bit_name(path, bit):
    name, index = bit
    text = name if index is None else f"{name}[{index}]"
    return f"{path}/{text}" if path else text


# CONNECTIVITY

class Graph:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for index, (_, _, cell, connections) in enumerate(self.cells):
            for pin, nets in connections.items():
                direction = cell.pins[pin]
                for net in nets:
                    if net in (CONSTANT_0, CONSTANT_1):
                        continue
                    if direction == "output":
                        self.driver[net] = (index, pin)
                    elif direction == "input":
                        self.readers[net].append((index, pin))

    def logic_driver(self, net):
        """The logic cell that drives a net, or None at a leaf."""
        entry = self.driver.get(net)
        if entry is None:
            return None
        cell = self.cells[entry[0]][2]
        if cell.kind != "logic" or cell.is_tie:
            return None
        return entry[0]

    def constant(self, net):
        if net in (CONSTANT_0, CONSTANT_1):
            return net
        entry = self.driver.get(net)
        if entry is not None:
            cell = self.cells[entry[0]][2]
            if cell.kind == "logic" and cell.is_tie:
                return CONSTANT_1 if cell.functions[cell.output].strip() == "1" else CONSTANT_0
        return None

    def inputs(self, index):
        _, _, cell, connections = self.cells[index]
        return [(pin, connections[pin][0]) for pin in cell.inputs if connections.get(pin)]

    def output(self, index):
        _, _, cell, connections = self.cells[index]
        nets = connections.get(cell.output)
        return nets[0] if nets else None

    def root(self, net):
        """Follows a net back through buffers and inverters."""
        for _ in range(64):
            index = self.logic_driver(net)
            if index is None:
                return net
            cell = self.cells[index][2]
            if not (cell.is_buffer or cell.is_inverter):
                return net
            net = self.inputs(index)[0][1]
        return net


# HOLD MULTIPLEXERS

MAX_LEAVES = 14
MAX_DEPTH = 4


def variable(position, width):
    """Truth table of leaf number position over 2**width rows."""
    size = 1 << width
    half = 1 << position
    block = ((1 << half) - 1) << half
    period = half << 1
    value = block
    while period < size:
        value |= value << period
        period <<= 1
    return value & ((1 << size) - 1)


class Cone:
    def __init__(self, graph, start, depth):
        self.order = []
        self.level = {start: 0}
        costs = {start: 0}
        pending = collections.deque([start])
        included = set()
        while pending:
            net = pending.popleft()
            index = graph.logic_driver(net)
            if index is None or index in included:
                continue
            cell = graph.cells[index][2]
            step = 0 if (cell.is_buffer or cell.is_inverter) else 1
            if costs[net] + step > depth:
                continue
            included.add(index)
            for _, source in graph.inputs(index):
                cost = costs[net] + step
                if source not in costs or cost < costs[source]:
                    costs[source] = cost
                    self.level[source] = cost
                    if step == 0:
                        pending.appendleft(source)
                    else:
                        pending.append(source)
        seen = set()
        leaves = []

        def visit(net):
            if net in seen:
                return
            seen.add(net)
            index = graph.logic_driver(net)
            if index is None or index not in included:
                if graph.constant(net) is None:
                    leaves.append(net)
                return
            for _, source in graph.inputs(index):
                visit(source)
            self.order.append(index)

        visit(start)
        self.leaves = leaves


def find_hold(graph, data_net, state_nets):
    """The hold condition in front of a register, or None."""
    for depth in range(1, MAX_DEPTH + 1):
        cone = Cone(graph, data_net, depth)
        stored = [net for net, true in state_nets.items() if net in cone.leaves]
        if not stored:
            continue
        free = [net for net in cone.leaves if net not in state_nets]
        if len(free) + 1 > MAX_LEAVES:
            return None
        width = len(free) + 1
        mask = (1 << (1 << width)) - 1
        values = {}
        for position, net in enumerate(free):
            values[net] = variable(position + 1, width)
        state = variable(0, width)
        result = evaluate(graph, cone, values, state_nets, state, mask)
        held_low = evaluate(graph, cone, values, state_nets, 0, mask)
        held_high = evaluate(graph, cone, values, state_nets, mask, mask)
        data = result[data_net]
        if data == state:
            return None
        candidates = []
        for net, value in result.items():
            if net in state_nets or net == data_net:
                continue
            if held_low.get(net) != held_high.get(net):
                continue
            candidates.append((cone.level.get(net, depth + 1), net, value))
        candidates.sort(key=lambda item: (item[0], item[1]))
        loads_from_state = held_low[data_net] ^ held_high[data_net]
        for _, net, value in candidates:
            for level, hold in ((1, value), (0, mask & ~value)):
                load = mask & ~hold
                if hold and load and not (data ^ state) & hold and not loads_from_state & load:
                    return depth, ((net, level),), cone, result, held_low, held_high, mask
        pairs = candidates[:24]
        for first in range(len(pairs)):
            for second in range(first + 1, len(pairs)):
                for level_first, hold_first in ((1, pairs[first][2]), (0, mask & ~pairs[first][2])):
                    for level_second, hold_second in ((1, pairs[second][2]), (0, mask & ~pairs[second][2])):
                        hold = hold_first & hold_second
                        load = mask & ~hold
                        if hold and load and not (data ^ state) & hold and not loads_from_state & load:
                            terms = ((pairs[first][1], level_first), (pairs[second][1], level_second))
                            return depth, terms, cone, result, held_low, held_high, mask
    return None


SAMPLES = 2048
LEAST_SAMPLES = 16


def simulate(graph, logic):
    """Values of the logic nets on drawn values of registers, macros and
    inputs, one bit a sample."""
    draw = random.Random(2)
    full = (1 << SAMPLES) - 1
    values = {}
    for index in topological(graph, logic):
        cell = graph.cells[index][2]
        pins = {}
        for pin, net in graph.inputs(index):
            constant = graph.constant(net)
            if constant is not None:
                pins[pin] = full if constant == CONSTANT_1 else 0
                continue
            if net not in values:
                values[net] = draw.getrandbits(SAMPLES)
            pins[pin] = values[net]
        values[graph.output(index)] = cell.evaluate(pins, full)
    return values


def evaluate(graph, cone, values, state_nets, state, mask):
    result = dict(values)
    for net, true in state_nets.items():
        result[net] = state if true else mask & ~state
    for index in cone.order:
        cell = graph.cells[index][2]
        pins = {}
        for pin, net in graph.inputs(index):
            constant = graph.constant(net)
            if constant is not None:
                pins[pin] = mask if constant == CONSTANT_1 else 0
            else:
                pins[pin] = result[net]
        result[graph.output(index)] = cell.evaluate(pins, mask)
    return result


def hold_cells(graph, found, data_net, enable_roots):
    """Cells of a hold multiplexer: those that pass the stored value on to
    the data pin and read nothing else outside it, and the enable gates that
    feed only them."""
    _, _, cone, result, held_low, held_high, _ = found
    passing = set()
    for index in cone.order:
        net = graph.output(index)
        if held_low.get(net) != held_high.get(net):
            passing.add(index)
    changed = True
    while changed:
        changed = False
        for index in list(passing):
            net = graph.output(index)
            if net == data_net:
                continue
            if any(reader not in passing for reader, _ in graph.readers[net]):
                passing.discard(index)
                changed = True
    gates = set()
    for index in cone.order:
        if index in passing:
            continue
        net = graph.output(index)
        readers = graph.readers[net]
        if readers and all(reader in passing for reader, _ in readers):
            if any(graph.root(source) in enable_roots for _, source in graph.inputs(index)):
                gates.add(index)
    return passing | gates


# STORAGE ARRAYS AND READ MULTIPLEXERS

INDEX = re.compile(r"\[(\d+)\]")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def array_place(name):
    """(array, word, bit) for a register of an unpacked array or a word of
    words, or None."""
    indexes = INDEX.findall(name)
    if len(indexes) < 2 or not name.endswith("]"):
        return None
    positions = [match.start() for match in INDEX.finditer(name)]
    array = INDEX.sub("[]", name[:positions[-1]])
    return array, tuple(int(index) for index in indexes[:-1]), int(indexes[-1])


def topological(graph, members):
    """Logic cells of members in an order where each follows its sources."""
    waiting = {}
    ready = collections.deque()
    for index in members:
        count = 0
        for _, net in graph.inputs(index):
            source = graph.logic_driver(net)
            if source is not None and source in members:
                count += 1
        waiting[index] = count
        if count == 0:
            ready.append(index)
    order = []
    while ready:
        index = ready.popleft()
        order.append(index)
        net = graph.output(index)
        for reader, _ in graph.readers.get(net, ()):
            if reader in waiting:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    return order


MIXED = "mixed"


def read_multiplexers(graph, logic, array_bits):
    """Cells that select among words of one array at one bit position."""
    order = topological(graph, logic)
    signature = {}
    for net, place in array_bits.items():
        array, word, bit = place
        signature[net] = (array, bit, frozenset([word]))
    for index in order:
        found = None
        for _, net in graph.inputs(index):
            value = signature.get(net)
            if value is None:
                continue
            if value == MIXED:
                found = MIXED
                break
            if found is None:
                found = value
            elif found[:2] != value[:2]:
                found = MIXED
                break
            else:
                found = (found[0], found[1], found[2] | value[2])
        if found is not None:
            signature[graph.output(index)] = found
    selected = {}
    for index in reversed(order):
        value = signature.get(graph.output(index))
        if value is None or value == MIXED:
            continue
        if len(value[2]) >= 2:
            selected[index] = value[0]
            continue
        for reader, _ in graph.readers.get(graph.output(index), ()):
            if reader in selected and signature.get(graph.output(reader), MIXED)[:2] == value[:2]:
                selected[index] = value[0]
                break
    return selected


# ARITHMETIC

REACH = 4


def arithmetic(graph, logic):
    """XOR cells and the gates on short paths from them to another XOR cell
    or to a register, macro or port, with the generate gates that share
    their inputs."""
    xors = {index for index in logic if graph.cells[index][2].is_xor}
    ends = set(xors)
    for index in logic:
        for reader, _ in graph.readers.get(graph.output(index), ()):
            if graph.cells[reader][2].kind != "logic":
                ends.add(index)
                break
    feeds = set(ends)
    frontier = set(ends)
    for _ in range(REACH):
        following = set()
        for index in frontier:
            for _, net in graph.inputs(index):
                source = graph.logic_driver(net)
                if source is not None and source in logic and source not in feeds:
                    feeds.add(source)
                    following.add(source)
        frontier = following
    fed = set()
    frontier = set(xors)
    for _ in range(REACH):
        following = set()
        for index in frontier:
            for reader, _ in graph.readers.get(graph.output(index), ()):
                if reader in logic and reader not in fed:
                    fed.add(reader)
                    following.add(reader)
        frontier = following
    xor_inputs = {net for index in xors for _, net in graph.inputs(index)}
    result = set(xors)
    for index in feeds - xors:
        if index in fed or any(net in xor_inputs for _, net in graph.inputs(index)):
            result.add(index)
    return result


# ANALYSIS

CATEGORIES = ("register", "clock_gate", "hold", "read", "arithmetic", "other")


def module_base(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", name)


class Analysis:
    def __init__(self, design, folds):
        self.design = design
        self.graph = graph = Graph(design)
        cells = design.cells
        self.unit_of = [self.unit(path, folds) for path, _, _, _ in cells]
        self.category = [None] * len(cells)
        logic = set()
        self.registers = []
        for index, (path, name, cell, _) in enumerate(cells):
            if cell.kind == "register":
                self.category[index] = "register"
                self.registers.append(index)
            elif cell.kind == "clock_gate":
                self.category[index] = "clock_gate"
            elif cell.kind == "logic":
                logic.add(index)

        # Hold multiplexers
        self.holds = {}
        for index in self.registers:
            _, name, cell, connections = cells[index]
            data = connections.get(cell.data_pin or "", [])
            if not data or graph.constant(data[0]) is not None:
                continue
            state_nets = {}
            for pin, true in cell.state_pins.items():
                for net in connections.get(pin, []):
                    state_nets[net] = true
            if not state_nets:
                continue
            found = find_hold(graph, data[0], state_nets)
            if found is None:
                continue
            enables = tuple(sorted({graph.root(net) for net, _ in found[1]}))
            members = [member for member in hold_cells(graph, found, data[0], set(enables))
                       if self.category[member] is None]
            for member in members:
                self.category[member] = "hold"
            self.holds[index] = (enables, members, found[0], found[1])

        # Enables that compute the same function of the registers and inputs
        # are one group, whichever gate makes them.
        values = simulate(graph, logic)
        full = (1 << SAMPLES) - 1
        for index, (enables, members, depth, terms) in self.holds.items():
            # An enable seen on few samples could match another one by chance,
            # so it keeps its own nets.
            condition = full
            for net, level in terms + ((None, 1),):
                if net is not None:
                    value = values.get(net)
                    if value is None:
                        condition = None
                        break
                    condition &= value if level else full & ~value
                    ones = bin(value).count("1")
                else:
                    ones = bin(condition).count("1")
                if min(ones, SAMPLES - ones) < LEAST_SAMPLES:
                    condition = None
                    break
            if condition is None:
                condition = ("net",) + enables
            else:
                condition = min(condition, full & ~condition)
            self.holds[index] = (enables, members, depth, condition)

        # Storage arrays and their read multiplexers
        self.arrays = {}
        array_bits = {}
        for index in self.registers:
            path, name, cell, connections = cells[index]
            place = array_place(register_name(name))
            if place is None:
                continue
            key = (path, place[0])
            self.arrays.setdefault(key, []).append((index, place[1], place[2]))
            for pin, true in cell.state_pins.items():
                if true:
                    for net in connections.get(pin, []):
                        array_bits[net] = ((path, place[0]), place[1], place[2])
        open_logic = {index for index in logic if self.category[index] is None}
        self.reads = read_multiplexers(graph, open_logic, array_bits)
        for index in self.reads:
            self.category[index] = "read"

        # Arithmetic
        open_logic = {index for index in logic if self.category[index] is None}
        for index in arithmetic(graph, open_logic):
            self.category[index] = "arithmetic"
        for index in logic:
            if self.category[index] is None:
                self.category[index] = "other"

    def unit(self, path, folds):
        parts = path.split("/") if path else []
        unit = path
        for depth in range(1, len(parts) + 1):
            prefix = "/".join(parts[:depth])
            label = folds.get(module_base(self.design.instances[prefix]))
            if label is not None:
                return label
        return unit


# TABLES

FIELDS = ("unit", "module", "cells", "area", "registers", "register_area", "clock_gates", "clock_gate_area",
          "held_registers", "hold_cells", "hold_area", "enable_nets", "enable_functions", "array_bits", "array_area",
          "arithmetic_area", "read_area", "other_area", "macros", "macro_area", "pads", "pad_area")

SIZES = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None))


def summarize(analysis):
    design = analysis.design
    rows = collections.OrderedDict()
    order = sorted(set(analysis.unit_of), key=lambda unit: (
        0 if unit and unit in design.instances else 2 if not unit else 1, natural(unit)))
    for unit in order:
        module = module_base(design.instances[unit]) if unit in design.instances else ""
        rows[unit] = dict.fromkeys(FIELDS, 0)
        rows[unit].update(unit=unit or design.top, module=module if unit else design.top)
        rows[unit]["enables"] = collections.Counter()
        rows[unit]["enable_wires"] = set()
    for index, (path, name, cell, _) in enumerate(design.cells):
        row = rows[analysis.unit_of[index]]
        category = analysis.category[index]
        if cell.kind == "macro":
            row["macros"] += 1
            row["macro_area"] += cell.area
            continue
        if cell.kind == "pad":
            row["pads"] += 1
            row["pad_area"] += cell.area
            continue
        row["cells"] += 1
        row["area"] += cell.area
        if category == "register":
            row["registers"] += 1
            row["register_area"] += cell.area
        elif category == "clock_gate":
            row["clock_gates"] += 1
            row["clock_gate_area"] += cell.area
        elif category == "hold":
            row["hold_cells"] += 1
            row["hold_area"] += cell.area
        elif category == "read":
            row["read_area"] += cell.area
        elif category == "arithmetic":
            row["arithmetic_area"] += cell.area
        else:
            row["other_area"] += cell.area
    for index, (enables, _, _, condition) in analysis.holds.items():
        row = rows[analysis.unit_of[index]]
        row["held_registers"] += 1
        row["enables"][condition] += 1
        row["enable_wires"].add(enables)
    for (path, _), members in analysis.arrays.items():
        for index, _, _ in members:
            row = rows[analysis.unit_of[index]]
            row["array_bits"] += 1
            row["array_area"] += design.cells[index][2].area
    for row in rows.values():
        row["enable_nets"] = len(row["enable_wires"])
        row["enable_functions"] = len(row["enables"])
    return rows


def compress(names):
    """Register names folded into words and bit ranges."""
    words = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            words[match.group(1)].append(int(match.group(2)))
        else:
            words[name] = []
    parts = []
    for word in sorted(words, key=natural):
        bits = sorted(words[word])
        if not bits:
            parts.append(word)
            continue
        runs = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        parts.append(f"{word}[{','.join(reversed(runs))}]")
    return parts


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def fold_words(parts):
    """Words of one array that hold the same bits, as prow_q[0..15][23:0]."""
    groups = collections.defaultdict(list)
    for part in parts:
        match = re.fullmatch(r"(.*)\[(\d+)\](\[[^\]]*\])", part)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            groups[(part, None)] = None
    folded = []
    for (word, bits), indexes in groups.items():
        if indexes is None:
            folded.append(word)
        elif len(indexes) == 1:
            folded.append(f"{word}[{indexes[0]}]{bits}")
        else:
            indexes.sort()
            span = f"{indexes[0]}..{indexes[-1]}" if indexes == list(range(indexes[0], indexes[-1] + 1)) \
                else ",".join(map(str, indexes))
            folded.append(f"{word}[{span}]{bits}")
    return folded


def enable_groups(analysis):
    design = analysis.design
    groups = collections.defaultdict(list)
    for index, (_, _, _, condition) in analysis.holds.items():
        groups[(analysis.unit_of[index], condition)].append(index)
    result = []
    for (unit, _), members in groups.items():
        names = [register_name(design.cells[index][1]) for index in members]
        wires = collections.Counter(analysis.holds[index][0] for index in members)
        label = " & ".join(design.names[net] for net in wires.most_common(1)[0][0])
        result.append({"unit": unit, "enable": label, "nets": len(wires), "registers": len(members),
                       "names": " ".join(fold_words(compress(names)))})
    result.sort(key=lambda group: (group["unit"], -group["registers"], natural(group["enable"])))
    return result


def array_table(analysis):
    design = analysis.design
    rows = []
    read_area = collections.Counter()
    for index, array in analysis.reads.items():
        read_area[array] += design.cells[index][2].area
    for key in sorted(analysis.arrays):
        members = analysis.arrays[key]
        words = {word for _, word, _ in members}
        bits = {bit for _, _, bit in members}
        held = [index for index, _, _ in members if index in analysis.holds]
        hold_area = sum(design.cells[cell][2].area for index in held for cell in analysis.holds[index][1])
        rows.append({"unit": analysis.unit_of[members[0][0]], "array": key[1].replace("[]", "", 1) if
                     key[1].endswith("[]") else key[1], "words": len(words), "width": max(bits) + 1,
                     "bits": len(members), "register_area": sum(design.cells[index][2].area for index, _, _ in members),
                     "held_bits": len(held), "hold_area": hold_area, "read_area": read_area[key],
                     "enable_nets": len({analysis.holds[index][3] for index in held})})
    return rows


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.1f}" if isinstance(value, float) else value)
                             for key, value in row.items() if key in fields})


def rst_table(header, rows, align=None):
    table = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in table[1:]:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            left = column == 0 or (align is not None and column < len(align) and align[column] == "l")
            cells.append(cell.ljust(width) if left else cell.rjust(width))
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}" if value else "0"


def histogram(counter):
    counts = []
    for low, high in SIZES:
        counts.append(sum(1 for size in counter.values() if size >= low and (high is None or size <= high)))
    return counts


# REPORT

METHOD = """\
Every cell is given to the innermost unit instance that holds it. A cell
counts once, in the first of these classes that takes it:

* Registers are the flip-flops and latches of the Liberty.
* A hold multiplexer is found by simulating the cone in front of each
  register's data pin, up to {depth} gates deep through any number of buffers
  and inverters. The register has one if a single net (or the conjunction of
  two) exists in that cone on which the data pin equals the register's own
  output and on whose other value the data pin does not depend on that output.
  The multiplexer cells are those whose output follows the register's output
  and that feed nothing else, with the gates that combine the enable with the
  load value for them alone. The enable net is that net followed back through
  buffers and inverters. A register whose enable is merged into its next-state
  logic (a counter that adds its enable, say) has no hold multiplexer here.
* Storage arrays are the registers whose names carry a word index before the
  bit index (``prow_q[3][5]``). Vectors of one bit per word are not arrays
  here.
* A read multiplexer cell reads, through other such cells only, one bit
  position of one array, from at least two of its words or on the way to such
  a cell.
* Arithmetic is every XOR and XNOR cell, with the cells on paths of up to
  {reach} gates from one of them to another one or to a register, macro or port,
  and the gates that share inputs with one. Adders, subtractors, multipliers
  and equality compares are found so. Compares against constants and
  magnitude compares without XOR cells, shifters and clamps stay in other
  logic, while the first gates of logic that reads a sum or a compare may
  join arithmetic.
* Other logic is the rest, the clock gate cells included.

Logic that synthesis moved over a module border counts where it was placed,
so an array's read multiplexer can sit in another unit than its registers.
"""


def write_report(path, analysis, rows, checks, groups, arrays, details, title):
    design = analysis.design
    lines = [title, "=" * len(title), ""]
    std = sum(row["area"] for row in rows.values())
    cells = sum(row["cells"] for row in rows.values())
    lines += [f"The netlist holds {cells:,} standard cells of {std:,.1f} um2 in {len(rows)} units. "
              "Areas are in um2 as the Liberty gives them, and each row counts the unit's own cells, "
              "without those of the units below it.", ""]

    lines += ["Units", "-----", ""]
    table = []
    for unit, row in rows.items():
        depth = unit.count("/") if unit in design.instances and unit else 0
        label = ("  " * depth + unit.rsplit("/", 1)[-1]) if unit in design.instances and unit else row["unit"]
        table.append([label, row["module"], number(row["cells"]), number(row["area"]), number(row["registers"]),
                      number(row["register_area"]), number(row["held_registers"]), number(row["hold_cells"]),
                      number(row["hold_area"]), number(row["enable_functions"]), number(row["array_bits"]),
                      number(row["array_area"]), number(row["arithmetic_area"]), number(row["read_area"]),
                      number(row["other_area"] + row["clock_gate_area"])])
    total = {field: sum(row[field] for row in rows.values() if isinstance(row[field], (int, float)))
             for field in FIELDS if field not in ("unit", "module")}
    table.append(["total", "", number(total["cells"]), number(total["area"]), number(total["registers"]),
                  number(total["register_area"]), number(total["held_registers"]), number(total["hold_cells"]),
                  number(total["hold_area"]), "", number(total["array_bits"]), number(total["array_area"]),
                  number(total["arithmetic_area"]), number(total["read_area"]),
                  number(total["other_area"] + total["clock_gate_area"])])
    header = ["unit", "module", "cells", "area", "regs", "reg area", "held regs", "hold cells", "hold area",
              "enables", "array bits", "array area", "arith area", "read area", "other area"]
    lines += [rst_table(header, table, align="ll"), ""]

    lines += ["Chip", "----", ""]
    lines += [rst_table(["", "cells", "area"], checks, align="l"), ""]

    lines += ["Enables", "-------", "",
              "Registers with a hold multiplexer, by the number of them on one enable. An enable is a "
              "function of the registers and inputs, which synthesis may build on several nets (column "
              "nets, counted after buffers and inverters), and the size columns count enables.", ""]
    table = []
    for unit, row in rows.items():
        if not row["held_registers"]:
            continue
        table.append([row["unit"], number(row["held_registers"]), number(row["enable_nets"]),
                      number(row["enable_functions"])]
                     + [str(count) for count in histogram(row["enables"])] + [str(max(row["enables"].values()))])
    header = ["unit", "held regs", "nets", "enables"] + [f"{low}" if low == high else (f"{low}-{high}" if high else f"{low}+")
                                                  for low, high in SIZES] + ["largest"]
    lines += [rst_table(header, table, align="l"), ""]

    for unit in details:
        chosen = [group for group in groups if group["unit"] == unit][:20]
        if not chosen:
            raise Failure(f"no enable group in unit {unit}")
        heading = f"Largest enable groups of {unit}"
        lines += [heading, "~" * len(heading), ""]
        lines += [rst_table(["regs", "nets", "enable net", "registers"],
                            [[group["registers"], group["nets"], group["enable"], group["names"]] for group in chosen],
                            align="rrll"), ""]

    lines += ["Storage arrays", "--------------", "",
              "The read multiplexer area counts the cells that read the array, wherever they were placed.", ""]
    table = [[f"{array['unit']}", array["array"], f"{array['words']} x {array['width']}", number(array["bits"]),
              number(array["register_area"]), number(array["held_bits"]), number(array["enable_nets"]),
              number(array["hold_area"]), number(array["read_area"])] for array in arrays]
    lines += [rst_table(["unit", "array", "words x bits", "bits", "reg area", "held bits", "enables",
                         "hold area", "read area"], table, align="ll"), ""]

    lines += ["Hold multiplexer forms", "----------------------", ""]
    forms = collections.defaultdict(lambda: [0, 0, 0.0])
    for index, (enables, members, _, _) in analysis.holds.items():
        form = " + ".join(sorted(design.cells[member][2].name for member in members)) or "(shared cells only)"
        key = (form, "two nets" if len(enables) > 1 else "one net")
        forms[key][0] += 1
        forms[key][1] += len(members)
        forms[key][2] += sum(design.cells[member][2].area for member in members)
    table = [[form, kind, number(count), number(members), number(area)]
             for (form, kind), (count, members, area) in sorted(forms.items(), key=lambda item: -item[1][0])][:16]
    lines += [rst_table(["cells", "hold", "regs", "cells", "area"], table, align="ll"), ""]

    lines += ["Method", "------", "", METHOD.format(depth=MAX_DEPTH, reach=REACH)]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def totals(design):
    cells = area = 0
    kinds = collections.Counter()
    kind_area = collections.Counter()
    for _, _, cell, _ in design.cells:
        cells += 1
        area += cell.area
        kind = cell.kind if cell.kind in ("macro", "pad") else "standard"
        kinds[kind] += 1
        kind_area[kind] += cell.area
    return cells, area, kinds, kind_area


def load(netlist, library, top):
    modules = read_netlist(netlist)
    if top is None:
        used = {kind for module in modules.values() for kind, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"{netlist}: give the top, one of {' '.join(tops)}")
        top = tops[0]
    design = Design(modules, library, top)
    design.settle()
    return design


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a netlist by unit instance.")
    parser.add_argument("--netlist", required=True, help="netlist with the unit hierarchy")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--top", help="top module")
    parser.add_argument("--total", nargs=2, metavar=("CELLS", "AREA"),
                        help="cells and area that synthesis gave for the netlist")
    parser.add_argument("--reference", help="flat netlist of the same design")
    parser.add_argument("--reference-total", nargs=2, metavar=("CELLS", "AREA"),
                        help="cells and area that synthesis gave for the flat netlist")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference of standard-cell area against the flat netlist, in percent")
    parser.add_argument("--fold", action="append", default=[], metavar="MODULE=LABEL",
                        help="count instances of a module in one row under a label")
    parser.add_argument("--detail", action="append", default=[], help="unit whose largest enable groups are listed")
    parser.add_argument("--title", default="Standard-cell area by unit")
    parser.add_argument("--csv", required=True, help="table of units")
    parser.add_argument("--groups", help="table of enable groups")
    parser.add_argument("--arrays", help="table of storage arrays")
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        library = read_liberty(arguments.liberty)
        design = load(arguments.netlist, library, arguments.top)
        folds = dict(item.split("=", 1) for item in arguments.fold)
        analysis = Analysis(design, folds)
        rows = summarize(analysis)
        for unit in arguments.detail:
            if unit not in rows:
                raise Failure(f"no unit {unit}")

        cells, area, kinds, kind_area = totals(design)
        checks = [["standard cells", number(kinds["standard"]), f"{kind_area['standard']:,.1f}"],
                  ["macros", number(kinds["macro"]), f"{kind_area['macro']:,.1f}"],
                  ["pads", number(kinds["pad"]), f"{kind_area['pad']:,.1f}"],
                  ["netlist", number(cells), f"{area:,.1f}"]]
        unit_cells = sum(row["cells"] + row["macros"] + row["pads"] for row in rows.values())
        unit_area = sum(row["area"] + row["macro_area"] + row["pad_area"] for row in rows.values())
        if unit_cells != cells or abs(unit_area - area) > 0.01:
            failures.append(f"units {unit_cells} cells {unit_area:.2f} um2, netlist {cells} cells {area:.2f} um2")
        if arguments.total:
            given_cells, given_area = int(arguments.total[0]), float(arguments.total[1])
            checks.append(["synthesis", number(given_cells), f"{given_area:,.1f}"])
            if given_cells != unit_cells or abs(given_area - unit_area) > 0.1:
                failures.append(f"units {unit_cells} cells {unit_area:.1f} um2, synthesis {given_cells} cells "
                                f"{given_area:.1f} um2")
        if arguments.reference:
            reference = load(arguments.reference, library, arguments.top)
            flat_cells, flat_area, flat_kinds, flat_kind_area = totals(reference)
            checks.append(["flat netlist", number(flat_cells), f"{flat_area:,.1f}"])
            checks.append(["flat standard cells", number(flat_kinds["standard"]),
                           f"{flat_kind_area['standard']:,.1f}"])
            difference = kind_area["standard"] - flat_kind_area["standard"]
            share = 100.0 * difference / flat_kind_area["standard"]
            checks.append(["units less flat", f"{kinds['standard'] - flat_kinds['standard']:+,}",
                           f"{difference:+,.1f} ({share:+.2f} %)"])
            if arguments.reference_total:
                given_cells, given_area = int(arguments.reference_total[0]), float(arguments.reference_total[1])
                checks.append(["flat synthesis", number(given_cells), f"{given_area:,.1f}"])
                if given_cells != flat_cells or abs(given_area - flat_area) > 0.1:
                    failures.append(f"flat netlist {flat_cells} cells {flat_area:.1f} um2, synthesis "
                                    f"{given_cells} cells {given_area:.1f} um2")
            for kind in ("macro", "pad"):
                if kinds[kind] != flat_kinds[kind] or abs(kind_area[kind] - flat_kind_area[kind]) > 0.01:
                    failures.append(f"{kind}s {kinds[kind]} in the units, {flat_kinds[kind]} in the flat netlist")
            if abs(share) > arguments.tolerance:
                failures.append(f"standard-cell area {share:+.2f} % against the flat netlist, over "
                                f"{arguments.tolerance} %")

        if not failures:
            groups = enable_groups(analysis)
            arrays = array_table(analysis)
            write_csv(arguments.csv, rows.values(), FIELDS)
            if arguments.groups:
                write_csv(arguments.groups, groups, ("unit", "enable", "nets", "registers", "names"))
            if arguments.arrays:
                write_csv(arguments.arrays, arrays, ("unit", "array", "words", "width", "bits", "register_area",
                                                     "held_bits", "enable_nets", "hold_area", "read_area"))
            write_report(arguments.rst, analysis, rows, checks, groups, arrays, arguments.detail, arguments.title)
    except (Failure, OSError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL area_units {failure}")
    if failures:
        return 1
    print(f"PASS area_units {len(rows)} units, {unit_cells} cells, {unit_area:.1f} um2, "
          f"{len(analysis.holds)} registers with a hold multiplexer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
