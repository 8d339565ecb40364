#!/usr/bin/env python3
# ============================================================================
# check_clock_wiring.py : clock nets wired alike in a start DEF and an ECO DEF
# ============================================================================
#
# The ECO of release 1.2 routes new nets into release 1.1's routed top, and
# the router may move wires that are already there. This check reads both
# DEFs and fails when the wiring of any clock net differs, or when a clock
# net is missing or added.
#
# Clock nets are the union, over both DEFs, of
#   use   nets marked + USE CLOCK (NETS or SPECIALNETS), or joined to a port
#         marked + USE CLOCK in PINS,
#   pin   nets joining a clock pin of a cell: a LEF pin with USE CLOCK, or,
#         for a macro whose LEF marks no pin so (the SRAM, the pod) and for a
#         cell in no LEF, a pin whose name matches --clock-pin-names,
#   port  nets joined to a port whose name matches --clock-pin-names,
#   tree  nets joined to a clock net through a cell of one input and one
#         output pin (buffer, inverter), in either direction, to a fixed
#         point, so that tree nets between an ICG and a tree buffer count.
#
# The wiring of a net is compared as a multiset of shapes, independent of
# order: each wire segment (status, layer, mask, taper or style, both ends
# with their extensions, ends sorted), each via (status, name, orientation,
# mask, point), each RECT (absolute box), each VIRTUAL step, each single
# point, the special wiring of a net in SPECIALNETS (width, shape, style),
# and the wiring attributes NONDEFAULTRULE, SHIELDNET, VPIN and SUBNET.
# The point syntax is resolved exactly ('*' takes the previous coordinate,
# RECT is relative to the previous point, a path continues on the other
# layer of a via). The definitions of the vias and non-default rules that
# clock nets use are compared too. A clock net's statement that the reader
# does not take in full fails the check, as does a DEF whose sections do not
# close or whose statement counts do not match their headers.
#
# Exit status: 0 when the clock wiring is the same, 1 when it differs or a
# DEF cannot be read, 2 for a wrong command line.

import argparse
import bisect
import re
import sys
import time
from collections import Counter


WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW",
           "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}
POINT_ENDS = {"NEW", "+", ";"}
# Net options of one word after the keyword, kept as attributes. Those in
# WIRING_OPTIONS set widths or rules and are compared with the wiring.
ONE_WORD_OPTIONS = {"USE", "SOURCE", "PATTERN", "NONDEFAULTRULE", "ORIGINAL", "XTALK",
                    "WEIGHT", "ESTCAP", "FREQUENCY", "SHIELDNET", "VOLTAGE"}
