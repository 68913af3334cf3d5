#!/usr/bin/env python3
"""Registers that survive a reset and take it as it falls, from the synthesized netlist."""

import argparse
import gzip
import os
import re
import sys
import time

CLASSES = ("isolated", "single", "unread", "fault")
X = 2
SCAN_PINS = ("SI", "SE")
SCAN_PORTS = ("scan_mode", "scan_en")


class CheckError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"function '{text}' has an unknown character at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # precedence from low to high: + |, then * & and juxtaposition, then ^, then ! and '
    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = peek()
        if token is None:
            raise CheckError(f"function '{text}' ends early")
        take()
        if token == "(":
            node = parse_or()
            if peek() != ")":
                raise CheckError(f"function '{text}' has an open parenthesis")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise CheckError(f"function '{text}' has '{token}' where an operand belongs")

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"function '{text}' has '{tokens[index]}' left over")
    return tree


def tree_variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


class Function:
    """Truth table of a Boolean function over named inputs, with ternary evaluation."""

    cache = {}

    def __init__(self, inputs, table):
        self.inputs = tuple(inputs)
        self.table = table
        self.size = 1 << len(self.inputs)

    @classmethod
    def from_text(cls, text, order=None):
        tree = parse_function(text)
        names = tree_variables(tree, [])
        if order is not None:
            names = [name for name in order if name in names] + [name for name in names if name not in order]
        size = 1 << len(names)
        full = (1 << size) - 1
        columns = {}
        for bit, name in enumerate(names):
            column = 0
            for row in range(size):
                if (row >> bit) & 1:
                    column |= 1 << row
            columns[name] = column

        def evaluate(node):
            kind = node[0]
            if kind == "const":
                return full if node[1] else 0
            if kind == "var":
                return columns[node[1]]
            if kind == "not":
                return full ^ evaluate(node[1])
            left, right = evaluate(node[1]), evaluate(node[2])
            if kind == "and":
                return left & right
            if kind == "or":
                return left | right
            return left ^ right

        return cls(names, evaluate(tree))

    def evaluate(self, values):
        key = (self.inputs, self.table, values)
        result = Function.cache.get(key)
        if result is not None:
            return result
        base = 0
        unknown = []
        for bit, value in enumerate(values):
            if value == X:
                unknown.append(bit)
            elif value:
                base |= 1 << bit
        seen = set()
        for choice in range(1 << len(unknown)):
            row = base
            for position, bit in enumerate(unknown):
                if (choice >> position) & 1:
                    row |= 1 << bit
            seen.add((self.table >> row) & 1)
            if len(seen) == 2:
                break
        result = seen.pop() if len(seen) == 1 else X
        Function.cache[key] = result
        return result

    def evaluate_names(self, values):
        return self.evaluate(tuple(values.get(name, X) for name in self.inputs))


# Liberty files

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\[ \t]*\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\S', re.S)
LIBERTY_CELL = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.M)
LIBERTY_TYPE = re.compile(r'\btype[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{([^{}]*)\}')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1].replace("\\\n", "").replace("\\\r\n", "")
    return token


def parse_liberty_group(text, where):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            if len(stack) == 1:
                return root.groups[0]
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            end = index + 2
            words = []
            while end < count and tokens[end] not in (";", "}"):
                if end > index + 2 and end + 1 < count and tokens[end + 1] in (":", "("):
                    break
                words.append(unquote(tokens[end]))
                end += 1
            stack[-1].attributes[token] = " ".join(words)
            index = end + 1 if end < count and tokens[end] == ";" else end
        elif following == "(":
            end = index + 2
            arguments = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = end
        else:
            raise CheckError(f"{where}: cannot read the statement at '{token}'")
    raise CheckError(f"{where}: group not closed")


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.pin_roles = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state = None
        self.clear_preset = None
        self.enable = None
        self.clock_pin = None
        self.gated_pin = None


def bus_bits(group, types, where):
    type_name = group.attributes.get("bus_type")
    if type_name not in types:
        raise CheckError(f"{where}: bus {group.arguments[0]} has the unknown type {type_name}")
    first, last = types[type_name]
    step = -1 if first > last else 1
    return [f"{group.arguments[0]}[{bit}]" for bit in range(first, last + step, step)]


