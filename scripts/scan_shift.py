# Scan shift simulation of a final netlist

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

PROGRESS = "scan_shift:"
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
CHAIN_LIMIT = 1000


def say(text):
    print(f"{PROGRESS} {text}", flush=True)


def fail(text):
    print(f"{PROGRESS} FAIL {text}", flush=True)
    sys.exit(1)


# Liberty functions

class Expression:
    """A Liberty function, evaluated by recursive descent"""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\s+", text.strip())
        self.tokens = [token for token in self.tokens if token]
        if "".join(self.tokens) != text.strip():
            raise ValueError(f"cannot read the function {text!r}")

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self.parse_or()
        self.skip_space()
        if self.position != len(self.tokens):
            raise ValueError(f"trailing text in {''.join(self.tokens)!r}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_space(self):
        while self.peek() is not None and self.peek().isspace():
            self.position += 1

    def parse_or(self):
        value = self.parse_and()
        while True:
            self.skip_space()
            if self.peek() in ("+", "|"):
                self.position += 1
                value = self.parse_and() | value
            else:
                return value

    def parse_and(self):
        value = self.parse_xor()
        while True:
            self.skip_space()
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
                value = self.parse_xor() & value
            elif token is not None and token not in ("+", "|", ")"):
                # Operands side by side are ANDed
                value = self.parse_xor() & value
            else:
                return value

    def parse_xor(self):
        value = self.parse_unary()
        while True:
            self.skip_space()
            if self.peek() == "^":
                self.position += 1
                value = self.parse_unary() ^ value
            else:
                return value

    def parse_unary(self):
        self.skip_space()
        token = self.peek()
        if token == "!":
            self.position += 1
            value = 1 - self.parse_unary()
        elif token == "(":
            self.position += 1
            value = self.parse_or()
            self.skip_space()
            if self.peek() != ")":
                raise ValueError("unbalanced parentheses")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            value = int(token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            if token not in self.values:
                raise KeyError(token)
            value = self.values[token]
        else:
            raise ValueError(f"unexpected {token!r}")
        while self.peek() == "'":
            self.position += 1
            value = 1 - value
        return value


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gate_pins = {}
        self.gating = None


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|ff|latch|bus|bundle|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|next_state|clocked_on|data_in|enable|"
                           r"clock_gating_integrated_cell|clock_gate_\w+_pin)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open(path, errors="replace") as source:
            for line in source:
                opens = line.count("{")
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("ff", "latch") and cell is not None:
                        cell.state = {"kind": kind, "vars": [part.strip() for part in name.split(",")]}
                    stack.append((kind, name))
                    opens -= 1
                elif cell is not None and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if kind == "pin" and key == "direction":
                            cell.pins[name] = value
                        elif kind == "pin" and key == "function":
                            cell.functions[name] = value
                        elif kind == "pin" and key.startswith("clock_gate_") and value == "true":
                            cell.gate_pins[key] = name
                        elif kind in ("ff", "latch") and cell.state is not None:
                            cell.state[key] = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.gating = value
                stack += [("other", "")] * opens
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\(\*|\*\)|[()\[\]{},;.:=#@*]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def clean(name):
    return name[1:] if name.startswith("\\") else name


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    result = []
    skipping = 0
    for token in tokens:
        if token == "(*":
            skipping += 1
        elif token == "*)":
            skipping -= 1
        elif not skipping:
            result.append(token)
    return result


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            return constant_bits(self.take())
        name = clean(self.take())
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.ranges)

    def modules(self, ports_only):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(clean(self.take()))
            if self.peek() == "#":
                self.skip_group()
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token not in (",", "input", "output", "inout", "wire", "reg", "logic"):
                        module.ports.append(clean(token))
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module, ports_only)
            self.take("endmodule")
            found[module.name] = module
        return found

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def skip_statement(self):
        while self.peek() not in (";", "endmodule", None):
            self.take()
        if self.peek() == ";":
            self.take()

    def statement(self, module, ports_only):
        token = self.peek()
        if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.take()
            while self.peek() in ("wire", "reg", "logic", "signed"):
                self.take()
            bounds = self.range() if self.peek() == "[" else None
            while True:
                name = clean(self.take())
                if bounds is not None:
                    module.ranges[name] = bounds
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if self.peek() == "[":
                    self.skip_statement()
                    return
                if self.peek() == "=":
                    self.skip_statement()
                    return
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if ports_only:
            self.skip_statement()
            return
        if token == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                if len(left) != len(right):
                    raise SyntaxError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        cell = clean(self.take())
        if self.peek() == "#":
            self.skip_group()
        name = clean(self.take())
        self.take("(")
        connections = {}
        order = []
        while self.peek() != ")":
            if self.peek() == ".":
                self.take(".")
                pin = clean(self.take())
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                order.append(self.expression(module))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, order))


