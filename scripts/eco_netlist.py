#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : functional patch of a routed netlist
# ============================================================================
import argparse
import gzip
import random
import re
import sys
import time
from collections import Counter, deque
from pathlib import Path


def fail(message):
    print(f"FAIL eco_netlist {message}", flush=True)
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;{}]*?)\s*;')
CELL_HEAD = re.compile(r'(?m)^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
TYPE_GROUP = re.compile(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
TYPE_FIELD = re.compile(r'(\w+)\s*:\s*([^;]*);')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.supplies = set()
        self.buses = {}
        self.functions = {}
        self.clocks = set()
        self.state = None
        self.kind = None
        self.compiled = {}
        self.checks = {}


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return Path(path).read_text(errors="replace")


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").strip()


def bus_bits(types, type_name):
    fields = types.get(type_name)
    if not fields:
        return None
    first = int(fields.get("bit_from", fields.get("bit_width", "1")))
    last = int(fields.get("bit_to", "0"))
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def parse_cell(name, segment, types):
    cell = Cell(name)
    pins = []
    stack = []
    current = None
    for match in GROUP.finditer(segment):
        group, argument, close, key, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            current = None
            if len(stack) == 2 and group in ("pin", "bus"):
                current = {"group": group, "name": argument}
                pins.append(current)
            elif len(stack) == 2 and group == "pg_pin":
                cell.supplies.add(argument)
            elif len(stack) == 2 and group in ("ff", "latch", "statetable"):
                current = {"group": group,
                           "variables": [item.strip().strip('"') for item in argument.split(",")]}
                cell.state = current
        elif close:
            stack.pop()
            current = None
            if not stack:
                break
        elif current is not None and len(stack) == 2:
            current[key] = unquote(value)
        elif len(stack) == 1 and key == "clock_gating_integrated_cell":
            cell.state = cell.state or {"group": "statetable", "variables": []}

    for pin in pins:
        if pin["group"] == "bus":
            bits = bus_bits(types, pin.get("bus_type", ""))
            if bits is None:
                raise ValueError(f"bus {pin['name']} of {name} has no known type")
            names = [f"{pin['name']}[{bit}]" for bit in bits]
            cell.buses[pin["name"]] = names
        else:
            names = [pin["name"]]
        for pin_name in names:
            if pin.get("direction") == "input":
                cell.inputs.append(pin_name)
                if pin.get("clock") == "true":
                    cell.clocks.add(pin_name)
            elif pin.get("direction") in ("output", "inout"):
                cell.outputs.append(pin_name)
                if pin["group"] == "pin" and "function" in pin:
                    cell.functions[pin_name] = pin["function"]

    if cell.state is not None:
        cell.kind = "state"
    elif cell.outputs and all(pin in cell.functions for pin in cell.outputs):
        cell.kind = "logic"
    elif cell.outputs:
        cell.kind = "box"
    else:
        cell.kind = "physical"
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for match in TYPE_GROUP.finditer(text):
            types[match.group(1)] = {key: value.strip().strip('"')
                                     for key, value in TYPE_FIELD.findall(match.group(2))}
        heads = list(CELL_HEAD.finditer(text))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name in cells or name not in wanted:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            cells[name] = parse_cell(name, text[head.start():end], types)
    return cells


# Boolean functions
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            result = inner
        elif token == "!":
            return f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token is not None and token not in "'()*&+|^":
            if token not in names:
                raise ValueError(f"unknown name {token} in '{text}'")
            result = names[token]
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in ")+|":
            if peek() in "*&":
                take()
            result = f"({result} & {exclusive()})"
        return result

    def alternatives():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    code = alternatives()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return code


def make_function(expression, pins, extra=()):
    names = {pin: f"v{index}" for index, pin in enumerate(pins)}
    for index, name in enumerate(extra):
        names[name] = f"s{index}"
    code = compile_expression(expression, names)
    arguments = ", ".join(["M"] + [names[pin] for pin in pins] + [f"s{i}" for i in range(len(extra))])
    return eval(f"lambda {arguments}: {code}")


def prepare_cell(cell):
    if cell.kind == "logic":
        for pin, expression in cell.functions.items():
            cell.compiled[pin] = make_function(expression, cell.inputs)
        cell.key = (tuple(cell.inputs),
                    tuple(sorted((pin, re.sub(r"\s+", "", expression))
                                 for pin, expression in cell.functions.items())))
        cell.buffer = (len(cell.inputs) == 1 and len(cell.outputs) == 1
                       and re.sub(r"[\s()]", "", cell.functions[cell.outputs[0]]) == cell.inputs[0])
        cell.inverter = (len(cell.inputs) == 1 and len(cell.outputs) == 1
                         and re.sub(r"[\s()]", "", cell.functions[cell.outputs[0]]) in
                         (f"!{cell.inputs[0]}", f"{cell.inputs[0]}'"))
    elif cell.kind == "state":
        state = cell.state
        variables = [name for name in state.get("variables", []) if name]
        cell.variables = variables
        for pin in cell.outputs:
            expression = cell.functions.get(pin)
            if expression and state["group"] in ("ff", "latch"):
                used = set(re.findall(r"[A-Za-z_]\w*", expression))
                if used <= set(variables[:2]):
                    cell.compiled[pin] = make_function(expression, [], variables[:2])
        if state["group"] in ("ff", "latch"):
            for field in ("next_state", "data_in", "clear", "preset"):
                if field in state:
                    cell.checks[field] = make_function(state[field], cell.inputs)
        else:
            for pin in cell.inputs:
                if pin not in cell.clocks:
                    cell.checks[pin] = make_function(pin, cell.inputs)


# ============================================================================
# Verilog
# ============================================================================
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(([^()]*)\)")
RANGE = re.compile(r"^\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*")
REFERENCE = re.compile(r"^([\w$]+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d*)\s*'\s*([bBhHdD])\s*([0-9a-fA-FxXzZ_]+)$")


def escaped_name(text):
    return text[1:].replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.alias = {}
        self.read(path)

    def bits(self, name, high=None, low=None):
        if high is None:
            if name in self.ranges:
                high, low = self.ranges[name]
            else:
                return [name]
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high > low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def reference(self, item):
        item = item.strip()
        if not item:
            return []
        if item.startswith("\\"):
            parts = item.split(None, 1)
            name = escaped_name(parts[0])
            if len(parts) == 1:
                return self.bits(name)
            match = REFERENCE.match("x" + parts[1].strip())
            if not match:
                raise ValueError(f"cannot read net '{item}'")
            return self.bits(name, int(match.group(2)),
                             int(match.group(3)) if match.group(3) else None)
        match = CONSTANT.match(item)
        if match:
            width, base, digits = match.groups()
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
            width = int(width) if width else 32
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        match = REFERENCE.match(item)
        if not match:
            raise ValueError(f"cannot read net '{item}'")
        if match.group(2) is None:
            return self.bits(match.group(1))
        return self.bits(match.group(1), int(match.group(2)),
                         int(match.group(3)) if match.group(3) else None)

    def expression(self, text):
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                raise ValueError(f"cannot read concatenation '{text[:60]}'")
            result = []
            for item in text[1:-1].split(","):
                result.extend(self.reference(item))
            return result
        return self.reference(text)

    def declaration(self, words, statement):
        rest = statement[len(words):].strip()
        for keyword in ("wire", "reg"):
            if rest.startswith(keyword + " "):
                rest = rest[len(keyword):].strip()
        span = None
        match = RANGE.match(rest)
        if match:
            span = (int(match.group(1)), int(match.group(2)))
            rest = rest[match.end():]
        names = []
        for item in rest.split(","):
            item = item.strip()
            if not item:
                continue
            name = escaped_name(item.split()[0]) if item.startswith("\\") else item
            names.append(name)
            if span:
                self.ranges[name] = span
        return names

    def read(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        assigns = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                statement = statement[statement.find(")") + 1:].strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
            if word in ("endmodule",):
                statement = statement[len(word):].strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
            if word in ("wire", "reg", "supply0", "supply1"):
                self.declaration(word, statement)
                continue
            if word in ("input", "output", "inout"):
                for name in self.declaration(word, statement):
                    target = self.inputs if word == "input" else self.outputs
                    target.extend(self.bits(name))
                continue
            if word == "assign":
                left, _, right = statement[len(word):].partition("=")
                assigns.append((left, right))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"cannot read statement '{statement[:80]}'")
            master, name, body = match.groups()
            name = escaped_name(name) if name.startswith("\\") else name
            connections = {}
            for pin, expression in CONNECTION.findall(body):
                connections[pin] = self.expression(expression)
            if body.strip() and not connections:
                raise ValueError(f"cannot read connections of {name}")
            self.cells[name] = master
            self.pins[name] = connections

        for left, right in assigns:
            left_bits = self.expression(left)
            right_bits = self.expression(right)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"assign widths differ: {left.strip()} = {right.strip()}")
            for target, source in zip(left_bits, right_bits):
                self.alias[target] = source

    def resolve_aliases(self):
        def root(net):
            seen = 0
            while net in self.alias and seen < 100:
                net = self.alias[net]
                seen += 1
            return net

        self.port_net = {port: root(port) for port in self.inputs + self.outputs}
        if self.alias:
            for connections in self.pins.values():
                for pin, net in connections.items():
                    if net in self.alias:
                        connections[pin] = root(net)

    def expand_pins(self, library):
        for name, connections in self.pins.items():
            cell = library.get(self.cells[name])
            flat = {}
            for pin, nets in connections.items():
                if cell is not None and pin in cell.buses:
                    bits = cell.buses[pin]
                    if len(bits) != len(nets):
                        raise ValueError(f"{name} pin {pin} has {len(nets)} bits, "
                                         f"the cell {len(bits)}")
                    for bit, net in zip(bits, nets):
                        flat[bit] = net
                elif cell is not None and pin in cell.supplies:
                    continue
                elif cell is not None and pin not in cell.inputs and pin not in cell.outputs:
                    raise ValueError(f"{name} connects pin {pin}, which {cell.name} does not have")
                elif len(nets) == 1:
                    flat[pin] = nets[0]
                elif len(nets) > 1:
                    raise ValueError(f"{name} pin {pin} has {len(nets)} bits")
            self.pins[name] = flat


# ============================================================================
# Netlist model
# ============================================================================
def register_key(name):
    base, marker, suffix = name.rpartition("$_")
    if marker and re.fullmatch(r"[A-Z0-9_]+", suffix):
        return base
    return name


class Design:
    def __init__(self, netlist, library, label):
        self.label = label
        self.library = library
        self.cells = netlist.cells
        self.pins = netlist.pins
        self.inputs = [netlist.port_net[port] for port in netlist.inputs]
        self.input_ports = list(netlist.inputs)
        self.output_ports = list(netlist.outputs)
        self.output_net = {port: netlist.port_net[port] for port in netlist.outputs}
        unknown = sorted({master for name, master in self.cells.items()
                          if master not in library and self.pins[name]})
        if unknown:
            raise ValueError(f"{label}: no Liberty cell for {', '.join(unknown[:8])}")
        self.index()

    def copy(self, label):
        other = Design.__new__(Design)
        other.label = label
        other.library = self.library
        other.cells = dict(self.cells)
        other.pins = {name: dict(connections) for name, connections in self.pins.items()}
        other.inputs = list(self.inputs)
        other.input_ports = list(self.input_ports)
        other.output_ports = list(self.output_ports)
        other.output_net = dict(self.output_net)
        other.index()
        return other

    def kind(self, name):
        cell = self.library.get(self.cells[name])
        return cell.kind if cell else "physical"

    def index(self):
        self.driver = {}
        self.loads = {}
        self.states = {}
        for name, connections in self.pins.items():
            cell = self.library.get(self.cells[name])
            if cell is None:
                continue
            outputs = set(cell.outputs)
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"{self.label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.kind == "state":
                key = register_key(name)
                if key in self.states:
                    key = name
                self.states[key] = name
        for net in self.inputs:
            self.driver.setdefault(net, (None, "port"))
        self.output_set = set(self.output_net.values())

    def nets(self):
        found = set(self.driver)
        found.update(self.loads)
        return found

    def order(self):
        logic = [name for name in self.pins if self.kind(name) == "logic"]
        waiting = {}
        users = {}
        ready = deque()
        for name in logic:
            cell = self.library[self.cells[name]]
            count = 0
            for pin in cell.inputs:
                net = self.pins[name].get(pin)
                if net is None:
                    continue
                source = self.driver.get(net)
                if source and source[0] is not None and self.kind(source[0]) == "logic":
                    count += 1
                    users.setdefault(net, []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.popleft()
            result.append(name)
            cell = self.library[self.cells[name]]
            for pin in cell.outputs:
                net = self.pins[name].get(pin)
                for user in users.get(net, ()):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(result) != len(logic):
            stuck = [name for name in logic if waiting[name] > 0][:5]
            raise ValueError(f"{self.label}: combinational loop through {', '.join(stuck)}")
        return result


# ============================================================================
# Simulation
# ============================================================================
BIT = re.compile(r"\\?\[(\d+)\\?\]$")


class Patterns:
    def __init__(self, seed, width, balance=0.01):
        self.balance = balance
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}

        # Uniform patterns seldom make two fields equal, so the rest hold
        # mostly zeros or mostly ones, or give every vector the same bits.
        eighth = width // 8
        uniform = (1 << (3 * eighth)) - 1
        aligned = ((1 << (2 * eighth)) - 1) << (6 * eighth)
        self.lanes = [uniform] + [((1 << eighth) - 1) << (eighth * lane) for lane in range(3, 6)]
        self.lanes.append(aligned)

    def value(self, key):
        if key not in self.cache:
            draw = random.Random(f"{self.seed}:{key}").getrandbits
            width = self.width
            lanes = self.lanes
            bit = BIT.search(key)
            shared = random.Random(f"{self.seed}:bit:{bit.group(1) if bit else key}").getrandbits
            noise = draw(width) & draw(width) & draw(width) & draw(width)
            self.cache[key] = ((draw(width) & lanes[0])
                               | (noise & lanes[1])
                               | ((draw(width) | draw(width) | draw(width) | draw(width)) & lanes[2])
                               | (draw(width) & draw(width) & lanes[3])
                               | ((shared(width) ^ noise) & lanes[4]))
        return self.cache[key]


def simulate(design, patterns, holds, keys=None):
    mask = patterns.mask
    values = {"1'b0": 0, "1'b1": mask}
    for port, net in zip(design.input_ports, design.inputs):
        if port in holds:
            values[net] = mask if holds[port] else 0
        else:
            values[net] = patterns.value(f"port:{port}")

    # Registers and macros start the cycle with free values
    for name, connections in design.pins.items():
        cell = design.library.get(design.cells[name])
        if cell is None or cell.kind not in ("state", "box"):
            continue
        key = keys.get(name, register_key(name)) if keys else register_key(name)
        if cell.kind == "state":
            variables = cell.variables[:2]
            stored = patterns.value(f"state:{key}")
            inputs = [stored, mask ^ stored][:len(variables)]
        for pin in cell.outputs:
            net = connections.get(pin)
            if net is None:
                continue
            function = cell.compiled.get(pin)
            if function is not None:
                values[net] = function(mask, *inputs)
            else:
                values[net] = patterns.value(f"pin:{key}:{pin}")

    def get(net):
        value = values.get(net)
        if value is None:
            value = patterns.value(f"float:{design.label}:{net}")
            values[net] = value
        return value

    for name in design.order():
        cell = design.library[design.cells[name]]
        connections = design.pins[name]
        arguments = [get(connections[pin]) if pin in connections
                     else patterns.value(f"open:{design.label}:{name}:{pin}")
                     for pin in cell.inputs]
        for pin, function in cell.compiled.items():
            net = connections.get(pin)
            if net is not None:
                values[net] = function(mask, *arguments)
    design.values = values
    design.get = get
    return values


def pin_value(design, name, pin, patterns):
    net = design.pins[name].get(pin)
    if net is None:
        return patterns.value(f"open:{design.label}:{name}:{pin}")
    return design.get(net)


def checks(design, name, patterns):
    # Next state and asynchronous terms of a register, data pins of other cells
    cell = design.library[design.cells[name]]
    arguments = [pin_value(design, name, pin, patterns) for pin in cell.inputs]
    result = {}
    if cell.kind == "state":
        for field, function in cell.checks.items():
            result[field] = function(patterns.mask, *arguments)
    else:
        for pin, value in zip(cell.inputs, arguments):
            if pin not in cell.clocks:
                result[pin] = value
    return result


def balanced(value, patterns):
    ones = value.bit_count()
    limit = patterns.width * patterns.balance
    return limit <= ones <= patterns.width - limit


# ============================================================================
# Comparison
# ============================================================================
INDEXED = re.compile(r"^(.*)\\\[(\d+)\\\]$")


def state_values(design, patterns):
    result = {}
    for key, name in design.states.items():
        values = checks(design, name, patterns)
        result[key] = tuple(values[field] for field in sorted(values))
    return result


def clock_values(design, patterns):
    result = {}
    for key, name in design.states.items():
        cell = design.library[design.cells[name]]
        result[key] = tuple(pin_value(design, name, pin, patterns) for pin in sorted(cell.clocks))
    return result


def new_keys(new, pairs):
    return {name: pairs.get(key, f"new:{key}") for key, name in new.states.items()}


def correspond(routed, new, patterns, holds):
    # A field added to a packed register shifts the names of the bits above
    # it, so a register keeps its name only while its next state matches.
    routed_values = state_values(routed, patterns)
    routed_clocks = clock_values(routed, patterns)
    pairs = {key: key for key in new.states if key in routed.states}
    for round_number in range(16):
        simulate(new, patterns, holds, new_keys(new, pairs))
        new_values = state_values(new, patterns)
        new_clocks = clock_values(new, patterns)
        proposal = {key: other for key, other in pairs.items()
                    if new_values[key] == routed_values[other]}
        claimed = set(proposal.values())

        # Moved registers
        by_value = {}
        for key, value in routed_values.items():
            if key not in claimed and value and balanced(value[0], patterns):
                by_value.setdefault((value, routed_clocks[key]), []).append(key)
        for key in sorted(new.states):
            if key in proposal:
                continue
            found = [item for item in by_value.get((new_values[key], new_clocks[key]), ())
                     if item not in claimed]
            if key in found:
                found = [key]
            if len(found) == 1:
                proposal[key] = found[0]
                claimed.add(found[0])

        # Changed registers take the free flops of the same name and clock
        spare = {}
        for key in sorted(routed.states, key=index_order):
            if key not in claimed:
                spare.setdefault((INDEXED.sub(r"\1", key), routed_clocks[key]), []).append(key)
        for key in sorted(new.states, key=index_order):
            if key in proposal:
                continue
            group = spare.get((INDEXED.sub(r"\1", key), new_clocks[key]))
            if group and key in group:
                group.remove(key)
                proposal[key] = key
        for key in sorted(new.states, key=index_order):
            if key in proposal:
                continue
            group = spare.get((INDEXED.sub(r"\1", key), new_clocks[key]))
            if group:
                proposal[key] = group.pop(0)
        if proposal == pairs:
            break
        pairs = proposal
    simulate(new, patterns, holds, new_keys(new, pairs))
    return pairs, round_number + 1


def index_order(key):
    match = INDEXED.match(key)
    return (match.group(1), int(match.group(2))) if match else (key, -1)


def fingerprints(routed, new, pairs, holds, seeds, width, boxes):
    saved = [(design.values, design.get) for design in (routed, new)]
    keys = new_keys(new, pairs)
    routed_nets = {}
    new_nets = {}
    new_inverted = {}
    points = {"routed": {}, "new": {}}
    for seed in seeds:
        patterns = Patterns(seed, width)
        mask = patterns.mask
        simulate(routed, patterns, holds)
        simulate(new, patterns, holds, keys)
        for net, value in routed.values.items():
            routed_nets[net] = hash((routed_nets.get(net), value))
        for net, value in new.values.items():
            new_nets[net] = hash((new_nets.get(net), value))
            new_inverted[net] = hash((new_inverted.get(net), mask ^ value))
        for label, design in (("routed", routed), ("new", new)):
            found = points[label]
            for key, value in state_values(design, patterns).items():
                found[key] = hash((found.get(key), value))
            for name in boxes:
                for field, value in checks(design, name, patterns).items():
                    found[(name, field)] = hash((found.get((name, field)), value))
    for design, (values, get) in zip((routed, new), saved):
        design.values = values
        design.get = get
    return routed_nets, new_nets, new_inverted, points


def supports(design, keys=None):
    # Each net's support is folded into 1024 bits, three bits a leaf
    def leaf(text):
        code = hash(text)
        return (1 << (code & 1023)) | (1 << ((code >> 10) & 1023)) | (1 << ((code >> 20) & 1023))

    found = {}
    for port, net in zip(design.input_ports, design.inputs):
        found[net] = leaf(f"port:{port}")
    for name, connections in design.pins.items():
        cell = design.library.get(design.cells[name])
        if cell is None or cell.kind not in ("state", "box"):
            continue
        key = keys.get(name, register_key(name)) if keys else register_key(name)
        for pin in cell.outputs:
            if pin in connections:
                found[connections[pin]] = leaf(f"{key}:{pin}")
    for name in design.order():
        cell = design.library[design.cells[name]]
        connections = design.pins[name]
        value = 0
        for pin in cell.inputs:
            net = connections.get(pin)
            if net is not None:
                value |= found.get(net, 0)
        for pin in cell.outputs:
            if pin in connections:
                found[connections[pin]] = value
    return found


def fed_by(new, keys):
    found = set()
    for key in keys:
        name = new.states[key]
        for pin in new.library[new.cells[name]].outputs:
            if pin in new.pins[name]:
                found.add(new.pins[name][pin])
    for name in new.order():
        cell = new.library[new.cells[name]]
        connections = new.pins[name]
        if any(connections.get(pin) in found for pin in cell.inputs):
            found.update(connections[pin] for pin in cell.outputs if pin in connections)
    return found


def compare(routed, new, patterns, boxes, pairs, points, fresh):
    changed = {}
    clock_changed = []
    for key, new_name in new.states.items():
        routed_key = pairs.get(key)
        if routed_key is None:
            continue
        routed_name = routed.states[routed_key]
        new_checks = checks(new, new_name, patterns)
        routed_checks = checks(routed, routed_name, patterns)
        fields = sorted(field for field in new_checks
                        if routed_checks.get(field) != new_checks[field])
        if not fields and points["new"][key] != points["routed"][routed_key]:
            fields = ["rare"]
        new_cell = new.library[new.cells[new_name]]
        if not fields and any(new.pins[new_name].get(pin) in fresh for pin in new_cell.inputs):
            fields = ["new input"]
        if fields:
            changed[key] = fields
        for pin in new_cell.clocks:
            if pin in routed.pins[routed_name] and \
                    pin_value(new, new_name, pin, patterns) != pin_value(routed, routed_name, pin, patterns):
                clock_changed.append(key)
    claimed = set(pairs.values())
    added = sorted(key for key in new.states if key not in pairs)
    removed = sorted(key for key in routed.states if key not in claimed)

    box_pins = []
    for name in boxes:
        cell = new.library[new.cells[name]]
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            if pin_value(new, name, pin, patterns) != pin_value(routed, name, pin, patterns) or \
                    points["new"].get((name, pin)) != points["routed"].get((name, pin)):
                box_pins.append((name, pin))

    outputs = [port for port in new.output_ports
               if port in routed.output_net
               and new.get(new.output_net[port]) != routed.get(routed.output_net[port])]
    return changed, clock_changed, added, removed, box_pins, outputs


# ============================================================================
# Patch
# ============================================================================
class Patch:
    def __init__(self, routed, new, patterns, prefix, pairs, prints, fresh):
        self.prints = prints
        self.routed_support = supports(routed)
        self.new_support = supports(new, new_keys(new, pairs))
        self.fresh = fresh
        self.routed = routed
        self.pairs = pairs
        self.created = {}
        self.new = new
        self.patterns = patterns
        self.prefix = prefix
        self.library = routed.library
        self.net_count = 0
        self.cell_count = 0
        self.added_nets = []
        self.added_cells = []
        self.connections = []
        self.reconnections = []
        self.removed = []
        self.memo = {}
        self.copies = {}
        self.inverted = {}
        self.tally = Counter()
        self.clock_sources = {}
        self.prepare_routed()

    # Routed design indexes
    def prepare_routed(self):
        routed = self.routed
        library = self.library
        mask = self.patterns.mask

        self.buffer_root = {}

        def root(net):
            depth = 0
            while True:
                source = routed.driver.get(net)
                if not source or source[0] is None:
                    return net, depth
                cell = library[routed.cells[source[0]]]
                if cell.kind != "logic" or not cell.buffer:
                    return net, depth
                upstream = routed.pins[source[0]].get(cell.inputs[0])
                if upstream is None:
                    return net, depth
                net = upstream
                depth += 1

        # Clock network and cells kept by the sweep
        clock_nets = set()
        stack = []
        for name, connections in routed.pins.items():
            cell = library.get(routed.cells[name])
            if cell is None or cell.kind not in ("state", "box"):
                continue
            for pin in cell.clocks:
                if pin in connections:
                    stack.append(connections[pin])
        while stack:
            net = stack.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            source = routed.driver.get(net)
            if source and source[0] is not None and routed.kind(source[0]) == "logic":
                cell = library[routed.cells[source[0]]]
                for pin in cell.inputs:
                    if pin in routed.pins[source[0]]:
                        stack.append(routed.pins[source[0]][pin])
        self.clock_nets = clock_nets
        port_nets = set(routed.inputs) | routed.output_set

        self.rank = {}
        for net in routed.nets():
            top, depth = root(net)
            self.buffer_root[net] = top
            penalty = 1 if net in port_nets else 0
            self.rank[net] = (net in clock_nets, penalty, depth, net)

        # Best member of each buffer tree
        self.best_alias = {}
        for net, top in self.buffer_root.items():
            current = self.best_alias.get(top)
            if current is None or self.rank[net] < self.rank[current]:
                self.best_alias[top] = net

        # Signatures
        self.by_value = {}
        for net, value in routed.values.items():
            if net not in self.rank or net in clock_nets:
                continue
            if not balanced(value, self.patterns):
                continue
            self.by_value.setdefault(value, []).append(net)
        for candidates in self.by_value.values():
            candidates.sort(key=self.rank.get)

        # Structure
        self.structure = {}
        for name, connections in routed.pins.items():
            cell = library.get(routed.cells[name])
            if cell is None or cell.kind != "logic" or cell.buffer:
                continue
            inputs = tuple(self.buffer_root.get(connections.get(pin), connections.get(pin))
                           for pin in cell.inputs)
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is not None and net not in clock_nets:
                    self.structure.setdefault((cell.key, inputs, pin), net)
        self.mask = mask

        self.ties = {}
        for name, connections in routed.pins.items():
            cell = library.get(routed.cells[name])
            if cell is not None and cell.kind == "logic" and not cell.inputs:
                for pin in cell.outputs:
                    net = connections.get(pin)
                    if net is not None and routed.values.get(net) in (0, mask):
                        self.ties.setdefault("1'b1" if routed.values[net] else "1'b0", net)

        inverters = Counter(master for master in self.new.cells.values()
                            if master in library and library[master].kind == "logic"
                            and library[master].inverter)
        if not inverters:
            inverters = Counter(master for master in routed.cells.values()
                                if master in library and library[master].kind == "logic"
                                and library[master].inverter)
        self.inverter = inverters.most_common(1)[0][0] if inverters else None

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}_n{self.net_count}"
        self.added_nets.append(name)
        return name

    def new_cell(self, master, name=None):
        if name is None:
            self.cell_count += 1
            name = f"{self.prefix}_g{self.cell_count}"
        self.added_cells.append((name, master))
        return name

    def alias(self, net):
        return self.best_alias.get(self.buffer_root.get(net, net), net)

    # New register outputs
    def add_registers(self, keys):
        new = self.new
        for key in keys:
            name = new.states[key]
            master = new.cells[name]
            cell = self.library[master]
            instance = created_name(name, self.routed, self.prefix)
            self.created[key] = instance
            self.new_cell(master, instance)
            for pin in cell.outputs:
                net = new.pins[name].get(pin)
                if net is None:
                    continue
                created = self.new_net()
                self.memo[net] = created
                self.connections.append((instance, pin, created))
        for key in keys:
            name = new.states[key]
            instance = self.created[key]
            cell = self.library[new.cells[name]]
            for pin in cell.inputs:
                net = new.pins[name].get(pin)
                if net is None:
                    continue
                if pin in cell.clocks:
                    self.connections.append((instance, pin, self.clock_for(key, name, pin)))
                else:
                    self.connections.append((instance, pin, self.map(net)))

    def clock_for(self, key, name, pin):
        new = self.new
        routed = self.routed
        clock = new.pins[name][pin]
        module = key.rpartition(".")[0]

        def suitable(candidate_key):
            candidate = new.states[candidate_key]
            routed_name = routed.states.get(self.pairs.get(candidate_key))
            if routed_name is None or pin not in routed.pins[routed_name]:
                return False
            return (new.pins[candidate].get(pin) == clock
                    and routed.values.get(routed.pins[routed_name][pin]) == new.values.get(clock))

        # Nearest register in the D cone, same module first
        seen = set()
        queue = deque()
        for input_pin in self.library[new.cells[name]].inputs:
            if input_pin not in self.library[new.cells[name]].clocks and input_pin in new.pins[name]:
                queue.append(new.pins[name][input_pin])
        found = []
        while queue and len(seen) < 20000:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            source = new.driver.get(net)
            if not source or source[0] is None:
                continue
            kind = new.kind(source[0])
            if kind == "state":
                candidate_key = register_key(source[0])
                if candidate_key in new.states and suitable(candidate_key):
                    found.append(candidate_key)
            elif kind == "logic":
                cell = self.library[new.cells[source[0]]]
                for input_pin in cell.inputs:
                    if input_pin in new.pins[source[0]]:
                        queue.append(new.pins[source[0]][input_pin])
        choice = next((item for item in found if item.rpartition(".")[0] == module), None)
        how = "nearest in the D cone"
        if choice is None:
            choice = next((item for item in sorted(new.states)
                           if item.rpartition(".")[0] == module and suitable(item)), None)
            how = "same module and clock"
        if choice is None and found:
            choice = found[0]
            how = "nearest in the D cone, other module"
        if choice is None:
            raise ValueError(f"no register of the same clock for new register {key}")
        routed_name = routed.states[self.pairs[choice]]
        net = routed.pins[routed_name][pin]
        self.clock_sources[key] = (choice, net, how)
        return net

    # Cone copy
    def direct(self, net):
        new = self.new
        value = new.values.get(net)
        source = new.driver.get(net)
        if net in ("1'b0", "1'b1"):
            if net not in self.ties:
                raise ValueError(f"the routed netlist has no tie cell for {net}")
            return self.ties[net]
        # A match by value must also hold on the further pattern sets and
        # have the same support, because a difference that needs an exact
        # compare of wide vectors can hide from every pattern set.
        routed_prints, new_prints, new_inverted = self.prints
        if value is not None and net not in self.fresh and balanced(value, self.patterns):
            support = self.new_support.get(net)
            match = next((item for item in self.by_value.get(value, ())
                          if routed_prints.get(item) == new_prints.get(net)
                          and self.routed_support.get(item) == support), None)
            if match is not None:
                self.tally["signature"] += 1
                return match
            if value in self.by_value:
                self.tally["rejected"] += 1
            match = next((item for item in self.by_value.get(self.mask ^ value, ())
                          if routed_prints.get(item) == new_inverted.get(net)
                          and self.routed_support.get(item) == support), None)
            if match is not None and self.inverter:
                if match not in self.inverted:
                    cell = self.library[self.inverter]
                    name = self.new_cell(self.inverter)
                    output = self.new_net()
                    self.connections.append((name, cell.inputs[0], match))
                    self.connections.append((name, cell.outputs[0], output))
                    self.inverted[match] = output
                self.tally["inverted"] += 1
                return self.inverted[match]

        # Leaves that matched nothing by value
        if source is None or source[0] is None:
            if net in new.inputs:
                port = new.input_ports[new.inputs.index(net)]
                if port in self.routed.input_ports:
                    self.tally["port"] += 1
                    return self.alias(self.routed.inputs[self.routed.input_ports.index(port)])
            raise ValueError(f"new netlist net {net} has no driver")
        name, pin = source
        kind = new.kind(name)
        if kind in ("state", "box"):
            routed_name = (self.routed.states.get(self.pairs.get(register_key(name)))
                           if kind == "state" else name)
            if routed_name in self.routed.pins and pin in self.routed.pins[routed_name]:
                self.tally["leaf"] += 1
                return self.alias(self.routed.pins[routed_name][pin])
            raise ValueError(f"no routed counterpart for {name} pin {pin}")
        return None

    def map(self, top):
        new = self.new
        library = self.library
        memo = self.memo
        tried = set()
        stack = [top]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in tried:
                tried.add(net)
                found = self.direct(net)
                if found is not None:
                    memo[net] = found
                    stack.pop()
                    continue
            name, pin = new.driver[net]
            cell = library[new.cells[name]]
            connections = new.pins[name]
            pending = [connections[input_pin] for input_pin in cell.inputs
                       if input_pin in connections and connections[input_pin] not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inputs = [memo.get(connections.get(input_pin)) for input_pin in cell.inputs]
            key = (cell.key, tuple(self.buffer_root.get(item, item) for item in inputs), pin)
            match = self.structure.get(key)
            if match is not None:
                self.tally["structure"] += 1
                memo[net] = self.alias(match)
                continue
            copy = self.copies.get(name)
            if copy is None:
                copy = self.new_cell(new.cells[name])
                self.copies[name] = copy
                for input_pin, mapped in zip(cell.inputs, inputs):
                    if mapped is not None:
                        self.connections.append((copy, input_pin, mapped))
            output = self.new_net()
            self.connections.append((copy, pin, output))
            self.structure[key] = output
            self.buffer_root[output] = output
            self.best_alias[output] = output
            memo[net] = output
            self.tally["copied"] += 1
        return memo[top]

    def reconnect(self, routed_name, pin, new_name, new_pin=None):
        net = self.new.pins[new_name].get(new_pin or pin)
        if net is None:
            raise ValueError(f"{new_name} pin {new_pin or pin} is open in the new netlist")
        mapped = self.map(net)
        if self.routed.pins[routed_name].get(pin) != mapped:
            self.reconnections.append((routed_name, pin, mapped))

    # Sweep of dead logic
    def sweep(self):
        routed = self.routed
        library = self.library
        pins = {name: dict(connections) for name, connections in routed.pins.items()}
        loads = {net: list(items) for net, items in routed.loads.items()}
        ports = set(routed.inputs) | routed.output_set

        def drop_load(net, name, pin):
            items = loads.get(net)
            if items:
                try:
                    items.remove((name, pin))
                except ValueError:
                    pass

        candidates = []
        for name, pin, net in self.reconnections:
            old = pins[name].get(pin)
            if old is not None:
                drop_load(old, name, pin)
                candidates.append(old)
            pins[name][pin] = net
            loads.setdefault(net, []).append((name, pin))
        for name, pin, net in self.connections:
            loads.setdefault(net, []).append((name, pin))

        removed = set()
        while candidates:
            net = candidates.pop()
            if net in ports or loads.get(net):
                continue
            source = routed.driver.get(net)
            if not source or source[0] is None or source[0] in removed:
                continue
            name = source[0]
            cell = library.get(routed.cells[name])
            if cell is None or cell.kind != "logic" or not cell.inputs:
                continue
            connections = pins[name]
            outputs = [connections[pin] for pin in cell.outputs if pin in connections]
            if any(output in ports or loads.get(output) or output in self.clock_nets
                   for output in outputs):
                continue
            inputs = [connections[pin] for pin in cell.inputs if pin in connections]
            if any(item in ports for item in inputs):
                continue
            removed.add(name)
            self.removed.append(name)
            for pin in cell.inputs:
                if pin in connections:
                    drop_load(connections[pin], name, pin)
                    candidates.append(connections[pin])

    def commands(self):
        lines = []
        for net in self.added_nets:
            lines.append(f"eco_add_net {tcl(net)}")
        for name, master in self.added_cells:
            lines.append(f"eco_add_cell {tcl(name)} {master}")
        for name, pin, _ in self.reconnections:
            lines.append(f"eco_disconnect {tcl(name)} {tcl(pin)}")
        for name, pin, net in self.connections + self.reconnections:
            lines.append(f"eco_connect {tcl(name)} {tcl(pin)} {tcl(net)}")
        for name in self.removed:
            lines.append(f"eco_remove_cell {tcl(name)}")
        return lines


def created_name(name, routed, prefix):
    return f"{prefix}_{name}" if name in routed.cells else name


def tcl(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if "{" in text or "}" in text:
        raise ValueError(f"name {text} cannot be quoted in Tcl")
    return "{" + text + "}"


# ============================================================================
# Change list application
# ============================================================================
def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        if line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def apply_changes(routed, lines, label):
    design = routed.copy(label)
    library = design.library
    nets = design.nets()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command, arguments = words[0], words[1:]
        where = f"change list line {number}"
        if command == "eco_add_net" and len(arguments) == 1:
            if arguments[0] in nets:
                raise ValueError(f"{where}: net {arguments[0]} exists")
            nets.add(arguments[0])
        elif command == "eco_add_cell" and len(arguments) == 2:
            name, master = arguments
            if name in design.cells:
                raise ValueError(f"{where}: instance {name} exists")
            if master not in library:
                raise ValueError(f"{where}: no Liberty cell {master}")
            design.cells[name] = master
            design.pins[name] = {}
        elif command == "eco_connect" and len(arguments) == 3:
            name, pin, net = arguments
            if name not in design.cells:
                raise ValueError(f"{where}: no instance {name}")
            cell = library[design.cells[name]]
            if pin not in cell.inputs and pin not in cell.outputs:
                raise ValueError(f"{where}: no pin {pin} on {name}")
            if net not in nets:
                raise ValueError(f"{where}: no net {net}")
            if pin in design.pins[name]:
                raise ValueError(f"{where}: {name} pin {pin} is already connected")
            design.pins[name][pin] = net
        elif command == "eco_disconnect" and len(arguments) == 2:
            name, pin = arguments
            if name not in design.cells or pin not in design.pins[name]:
                raise ValueError(f"{where}: {name} pin {pin} is not connected")
            del design.pins[name][pin]
        elif command == "eco_remove_cell" and len(arguments) == 1:
            if arguments[0] not in design.cells:
                raise ValueError(f"{where}: no instance {arguments[0]}")
            del design.cells[arguments[0]]
            del design.pins[arguments[0]]
        else:
            raise ValueError(f"{where}: cannot read '{line}'")
    design.index()
    return design


def self_check(routed, new, lines, holds, seeds, width, boxes, pairs, prefix):
    patched = apply_changes(routed, lines, "patched")
    targets = {key: pairs.get(key) or register_key(created_name(name, routed, prefix))
               for key, name in new.states.items()}
    differences = []
    for seed in seeds:
        patterns = Patterns(seed, width)
        simulate(patched, patterns, holds)
        simulate(new, patterns, holds, {new.states[key]: target for key, target in targets.items()})
        for item in differing(patched, new, patterns, targets, boxes):
            if item not in differences:
                differences.append(item)
    return patched, differences


def differing(patched, new, patterns, targets, boxes):
    differences = []
    for key, new_name in new.states.items():
        patched_name = patched.states.get(targets[key])
        if patched_name is None:
            differences.append(f"register {key} missing")
            continue
        new_checks = checks(new, new_name, patterns)
        patched_checks = checks(patched, patched_name, patterns)
        for field, value in new_checks.items():
            if patched_checks.get(field) != value:
                differences.append(f"register {key} {field}")
        for pin in sorted(new.library[new.cells[new_name]].clocks):
            if pin_value(new, new_name, pin, patterns) != pin_value(patched, patched_name, pin, patterns):
                differences.append(f"register {key} clock {pin}")
    for name in boxes:
        if name not in patched.pins:
            differences.append(f"macro {name} missing")
            continue
        cell = new.library[new.cells[name]]
        for pin in cell.inputs:
            if pin not in cell.clocks and \
                    pin_value(new, name, pin, patterns) != pin_value(patched, name, pin, patterns):
                differences.append(f"macro {name} pin {pin}")
    for port in new.output_ports:
        if port not in patched.output_net:
            differences.append(f"output {port} missing")
        elif new.get(new.output_net[port]) != patched.get(patched.output_net[port]):
            differences.append(f"output {port}")
    return differences


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist")
    parser.add_argument("--routed", required=True, help="routed flat netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell and macro Liberty files")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--output", required=True, help="change list to write")
    parser.add_argument("--report", help="summary, by default beside the change list")
    parser.add_argument("--verify", action="store_true",
                        help="check the change list at --output instead of writing it")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--balance", type=float, default=0.01,
                        help="least share of ones or zeros for a match by value")
    parser.add_argument("--rounds", type=int, default=8,
                        help="further pattern sets that confirm each match")
    parser.add_argument("--check-rounds", type=int, default=2,
                        help="fresh pattern sets of the final check")
    arguments = parser.parse_args()
    started = time.time()

    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"hold {item} is not PORT=0 or PORT=1")
        holds[port] = int(value)

    # Netlists and cells
    try:
        routed_netlist = Netlist(arguments.routed)
        new_netlist = Netlist(arguments.new)
    except (OSError, ValueError) as error:
        fail(f"netlist: {error}")
    wanted = set(routed_netlist.cells.values()) | set(new_netlist.cells.values())
    try:
        library = read_liberty(arguments.liberty, wanted)
        for cell in library.values():
            prepare_cell(cell)
    except (OSError, ValueError) as error:
        fail(f"Liberty: {error}")
    try:
        for netlist in (routed_netlist, new_netlist):
            netlist.expand_pins(library)
            netlist.resolve_aliases()
        routed = Design(routed_netlist, library, "routed")
        new = Design(new_netlist, library, "new")
    except ValueError as error:
        fail(str(error))
    for port in holds:
        if port not in routed.input_ports or port not in new.input_ports:
            fail(f"held port {port} is not an input of both netlists")
    print(f"read {len(routed.cells)} routed and {len(new.cells)} new instances, "
          f"{len(library)} cells in {time.time() - started:.1f} s", flush=True)

    boxes = sorted(name for name in new.pins if new.kind(name) == "box")
    missing = [name for name in boxes if name not in routed.pins]
    if missing:
        fail(f"macros missing from the routed netlist: {', '.join(missing)}")

    # Signatures and register pairs
    patterns = Patterns(arguments.seed, arguments.patterns, arguments.balance)
    try:
        simulate(routed, patterns, holds)
        pairs, rounds = correspond(routed, new, patterns, holds)
    except ValueError as error:
        fail(str(error))
    seeds = [arguments.seed + 100 + index for index in range(arguments.rounds)]
    routed_prints, new_prints, new_inverted, points = fingerprints(
        routed, new, pairs, holds, seeds, arguments.patterns, boxes)
    added = sorted(key for key in new.states if key not in pairs)
    fresh = fed_by(new, added)
    changed, clock_changed, added, removed, box_pins, outputs = compare(
        routed, new, patterns, boxes, pairs, points, fresh)
    moved = sorted((key, other) for key, other in pairs.items() if key != other)
    print(f"simulated {patterns.width} patterns, {rounds} rounds of register pairing, "
          f"{len(changed)} changed, {len(added)} new and {len(moved)} moved registers "
          f"at {time.time() - started:.1f} s", flush=True)

    # Patch
    patch = Patch(routed, new, patterns, arguments.prefix, pairs,
                  (routed_prints, new_prints, new_inverted), fresh)
    try:
        patch.add_registers(added)
        for key in sorted(changed):
            routed_name = routed.states[pairs[key]]
            new_name = new.states[key]
            routed_cell = library[routed.cells[routed_name]]
            new_cell = library[new.cells[new_name]]
            for pin in new_cell.inputs:
                if pin not in new_cell.clocks and pin in routed_cell.inputs:
                    patch.reconnect(routed_name, pin, new_name)
        for name, pin in box_pins:
            patch.reconnect(name, pin, name)
    except ValueError as error:
        fail(str(error))
    patch.sweep()
    lines = patch.commands()
    if arguments.verify:
        lines = Path(arguments.output).read_text().splitlines()
    else:
        Path(arguments.output).write_text("".join(line + "\n" for line in lines))
    print(f"patch: {len(patch.added_cells)} cells added, {len(patch.removed)} removed, "
          f"{len(patch.reconnections)} pins reconnected at {time.time() - started:.1f} s",
          flush=True)

    added_types = Counter(master for _, master in patch.added_cells)
    removed_types = Counter(routed.cells[name] for name in patch.removed)
    report = [
        f"command    {' '.join(sys.argv)}",
        f"routed     {arguments.routed}",
        f"new        {arguments.new}",
        f"patterns   {patterns.width}, seed {arguments.seed}, "
        f"{arguments.rounds} more sets to confirm matches",
        "",
        f"registers changed      {len(changed)}",
        f"registers new          {len(added)}",
        f"registers moved        {len(moved)}",
        f"registers removed      {len(removed)}",
        f"clocks changed         {len(clock_changed)}",
        f"macro pins changed     {len(box_pins)}",
        f"outputs changed        {len(outputs)}",
        f"nets added             {len(patch.added_nets)}",
        f"cells added            {len(patch.added_cells)}",
        f"cells removed          {len(patch.removed)}",
        f"pins reconnected       {len(patch.reconnections)}",
        f"nets by signature      {patch.tally['signature']}",
        f"nets by inversion      {patch.tally['inverted']}",
        f"nets by structure      {patch.tally['structure']}",
        f"matches rejected       {patch.tally['rejected']}",
        f"nets by name           {patch.tally['leaf'] + patch.tally['port']}",
        f"nets copied            {patch.tally['copied']}",
        "",
        "Cells added by type",
    ]
    report += [f"  {master:<28} {count}" for master, count in sorted(added_types.items())]
    report += ["", "Cells removed by type"]
    report += [f"  {master:<28} {count}" for master, count in sorted(removed_types.items())]
    report += ["", "Changed registers"]
    report += [f"  {key:<48} {' '.join(fields)}" for key, fields in sorted(changed.items())]
    report += ["", "New registers (clock taken from)"]
    for key in added:
        choice, net, how = patch.clock_sources.get(key, ("-", "-", "-"))
        report.append(f"  {key:<40} {new.cells[new.states[key]]:<24} {net} from {choice} ({how})")
    report += ["", "Moved registers (new name, routed flop)"]
    report += [f"  {key:<48} {other}" for key, other in moved]
    report += ["", "Registers only in the routed netlist"]
    report += [f"  {key}" for key in removed]
    report += ["", "Registers with a changed clock (not patched)"]
    report += [f"  {key}" for key in clock_changed]
    report += ["", "Macro pins changed"]
    report += [f"  {name} {pin}" for name, pin in box_pins]
    report += ["", "Outputs changed (not patched)"]
    report += [f"  {port}" for port in outputs]

    # Self-check on fresh patterns
    try:
        seeds = [arguments.seed + 1000 + index for index in range(arguments.check_rounds)]
        patched, differences = self_check(routed, new, lines, holds, seeds,
                                          arguments.patterns, boxes, pairs, arguments.prefix)
    except (ValueError, KeyError) as error:
        differences = [f"change list cannot be applied: {error}"]
    elapsed = time.time() - started
    report[4:4] = [f"run time   {elapsed:.0f} s"]
    report += ["", f"Self-check on {arguments.check_rounds} fresh pattern sets"]
    report += [f"  {item}" for item in differences[:50]]
    verdict = (f"{'PASS' if not differences else 'FAIL'} eco_netlist "
               f"{len(differences)} differences after the patch, {elapsed:.0f} s")
    report += [f"  {verdict}"]
    target = arguments.report
    if not target and not arguments.verify:
        target = str(Path(arguments.output).with_suffix(".rpt"))
    if target:
        Path(target).write_text("\n".join(report) + "\n")
    for item in differences[:10]:
        print(f"  {item}")
    print(verdict, flush=True)
    sys.exit(0 if not differences else 1)


if __name__ == "__main__":
    main()