def build_cell(group, types, where):
    model = CellModel(group.arguments[0])
    directions = {}
    attributes = {}
    order = []
    for pin in group.children("pin") + group.children("bus"):
        bits = bus_bits(pin, types, where) if pin.kind == "bus" else [pin.arguments[0]]
        for bit in bits:
            directions[bit] = pin.attributes.get("direction")
            attributes[bit] = pin.attributes
            order.append(bit)
    for bit in order:
        if directions[bit] == "input":
            model.inputs.append(bit)
        elif directions[bit] == "output":
            model.outputs.append(bit)
        elif directions[bit] == "inout":
            raise CheckError(f"{where}: inout pin {bit} is not handled")
    flops = group.children("ff")
    latches = group.children("latch")
    tables = group.children("statetable")

    try:
        for bit in model.outputs:
            text = attributes[bit].get("function")
            if text:
                model.functions[bit] = Function.from_text(text, model.inputs)

        if flops or latches:
            storage = (flops or latches)[0]
            model.kind = "flop" if flops else "latch"
            model.state = tuple(storage.arguments)
            trigger = storage.attributes.get("clocked_on" if flops else "enable")
            data = storage.attributes.get("next_state" if flops else "data_in")
            if not trigger or not data:
                raise CheckError(f"{where}: storage group of {model.name} lacks its clock or data")
            clock_pins = tree_variables(parse_function(trigger), [])
            model.next_state = Function.from_text(data, model.inputs)
            for attribute, slot in (("clear", "clear"), ("preset", "preset")):
                if storage.attributes.get(attribute):
                    setattr(model, slot, Function.from_text(storage.attributes[attribute], model.inputs))
            model.clear_preset = storage.attributes.get("clear_preset_var1")
            asynchronous = []
            for function in (model.clear, model.preset):
                if function:
                    asynchronous.extend(function.inputs)
            for bit in model.inputs:
                if bit in clock_pins:
                    model.pin_roles[bit] = "clock"
                elif bit in asynchronous:
                    model.pin_roles[bit] = "async"
                elif bit in SCAN_PINS:
                    model.pin_roles[bit] = "scan"
                else:
                    model.pin_roles[bit] = "data"
            for bit in model.outputs:
                if bit not in model.functions:
                    raise CheckError(f"{where}: output {bit} of {model.name} has no function")
        elif tables:
            if "clock_gating_integrated_cell" not in group.attributes:
                raise CheckError(f"{where}: statetable of {model.name} is not a clock gate")
            model.kind = "icg"
            for bit in model.inputs:
                if attributes[bit].get("clock_gate_clock_pin") == "true" or attributes[bit].get("clock") == "true":
                    model.clock_pin = bit
            for bit in model.outputs:
                if attributes[bit].get("clock_gate_out_pin") == "true":
                    model.gated_pin = bit
            if model.clock_pin is None or model.gated_pin is None:
                raise CheckError(f"{where}: clock gate {model.name} has no clock or gated clock pin")
            model.enable = statetable_enable(tables[0], model, where)
            for bit in model.inputs:
                if bit == model.clock_pin:
                    model.pin_roles[bit] = "clock"
                elif attributes[bit].get("clock_gate_test_pin") == "true" or bit in SCAN_PINS:
                    model.pin_roles[bit] = "scan"
                else:
                    model.pin_roles[bit] = "enable"
        elif group.children("memory") or (model.outputs and not model.functions):
            model.kind = "macro"
            for bit in model.inputs:
                model.pin_roles[bit] = "clock" if attributes[bit].get("clock") == "true" else "macro"
        else:
            model.kind = "comb"
            for bit in model.outputs:
                if bit not in model.functions:
                    raise CheckError(f"{where}: output {bit} of {model.name} has no function")
            for bit in model.inputs:
                model.pin_roles[bit] = "input"
    except CheckError as error:
        if str(error).startswith(where):
            raise
        raise CheckError(f"{where}: cell {model.name}: {error}")
    return model


