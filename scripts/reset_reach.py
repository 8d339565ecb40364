#!/usr/bin/env python3
# =============================================================================
#  reset_reach.py : asynchronous resets reaching registers they do not clear
# =============================================================================

import argparse
import json
import sys
import time
from collections import defaultdict, deque

# the unknown value, beside 0 and 1
X = 2
CONSTANT_BITS = {"0": 0, "1": 1}


class Unclassified(Exception):
    pass


# -----------------------------------------------------------------------------
#  Three-valued gates
# -----------------------------------------------------------------------------

def value_not(a):
    return X if a == X else 1 - a


def value_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def value_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def value_xor(a, b):
    return X if X in (a, b) else a ^ b


def value_mux(a, b, select):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a == b else X


GATES = {
    "$_BUF_":    (("A",), lambda a: a),
    "$_NOT_":    (("A",), value_not),
    "$_AND_":    (("A", "B"), value_and),
    "$_NAND_":   (("A", "B"), lambda a, b: value_not(value_and(a, b))),
    "$_OR_":     (("A", "B"), value_or),
    "$_NOR_":    (("A", "B"), lambda a, b: value_not(value_or(a, b))),
    "$_XOR_":    (("A", "B"), value_xor),
    "$_XNOR_":   (("A", "B"), lambda a, b: value_not(value_xor(a, b))),
    "$_ANDNOT_": (("A", "B"), lambda a, b: value_and(a, value_not(b))),
    "$_ORNOT_":  (("A", "B"), lambda a, b: value_or(a, value_not(b))),
    "$_MUX_":    (("A", "B", "S"), value_mux),
    "$_NMUX_":   (("A", "B", "S"), lambda a, b, s: value_not(value_mux(a, b, s))),
    "$_AOI3_":   (("A", "B", "C"), lambda a, b, c: value_not(value_or(value_and(a, b), c))),
    "$_OAI3_":   (("A", "B", "C"), lambda a, b, c: value_not(value_and(value_or(a, b), c))),
    "$_AOI4_":   (("A", "B", "C", "D"),
                  lambda a, b, c, d: value_not(value_or(value_and(a, b), value_and(c, d)))),
    "$_OAI4_":   (("A", "B", "C", "D"),
                  lambda a, b, c, d: value_not(value_and(value_or(a, b), value_or(c, d)))),
}

# Word-level flops and the pins that clock them or load them asynchronously
FLOPS = {
    "$dff":   {"CLK", "D", "Q"},
    "$adff":  {"CLK", "ARST", "D", "Q"},
    "$aldff": {"CLK", "ALOAD", "AD", "D", "Q"},
}
ASYNC_PINS = {"ARST", "ALOAD", "AD"}