WIRING_OPTIONS = {"NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.macros = {}        # macro -> {pin: (direction, use)}
        self.layers = {}        # layer -> type
        self.via_layers = {}    # via -> set of routing layers

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            self.layers[match.group(1)] = kind.group(1) if kind else None
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            self.via_layers[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      use.group(1) if use else None)
            self.macros[match.group(1)] = pins

    def routing_layers(self, layers):
        return {layer for layer in layers if self.layers.get(layer) == "ROUTING"}


# ----------------------------------------------------------------------------
# DEF: sections and statements
# ----------------------------------------------------------------------------

# The ';' that ends a statement, or a line that starts another statement or
# ends the section before it, which marks a statement without its ';'.
STATEMENT_END = re.compile(r"\s;(?=\s|$)|\n[ \t]*(?:-|END)\s")
SPACE = re.compile(r"\s*")
USE_OPTION = re.compile(r"(?:^|\s)\+\s+USE\s+(\S+)")


class Statement:
    __slots__ = ("name", "start", "end", "conns", "use")

    def __init__(self, name, start, end, conns, use):
        self.name, self.start, self.end, self.conns, self.use = name, start, end, conns, use


class Def:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.newlines = None
        text = self.text
        if not re.search(r"^END DESIGN\s*$", text, re.M):
            raise DefError(f"{path}: no END DESIGN, the file is cut short")
        self.header = {}
        for key in ("DESIGN", "UNITS DISTANCE MICRONS", "DIVIDERCHAR", "BUSBITCHARS"):
            match = re.search(rf"^{key}\s+(\S+)\s*;", text, re.M)
            self.header[key] = match.group(1) if match else None
        if self.header["UNITS DISTANCE MICRONS"] is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")

        self.components = {}
        for stmt, tokens in self.statements("COMPONENTS", split=True):
            if len(tokens) < 3:
                raise DefError(f"{path}: line {self.line(stmt.start)}: component without a cell")
            self.components[tokens[1]] = tokens[2]

        self.ports = {}     # port -> (net, use)
        for stmt, tokens in self.statements("PINS", split=True, optional=True):
            net = use = None
            for k in range(2, len(tokens) - 1):
                if tokens[k] == "+" and tokens[k + 1] == "NET":
                    net = tokens[k + 2]
                elif tokens[k] == "+" and tokens[k + 1] == "USE":
                    use = tokens[k + 2]
            self.ports[tokens[1]] = (net, use)

        self.vias = {}      # via -> (definition tokens, named layers)
        for stmt, tokens in self.statements("VIAS", split=True, optional=True):
            layers = set()
            for k, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.update(tokens[k + 1:k + 4])
                elif token in ("RECT", "POLYGON") and tokens[k - 1] == "+":
                    layers.add(tokens[k + 1])
            self.vias[tokens[1]] = (tuple(tokens[2:]), layers)

        self.ndrs = {}
        for stmt, tokens in self.statements("NONDEFAULTRULES", split=True, optional=True):
            self.ndrs[tokens[1]] = tuple(tokens[2:])

        self.nets = {}
        for stmt in self.statements("NETS"):
            self.nets[stmt.name] = stmt
        self.specialnets = {}
        for stmt in self.statements("SPECIALNETS", optional=True):
            self.specialnets[stmt.name] = stmt

    # Line numbers are counted only for what is reported.
    def line(self, offset):
        if self.newlines is None:
            self.newlines = [m.start() for m in re.finditer("\n", self.text)]
        return bisect.bisect_left(self.newlines, offset) + 1

    def line_text(self, offset):
        start = self.text.rfind("\n", 0, offset) + 1
        end = self.text.find("\n", offset)
        return self.text[start:end if end >= 0 else len(self.text)].strip()

    def statements(self, section, split=False, optional=False):
        """Yield the statements of a section; net sections are read up to
        their options only, other sections are split into tokens."""
        text, path = self.text, self.path
        head = re.search(rf"^{section}\s+(\d+)\s*;[ \t\r]*$", text, re.M)
        if not head:
            if optional:
                return
            raise DefError(f"{path}: no {section} section")
        tail = re.compile(rf"END\s+{section}(?=\s)")
        declared = int(head.group(1))
        pos = head.end()
        count = 0
        names = set()
        nets = section in ("NETS", "SPECIALNETS")
        while True:
            pos = SPACE.match(text, pos).end()
            if tail.match(text, pos):
                break
            if pos >= len(text) or text[pos] != "-" or not text[pos + 1:pos + 2].isspace():
                raise DefError(f"{path}: line {self.line(pos)}: in {section}, '{self.line_text(pos)[:80]}' "
                               f"is not a statement and not END {section}")
            end = STATEMENT_END.search(text, pos)
            if not end or not end.group().endswith(";"):
                raise DefError(f"{path}: line {self.line(pos)}: {section} statement without ';'")
            stop = end.end()
            body = text[pos:stop]
            count += 1
            if nets:
                stmt = self.net_header(section, pos, stop, body)
            else:
                tokens = body.split()
                stmt = Statement(tokens[1] if len(tokens) > 1 else "", pos, stop, None, None)
            if stmt.name in names:
                raise DefError(f"{path}: line {self.line(pos)}: {section} names {stmt.name} twice")
            names.add(stmt.name)
            yield (stmt, tokens) if split else stmt
            pos = stop
        if count != declared:
            raise DefError(f"{path}: {section} declares {declared} statements and holds {count}")

    def net_header(self, section, pos, stop, body):
        """Name, connections and USE of a net, read from every net so that
        clock nets can be found; a header that does not read fails."""
        tokens = body.split()
        name = tokens[1] if len(tokens) > 1 else ""
        conns = []
        k = 2
        while k < len(tokens) and tokens[k] == "(":
            close = tokens.index(")", k) if ")" in tokens[k:k + 8] else -1
            if close < 0 or close - k < 3:
                raise DefError(f"{self.path}: line {self.line(pos)}: {section} {name}: "
                               f"connection '{' '.join(tokens[k:k + 6])}' does not read")
            conns.append(tuple(tokens[k + 1:close]))
            k = close + 1
        if not name or k >= len(tokens) or tokens[k] not in ("+", ";"):
            raise DefError(f"{self.path}: line {self.line(pos)}: {section} {name}: "
                           f"'{' '.join(tokens[k:k + 6])}' after the connections does not read")
        use = USE_OPTION.search(body)
        return Statement(name, pos, stop, conns, use.group(1) if use else None)


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

def find_clock_nets(design, lef, pin_names):
    """Return {net: set of rules} for the clock nets of one DEF."""
    reasons = {}

    def mark(net, why):
        reasons.setdefault(net, set()).add(why)

    marked_ports = {port for port, (net, use) in design.ports.items() if use == "CLOCK"}
    clock_pins_of = {}
    unknown = set()

    def clock_pin(model, pin):
        if model not in clock_pins_of:
            pins = lef.macros.get(model)
            if pins is None:
                unknown.add(model)
                clock_pins_of[model] = None
            elif any(use == "CLOCK" for _, use in pins.values()):
                clock_pins_of[model] = {p for p, (_, use) in pins.items() if use == "CLOCK"}
            else:
                clock_pins_of[model] = {p for p in pins if pin_names.match(p)}
        known = clock_pins_of[model]
        return pin_names.match(pin) is not None if known is None else pin in known

    for nets in (design.nets, design.specialnets):
        for name, stmt in nets.items():
            if stmt.use == "CLOCK":
                mark(name, "use")
            for conn in stmt.conns:
                if len(conn) < 2:
                    continue
                comp, pin = conn[0], conn[1]
                if comp == "PIN":
                    if pin in marked_ports:
                        mark(name, "use")
                    if pin_names.match(pin):
                        mark(name, "port")
                elif comp != "*":
                    model = design.components.get(comp)
                    if model is None:
                        raise DefError(f"{design.path}: net {name} joins {comp}, which is not a component")
                    if clock_pin(model, pin):
                        mark(name, "pin")

    # Through buffers and inverters, both ways, to a fixed point.
    single = {}
    for model, pins in lef.macros.items():
        signal = [(p, d) for p, (d, use) in pins.items() if use not in ("POWER", "GROUND")]
        inputs = [p for p, d in signal if d == "INPUT"]
        outputs = [p for p, d in signal if d == "OUTPUT"]
        if len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
            single[model] = (inputs[0], outputs[0])
    pins_of = {}
    for name, stmt in design.nets.items():
        for conn in stmt.conns:
            if len(conn) >= 2 and conn[0] not in ("PIN", "*") and design.components.get(conn[0]) in single:
                pins_of.setdefault(conn[0], {})[conn[1]] = name
    work = list(reasons)
    while work:
        net = work.pop()
        stmt = design.nets.get(net)
        for conn in stmt.conns if stmt else ():
            comp = conn[0]
            if comp not in pins_of:
                continue
            in_pin, out_pin = single[design.components[comp]]
            if conn[1] not in (in_pin, out_pin):
                continue
            other = pins_of[comp].get(out_pin if conn[1] == in_pin else in_pin)
            if other and other not in reasons:
                mark(other, "tree")
                work.append(other)
    return reasons, unknown


# ----------------------------------------------------------------------------
# Wiring of one net
# ----------------------------------------------------------------------------

class Wiring:
    def __init__(self):
        self.shapes = Counter()
        self.where = {}         # shape -> offset of its first token
        self.conns = Counter()
        self.attrs = Counter()  # options that are not wiring
        self.vias = set()
        self.ndrs = set()


class NetReader:
    """Reads one net statement in full; anything it does not take raises."""

    def __init__(self, design, lef, stmt, special):
        self.design, self.lef, self.special = design, lef, special
        self.tokens = []
        self.offsets = []
        for match in re.finditer(r"\S+", design.text[stmt.start:stmt.end]):
            self.tokens.append(match.group())
            self.offsets.append(stmt.start + match.start())
        self.tokens.append("")          # sentinel past the ';'
        self.offsets.append(stmt.end)
        self.name = stmt.name
        self.k = 0
        self.wiring = Wiring()

    # -- tokens --------------------------------------------------------------
    def peek(self, ahead=0):
        return self.tokens[self.k + ahead]

    def take(self):
        token = self.tokens[self.k]
        self.k += 1
        return token

    def fail(self, what, k=None):
        k = self.k if k is None else k
        offset = self.offsets[min(k, len(self.offsets) - 1)]
        raise DefError(f"{self.design.path}: line {self.design.line(offset)}: net {self.name}: {what} "
                       f"in '{self.design.line_text(offset)[:100]}'")

    def expect(self, token):
        if self.peek() != token:
            self.fail(f"'{token}' expected, '{self.peek()}' found")
        self.k += 1

    def integer(self):
        token = self.take()
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"'{token}' is not an integer", self.k - 1)
        return int(token)

    def add(self, shape, k):
        self.wiring.shapes[shape] += 1
        self.wiring.where.setdefault(shape, self.offsets[k])

    # -- statement -----------------------------------------------------------
    def read(self):
        self.expect("-")
        self.take()
        while self.peek() == "(":
            start = self.k
            self.take()
            conn = []
            while self.peek() not in (")", ";", ""):
                conn.append(self.take())
            self.expect(")")
            if len(conn) < 2 or (len(conn) > 2 and conn[2:] != ["+", "SYNTHESIZED"]):
                self.fail("connection does not read", start)
            self.wiring.conns[tuple(conn)] += 1
        while self.peek() != ";":
            self.expect("+")
            key = self.take()
            if not self.special and key in WIRE_STATUS:
                self.regular_wiring(key, ())
            elif self.special and key in SPECIAL_STATUS:
                self.special_wiring(key)
            elif self.special and key in ("RECT", "POLYGON"):
                self.special_figure(key)
            elif self.special and key == "VIA":
                self.special_via()
            elif key == "SUBNET":
                self.subnet()
            elif key == "VPIN":
                self.vpin()
            elif key in ONE_WORD_OPTIONS:
                value = self.take()
                if value in POINT_ENDS or not value:
                    self.fail(f"+ {key} without a value", self.k - 1)
                if key == "NONDEFAULTRULE":
                    self.wiring.ndrs.add(value)
                if key in WIRING_OPTIONS:
                    self.add(("OPTION", key, value), self.k - 2)
                else:
                    self.wiring.attrs[(key, value)] += 1
            elif key == "FIXEDBUMP":
                self.wiring.attrs[(key,)] += 1
            elif key == "PROPERTY":
                words = []
                while self.peek() not in ("+", ";", ""):
                    words.append(self.take())
                if not words:
                    self.fail("+ PROPERTY without a value", self.k - 1)
                self.wiring.attrs[("PROPERTY",) + tuple(words)] += 1
            else:
                self.fail(f"option '+ {key}' is not read by this check", self.k - 1)
        self.expect(";")
        if self.k != len(self.tokens) - 1:
            self.fail("text after ';'")
        return self.wiring

    def subnet(self):
        subnet = self.take()
        while self.peek() == "(":
            start = self.k
            self.take()
            conn = []
            while self.peek() not in (")", ";", ""):
                conn.append(self.take())
            self.expect(")")
            if len(conn) != 2:
                self.fail("subnet connection does not read", start)
            self.add(("SUBNET", subnet, "CONN") + tuple(conn), start)
        if self.peek() == "NONDEFAULTRULE":
            self.take()
            rule = self.take()
            self.wiring.ndrs.add(rule)
            self.add(("SUBNET", subnet, "NONDEFAULTRULE", rule), self.k - 2)
        while self.peek() in WIRE_STATUS:
            self.regular_wiring(self.take(), ("SUBNET", subnet))

    def vpin(self):
        start = self.k
        words = []
        while self.peek() not in ("+", ";", ""):
            words.append(self.take())
        # + VPIN name [LAYER l] ( x1 y1 ) ( x2 y2 ) and optionally
        # + PLACED|FIXED|COVER ( x y ) orient, which reads as the next option.
        if self.peek() == "+" and self.peek(1) in ("PLACED", "FIXED", "COVER") and self.peek(2) == "(":
            words += [self.take(), self.take()]
            while self.peek() not in ("+", ";", ""):
                words.append(self.take())
        self.add(("VPIN",) + tuple(words), start)

    # -- points --------------------------------------------------------------
    def point(self, last):
        """( x y [ext] ) with '*' for the previous coordinate."""
        start = self.k
        self.expect("(")
        values = []
        while self.peek() not in (")", ""):
            token = self.take()
            if token == "*":
                if last is None or len(values) > 1:
                    self.fail("'*' without a previous point", self.k - 1)
                values.append(last[len(values)])
            elif re.fullmatch(r"-?\d+", token):
                values.append(int(token))
            else:
                self.fail(f"'{token}' in a point", self.k - 1)
        self.expect(")")
        if len(values) not in (2, 3):
            self.fail("a point has 2 or 3 values", start)
        return (values[0], values[1]), (values[2] if len(values) == 3 else None)

    def via_name(self, name, k):
        if name not in self.design.vias and name not in self.lef.via_layers:
            self.fail(f"'{name}' is neither a via of the DEF nor of the LEF", k)
        self.wiring.vias.add(name)

    def other_layer(self, via, layer):
        if via in self.design.vias:
            layers = self.lef.routing_layers(self.design.vias[via][1]) or \
                     {lay for lay in self.design.vias[via][1] if not lay.startswith("V")}
        else:
            layers = self.lef.routing_layers(self.lef.via_layers.get(via, ()))
        others = layers - {layer}
        return others.pop() if len(others) == 1 and layer in layers else None

    def path(self, status, layer, context):
        """routingPoints of one path; shapes carry the wiring context."""
        start = self.k
        last, ext = self.point(None)
        items = 0
        while True:
            k = self.k
            mask = None
            if self.peek() == "MASK":
                self.take()
                mask = self.take()
            token = self.peek()
            if token == "(":
                here, here_ext = self.point(last)
                if layer is None:
                    self.fail("the path goes on after a via whose other layer is not known", k)
                ends = tuple(sorted([(last, ext), (here, here_ext)], key=repr))
                self.add(("WIRE", status, layer, mask) + context + ends, k)
                last, ext = here, here_ext
            elif token == "RECT":
                if layer is None:
                    self.fail("RECT after a via whose other layer is not known", k)
                self.take()
                self.expect("(")
                box = [self.integer() for _ in range(4)]
                self.expect(")")
                x0, y0 = last[0] + box[0], last[1] + box[1]
                x1, y1 = last[0] + box[2], last[1] + box[3]
                self.add(("RECT", status, layer, mask) + context
                         + ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))), k)
            elif token == "VIRTUAL":
                if mask is not None:
                    self.fail("MASK before VIRTUAL", k)
                self.take()
                here, here_ext = self.point(last)
                ends = tuple(sorted([last, here]))
                self.add(("VIRTUAL", status, layer) + context + ends, k)
                last, ext = here, None
            elif token and token not in POINT_ENDS and token not in ("MASK", ")") and not token.startswith("("):
                self.take()
                self.via_name(token, k)
                orient = None
                if self.peek() in ORIENTS:
                    orient = self.take()
                array = ()
                if self.special and self.peek() == "DO":
                    self.take()
                    nx = self.integer()
                    self.expect("BY")
                    ny = self.integer()
                    self.expect("STEP")
                    array = ("DO", nx, ny, self.integer(), self.integer())
                # A via is the same whatever layer the path names before it;
                # it keeps the subnet, or the special path's SHAPE and MASK.
                via_context = context[1:] if self.special else context[:1]
                self.add(("VIA", status, token, orient, mask, last) + array + via_context, k)
                layer = self.other_layer(token, layer)
            else:
                if mask is not None:
                    self.fail("MASK without a point or via", k)
                break
            items += 1
        if items == 0:
            self.add(("POINT", status, layer) + context + ((last, ext),), start)

    def regular_wiring(self, status, subnet):
        while True:
            layer = self.take()
            if layer in POINT_ENDS or layer.startswith("(") or not layer:
                self.fail(f"layer expected, '{layer}' found", self.k - 1)
            if self.lef.layers and self.lef.layers.get(layer) != "ROUTING":
                self.fail(f"'{layer}' is not a routing layer of the LEF", self.k - 1)
            rule = ()
            if self.peek() == "TAPER":
                rule = (self.take(),)
            elif self.peek() == "TAPERRULE":
                rule = (self.take(), self.take())
            if self.peek() == "STYLE":
                rule += (self.take(), self.take())
            self.path(status, layer, (subnet, rule))
            if self.peek() != "NEW":
                return
            self.take()

    def special_wiring(self, status):
        if status == "SHIELD":
            status = ("SHIELD", self.take())
        while True:
            layer = self.take()
            if self.lef.layers and self.lef.layers.get(layer) != "ROUTING":
                self.fail(f"'{layer}' is not a routing layer of the LEF", self.k - 1)
            width = self.integer()
            options = []
            while self.peek() == "+" and self.peek(1) in ("SHAPE", "MASK", "STYLE"):
                self.take()
                options.append((self.take(), self.take()))
            self.path(status, layer, (width, tuple(sorted(options))))
            if self.peek() != "NEW":
                return
            self.take()

    def special_figure(self, key):
        start = self.k
        layer = self.take()
        mask = None
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.k += 2
            mask = self.take()
        points = []
        last = None
        while self.peek() == "(":
            last, ext = self.point(last)
            if ext is not None:
                self.fail(f"extension in a {key}", self.k - 1)
            points.append(last)
        if (key == "RECT" and len(points) != 2) or (key == "POLYGON" and len(points) < 3):
            self.fail(f"+ {key} with {len(points)} points", start)
        if key == "RECT":
            points = [(min(points[0][0], points[1][0]), min(points[0][1], points[1][1])),
                      (max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))]
        self.add((key, layer, mask) + tuple(points), start)

    def special_via(self):
        start = self.k
        name = self.take()
        self.via_name(name, start)
        mask = orient = None
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.k += 2
            mask = self.take()
        if self.peek() in ORIENTS:
            orient = self.take()
        last = None
        count = 0
        while self.peek() == "(":
            k = self.k
            last, ext = self.point(last)
            self.add(("VIA", "+VIA", name, orient, mask, last), k)
            count += 1
        if not count:
            self.fail("+ VIA without a point", start)