def statetable_enable(table, model, where):
    if len(table.arguments) != 2:
        raise CheckError(f"{where}: statetable of {model.name} has {len(table.arguments)} lists")
    columns = table.arguments[0].split()
    others = [name for name in columns if name != model.clock_pin]
    if model.clock_pin not in columns:
        raise CheckError(f"{where}: statetable of {model.name} does not name {model.clock_pin}")
    rows = []
    for line in table.attributes.get("table", "").split(","):
        fields = line.replace("\\", " ").split(":")
        if len(fields) != 3:
            raise CheckError(f"{where}: statetable row '{line.strip()}' of {model.name}")
        rows.append((fields[0].split(), fields[2].strip()))
    truth = 0
    for row in range(1 << len(others)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(others)}
        values[model.clock_pin] = 0
        result = None
        for inputs, output in rows:
            if len(inputs) != len(columns):
                raise CheckError(f"{where}: statetable row of {model.name} has {len(inputs)} inputs")
            if all(level == "-" or (level == "H") == bool(values[name]) for name, level in zip(columns, inputs)):
                result = output
                break
        if result not in ("H", "L"):
            raise CheckError(f"{where}: statetable of {model.name} gives '{result}' for an open clock")
        if result == "H":
            truth |= 1 << row
    return Function(others, truth)