# Kit cells read as black boxes
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SRAM = "fakeram_256x64"
BLACK_BOXES = {
    CLOCK_GATE: {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"},
    SRAM: {"clk": "input", "ce_in": "input", "we_in": "input", "addr_in": "input",
           "wd_in": "input", "rd_out": "output"},
}
CLOCK_PINS = {"CLK", "clk"}
IGNORED = {"$scopeinfo"}


def parameter(cell, name, default=None):
    text = cell.get("parameters", {}).get(name, default)
    if text is None:
        raise Unclassified(f"cell {cell['name']} has no parameter {name}")
    if isinstance(text, int):
        return text
    try:
        return int(text, 2)
    except ValueError:
        raise Unclassified(f"cell {cell['name']}: parameter {name} = {text!r}")


def parameter_bits(cell, name, width):
    text = cell.get("parameters", {}).get(name)
    if not isinstance(text, str) or len(text) < width:
        raise Unclassified(f"cell {cell['name']}: parameter {name} = {text!r}")
    return [CONSTANT_BITS.get(text[-1 - index], X) for index in range(width)]


# -----------------------------------------------------------------------------
#  Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise Unclassified(f"{path}: {error}")
        module = design.get("modules", {}).get(top)
        if module is None:
            raise Unclassified(f"{path}: no module {top}")

        self.top = top
        self.cells = []
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = {}
        self.names = defaultdict(list)
        self.wires = {}

        # bit ids 0 and 1 are the constants, as in the netlist's own numbering
        highest = 1
        for net in module.get("netnames", {}).values():
            highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
        for cell in module.get("cells", {}).values():
            for bits in cell.get("connections", {}).values():
                highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
        self.unknown_bit = highest + 1
        self.size = highest + 2

        # ports
        for name, port in module.get("ports", {}).items():
            direction = port.get("direction")
            if direction == "inout":
                raise Unclassified(f"port {name} is inout")
            if direction == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = self.bit_label(name, index, len(port["bits"]))
                        self.claim(bit, ("port", name))

        # names
        for name, net in module.get("netnames", {}).items():
            bits = net["bits"]
            self.wires[name] = (len(bits), net.get("offset", 0), bool(net.get("upto", 0)))
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(bits)))

        # cells
        for name, body in module.get("cells", {}).items():
            kind = body.get("type")
            if kind in IGNORED:
                continue
            cell = {"name": name, "type": kind, "parameters": body.get("parameters", {}),
                    "pins": {}, "src": body.get("attributes", {}).get("src", "")}
            connections = body.get("connections", {})
            directions = body.get("port_directions", {})
            if kind in GATES:
                expected = set(GATES[kind][0]) | {"Y"}
                outputs = {"Y"}
            elif kind in FLOPS:
                expected = FLOPS[kind]
                outputs = {"Q"}
            elif kind in BLACK_BOXES:
                expected = set(BLACK_BOXES[kind])
                outputs = {pin for pin, way in BLACK_BOXES[kind].items() if way == "output"}
                for pin, way in BLACK_BOXES[kind].items():
                    if directions.get(pin) != way:
                        raise Unclassified(f"cell {name} ({kind}): pin {pin} is "
                                           f"{directions.get(pin)}, not {way}")
            else:
                raise Unclassified(f"cell {name} has the unknown type {kind}")
            if set(connections) != expected:
                raise Unclassified(f"cell {name} ({kind}) has pins {sorted(connections)}")

            number = len(self.cells)
            for pin, bits in connections.items():
                mapped = [self.bit_id(bit, name) for bit in bits]
                cell["pins"][pin] = mapped
                for index, bit in enumerate(mapped):
                    if pin in outputs:
                        if bit < 2 or bit == self.unknown_bit:
                            raise Unclassified(f"cell {name} drives a constant from {pin}")
                        self.claim(bit, (number, pin, index))
                    else:
                        self.sinks[bit].append((number, pin, index))
            self.cells.append(cell)

        self.order = self.sort_gates()
        self.rank = {number: position for position, number in enumerate(self.order)}

        # Register inputs behind each clock gate, nested gates included
        self.gates_of = {}
        self.behind = defaultdict(list)
        for number, cell in enumerate(self.cells):
            if cell["type"] not in FLOPS and cell["type"] != SRAM:
                continue
            self.gates_of[number] = clock_gates(self, cell)
            pins = ["D"] if cell["type"] in FLOPS else [pin for pin in cell["pins"] if pin != "clk"
                                                          and BLACK_BOXES[SRAM][pin] == "input"]
            for gate in self.gates_of[number]:
                for pin in pins:
                    for index in range(len(cell["pins"][pin])):
                        self.behind[gate].append((number, pin, index))

    def bit_id(self, bit, cell):
        if isinstance(bit, int):
            return bit
        if bit in CONSTANT_BITS:
            return CONSTANT_BITS[bit]
        if bit in ("x", "z"):
            return self.unknown_bit
        raise Unclassified(f"cell {cell}: bit {bit!r}")

    def claim(self, bit, source):
        if bit in self.driver:
            raise Unclassified(f"net {self.name(bit)} has more than one driver")
        self.driver[bit] = source

    @staticmethod
    def bit_label(name, index, width):
        return name if width == 1 else f"{name}[{index}]"

    def wire_label(self, name, index, width):
        if width == 1:
            return name
        _, offset, upto = self.wires.get(name, (width, 0, False))
        return f"{name}[{offset + (width - 1 - index if upto else index)}]"

    def name(self, bit):
        """The shortest public name of a bit, the top's own alias if there is one."""
        if bit < 2:
            return f"1'b{bit}"
        if bit == self.unknown_bit:
            return "1'bx"
        aliases = self.names.get(bit)
        if not aliases:
            return f"${bit}"
        name, index, width = min(aliases, key=lambda alias: (alias[0].count("."), len(alias[0])))
        return self.wire_label(name, index, width)

    def register_name(self, cell, index):
        """A flop bit by the variable it holds, as the elaboration named the flop."""
        name = cell["name"]
        width = len(cell["pins"]["Q"])
        if name.startswith("$driver$"):
            variable = name[len("$driver$"):]
            if self.wires.get(variable, (0,))[0] == width:
                return self.wire_label(variable, index, width)
            return self.bit_label(variable, index, width)
        return self.name(cell["pins"]["Q"][index])

    def sort_gates(self):
        """Gate cells in an order where every gate follows those that drive it."""
        gates = [number for number, cell in enumerate(self.cells) if cell["type"] in GATES]
        waiting = {}
        readers = defaultdict(list)
        for number in gates:
            count = 0
            for pin in GATES[self.cells[number]["type"]][0]:
                bit = self.cells[number]["pins"][pin][0]
                source = self.driver.get(bit)
                if source and source[0] != "port" and self.cells[source[0]]["type"] in GATES:
                    count += 1
                    readers[source[0]].append(number)
            waiting[number] = count
        ready = deque(number for number in gates if waiting[number] == 0)
        order = []
        while ready:
            number = ready.popleft()
            order.append(number)
            for reader in readers[number]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(gates):
            stuck = [self.cells[number]["name"] for number in gates if waiting[number]]
            raise Unclassified(f"combinational loop through {len(stuck)} gates, "
                               f"for example {stuck[0]}")
        return order

    def evaluate(self, values, gates):
        """Gate outputs in place, each from its inputs, in the given order."""
        for number in gates:
            cell = self.cells[number]
            inputs, function = GATES[cell["type"]]
            pins = cell["pins"]
            values[pins["Y"][0]] = function(*(values[pins[pin][0]] for pin in inputs))

    def comb_driver(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == "port":
            return None
        return source[0] if self.cells[source[0]]["type"] in GATES else None

    def fan_in(self, bit):
        """Input ports and gates in the combinational fan-in of a bit."""
        seen = {bit}
        queue = deque([bit])
        ports = set()
        gates = []
        while queue:
            current = queue.popleft()
            if current in self.inputs:
                ports.add(current)
            number = self.comb_driver(current)
            if number is None:
                continue
            gates.append(number)
            cell = self.cells[number]
            for pin in GATES[cell["type"]][0]:
                source = cell["pins"][pin][0]
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return ports, sorted(gates, key=self.rank.__getitem__)


# -----------------------------------------------------------------------------
#  Reset signals
# -----------------------------------------------------------------------------

def async_control(netlist, cell):
    """The pin and active level that load a flop asynchronously, and the value it loads."""
    if cell["type"] not in FLOPS:
        return None
    width = len(cell["pins"]["Q"])
    if cell["type"] == "$adff":
        return "ARST", parameter(cell, "ARST_POLARITY"), parameter_bits(cell, "ARST_VALUE", width)
    if cell["type"] == "$aldff":
        loaded = [bit if bit < 2 else X for bit in cell["pins"]["AD"]]
        return "ALOAD", parameter(cell, "ALOAD_POLARITY"), loaded
    return None


def find_resets(netlist, base, declared):
    """Every asynchronously asserted reset bit with its asserted value."""
    resets = {}
    control_bits = []
    for cell in netlist.cells:
        control = async_control(netlist, cell)
        if control is None:
            continue
        pin, active, loaded = control
        control_bits.append((cell, pin, active))
        for index, bit in enumerate(cell["pins"]["Q"]):
            if loaded[index] == X:
                raise Unclassified(f"flop {netlist.register_name(cell, index)} loads a "
                                   f"value that is not constant")
            resets[bit] = (loaded[index], netlist.name(bit), netlist.register_name(cell, index))

    # Input ports that reach an asynchronous pin, at the value that asserts it
    port_values = defaultdict(set)
    for cell, pin, active in control_bits:
        control_bit = cell["pins"][pin][0]
        ports, gates = netlist.fan_in(control_bit)
        for port in ports:
            asserting = set()
            for trial in (0, 1):
                values = list(base)
                values[port] = trial
                netlist.evaluate(values, gates)
                if values[control_bit] == active:
                    asserting.add(trial)
            if len(asserting) != 1:
                raise Unclassified(f"port {netlist.inputs[port]} reaches the asynchronous pin of "
                                   f"{netlist.register_name(cell, 0)} at no single level")
            port_values[port] |= asserting
    for port, levels in port_values.items():
        if len(levels) != 1:
            raise Unclassified(f"port {netlist.inputs[port]} asserts resets at both levels")
        resets[port] = (levels.pop(), netlist.inputs[port], "input port")

    # Ports named in the design description must be among them, at the same level
    found = {netlist.inputs[port]: resets[port][0] for port in port_values}
    for name, level in declared.items():
        if name not in found:
            raise Unclassified(f"reset port {name} reaches no asynchronous set or reset")
        if found[name] != level:
            raise Unclassified(f"reset port {name} is asserted at {found[name]}, "
                               f"described as {level}")
    return resets


def declared_resets(path):
    if not path:
        return {}
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unclassified(f"{path}: {error}")
    entries = [design.get("reset")] + list(design.get("more_resets", []))
    declared = {}
    for entry in entries:
        if not entry:
            continue
        if entry.get("active") not in ("low", "high"):
            raise Unclassified(f"{path}: reset {entry.get('port')} is active {entry.get('active')}")
        declared[entry["port"]] = 0 if entry["active"] == "low" else 1
    return declared


# -----------------------------------------------------------------------------
#  Reach and judgement
# -----------------------------------------------------------------------------

def clock_gates(netlist, cell):
    """Clock gates between a register's clock pin and its root, nearest first."""
    pin = "CLK" if "CLK" in cell["pins"] else "clk"
    bit = cell["pins"][pin][0]
    gates = []
    for _ in range(64):
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port":
            return gates
        driving = netlist.cells[source[0]]
        if driving["type"] == CLOCK_GATE:
            gates.append(source[0])
            bit = driving["pins"]["CLK"][0]
        elif driving["type"] in ("$_BUF_", "$_NOT_"):
            bit = driving["pins"]["A"][0]
        elif driving["type"] == "$_MUX_":
            # A clock mux at a root is fine, but not one that picks a gated clock.
            for select in ("A", "B"):
                feeding = netlist.driver.get(driving["pins"][select][0])
                if feeding and feeding[0] != "port" and netlist.cells[feeding[0]]["type"] == CLOCK_GATE:
                    raise Unclassified(f"clock of {cell['name']} passes a mux behind a clock gate")
            return gates
        elif driving["type"] in GATES:
            raise Unclassified(f"clock of {cell['name']} comes from a {driving['type']} gate")
        else:
            return gates
    raise Unclassified(f"clock of {cell['name']} passes more than 64 cells")


def register_input(netlist, number, pin, index):
    """Kind and name of a register input, or None for clock and asynchronous pins."""
    cell = netlist.cells[number]
    kind = cell["type"]
    if kind in FLOPS:
        if pin == "CLK" or pin in ASYNC_PINS:
            return None
        return "flop", netlist.register_name(cell, index)
    if kind == CLOCK_GATE:
        if pin == "CLK":
            return None
        return "gate", f"{cell['name']}.{pin}"
    if kind == SRAM:
        if pin == "clk":
            return None
        width = len(cell["pins"][pin])
        return "sram", f"{cell['name']}.{Netlist.bit_label(pin, index, width)}"
    raise Unclassified(f"cell {cell['name']} of type {kind} read as a register")


def judge(netlist, values, number, pin, index):
    """Next state of a reached register input, with the reason when it is not constant."""
    cell = netlist.cells[number]
    data = values[cell["pins"][pin][index]]
    if cell["type"] == CLOCK_GATE:
        return data, f"{pin} {show(data)}"

    control = async_control(netlist, cell)
    if control is not None:
        control_pin, active, loaded = control
        if values[cell["pins"][control_pin][0]] == active:
            return loaded[index], "loaded asynchronously"

    gates = netlist.gates_of[number]
    enable = 1
    for gate in gates:
        enable = value_and(enable, values[netlist.cells[gate]["pins"]["ENA"][0]])
    label = "D" if cell["type"] in FLOPS else pin
    if not gates:
        return data, f"{label} {show(data)}"
    nearest = netlist.cells[gates[0]]["name"]
    reason = f"behind {nearest}, enable {show(enable)}, {label} {show(data)}"
    if enable == 1:
        return data, reason
    return X, reason


def show(value):
    return "X" if value == X else str(value)


def reach(netlist, reset_bit):
    """Register inputs in the reset's combinational fan-out, each with the bit
    that feeds it, and the step before every bit of the cone."""
    previous = {reset_bit: None}
    queue = deque([reset_bit])
    reached = {}
    while queue:
        bit = queue.popleft()
        for number, pin, index in netlist.sinks.get(bit, ()):
            cell = netlist.cells[number]
            if cell["type"] in GATES:
                output = cell["pins"]["Y"][0]
                if output not in previous:
                    previous[output] = bit
                    queue.append(output)
                continue
            target = register_input(netlist, number, pin, index)
            if target is None:
                continue
            reached[(number, pin, index)] = (bit, target, False)

            # A gate's enable reaches every register behind it, too.
            if cell["type"] == CLOCK_GATE and pin == "ENA":
                for register in netlist.behind[number]:
                    reached.setdefault(register, (bit, register_input(netlist, *register), True))
    return [key + value for key, value in reached.items()], previous


def settle(netlist, base, fixed):
    """Values with some bits fixed, evaluated over their combinational fan-out."""
    values = list(base)
    queue = deque()
    for bit, value in fixed.items():
        values[bit] = value
        queue.append(bit)
    cone = set()
    while queue:
        bit = queue.popleft()
        for number, _, _ in netlist.sinks.get(bit, ()):
            if number not in cone and netlist.cells[number]["type"] in GATES:
                cone.add(number)
                queue.append(netlist.cells[number]["pins"]["Y"][0])
    netlist.evaluate(values, sorted(cone, key=netlist.rank.__getitem__))
    return values


def path_names(netlist, previous, bit, reset_bit):
    chain = []
    while bit is not None and bit != reset_bit:
        chain.append(bit)
        bit = previous[bit]
    names = []
    for step in reversed(chain):
        if not netlist.names.get(step):
            continue
        name = netlist.name(step)
        if not names or names[-1] != name:
            names.append(name)
    if len(names) > 7:
        names = names[:4] + ["..."] + names[-2:]
    return " > ".join(names) if names else "unnamed gates"


def bit_range(labels):
    """Bit labels of one register folded into ranges."""
    groups = defaultdict(list)
    plain = []
    for label in labels:
        base, bracket, rest = label.rpartition("[")
        if bracket and rest.endswith("]") and rest[:-1].isdigit():
            groups[base].append(int(rest[:-1]))
        else:
            plain.append(label)
    folded = list(plain)
    for base, indices in groups.items():
        indices = sorted(set(indices))
        spans = []
        start = end = indices[0]
        for index in indices[1:]:
            if index == end + 1:
                end = index
                continue
            spans.append((start, end))
            start = end = index
        spans.append((start, end))
        text = ",".join(f"{high}:{low}" if high != low else f"{low}"
                        for low, high in reversed(spans))
        folded.append(f"{base}[{text}]")
    return " ".join(folded)


# -----------------------------------------------------------------------------
#  Check
# -----------------------------------------------------------------------------

def source_file(cell):
    location = cell["src"].split("|")[0]
    return location.rpartition("/")[2].rpartition(".")[0] if location else ""


def check(arguments):
    started = time.time()
    netlist = Netlist(arguments.netlist, arguments.top)

    # Every signal unknown, constants propagated
    base = [X] * netlist.size
    base[0], base[1] = 0, 1
    netlist.evaluate(base, netlist.order)

    resets = find_resets(netlist, base, declared_resets(arguments.design))

    table = []
    violations = []
    notes = []
    for reset_bit, (asserted, label, source) in sorted(resets.items(), key=lambda item: item[1][1]):
        reached, previous = reach(netlist, reset_bit)
        values = settle(netlist, base, {reset_bit: asserted})
        failed = defaultdict(list)
        held = {reset_bit: asserted}
        for number, pin, index, bit, (kind, name), gated in reached:
            state, reason = judge(netlist, values, number, pin, index)
            if state != X:
                if kind == "flop":
                    held[netlist.cells[number]["pins"]["Q"][index]] = state
                continue
            register = name.rpartition("[")[0] if kind == "flop" and name.endswith("]") else name
            if gated:
                reason += ", reached at the gate's enable only"
            failed[(kind, register, reason)].append((number, pin, index, bit, name))

        # A second edge in reset, with the flops that the first one cleared.
        # Every reset is held for at least four cycles of its clock, so a
        # register that is constant there is cleared before the reset ends.
        second = settle(netlist, base, held)
        uncleared = 0
        for (kind, register, reason), bits in sorted(failed.items()):
            names = [name for _, _, _, _, name in bits]
            later = all(judge(netlist, second, number, pin, index)[0] != X
                        for number, pin, index, _, _ in bits)
            number, _, _, bit, _ = bits[0]
            where = source_file(netlist.cells[number]) if kind == "flop" else ""
            first_stage = (kind == "flop" and where.startswith("ribble_sync.sv:")
                           and all(".stage[0]" in name for name in names))
            entry = (label, kind, bit_range(names), len(bits), reason, where, later,
                     path_names(netlist, previous, bit, reset_bit))
            if later:
                notes.append(entry + ("cleared at the second edge in reset",))
            elif first_stage:
                notes.append(entry + ("first stage of a synchronizer, which samples it",))
            else:
                violations.append(entry)
                uncleared += len(bits)
        table.append((label, source, show(asserted), len(reached), len(reached) - uncleared,
                      uncleared))

    flop_bits = sum(len(cell["pins"]["Q"]) for cell in netlist.cells if cell["type"] in FLOPS)
    lines = [f"Reset reach of {netlist.top}: {len(resets)} reset signals, {flop_bits} flops, "
             f"{sum(cell['type'] == CLOCK_GATE for cell in netlist.cells)} clock gates, "
             f"{sum(cell['type'] == SRAM for cell in netlist.cells)} SRAMs", ""]
    header = ("reset", "asserted by", "level", "reached", "cleared", "not cleared")
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(6)]
    for row in [header] + table:
        lines.append("  ".join(f"{row[column]:<{widths[column]}}" if column < 2
                               else f"{row[column]:>{widths[column]}}" for column in range(6)))
    lines.append("")

    kinds = {"flop": "flop", "gate": "clock gate latch", "sram": "SRAM input"}
    for label, kind, names, count, reason, where, later, path in violations:
        what = kinds[kind] + (f" in {where}" if where else "")
        note = ", constant at a second edge in reset" if later else ""
        lines.append(f"VIOLATION {label} -> {names} ({what}, {count} bit{'' if count == 1 else 's'}): "
                     f"{reason}{note}; via {path}")
    if violations:
        lines.append("")
    for label, kind, names, count, reason, where, later, path, why in notes:
        what = kinds[kind] + (f" in {where}" if where else "")
        lines.append(f"ALLOWED {label} -> {names} ({what}, {count} bit{'' if count == 1 else 's'}): "
                     f"{why}; {reason}; via {path}")
    if notes:
        lines.append("")

    bits = sum(row[5] for row in table)
    verdict = "FAIL" if violations else "PASS"
    lines.append(f"{verdict} reset reach: {len(violations)} violations ({bits} register bits), "
                 f"{len(notes)} allowed, over {len(resets)} reset signals and "
                 f"{sum(row[3] for row in table)} reached register inputs, "
                 f"{time.time() - started:.1f} s")
    return lines, bool(violations)


def main():
    parser = argparse.ArgumentParser(description="Asynchronously asserted resets that reach, "
                                     "through logic, registers that they do not clear.")
    parser.add_argument("netlist", help="flat gate netlist in JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", help="design description naming the reset ports")
    parser.add_argument("--report", help="report file")
    arguments = parser.parse_args()

    try:
        lines, failed = check(arguments)
        status = 1 if failed else 0
    except Unclassified as error:
        lines = [f"ERROR reset reach: {error}"]
        status = 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
