#!/usr/bin/env python3
# =============================================================================
#  eco_cones.py : netlist edits of a functional ECO
# =============================================================================
"""Copy the fan-in cones of changed registers from a new synthesis netlist into
a routed netlist, and list the gates that are left dead.

Register, port and macro names match between the two netlists, gate and net
names do not. Each net of a new cone is first matched by its function against
the nets of the routed netlist: both netlists are simulated from the same
random values on their registers, ports and macro outputs, and a net with the
same values (or their complement, through one inverter) is taken where an
exhaustive check over its inputs proves it equal, or, for more than 22
inputs, ABC's combinational equivalence check. Only the gates of nets that
have no such twin are added. The edits are written as a Tcl script of
database commands, with a summary in JSON.
"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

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
                sys.exit("eco_cones: unparsed assign: %s" % item)
            for left_bit, right_bit in zip(left_bits, right_bits):
                netlist.aliases[left_bit] = right_bit
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", item, re.S)
        if not match:
            sys.exit("eco_cones: unparsed statement: %s" % item[:200])
        master, name, connections = match.group(1), strip_name(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            connection = connection.strip()
            pin_match = re.match(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", connection, re.S)
            if not pin_match:
                sys.exit("eco_cones: unparsed connection of %s: %s" % (name, connection[:200]))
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


class Simulator:
    """Bit-parallel values of every net of a netlist, from given leaf values"""

    def __init__(self, netlist, view, functions, leaf_value, mask):
        self.values = {}
        self.netlist, self.view, self.functions, self.mask = netlist, view, functions, mask
        self.leaf_value = leaf_value
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            self.compiled[key] = compile_function(text) if text is not None else None
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.view.driver.get(current)
            master = self.netlist.instances[driver[0]][0] if driver else None
            compiled = self.function(master, driver[1]) if driver and not BOUNDARY.match(master) else None
            if compiled is None:
                self.values[current] = self.leaf_value(current, driver)
                stack.pop()
                continue
            inputs = self.view.inputs(driver[0])
            missing = [inputs[name] for name in compiled[1] if inputs[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = compiled[0]({name: self.values[inputs[name]] for name in compiled[1]},
                                                self.mask)
            stack.pop()
        return self.values[net]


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
                sys.exit("eco_cones: no LEF macro %s for %s" % (master, name))
            for pin, net in pins.items():
                direction = cell_directions.get(pin, cell_directions.get(bus_base(pin)))
                if direction is None:
                    sys.exit("eco_cones: no pin %s on %s" % (pin, master))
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


def family(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)
    return SIZE.sub("", base)


def pin_class(pin):
    return re.sub(r"\d+$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell library, for the functions")
    parser.add_argument("--register", action="append", required=True,
                        help="name pattern (regular expression) of changed registers")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves wide cones equal")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = parse_lef_directions(args.lef)
    new = parse_netlist(args.new)
    old = parse_netlist(args.old)
    new_view = View(new, directions)
    old_view = View(old, directions)

    # Changed registers, in both netlists
    patterns = [re.compile(pattern) for pattern in args.register]
    registers = sorted(name for name, (master, _) in new.instances.items()
                       if BOUNDARY.match(master) and any(p.fullmatch(name) for p in patterns))
    if not registers:
        sys.exit("eco_cones: no register matches %s" % args.register)
    for name in registers:
        if name not in old.instances:
            sys.exit("eco_cones: register %s is not in the start netlist" % name)

    # Cones of the new netlist, up to registers, macros, ties and ports
    cone, leaves = set(), set()
    stack = [new.instances[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        driver = new_view.driver.get(net)
        if driver is None or BOUNDARY.match(new.instances[driver[0]][0]):
            leaves.add(net)
            continue
        if driver[0] in cone:
            continue
        cone.add(driver[0])
        stack.extend(new_view.inputs(driver[0]).values())

    # Leaves in the start netlist: the same instance and pin, or the same port
    mapping = {}
    for net in sorted(leaves):
        driver = new_view.driver.get(net)
        if driver is None:
            if net in new.ports and new.ports[net] == "input":
                if net not in old.ports:
                    sys.exit("eco_cones: port %s is not in the start netlist" % net)
                mapping[net] = old.net(net)
                continue
            if net in ("1'b0", "1'b1"):
                sys.exit("eco_cones: constant %s in a cone; tie it with a cell" % net)
            sys.exit("eco_cones: leaf net %s has no driver" % net)
        instance, pin = driver
        if instance not in old.instances:
            sys.exit("eco_cones: leaf %s/%s is not in the start netlist" % (instance, pin))
        old_net = old.instances[instance][1].get(pin)
        if old_net is None:
            sys.exit("eco_cones: %s/%s is not connected in the start netlist" % (instance, pin))
        mapping[net] = old_net

    # Gates of the start netlist by function and canonical inputs
    def canonical(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = old_view.driver.get(net)
            if driver is None:
                return net
            master = old.instances[driver[0]][0]
            if not BUFFER.match(family(master)):
                return net
            inputs = list(old_view.inputs(driver[0]).values())
            if len(inputs) != 1:
                return net
            net = inputs[0]
        return net

    def signature(master, inputs):
        classes = defaultdict(list)
        for pin, net in inputs.items():
            classes[pin_class(pin)].append(net)
        return (family(master),) + tuple((key, tuple(sorted(nets))) for key, nets in sorted(classes.items()))

    index = {}
    for name, (master, pins) in old.instances.items():
        if BOUNDARY.match(master) or BUFFER.match(family(master)):
            continue
        outputs = old_view.outputs(name)
        if len(outputs) != 1:
            continue
        inputs = {pin: canonical(net) for pin, net in old_view.inputs(name).items()}
        index.setdefault(signature(master, inputs), (name, next(iter(outputs.values()))))

    # Both netlists simulated from the same random leaf values
    functions = parse_liberty_functions(args.liberty)
    width = 4096
    mask = (1 << width) - 1

    def leaf_key(net, driver, netlist):
        if driver is None:
            return ("port", net) if net in netlist.ports else ("open", id(netlist), net)
        master = netlist.instances[driver[0]][0]
        if master.startswith("TIEHI"):
            return ("one",)
        if master.startswith("TIELO"):
            return ("zero",)
        return ("pin", driver[0], driver[1])

    def random_leaf(seed, bits, netlist):
        def value(net, driver):
            key = leaf_key(net, driver, netlist)
            if key == ("one",):
                return (1 << bits) - 1
            if key == ("zero",):
                return 0
            return random.Random(repr((seed, key))).getrandbits(bits)
        return value

    old_sim = Simulator(old, old_view, functions, random_leaf(1, width, old), mask)
    new_sim = Simulator(new, new_view, functions, random_leaf(1, width, new), mask)
    by_value = {}
    for name, (master, pins) in sorted(old.instances.items()):
        if BOUNDARY.match(master) or master not in functions:
            continue
        for net in old_view.outputs(name).values():
            root = canonical(net)
            by_value.setdefault(old_sim.value(net), root)

    def support(netlist, view, net):
        leaves_found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = view.driver.get(current)
            if driver is None or BOUNDARY.match(netlist.instances[driver[0]][0]):
                leaves_found.add(leaf_key(current, driver, netlist))
                continue
            if netlist.instances[driver[0]][0] not in functions:
                return None
            stack.extend(view.inputs(driver[0]).values())
        return leaves_found

    def variable(index, bits):
        """Truth-table column of input index over bits rows"""
        if index == 0:
            unit = b"\xaa"
        elif index == 1:
            unit = b"\xcc"
        elif index == 2:
            unit = b"\xf0"
        else:
            size = 1 << (index - 3)
            unit = b"\x00" * size + b"\xff" * size
        rows = max(bits // 8, 1)
        word = int.from_bytes(unit * (rows // len(unit) or 1), "little")
        return word & ((1 << bits) - 1)

    def cone_module(netlist, view, net, names, inverted):
        """The cone of a net as a Verilog module of assignments, inputs named by leaf"""
        lines, seen, stack, wires = [], set(), [net], {}

        def wire(current):
            if current not in wires:
                driver = view.driver.get(current)
                if driver is None or BOUNDARY.match(netlist.instances[driver[0]][0]):
                    key = leaf_key(current, driver, netlist)
                    wires[current] = {("one",): "1'b1", ("zero",): "1'b0"}.get(key) or names[key]
                else:
                    wires[current] = "n%d" % len(wires)
            return wires[current]

        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = view.driver.get(current)
            if driver is None or BOUNDARY.match(netlist.instances[driver[0]][0]):
                wire(current)
                continue
            master = netlist.instances[driver[0]][0]
            text = functions[master][driver[1]]
            inputs = view.inputs(driver[0])
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: wire(inputs[match.group()]), text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append("assign %s = %s;" % (wire(current), expression))
            stack.extend(inputs.values())
        inner = sorted(name for name in wires.values() if name.startswith("n"))
        ports = sorted(names.values())
        body = ["module cone(%s, y);" % ", ".join(ports),
                "input %s;" % ", ".join(ports), "output y;"]
        body += ["wire %s;" % name for name in inner]
        body += lines
        body.append("assign y = %s%s;" % ("~" if inverted else "", wire(net)))
        body.append("endmodule")
        return "\n".join(body) + "\n"

    def abc_equal(new_net, old_net, inverted, keys):
        """Combinational equivalence of two cones by ABC's cec"""
        names = {key: "l%d" % index for index, key in enumerate(sorted(keys, key=repr))}
        with tempfile.TemporaryDirectory(dir=os.environ.get("ECO_CONES_KEEP")) as folder:
            new_file = os.path.join(folder, "new.v")
            old_file = os.path.join(folder, "old.v")
            with open(new_file, "w") as handle:
                handle.write(cone_module(new, new_view, new_net, names, False))
            with open(old_file, "w") as handle:
                handle.write(cone_module(old, old_view, old_net, names, inverted))
            try:
                result = subprocess.run([args.abc, "-c", "cec %s %s" % (new_file, old_file)],
                                        capture_output=True, text=True, timeout=120)
            except subprocess.TimeoutExpired:
                return False
        return result.returncode == 0 and "Networks are equivalent" in result.stdout

    def proved_equal(new_net, old_net, inverted):
        """Exhaustive over the union of both supports, of at most 22 inputs"""
        keys = support(new, new_view, new_net)
        old_keys = support(old, old_view, old_net)
        if keys is None or old_keys is None:
            return False
        keys |= old_keys
        keys -= {("one",), ("zero",)}
        if len(keys) > 22:
            proofs["proved by ABC"] += 1
            return abc_equal(new_net, old_net, inverted, keys)
        bits = 1 << len(keys)
        order = {key: index for index, key in enumerate(sorted(keys, key=repr))}
        columns = {key: variable(index, bits) for key, index in order.items()}

        def pattern(netlist):
            def value(net, driver):
                key = leaf_key(net, driver, netlist)
                if key == ("one",):
                    return (1 << bits) - 1
                if key == ("zero",):
                    return 0
                return columns[key]
            return value

        sub_mask = (1 << bits) - 1
        new_value = Simulator(new, new_view, functions, pattern(new), sub_mask).value(new_net)
        old_value = Simulator(old, old_view, functions, pattern(old), sub_mask).value(old_net)
        if inverted:
            old_value ^= sub_mask
        proofs["proved"] += 1
        return new_value == old_value

    proofs = Counter()
    added, reused, new_nets, matched = [], [], [], []
    resolved = {}
    inverters = {}

    def add_gate(master, gate, inputs, out_pin):
        instance = "%s%d" % (args.prefix, len(added))
        net = "%snet%d" % (args.prefix, len(new_nets))
        new_nets.append(net)
        added.append({"instance": instance, "master": master, "gate": gate,
                      "inputs": inputs, "output": [out_pin, net]})
        return instance, net

    def need(net):
        """Net of the edited netlist that carries the new netlist's net"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            if current in leaves:
                resolved[current] = mapping[current]
                stack.pop()
                continue
            value = new_sim.value(current)
            twin = by_value.get(value)
            if twin is not None and proved_equal(current, twin, False):
                resolved[current] = twin
                matched.append({"net": current, "twin": twin, "inverted": False})
                stack.pop()
                continue
            twin = by_value.get(value ^ mask)
            if twin is not None and proved_equal(current, twin, True):
                if twin not in inverters:
                    inverters[twin] = add_gate("INVx1_ASAP7_75t_L", "inverter of " + twin, {"A": twin}, "Y")[1]
                resolved[current] = inverters[twin]
                matched.append({"net": current, "twin": twin, "inverted": True})
                stack.pop()
                continue
            name = new_view.driver[current][0]
            inputs = new_view.inputs(name)
            missing = [input_net for input_net in inputs.values() if input_net not in resolved]
            if missing:
                stack.extend(missing)
                continue
            master = new.instances[name][0]
            outputs = new_view.outputs(name)
            if len(outputs) != 1:
                sys.exit("eco_cones: gate %s has %d outputs" % (name, len(outputs)))
            (out_pin, out_net), = outputs.items()
            connected = {pin: resolved[input_net] for pin, input_net in inputs.items()}
            key = signature(master, {pin: canonical(input_net) for pin, input_net in connected.items()})
            if key in index:
                twin_gate, twin_net = index[key]
                resolved[current] = twin_net
                reused.append({"gate": name, "twin": twin_gate})
            else:
                instance, new_net = add_gate(master, name, connected, out_pin)
                index[key] = (instance, new_net)
                resolved[current] = new_net
            stack.pop()
        return resolved[net]

    for name in registers:
        mapping[new.instances[name][1]["D"]] = need(new.instances[name][1]["D"])

    # The registers' D pins move to the new cones
    loads = {net: list(items) for net, items in old_view.loads.items()}
    for item in added:
        for pin, net in item["inputs"].items():
            loads.setdefault(net, []).append((item["instance"], pin))
    moved = []
    for name in registers:
        old_net = old.instances[name][1]["D"]
        new_net = mapping[new.instances[name][1]["D"]]
        if old_net == new_net:
            continue
        moved.append({"register": name, "from": old_net, "to": new_net})
        loads[old_net].remove((name, "D"))
        loads.setdefault(new_net, []).append((name, "D"))

    # Gates of the start netlist that nothing reads any more
    removed, check = [], [item["from"] for item in moved]
    output_ports = {old.net(port) for port, kind in old.ports.items() if kind == "output"}
    while check:
        net = check.pop()
        if loads.get(net) or net in output_ports:
            continue
        driver = old_view.driver.get(net)
        if driver is None or BOUNDARY.match(old.instances[driver[0]][0]):
            continue
        name = driver[0]
        if name in removed or any(loads.get(other) for other in old_view.outputs(name).values()):
            continue
        removed.append(name)
        for pin, input_net in old_view.inputs(name).items():
            loads[input_net].remove((name, pin))
            check.append(input_net)

    # Tcl edits for the router's database
    def brace(text):
        if any(char in text for char in "{}\\"):
            sys.exit("eco_cones: name %s cannot be braced" % text)
        return "{%s}" % text

    lines = ["# Written by scripts/eco_cones.py: netlist edits of the ECO", "",
             "set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_added {}", ""]
    lines.append("# new nets")
    for net in new_nets:
        lines.append("odb::dbNet_create $eco_block %s" % brace(net))
    lines.append("")
    lines.append("# new gates")
    for item in added:
        lines.append("set instance [odb::dbInst_create $eco_block [$eco_db findMaster %s] %s]"
                     % (brace(item["master"]), brace(item["instance"])))
        lines.append("lappend eco_added $instance")
        for pin, net in sorted(item["inputs"].items()) + [tuple(item["output"])]:
            lines.append("[$instance findITerm %s] connect [$eco_block findNet %s]" % (brace(pin), brace(net)))
    lines.append("")
    lines.append("# registers onto the new cones")
    for item in moved:
        lines.append("set iterm [[$eco_block findInst %s] findITerm D]" % brace(item["register"]))
        lines.append("$iterm disconnect")
        lines.append("$iterm connect [$eco_block findNet %s]" % brace(item["to"]))
    lines.append("")
    lines.append("# dead gates")
    lines.append("set eco_removed_nets {}")
    for name in removed:
        for net in old_view.outputs(name).values():
            lines.append("lappend eco_removed_nets %s" % brace(net))
        lines.append("odb::dbInst_destroy [$eco_block findInst %s]" % brace(name))
    lines.append("foreach name $eco_removed_nets {")
    lines.append("  set net [$eco_block findNet $name]")
    lines.append("  if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {")
    lines.append("    odb::dbNet_destroy $net")
    lines.append("  }")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    touched = sorted({item["from"] for item in moved} | {item["to"] for item in moved}
                     | {net for item in added for net in item["inputs"].values()}
                     | {item["output"][1] for item in added}
                     | {net for name in removed for net in old_view.inputs(name).values()})
    summary = {
        "registers": registers,
        "cone_gates": len(cone),
        "leaves": len(leaves),
        "reused": reused,
        "matched": matched,
        "proofs": dict(proofs),
        "added": added,
        "moved": moved,
        "removed": [{"instance": name, "master": old.instances[name][0]} for name in removed],
        "touched_nets": touched,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("eco_cones: %d registers, cone of %d gates from %d leaves: %d nets matched by function "
          "(%d through an inverter; %d candidates given to ABC), %d gates reused, %d added, "
          "%d removed, %d registers moved, %d nets touched"
          % (len(registers), len(cone), len(leaves), len(matched),
             sum(item["inverted"] for item in matched), proofs["proved by ABC"], len(reused), len(added),
             len(removed), len(moved), len(touched)))


if __name__ == "__main__":
    main()