def read_wiring(design, lef, name):
    """Wiring of a net from NETS and SPECIALNETS; None when in neither."""
    wiring = None
    for nets, special in ((design.nets, False), (design.specialnets, True)):
        stmt = nets.get(name)
        if stmt is None:
            continue
        part = NetReader(design, lef, stmt, special).read()
        if wiring is None:
            wiring = part
        else:
            tag = ("SPECIAL",)
            for shape, count in part.shapes.items():
                wiring.shapes[tag + shape] += count
                wiring.where.setdefault(tag + shape, part.where[shape])
            for conn, count in part.conns.items():
                wiring.conns[conn] += count
            wiring.attrs.update(part.attrs)
            wiring.vias |= part.vias
            wiring.ndrs |= part.ndrs
    return wiring


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def show_shape(shape):
    words = []
    for item in shape:
        if item is None or item == ():
            continue
        if isinstance(item, tuple) and len(item) == 2 and all(isinstance(v, int) for v in item):
            words.append(f"( {item[0]} {item[1]} )")
        elif isinstance(item, tuple) and len(item) == 2 and isinstance(item[0], tuple):
            point, ext = item
            words.append(f"( {point[0]} {point[1]}{'' if ext is None else ' ' + str(ext)} )")
        elif isinstance(item, tuple):
            inner = show_shape(item)
            if inner:
                words.append(inner)
        else:
            words.append(str(item))
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="Fail when a clock net's wiring differs between two DEFs.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", required=True, nargs="+", action="extend",
                        help="technology, cell and macro LEFs")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--allow-new", nargs="+", action="extend", default=[], metavar="NET",
                        help="clock nets the ECO adds on purpose")
    parser.add_argument("--clock-pin-names", default=r"(?i)^(?:.*_)?clk\d*$",
                        help="pin and port names taken as clock pins where the LEF marks none")
    parser.add_argument("--show", type=int, default=3, help="differing shapes shown per net and side")
    parser.add_argument("--fail-on-connections", action="store_true",
                        help="fail also when only a clock net's connections change")
    args = parser.parse_args()

    began = time.time()
    out = []

    def say(line=""):
        print(line)
        out.append(line)

    listing = []

    def finish(status):
        with open(args.report, "w") as handle:
            handle.write("\n".join(out + listing) + "\n")
        return status

    say(f"clock wiring check: start {args.start}")
    say(f"clock wiring check: eco   {args.eco}")
    lef = Lef()
    try:
        for path in args.lef:
            lef.read(path)
    except OSError as error:
        say(f"ERROR {error}")
        say("CLOCK WIRING FAIL: a LEF cannot be read")
        return finish(1)
    if not lef.routing_layers(lef.layers) or not lef.via_layers:
        say("ERROR no routing layers or vias in the LEFs; the technology LEF must be among --lef")
        say("CLOCK WIRING FAIL: no technology LEF")
        return finish(1)
    pin_names = re.compile(args.clock_pin_names)

    designs = {}
    found = {}
    try:
        for side, path in (("start", args.start), ("eco", args.eco)):
            designs[side] = Def(path)
            found[side], unknown = find_clock_nets(designs[side], lef, pin_names)
            if unknown:
                say(f"note: {side}: cells in no LEF, clock pins taken by name: {' '.join(sorted(unknown))}")
        for key in ("DESIGN", "UNITS DISTANCE MICRONS", "DIVIDERCHAR", "BUSBITCHARS"):
            if designs["start"].header[key] != designs["eco"].header[key]:
                raise DefError(f"{key} differs: {designs['start'].header[key]} in start, "
                               f"{designs['eco'].header[key]} in eco")
    except (DefError, OSError) as error:
        say(f"ERROR {error}")
        say(f"CLOCK WIRING FAIL: a DEF cannot be read ({time.time() - began:.1f} s)")
        return finish(1)

    start, eco = designs["start"], designs["eco"]
    reasons = {}
    for side in ("start", "eco"):
        for net, why in found[side].items():
            reasons.setdefault(net, set()).update(why)
    clock_nets = sorted(reasons)
    for side in ("start", "eco"):
        by_rule = Counter(rule for why in found[side].values() for rule in why)
        say(f"clock nets in {side}: {len(found[side])} (use {by_rule['use']}, pin {by_rule['pin']}, "
            f"port {by_rule['port']}, tree {by_rule['tree']})")
    unmarked = [net for net in clock_nets if "use" not in reasons[net]]
    say(f"clock nets in either: {len(clock_nets)}, of which not marked USE CLOCK: {len(unmarked)}"
        + (f" ({' '.join(unmarked[:10])}{' ...' if len(unmarked) > 10 else ''})" if unmarked else ""))

    failures = []       # (net, lines)
    changes = []        # reported, not failed unless --fail-on-connections
    compared = 0
    shapes = {"start": 0, "eco": 0}
    vias_used, ndrs_used = set(), set()
    allowed = set(args.allow_new)
    for net in clock_nets:
        in_start = net in start.nets or net in start.specialnets
        in_eco = net in eco.nets or net in eco.specialnets
        try:
            wiring = {"start": read_wiring(start, lef, net) if in_start else None,
                      "eco": read_wiring(eco, lef, net) if in_eco else None}
        except DefError as error:
            failures.append((net, [f"cannot read: {error}"]))
            continue
        for side in ("start", "eco"):
            if wiring[side]:
                vias_used |= wiring[side].vias
                ndrs_used |= wiring[side].ndrs
        if not in_eco:
            failures.append((net, [f"clock net missing in eco ({sum(wiring['start'].shapes.values())} shapes "
                                   f"in start)"]))
            continue
        if not in_start:
            line = f"clock net added in eco ({sum(wiring['eco'].shapes.values())} shapes)"
            if net in allowed:
                changes.append((net, [line + ", allowed by --allow-new"]))
            else:
                failures.append((net, [line]))
            continue
        compared += 1
        for side in ("start", "eco"):
            shapes[side] += sum(wiring[side].shapes.values())
        listing.append(f"  {net:40} {','.join(sorted(reasons[net])):14} "
                       f"{sum(wiring['start'].shapes.values()):6} shapes {len(wiring['start'].conns):4} connections")
        lines = []
        only = {"start": wiring["start"].shapes - wiring["eco"].shapes,
                "eco": wiring["eco"].shapes - wiring["start"].shapes}
        if only["start"] or only["eco"]:
            lines.append(f"wiring differs: {sum(only['start'].values())} shapes only in start, "
                         f"{sum(only['eco'].values())} only in eco")
            for side in ("start", "eco"):
                design = designs[side]
                first = sorted(only[side], key=lambda shape: wiring[side].where[shape])
                for shape in first[:args.show]:
                    offset = wiring[side].where[shape]
                    lines.append(f"  {side:5} line {design.line(offset)}: {show_shape(shape)}"
                                 f"    [{design.line_text(offset)}]")
                if len(first) > args.show:
                    lines.append(f"  {side:5} ... {len(first) - args.show} more")
        if lines:
            failures.append((net, lines))
        notes = []
        gone = wiring["start"].conns - wiring["eco"].conns
        new = wiring["eco"].conns - wiring["start"].conns
        if gone or new:
            notes.append("connections changed: "
                         + " ".join(f"-({' '.join(c)})" for c in sorted(gone))
                         + (" " if gone and new else "")
                         + " ".join(f"+({' '.join(c)})" for c in sorted(new)))
        if wiring["start"].attrs != wiring["eco"].attrs:
            notes.append(f"options changed: {sorted(wiring['start'].attrs)} -> {sorted(wiring['eco'].attrs)}")
        if notes:
            if args.fail_on_connections and (gone or new):
                failures.append((net, notes))
            else:
                changes.append((net, notes))

    for via in sorted(vias_used):
        if start.vias.get(via, (None,))[0] != eco.vias.get(via, (None,))[0]:
            failures.append((f"via {via}", ["definition in VIAS differs or is missing"]))
    for rule in sorted(ndrs_used):
        if start.ndrs.get(rule) != eco.ndrs.get(rule):
            failures.append((f"rule {rule}", ["definition in NONDEFAULTRULES differs or is missing"]))

    for net, lines in failures:
        say(f"DIFF {net}: {lines[0]}")
        for line in lines[1:]:
            say(line)
    for net, lines in changes:
        for line in lines:
            say(f"CHANGE {net}: {line}")
    differing = len({net for net, _ in failures})
    say(f"clock nets compared: {compared}")
    say(f"shapes compared: {shapes['start']} in start, {shapes['eco']} in eco")
    say(f"vias and rules used by clock nets: {len(vias_used)} vias, {len(ndrs_used)} non-default rules")
    say(f"nets differing: {differing}")
    say(f"nets with changed connections or options (reported): {len(changes)}")
    seconds = time.time() - began
    if listing:
        listing.insert(0, "")
        listing.insert(1, "Clock nets compared: name, rules that found it, shapes and connections in start")
    if failures:
        say(f"CLOCK WIRING FAIL: {differing} of {len(clock_nets)} clock nets or definitions differ ({seconds:.1f} s)")
        return finish(1)
    say(f"CLOCK WIRING PASS: {compared} clock nets, {shapes['start']} shapes alike ({seconds:.1f} s)")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
