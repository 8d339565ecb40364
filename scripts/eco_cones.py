#!/usr/bin/env python3
# =============================================================================
#  eco_cones.py : netlist edits of a functional ECO
# =============================================================================
"""Copy the fan-in cones of changed registers from a new synthesis netlist into
a routed netlist, and list the gates that are left dead.

Register, port and macro names match between the two netlists, gate and net
names do not. Each gate of a new cone is matched against a gate of the routed
netlist of the same function with the same inputs (buffers passed through), so
only gates that have no such twin are added. The edits are written as a Tcl
script of database commands, with a summary in JSON.
"""

import argparse
import gzip
import json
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
    parser.add_argument("--register", action="append", required=True,
                        help="name pattern (regular expression) of changed registers")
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

    # New gates in order from the leaves, each reused where a twin exists
    order, placed = [], set()
    pending = sorted(cone)
    while pending:
        remaining = []
        for name in pending:
            inputs = new_view.inputs(name).values()
            if all(net in leaves or new_view.driver[net][0] in placed for net in inputs):
                order.append(name)
                placed.add(name)
            else:
                remaining.append(name)
        if len(remaining) == len(pending):
            sys.exit("eco_cones: loop in the cone at %s" % remaining[0])
        pending = remaining

    added, reused, new_nets = [], [], []
    for name in order:
        master, _ = new.instances[name]
        inputs = {pin: mapping[net] for pin, net in new_view.inputs(name).items()}
        outputs = new_view.outputs(name)
        if len(outputs) != 1:
            sys.exit("eco_cones: gate %s has %d outputs" % (name, len(outputs)))
        (out_pin, out_net), = outputs.items()
        key = signature(master, {pin: canonical(net) for pin, net in inputs.items()})
        if key in index:
            twin, twin_net = index[key]
            mapping[out_net] = twin_net
            reused.append({"gate": name, "twin": twin})
            continue
        instance = "%s%d" % (args.prefix, len(added))
        net = "%snet%d" % (args.prefix, len(new_nets))
        new_nets.append(net)
        mapping[out_net] = net
        added.append({"instance": instance, "master": master, "gate": name,
                      "inputs": inputs, "output": [out_pin, net]})
        index[key] = (instance, net)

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
        "added": added,
        "moved": moved,
        "removed": [{"instance": name, "master": old.instances[name][0]} for name in removed],
        "touched_nets": touched,
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print("eco_cones: %d registers, cone of %d gates from %d leaves: %d reused, %d added, "
          "%d removed, %d registers moved, %d nets touched"
          % (len(registers), len(cone), len(leaves), len(reused), len(added), len(removed),
             len(moved), len(touched)))


if __name__ == "__main__":
    main()
