#!/usr/bin/env python3
# =============================================================================
#  netlist_tools.py : flat netlist, LEF pin and Liberty function readers
# =============================================================================

import gzip
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|ribble_pod|TIE)")
BUFFER = re.compile(r"^(BUF|HB)\d*")
SIZE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expression_bits(part))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", expression):
        width, value = expression.split("'")
        base = 2 if value[0] in "bB" else 16
        number = int(value[1:], base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
    return [strip_name(expression)]


def parse_netlist(path):
    netlist = Netlist()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statement, statements = [], []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(statement).strip())
            statement = []
        else:
            statement.append(char)
        index += 1
    for item in statements:
        if not item:
            continue
        words = item.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = [strip_name(name) for name in split_top(match.group(3) if match else rest)]
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        netlist.ports["%s[%d]" % (name, bit)] = keyword
                else:
                    netlist.ports[name] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            left_bits, right_bits = expression_bits(left), expression_bits(right)
            if len(left_bits) != len(right_bits):
                sys.exit("netlist_tools: unparsed assign: %s" % item)
            for left_bit, right_bit in zip(left_bits, right_bits):
                netlist.aliases[left_bit] = right_bit
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", item, re.S)
        if not match:
            sys.exit("netlist_tools: unparsed statement: %s" % item[:200])
        master, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            connection = connection.strip()
            pin_match = re.match(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                sys.exit("netlist_tools: unparsed connection of %s: %s" % (name, connection[:200]))
            pin, expression = strip_name(pin_match.group(1)), pin_match.group(2).strip()
            if not expression:
                continue
            bits = expression_bits(expression)
            if len(bits) == 1 and not expression.startswith("{"):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        netlist.instances[name] = (master, pins)
    for name, (master, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = netlist.net(pins[pin])
    return netlist


def parse_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def parse_liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\sA-Za-z0-9_()&|^~]*", expression):
        raise ValueError("function %r does not read" % text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression.strip(), "<liberty>", "eval")

    def evaluate(values, mask):
        scope = {name: values[name] for name in names}
        return eval(code, {"__builtins__": {}}, scope) & mask

    return evaluate, names


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class View:
    """Drivers and loads of one netlist"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell_directions = directions.get(master)
            if cell_directions is None:
                sys.exit("netlist_tools: no LEF macro %s for %s" % (master, name))
            for pin, net in pins.items():
                direction = cell_directions.get(pin, cell_directions.get(bus_base(pin)))
                if direction is None:
                    sys.exit("netlist_tools: no pin %s on %s" % (pin, master))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT"}

    def outputs(self, name):
        master, pins = self.netlist.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"}