def read_liberty(paths, wanted):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        types = {}
        for match in LIBERTY_TYPE.finditer(text):
            body = dict(re.findall(r"(\w+)\s*:\s*([^;\s]+)\s*;", match.group(2)))
            if "bit_from" in body and "bit_to" in body:
                types[match.group(1)] = (int(body["bit_from"]), int(body["bit_to"]))
        starts = list(LIBERTY_CELL.finditer(text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            where = f"{os.path.basename(path)}:{text.count(chr(10), 0, match.start()) + 1}"
            group = parse_liberty_group(text[match.start():end], where)
            models[name] = build_cell(group, types, where)
    return models


# netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


class Instance:
    __slots__ = ("name", "cell", "model", "pins", "level")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.model = None
        self.pins = {}
        self.level = 0


class Netlist:
    def __init__(self):
        self.module = None
        self.net_ids = {}
        self.net_names = []
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []

    def net(self, name):
        number = self.net_ids.get(name)
        if number is None:
            number = len(self.net_names)
            self.net_ids[name] = number
            self.net_names.append(name)
        return number


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read '{match.group()}'")
        tokens.append((kind, match.group(), match.start()))
    netlist = Netlist()
    position = 0

    def line_of(index):
        offset = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        return text.count("\n", 0, offset) + 1

    def fail(message):
        raise CheckError(f"{path}:{line_of(position)}: {message}")

    def peek(offset=0):
        index = position + offset
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("the file ends inside a statement")
        value = tokens[position][1]
        if expected is not None and value != expected:
            fail(f"'{expected}' expected, found '{value}'")
        position += 1
        return value

    def identifier():
        kind = tokens[position][0] if position < len(tokens) else None
        if kind not in ("name", "escaped"):
            fail(f"a name expected, found '{peek()}'")
        value = take()
        return value[1:] if kind == "escaped" else value

    def number():
        if position >= len(tokens) or tokens[position][0] != "number" or "'" in tokens[position][1]:
            fail(f"a number expected, found '{peek()}'")
        return int(take())

    def constant_bits(literal):
        size, value = literal.replace(" ", "").split("'")
        base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
        digits = value[value.lower().index(base) + 1:].replace("_", "").lower()
        width = int(size) if size else 32
        per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
        bits = []
        if per_digit is None:
            number_value = int(digits)
            bits = [str((number_value >> bit) & 1) for bit in range(width)]
        else:
            for digit in reversed(digits):
                if digit in "xz?":
                    bits.extend(["x"] * per_digit)
                else:
                    part = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                    bits.extend(str((part >> bit) & 1) for bit in range(per_digit))
        bits = (bits + [bits[-1] if bits and bits[-1] == "x" else "0"] * width)[:width]
        return ["const:" + bit for bit in reversed(bits)]

    def select_range():
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take(":")
            low = number()
        take("]")
        return high, low

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            if position + 1 < len(tokens) and tokens[position][0] == "number" and peek(1) == "{":
                times = number()
                take("{")
                inner = expression_list("}")
                take("}")
                take("}")
                return inner * times
            bits.extend(expression_list("}"))
            take("}")
            return bits
        if position < len(tokens) and tokens[position][0] == "number":
            literal = take()
            if "'" not in literal:
                fail(f"unsized number {literal} in a connection")
            return constant_bits(literal)
        name = identifier()
        if peek() == "[":
            high, low = select_range()
            return bits_of(name, high, low)
        if name in netlist.ranges:
            return bits_of(name, *netlist.ranges[name])
        return [name]

    def expression_list(closing):
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ",":
                take(",")
                continue
            if peek() == closing:
                return bits
            fail(f"',' or '{closing}' expected, found '{peek()}'")

    def declaration(kind):
        width = None
        if peek() == "[":
            width = select_range()
        while True:
            name = identifier()
            if width:
                netlist.ranges[name] = width
            if kind in ("input", "output"):
                bits = bits_of(name, *width) if width else [name]
                (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    if peek() != "module":
        fail("no module")
    take("module")
    netlist.module = identifier()
    if peek() == "(":
        take("(")
        while peek() != ")":
            take()
        take(")")
    take(";")
    while True:
        word = peek()
        if word is None:
            fail("no endmodule")
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "wire", "inout"):
            if word == "inout":
                fail("inout ports are not handled")
            take()
            declaration(word)
            continue
        if word == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign with sides of different width")
            netlist.assigns.extend(zip(left, right))
            continue
        cell = identifier()
        if peek() == "#":
            fail(f"parameters on instance of {cell}")
        instance = Instance(identifier(), cell)
        take("(")
        while peek() != ")":
            take(".")
            pin = identifier()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            if pin in instance.pins:
                fail(f"pin {pin} of {instance.name} connected twice")
            instance.pins[pin] = bits
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fail(f"',' or ')' expected after pin {pin}, found '{peek()}'")
        take(")")
        take(";")
        netlist.instances.append(instance)
    if position != len(tokens):
        fail("text after endmodule")
    return netlist


# graph

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.instances = []
        self.driver = {}
        self.loads = {}
        self.constant = {}
        for name in netlist.inputs:
            self.driver[netlist.net(name)] = ("port", name)
        for instance in netlist.instances:
            model = models.get(instance.cell)
            if model is None:
                raise CheckError(f"cell {instance.cell} of {instance.name} is in no Liberty file given")
            instance.model = model
            connected = {}
            for pin, bits in instance.pins.items():
                pin_bits = [bit for bit in model.inputs + model.outputs if bit == pin or bit.startswith(pin + "[")]
                if not pin_bits:
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    raise CheckError(f"{instance.name}: pin {pin} takes {len(pin_bits)} bits, given {len(bits)}")
                for bit, net_name in zip(pin_bits, bits):
                    connected[bit] = self.net_for(net_name)
            instance.pins = connected
            self.instances.append(instance)
        for number, (left, right) in enumerate(netlist.assigns):
            alias = Instance(f"assign#{number}", "assign")
            alias.model = ASSIGN
            alias.pins = {"A": self.net_for(right), "Y": self.net_for(left)}
            self.instances.append(alias)
        for instance in self.instances:
            for bit, net in instance.pins.items():
                if bit in instance.model.outputs:
                    if net in self.driver:
                        raise CheckError(f"net {netlist.net_names[net]} has two drivers "
                                         f"({self.describe(self.driver[net])} and {instance.name})")
                    self.driver[net] = (instance, bit)
                else:
                    self.loads.setdefault(net, []).append((instance, bit))
        self.levelize()

    def net_for(self, name):
        net = self.netlist.net(name)
        if name.startswith("const:"):
            self.constant[net] = {"0": 0, "1": 1}.get(name[6:], X)
        return net

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] == "port" else driver[0].name

    def levelize(self):
        combinational = [instance for instance in self.instances if instance.model.kind == "comb"]
        waiting = {}
        for instance in combinational:
            count = 0
            for bit in instance.model.inputs:
                net = instance.pins.get(bit)
                driver = self.driver.get(net)
                if driver and driver[0] != "port" and driver[0].model.kind == "comb":
                    count += 1
            waiting[instance] = count
        ready = [instance for instance in combinational if waiting[instance] == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for bit in instance.model.outputs:
                net = instance.pins.get(bit)
                for load, pin in self.loads.get(net, []):
                    if load.model.kind == "comb":
                        load.level = max(load.level, instance.level + 1)
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(combinational):
            stuck = sorted(instance.name for instance in combinational if waiting[instance] > 0)
            raise CheckError(f"combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        self.order = sorted(order, key=lambda instance: instance.level)

    def evaluate(self, instance, values):
        model = instance.model
        inputs = {bit: values.get(instance.pins.get(bit), X) for bit in model.inputs}
        for bit, function in model.functions.items():
            net = instance.pins.get(bit)
            if net is not None:
                values[net] = function.evaluate_names(inputs)


def assign_model():
    model = CellModel("assign")
    model.kind = "comb"
    model.inputs = ["A"]
    model.outputs = ["Y"]
    model.functions = {"Y": Function(["A"], 0b10)}
    model.pin_roles = {"A": "input"}
    return model


ASSIGN = assign_model()


# reset sources

def register_name(instance):
    return instance.name.split("$", 1)[0]


def buffer_chain_port(design, net):
    """Port that drives net through buffers and inverters alone, with the chain's inversion."""
    inverted = 0
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None, 0
        if driver[0] == "port":
            return driver[1], inverted
        instance, pin = driver
        model = instance.model
        if model.kind != "comb" or len(model.inputs) != 1:
            return None, 0
        table = model.functions[pin].table
        if table == 0b10:
            pass
        elif table == 0b01:
            inverted ^= 1
        else:
            return None, 0
        net = instance.pins.get(model.inputs[0])
    return None, 0


def find_sources(design, base):
    sources = {}
    for instance in design.instances:
        model = instance.model
        if model.kind not in ("flop", "latch") or not (model.clear or model.preset):
            continue
        for bit, role in model.pin_roles.items():
            if role != "async":
                continue
            port, inverted = buffer_chain_port(design, instance.pins.get(bit))
            if port is None:
                continue
            state = asserted_state(instance, bit, port, inverted, base)
            if state is None:
                continue
            name = register_name(instance)
            source = name.rsplit(".", 1)[0] if "." in name else name
            entry = sources.setdefault(source, {"port": port, "flops": [], "forced": {}})
            if entry["port"] != port:
                raise CheckError(f"stage flops of {source} are cleared by both {entry['port']} and {port}")
            entry["flops"].append(instance)
            for output, value in state.items():
                entry["forced"][instance.pins[output]] = value
    return sources


def asserted_state(instance, pin, port, inverted, base):
    """Outputs of a flop while the port asserts its asynchronous pin, or None if no level asserts it."""
    # The state comes from the ff group, not from the pin name: the ASAP7 flop with set and reset keeps
    # its inverted value, so RESETN is its preset.
    model = instance.model
    for level in (0, 1):
        values = {bit: base.get(instance.pins.get(bit), X) for bit in model.inputs}
        values[pin] = level ^ inverted
        clear = model.clear.evaluate_names(values) if model.clear else 0
        preset = model.preset.evaluate_names(values) if model.preset else 0
        if clear == 1 and preset == 1:
            state = {"L": 0, "H": 1}.get(model.clear_preset, X)
        elif clear == 1 and preset == 0:
            state = 0
        elif preset == 1 and clear == 0:
            state = 1
        else:
            continue
        values[model.state[0]] = state
        if len(model.state) > 1:
            values[model.state[1]] = 1 - state if state != X else X
        return {bit: function.evaluate_names(values) for bit, function in model.functions.items()
                if bit in instance.pins}
    return None


# trace and next state

def clock_gates(design, net, memo):
    """Clock gates between a clock pin's net and its root, nearest first."""
    if net in memo:
        return memo[net]
    gates = ()
    driver = design.driver.get(net)
    if driver and driver[0] != "port":
        instance, pin = driver
        model = instance.model
        if model.kind == "icg" and pin == model.gated_pin:
            gates = (instance,) + clock_gates(design, instance.pins.get(model.clock_pin), memo)
        elif model.kind == "comb" and len(model.inputs) == 1:
            gates = clock_gates(design, instance.pins.get(model.inputs[0]), memo)
    memo[net] = gates
    return gates


def gate_enable(instance, values):
    model = instance.model
    return model.enable.evaluate_names({bit: values.get(instance.pins.get(bit), X) for bit in model.enable.inputs})


def trace_source(design, base, source, memo):
    values = dict(base)
    values.update(source["forced"])
    own = set(id(flop) for flop in source["flops"])
    sinks = {}
    scan_pins = {}
    cone = set()
    seen = set((net, None) for net in source["forced"])
    data_nets = list(source["forced"])
    clock_nets = []

    def reach(instance, kind):
        sinks.setdefault(instance, set()).add(kind)

    while data_nets or clock_nets:
        if data_nets:
            net = data_nets.pop()
            through_clock = None
        else:
            net, through_clock = clock_nets.pop()
        for instance, bit in design.loads.get(net, []):
            model = instance.model
            if id(instance) in own:
                continue
            role = model.pin_roles.get(bit)
            if role == "scan":
                scan_pins[bit] = scan_pins.get(bit, 0) + 1
                continue
            if model.kind == "comb":
                if through_clock is None:
                    cone.add(instance)
                for output in model.outputs:
                    out = instance.pins.get(output)
                    if out is None:
                        continue
                    key = (out, through_clock)
                    if key in seen:
                        continue
                    seen.add(key)
                    if through_clock is None:
                        data_nets.append(out)
                    else:
                        clock_nets.append((out, through_clock))
            elif model.kind == "icg":
                kind = "clock gate" if role == "enable" and through_clock is None else through_clock or "clock"
                out = instance.pins.get(model.gated_pin)
                if out is not None and (out, kind) not in seen:
                    seen.add((out, kind))
                    clock_nets.append((out, kind))
            elif model.kind == "macro":
                pin_name = bit.split("[", 1)[0]
                if role == "clock":
                    reach(instance, f"macro {pin_name} ({through_clock or 'clock'})")
                else:
                    reach(instance, f"macro {pin_name}")
            else:
                if role == "clock":
                    reach(instance, through_clock or "clock")
                elif role == "async":
                    reach(instance, "async")
                else:
                    reach(instance, "data")

    for instance in sorted(cone, key=lambda cell: cell.level):
        design.evaluate(instance, values)

    survivors = []
    cleared = 0
    for instance, kinds in sinks.items():
        if cleared_by(design, instance, kinds, values, memo):
            cleared += 1
        else:
            survivors.append((instance, kinds))
    return survivors, cleared, scan_pins


def cleared_by(design, instance, kinds, values, memo):
    # A macro keeps its contents through any reset, and a register behind a clock gate is cleared only
    # if every gate on its clock path stays open while the reset is asserted.
    model = instance.model
    if model.kind == "macro" or "clock" in kinds:
        return False
    inputs = {bit: values.get(instance.pins.get(bit), X) for bit in model.inputs}
    clear = model.clear.evaluate_names(inputs) if model.clear else 0
    preset = model.preset.evaluate_names(inputs) if model.preset else 0
    if clear == 1 or preset == 1:
        return True
    if "async" in kinds:
        return False
    clock_net = instance.pins.get(next(bit for bit, role in model.pin_roles.items() if role == "clock"))
    for gate in clock_gates(design, clock_net, memo):
        if gate_enable(gate, values) != 1:
            return False
    for state in model.state:
        inputs[state] = X
    return model.next_state.evaluate_names(inputs) != X


# class list

def glob_regex(pattern):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return re.compile("".join(parts) + r"\Z")


def read_classes(path):
    if not os.path.isfile(path):
        raise CheckError(f"class list {path} is missing")
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not all(field.strip() for field in fields):
                raise CheckError(f"{path}:{number}: a line needs four tab-separated fields, "
                                 "source, register, class and reason")
            source, register, cls, reason = (field.strip() for field in fields)
            if cls not in CLASSES:
                raise CheckError(f"{path}:{number}: unknown class '{cls}'")
            entries.append({"line": number, "source": source, "register": register, "class": cls,
                            "reason": reason, "source_regex": glob_regex(source),
                            "register_regex": glob_regex(register), "taken": 0})
    if not entries:
        raise CheckError(f"class list {path} has no entries")
    return entries


def classify(entries, source, register):
    for entry in entries:
        if entry["source_regex"].match(source) and entry["register_regex"].match(register):
            entry["taken"] += 1
            return entry
    return None


def group_name(register):
    return re.sub(r"\[\d+\]", "[*]", register)


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    try:
        entries = read_classes(arguments.classes)
        netlist = read_netlist(arguments.netlist)
        wanted = set(instance.cell for instance in netlist.instances)
        models = read_liberty(arguments.liberty, wanted)
        design = Design(netlist, models)
        for port in SCAN_PORTS:
            if port not in netlist.inputs:
                raise CheckError(f"the netlist has no input {port}")

        base = dict(design.constant)
        for port in SCAN_PORTS:
            base[netlist.net(port)] = 0
        for instance in design.order:
            design.evaluate(instance, base)

        sources = find_sources(design, base)
        if not sources:
            raise CheckError("no reset synchronizer found (no flop cleared through buffers from an input)")

        memo = {}
        rows = []
        scan_total = {}
        print(f"reset-crossings: {arguments.netlist}, {len(netlist.instances)} cells, "
              f"{len(sources)} reset sources")
        for name in sorted(sources):
            source = sources[name]
            survivors, cleared, scan_pins = trace_source(design, base, source, memo)
            for pin, count in scan_pins.items():
                scan_total[pin] = scan_total.get(pin, 0) + count
            print(f"  {name} ({source['port']}, {len(source['flops'])} stage flops): "
                  f"{cleared + len(survivors)} registers reached, {cleared} cleared, {len(survivors)} survive")
            for instance, kinds in sorted(survivors, key=lambda item: item[0].name):
                register = register_name(instance)
                entry = classify(entries, name, register)
                rows.append((name, register, ", ".join(sorted(kinds)), entry))

        unlisted = {}
        faults = {}
        for name, register, kinds, entry in rows:
            key = (name, group_name(register), kinds)
            if entry is None:
                unlisted[key] = unlisted.get(key, 0) + 1
            elif entry["class"] == "fault":
                faults[key] = (faults.get(key, (0, entry))[0] + 1, entry)
        for (name, group, kinds), count in sorted(unlisted.items()):
            failures.append(f"FAIL unlisted survivor: {name} {group} ({count} bits, {kinds})")
        for (name, group, kinds), (count, entry) in sorted(faults.items()):
            failures.append(f"FAIL fault: {name} {group} ({count} bits, {kinds}), line {entry['line']}: "
                            f"{entry['reason']}")
        for entry in entries:
            if entry["taken"] == 0:
                failures.append(f"FAIL line {entry['line']} of the class list matches no survivor: "
                                f"{entry['source']} {entry['register']}")

        os.makedirs(arguments.out, exist_ok=True)
        report = os.path.join(arguments.out, "reset_crossings.tsv")
        with open(report, "w") as handle:
            handle.write(f"# {arguments.netlist} against {arguments.classes}\n")
            handle.write("# Scan-only pins are not traced: SI of the flops and the test pin of the clock "
                         "gates, with scan_mode and scan_en at 0.\n")
            handle.write("source\tregister\tpin kind\tclass\treason\n")
            for name, register, kinds, entry in rows:
                cls = entry["class"] if entry else "unlisted"
                reason = entry["reason"] if entry else "-"
                handle.write(f"{name}\t{register}\t{kinds}\t{cls}\t{reason}\n")
        skipped = ", ".join(f"{pin} {count}" for pin, count in sorted(scan_total.items())) or "none reached"
        print(f"  scan-only pins not traced: {skipped}")
        print(f"  report: {report}")
    except CheckError as error:
        failures.append(f"FAIL {error}")
        rows = None

    elapsed = time.time() - started
    for line in failures:
        print(line)
    if failures:
        print(f"reset-crossings: FAIL {len(failures)} problems ({elapsed:.1f} s)")
        return 1
    counts = {}
    for _, _, _, entry in rows:
        counts[entry["class"]] = counts.get(entry["class"], 0) + 1
    detail = ", ".join(f"{cls} {counts[cls]}" for cls in CLASSES if cls in counts)
    print(f"reset-crossings: PASS {len(rows)} survivors in {len(counts)} classes ({detail}; {elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