def read_verilog(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as source:
            text = source.read()
        try:
            modules.update(Parser(tokenize(text), path).modules(ports_only))
        except SyntaxError as error:
            fail(f"cannot read {path}: {error}")
    return modules


def port_bits(module, port):
    return bits_of(port, module.ranges)


# Netlist connectivity

class Design:
    def __init__(self, modules, models, cells):
        self.modules = modules
        self.models = models
        self.cells = cells
        self.drivers = {}
        self.aliases = {}
        self.connections = {}
        for module in modules.values():
            self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.models:
            return self.models[cell].directions.get(pin)
        if cell in self.cells:
            return self.cells[cell].pins.get(pin)
        return None

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return port_bits(self.modules[cell], pin)
        if cell in self.models:
            return port_bits(self.models[cell], pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def index(self, module):
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        aliases = {}
        for left, right in module.assigns:
            aliases[left] = right
        connections = {}
        for cell, name, pins, order in module.instances:
            if order:
                fail(f"{module.name}/{name} connects its pins by position")
            for pin, bits in pins.items():
                inner = self.pin_bits(cell, pin, len(bits))
                if len(inner) != len(bits):
                    fail(f"{module.name}/{name}.{pin} connects {len(bits)} bits to a {len(inner)}-bit pin")
                for outer, pin_bit in zip(bits, inner):
                    connections[(name, pin_bit)] = outer
                    if self.pin_direction(cell, pin) == "output":
                        drivers[outer] = ("pin", name, cell, pin_bit)
        self.drivers[module.name] = drivers
        self.aliases[module.name] = aliases
        self.connections[module.name] = connections


def single_input_polarity(cell, function):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    used = [pin for pin in inputs if re.search(rf"\b{re.escape(pin)}\b", function)]
    if len(used) != 1:
        return None, None
    expression = Expression(function)
    low = expression.evaluate({used[0]: 0})
    high = expression.evaluate({used[0]: 1})
    if (low, high) == (0, 1):
        return used[0], 0
    if (low, high) == (1, 0):
        return used[0], 1
    return None, None


def state_polarity(cell, output_pin):
    """Data pin, inversion and whether the cell takes a shift cycle, for a flop or latch output"""
    state = cell.state
    names = state["vars"]
    function = cell.functions.get(output_pin)
    if function is None:
        raise ValueError(f"{cell.name}/{output_pin} has no function")
    expression = Expression(function)
    low = expression.evaluate({names[0]: 0, names[1]: 1})
    high = expression.evaluate({names[0]: 1, names[1]: 0})
    if (low, high) == (0, 1):
        output_inverts = 0
    elif (low, high) == (1, 0):
        output_inverts = 1
    else:
        raise ValueError(f"{cell.name}/{output_pin} does not follow the stored state")
    if state["kind"] == "ff":
        data_pin = SCAN_DATA_PIN if SCAN_DATA_PIN in cell.pins else "D"
        next_state = Expression(state["next_state"])
    else:
        data_pin = "D"
        next_state = Expression(state["data_in"])
    inputs = {pin: 0 for pin, direction in cell.pins.items() if direction == "input"}
    if SCAN_ENABLE_PIN in inputs:
        inputs[SCAN_ENABLE_PIN] = 1
    low = next_state.evaluate(dict(inputs, **{data_pin: 0}))
    high = next_state.evaluate(dict(inputs, **{data_pin: 1}))
    if (low, high) == (0, 1):
        data_inverts = 0
    elif (low, high) == (1, 0):
        data_inverts = 1
    else:
        raise ValueError(f"{cell.name} does not take {data_pin} with {SCAN_ENABLE_PIN} asserted")
    return data_pin, data_inverts ^ output_inverts, state["kind"] == "ff"


class ClockFault(Exception):
    pass


def clock_port(design, module, stack, path, instance, cell, cache):
    """Top-level port that a flop's clock pin comes from, through buffers, inverters and clock gates"""
    where = f"the clock of {path}{instance}"
    pins = re.findall(r"[A-Za-z_]\w*", cell.state.get("clocked_on", ""))
    if len(pins) != 1:
        raise ClockFault(f"{where} ({cell.name}) is not one pin")
    bit = design.connections[module.name].get((instance, pins[0]))
    if bit is None:
        raise ClockFault(f"{where} is unconnected")
    stack = list(stack)
    visited = set()
    while True:
        aliases = design.aliases[module.name]
        while bit in aliases:
            bit = aliases[bit]
        key = (path, bit)
        if key in cache:
            port = cache[key]
            break
        if key in visited:
            raise ClockFault(f"{where} loops at {path}{bit}")
        visited.add(key)
        if bit.startswith("1'b"):
            raise ClockFault(f"{where} is tied to {bit} at {path or module.name}")
        driver = design.drivers[module.name].get(bit)
        if driver is None:
            raise ClockFault(f"{where} has no driver at {path}{bit}")

        # Leave a block through its input port
        if driver[0] == "port":
            if not stack:
                port = bit
                break
            parent, parent_path, block = stack.pop()
            outer = design.connections[parent.name].get((block, bit))
            if outer is None:
                raise ClockFault(f"{where} stops at the unconnected port {path}{bit}")
            module, path, bit = parent, parent_path, outer
            continue

        # Enter a block through its output port
        _, source, cell_name, source_pin = driver
        if cell_name in design.modules:
            stack.append((module, path, source))
            module = design.modules[cell_name]
            path = f"{path}{source}/"
            bit = source_pin
            continue

        # Pass a buffer, an inverter or a clock gate
        source_cell = design.cells.get(cell_name)
        input_pin = None
        if source_cell is not None and source_cell.gating:
            input_pin = source_cell.gate_pins.get("clock_gate_clock_pin")
        elif source_cell is not None and source_cell.state is None and source_pin in source_cell.functions:
            input_pin, _ = single_input_polarity(source_cell, source_cell.functions[source_pin])
        if input_pin is None:
            raise ClockFault(f"{where} passes {path}{source} ({cell_name}), which is neither a buffer, an "
                             f"inverter nor a clock gate")
        bit = design.connections[module.name].get((source, input_pin))
        if bit is None:
            raise ClockFault(f"{where} stops at the unconnected {path}{source}/{input_pin}")
    for key in visited:
        cache[key] = port
    return port


def trace_chain(design, top, chain, scan_in, scan_out, clock_cache):
    """Members from scan_in to scan_out, the chain's inversion and the clock port of each flop"""
    module = design.modules[top]
    stack = []
    path = ""
    bit = f"{scan_out}[{chain}]" if scan_out in module.ranges else scan_out
    members = []
    clocks = []
    inverts = 0
    seen = set()
    while True:
        key = (path, bit)
        if key in seen:
            raise ValueError(f"the chain loops at {path}{bit}")
        seen.add(key)
        aliases = design.aliases[module.name]
        while bit in aliases:
            bit = aliases[bit]
        if bit.startswith("1'b"):
            raise ValueError(f"the chain ends on the constant {bit} at {path or top}")
        driver = design.drivers[module.name].get(bit)
        if driver is None:
            raise ValueError(f"nothing drives {path}{bit}")
        if driver[0] == "port":
            if not stack:
                expected = f"{scan_in}[{chain}]" if scan_in in module.ranges else scan_in
                if bit != expected:
                    raise ValueError(f"the chain starts at the input {bit}, not at {expected}")
                break
            members.append(("arrive", path, module.name, bit))
            parent, parent_path, instance = stack.pop()
            bit = design.connections[parent.name][(instance, bit)]
            module = parent
            path = parent_path
            continue
        _, instance, cell_name, pin = driver
        if cell_name in design.modules:
            stack.append((module, path, instance))
            module = design.modules[cell_name]
            path = f"{path}{instance}/"
            members.append(("leave", path, module.name, pin))
            bit = pin
            continue
        cell = design.cells.get(cell_name)
        if cell is None:
            raise ValueError(f"{path}{instance} is a {cell_name}, which has no Liberty view")
        if cell.state is not None:
            data_pin, stage_inverts, takes_cycle = state_polarity(cell, pin)
            members.append(("flop" if takes_cycle else "latch", path, module.name, instance))
            if takes_cycle:
                clocks.append((f"{path}{instance}", clock_port(design, module, stack, path, instance, cell,
                                                              clock_cache)))
        else:
            function = cell.functions.get(pin)
            if function in ("0", "1"):
                raise ValueError(f"the chain ends on the constant {function} of {path}{instance} ({cell_name})")
            data_pin, stage_inverts = (None, None) if function is None else single_input_polarity(cell, function)
            if data_pin is None:
                raise ValueError(f"the chain passes {path}{instance} ({cell_name}), which is neither a "
                                 f"buffer, an inverter, a flop nor a latch")
        inverts ^= stage_inverts
        connection = design.connections[module.name].get((instance, data_pin))
        if connection is None:
            raise ValueError(f"{path}{instance}/{data_pin} is unconnected")
        bit = connection
    members.reverse()
    clocks.reverse()
    return members, inverts, clocks


def copies_of(modules, top):
    """How many times each module stands in the design"""
    counts = {}

    def visit(name, copies):
        counts[name] = counts.get(name, 0) + copies
        for cell, _, _, _ in modules[name].instances:
            if cell in modules:
                visit(cell, copies)

    visit(top, 1)
    return counts


# Chain order files

def read_order(path):
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) < 3 or not parts[0].isdigit() or not parts[1].isdigit():
                fail(f"{path}:{number}: cannot read {text!r}")
            # OpenROAD writes a bracket or slash inside a name with a backslash before it
            chain, position, instance = int(parts[0]), int(parts[1]), re.sub(r"\\([\[\]/])", r"\1", clean(parts[2]))
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                fail(f"{path}:{number}: position {position} of chain {chain} is out of order")
            chains[chain].append(instance)
    return chains


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def check_order(top, chain, members, orders):
    """Flops of each ordered module that the chain passes, against that module's order file"""
    problems = []
    owners = [(top, "", chain)]
    flops = {owners[0]: []}
    for kind, path, module, detail in members:
        if kind == "arrive" and module in orders:
            owners.append((module, path, port_index(detail)))
            flops.setdefault(owners[-1], [])
        elif kind == "leave" and module in orders:
            owner = owners.pop()
            if owner[:2] != (module, path) or owner[2] != port_index(detail):
                problems.append(f"chain {chain} enters {path} at {owner[1]}scan_in[{owner[2]}] and leaves "
                                f"at {path}{detail}")
        elif kind == "flop":
            owner = owners[-1]
            flops[owner].append(path[len(owner[1]):] + detail)
    for (module, path, index), found in flops.items():
        if module not in orders:
            continue
        expected = orders[module].get(index, [])
        where = f"{path}chain {index}" if path else f"chain {index} of {module}"
        if len(found) != len(expected):
            problems.append(f"chain {chain} holds {len(found)} flops in {where}, whose order file lists "
                            f"{len(expected)}")
        elif found != expected:
            position = next(i for i, (seen, listed) in enumerate(zip(found, expected)) if seen != listed)
            problems.append(f"chain {chain} holds {found[position]} at position {position} of {where}, "
                            f"whose order file lists {expected[position]}")
    return problems


# Models for the simulator

def write_models(cells, liberty, used_cells, work, defined):
    """Simulation models of the kit cells in use, from their Liberty"""
    models = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as target:
        target.write("read_liberty -ignore_miss_func -overwrite " + " ".join(liberty) + "\n")
        target.write(f"write_verilog -noattr {models}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not model the cells: {result.stderr.strip()[-400:]}")
    with open(models) as source:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", source.read(), flags=re.M))

    # Write the clock gates that read_liberty leaves out
    # The enable is latched while the clock is low, so that a flop behind the gate sees the
    # enable of the cycle before its edge.
    extra = []
    for name in sorted(used_cells):
        cell = cells.get(name)
        if name in modelled or name in defined:
            continue
        if cell is not None and cell.gating and cell.gating.startswith("latch_posedge"):
            pins = cell.gate_pins
            clock = pins["clock_gate_clock_pin"]
            enable = pins["clock_gate_enable_pin"]
            test = pins.get("clock_gate_test_pin")
            output = pins["clock_gate_out_pin"]
            opened = f"{enable} | {test}" if test else enable
            ports = [clock, enable] + ([test] if test else []) + [output]
            extra.append(f"module {name} ({', '.join(ports)});\n"
                         f"  input {', '.join(ports[:-1])};\n"
                         f"  output {output};\n"
                         f"  reg enable_latch;\n"
                         f"  always @(*) if (!{clock}) enable_latch = {opened};\n"
                         f"  assign {output} = {clock} & enable_latch;\n"
                         f"endmodule\n")
        elif used_cells[name]:
            fail(f"{name} has connections but no Liberty function or model")
        else:
            extra.append(f"module {name};\nendmodule\n")
    with open(os.path.join(work, "extra_cells.v"), "w") as target:
        target.write("".join(extra))
    return [models, os.path.join(work, "extra_cells.v")]


def write_bench_header(path, top, module, chains, scan_in, scan_out, clocks, holds, traces):
    lines = [f"localparam int CHAINS = {chains};"]
    lengths = ", ".join(str(traces[chain][0]) for chain in range(chains))
    inverts = ", ".join(str(traces[chain][1]) for chain in range(chains))
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};")
    lines.append(f"localparam int LONGEST = {max(traces[chain][0] for chain in range(chains))};")
    lines.append("logic shift_clock;")
    lines.append("logic [CHAINS-1:0] chain_in;")
    lines.append("wire [CHAINS-1:0] chain_out;")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == scan_out:
            connections.append(f".{port}(chain_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in holds:
            connections.append(f".{port}({holds[port]})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--order", action="append", default=[], help="MODULE=FILE chain order of a module")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--pattern-bits", type=int, default=96)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Read the cells, netlists and models
    liberty = []
    for pattern in options.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        liberty += found
    say(f"reading {len(liberty)} Liberty files")
    cells = read_liberty(liberty)
    say(f"reading {', '.join(options.netlist)}")
    modules = read_verilog(options.netlist)
    models = read_verilog(options.model, ports_only=True) if options.model else {}
    if options.top not in modules:
        fail(f"no module {options.top} in the netlists")
    design = Design(modules, models, cells)
    top = modules[options.top]
    for port in (options.scan_in, options.scan_out):
        if port not in top.directions:
            fail(f"{options.top} has no port {port}")
    chains = len(port_bits(top, options.scan_in))
    if len(port_bits(top, options.scan_out)) != chains:
        fail(f"{options.scan_in} and {options.scan_out} differ in width")
    holds = {}
    for item in options.hold:
        port, value = item.split("=")
        if port not in top.directions:
            fail(f"{options.top} has no port {port} to hold")
        holds[port] = value
    for clock in options.clock:
        if top.directions.get(clock) != "input":
            fail(f"{options.top} has no clock input {clock}")
    orders = {}
    for item in options.order:
        module, path = item.split("=", 1)
        if not os.path.exists(path):
            fail(f"the chain order {path} of {module} does not exist")
        orders[module] = read_order(path)
        say(f"{module}: {len(orders[module])} chains in {path}")
    for module in modules:
        if module not in orders:
            say(f"{module}: no chain order file, so its chain membership is not compared")

    # Trace every chain back from its output
    problems = []
    traces = {}
    on_chains = 0
    clock_cache = {}
    for chain in range(chains):
        try:
            members, inverts, clocks = trace_chain(design, options.top, chain, options.scan_in, options.scan_out,
                                                   clock_cache)
        except ClockFault as error:
            problems.append(f"chain {chain}: {error}")
            continue
        except (ValueError, KeyError) as error:
            problems.append(f"chain {chain} is broken: {error}")
            continue
        flops = sum(1 for member in members if member[0] == "flop")
        latches = sum(1 for member in members if member[0] == "latch")
        if flops == 0:
            problems.append(f"chain {chain} holds no flop")
            continue
        problems += check_order(options.top, chain, members, orders)
        traces[chain] = (flops, inverts)
        on_chains += flops
        clocked = {}
        for flop, port in clocks:
            clocked.setdefault(port, []).append(flop)
        say(f"chain {chain}: {flops} flops on {', '.join(sorted(clocked))}, {latches} latches, "
            f"{'inverts' if inverts else 'keeps'} the data")

        # Hold each chain to the length and clock limits
        if flops > CHAIN_LIMIT:
            problems.append(f"chain {chain} holds {flops} flops, more than {CHAIN_LIMIT}")
        if len(clocked) > 1:
            ports = sorted(clocked, key=lambda port: (-len(clocked[port]), port))
            others = ", ".join(f"{len(clocked[port])} on {port} (first {clocked[port][0]})" for port in ports[1:])
            problems.append(f"chain {chain} mixes clocks: {len(clocked[ports[0]])} flops on {ports[0]}, {others}")

    # Count scan flops on no chain
    scan_cells = 0
    counts = copies_of(modules, options.top)
    for name, copies in counts.items():
        for cell, _, _, _ in modules[name].instances:
            if cell in cells and SCAN_DATA_PIN in cells[cell].pins and cells[cell].state is not None:
                scan_cells += copies
    say(f"{scan_cells} scan flops in the netlist, {on_chains} on the chains that trace")
    if not problems and scan_cells != on_chains:
        problems.append(f"{scan_cells - on_chains} scan flops are on no chain")
    if problems:
        for problem in problems:
            print(f"{PROGRESS} FAIL {problem}")
        say(f"{len(problems)} faults found by tracing; the shift is not simulated")
        sys.exit(1)

    # Build the bench
    netlist_cells = {}
    for module in modules.values():
        for cell, _, pins, _ in module.instances:
            if cell not in modules:
                netlist_cells[cell] = netlist_cells.get(cell, False) or bool(pins)
    model_files = write_models(cells, liberty, netlist_cells, options.work, set(modules) | set(models))
    header = os.path.join(options.work, "scan_shift_dut.svh")
    write_bench_header(header, options.top, top, chains, options.scan_in, options.scan_out, options.clock,
                       holds, traces)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv")
    build = os.path.join(options.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", build, "-j", str(options.threads),
               f"-I{options.work}", f"-GPATTERN_BITS={options.pattern_bits}", "-o", "scan_shift"]

    # Verilate each repeated block once
    # Flattened, the top with its eight slices had not left Verilator's front end after 30 minutes;
    # built hierarchically it took 7.
    repeated = sorted(cell for cell, copies in counts.items() if cell != options.top and copies > 1)
    if repeated:
        config = os.path.join(options.work, "blocks.vlt")
        with open(config, "w") as target:
            target.write("`verilator_config\n")
            for cell in repeated:
                target.write(f'hier_block -module "{cell}"\n')
        command += ["--hierarchical", config]
        say(f"building {', '.join(repeated)} once for all copies")
    command += [bench] + model_files + options.model + options.netlist
    say("building the bench with Verilator")
    with open(os.path.join(options.work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Verilator could not build the bench, see {options.work}/build.log")

    # Shift every chain at once
    say(f"shifting {options.pattern_bits} bits through {chains} chains")
    result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True)
    with open(os.path.join(options.work, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith("scan_shift:") or line.startswith("SCAN SHIFT"):
            print(line, flush=True)
        if line.startswith("SCAN SHIFT"):
            verdicts.append(line.strip())
    if result.returncode != 0 or verdicts != ["SCAN SHIFT PASS"]:
        fail(f"the shift did not pass, see {options.work}/shift.log")
    say(f"every chain of {options.top} shifts")


if __name__ == "__main__":
    main()
