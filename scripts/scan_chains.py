#!/usr/bin/env python3
# =============================================================================
#  scan_chains.py : scan chain trace and cell model wrappers
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.#=])
    """, re.VERBOSE)


# -----------------------------------------------------------------------------
#  Netlist reader
# -----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        while self.peek() is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value not in (",", "input", "output", "inout", "wire", "reg", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("specify", "initial", "always", "parameter", "localparam"):
                raise SyntaxError(f"{module.name}: not a structural netlist ({word})")
            else:
                self.instance(module, word)

    def declaration(self, module):
        bits = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            module.ranges.setdefault(self.take(), bits)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ".":
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        if self.peek() == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return [bit for part in parts for bit in part]
        value = self.take()
        if re.match(r"^\d*'", value):
            return constant_bits(value)
        if re.match(r"^\d+$", value):
            return constant_bits(f"32'd{value}")
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [("ref", value, index) for index in bit_range(msb, lsb)]
        return [("ref", value, None)]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(literal):
    size, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if "x" in digits.lower() or "z" in digits.lower():
        return [("const", "x")] * width
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [("const", str((number >> index) & 1)) for index in reversed(range(width))]


# -----------------------------------------------------------------------------
#  Flattening
# -----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first


def resolve(module, prefix, expression):
    names = []
    for bit in expression:
        if bit[0] == "const":
            names.append(f"const:{bit[1]}")
            continue
        _, name, index = bit
        bits = module.ranges.get(name)
        if index is None and bits is not None:
            names.extend(f"{prefix}{name}[{i}]" for i in bit_range(*bits))
        elif index is None:
            names.append(f"{prefix}{name}")
        else:
            names.append(f"{prefix}{name}[{index}]")
    return names


def port_bits(module, prefix, port):
    return resolve(module, prefix, [("ref", port, None)])


def indexed_bits(module, port):
    bits = module.ranges.get(port)
    if bits is None:
        return [(0, port)]
    return [(index, f"{port}[{index}]") for index in range(min(bits), max(bits) + 1)]


def flatten(modules, top):
    design = Design()

    def expand(module, prefix):
        for left, right in module.assigns:
            for a, b in zip(resolve(module, prefix, left), resolve(module, prefix, right)):
                design.join(a, b)
        for cell, name, pins in module.instances:
            path = f"{prefix}{name}"
            if cell in modules:
                child = modules[cell]
                for pin, expression in pins.items():
                    outer = resolve(module, prefix, expression)
                    inner = port_bits(child, f"{path}/", pin)
                    for a, b in zip(reversed(inner), reversed(outer)):
                        design.join(a, b)
                expand(child, f"{path}/")
            else:
                connected = {}
                for pin, expression in pins.items():
                    bits = resolve(module, prefix, expression)
                    if len(bits) == 1:
                        connected[pin] = bits[0]
                design.cells.append((cell, path.replace("/", "."), connected))

    expand(modules[top], "")
    return design


# -----------------------------------------------------------------------------
#  Chain trace
# -----------------------------------------------------------------------------

# A bit is driven just after a falling edge and sampled just before a later
# one. Rising-edge flops (H) take it on whole cycles, falling-edge flops (L)
# half a cycle later, so a chain whose falling-edge flops all come first shows
# each bit after exactly its length in cycles.
def shift_latency(edges):
    time = 0.5
    for edge in edges:
        offset = 0.0 if edge == "H" else 0.5
        time = float(int(time - offset) + 1) + offset
    sample = float(int(time - 0.5) + 1) + 0.5
    return int(sample - 0.5)


def trace_chains(design, top_module, scan_in, scan_out):
    loads = {}
    for cell in design.cells:
        for pin, net in cell[2].items():
            loads.setdefault(design.find(net), []).append((cell, pin))

    inputs = indexed_bits(top_module, scan_in)
    outputs = indexed_bits(top_module, scan_out)
    output_nets = {design.find(net): index for index, net in outputs}

    chains = []
    for index, start in inputs:
        chain = {"index": index, "flops": [], "edges": "", "invert": 0, "fault": None}
        net, parity, seen = design.find(start), 0, set()
        while True:
            reached = []
            frontier = [(net, parity)]
            visited = set()
            while frontier:
                current, sense = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in output_nets:
                    reached.append(("port", output_nets[current], sense))
                for cell, pin in loads.get(current, []):
                    kind, name, pins = cell
                    if SCAN_FLOP.match(kind) and pin == "SI":
                        reached.append(("flop", cell, sense))
                    elif pin == "A" and "Y" in pins and (BUFFER.match(kind) or INVERTER.match(kind)):
                        flip = 1 if INVERTER.match(kind) else 0
                        frontier.append((design.find(pins["Y"]), sense ^ flip))

            if len(reached) != 1:
                where = chain["flops"][-1] if chain["flops"] else f"{scan_in}[{index}]"
                if not reached:
                    chain["fault"] = f"broken after {where}"
                else:
                    chain["fault"] = f"{len(reached)} branches after {where}"
                break
            kind, target, sense = reached[0]
            if kind == "port":
                if target != index:
                    chain["fault"] = f"ends on {scan_out}[{target}]"
                chain["invert"] = sense
                break
            cell_kind, name, pins = target
            if name in seen:
                chain["fault"] = f"loops at {name}"
                break
            seen.add(name)
            chain["flops"].append(name)
            chain["edges"] += SCAN_FLOP.match(cell_kind).group(1)
            if "QN" not in pins:
                chain["fault"] = f"no QN net on {name}"
                break
            net, parity = design.find(pins["QN"]), sense ^ 1
        chains.append(chain)
    return chains


def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("chain "):
            current = int(words[1])
            chains[current] = []
        elif words and current is not None:
            chains[current].append(words[0].replace("\\", ""))
    return chains


def trace(args):
    modules = {}
    for path in args.netlist:
        for module in Reader(Path(path).read_text()).modules():
            modules[module.name] = module
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlist)}")

    design = flatten(modules, args.top)
    chains = trace_chains(design, modules[args.top], args.scan_in, args.scan_out)
    faults = []

    # Coverage
    flops = {name for kind, name, pins in design.cells if SCAN_FLOP.match(kind)}
    chained = [name for chain in chains for name in chain["flops"]]
    missing = sorted(flops - set(chained))
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # Stitch record
    if args.report:
        record = read_report(args.report)
        for chain in chains:
            planned = record.get(chain["index"])
            if planned is not None and planned != chain["flops"]:
                faults.append(f"chain {chain['index']}: differs from {Path(args.report).name} "
                              f"({len(chain['flops'])} flops traced, {len(planned)} recorded)")

    # Falling-edge flops first
    for chain in chains:
        if not chain["fault"] and not re.fullmatch(r"L*H+", chain["edges"]):
            faults.append(f"chain {chain['index']}: falling-edge flop after the last rising one")

    lines = []
    for chain in chains:
        length = len(chain["flops"])
        chain["latency"] = shift_latency(chain["edges"]) if not chain["fault"] else 0
        if chain["fault"]:
            faults.append(f"chain {chain['index']}: {chain['fault']}")
            length = 0
        chain["length"] = length
        lines.append(f"chain {chain['index']:2d}  length {length:5d}  "
                     f"falling {chain['edges'].count('L'):4d}  "
                     f"polarity {'inverted' if chain['invert'] else 'true':8s}  "
                     f"latency {chain['latency']:5d}"
                     + (f"  {chain['fault']}" if chain["fault"] else ""))
    lines.append(f"scan flops {len(flops)}, on chains {len(chained)}")
    lines.extend(f"FAULT {fault}" for fault in faults)
    summary = "\n".join(lines) + "\n"
    Path(args.summary).write_text(summary)
    print(summary, end="")

    count = len(chains)
    values = {key: ", ".join(str(int(chain[key])) for chain in chains)
              for key in ("length", "latency", "invert")}
    Path(args.svh).write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int EXPECT_LENGTH [{count}] = '{{{values['length']}}};\n"
        f"localparam int EXPECT_LATENCY [{count}] = '{{{values['latency']}}};\n"
        f"localparam bit EXPECT_INVERT [{count}] = '{{{values['invert']}}};\n")
    return 1 if faults else 0


# -----------------------------------------------------------------------------
#  Cell wrappers
# -----------------------------------------------------------------------------

def wrappers(args):
    header = re.compile(r"^module\s+(\w+)_ASAP7_75t_(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
    direction = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
    lines = ["`timescale 1ns/1ps", ""]
    for path in args.models:
        text = Path(path).read_text()
        for match in header.finditer(text):
            base, flavour, port_list = match.groups()
            if flavour != args.source:
                continue
            body = text[match.end():text.index("endmodule", match.end())]
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            outputs = set()
            for kind, names in direction.findall(body):
                if kind == "output":
                    outputs.update(name.strip() for name in names.split(","))
            sequential = "CLK" in ports and not base.startswith("ICG")
            for target in args.flavour:
                lines.append(f"module {base}_ASAP7_75t_{target} ({', '.join(ports)});")
                for port in ports:
                    lines.append(f"  {'output' if port in outputs else 'input'} {port};")
                if sequential:
                    for port in sorted(outputs):
                        lines.append(f"  wire {port}_cell;")
                        lines.append(f"  assign #({args.flop_delay}) {port} = {port}_cell;")
                connections = ", ".join(
                    f".{port}({port}_cell)" if sequential and port in outputs else f".{port}({port})"
                    for port in ports)
                lines.append(f"  {base}_ASAP7_75t_{args.source} model ({connections});")
                lines.append("endmodule")
                lines.append("")
    Path(args.output).write_text("\n".join(lines))
    return 0


# -----------------------------------------------------------------------------
#  Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    chain_parser = commands.add_parser("trace", help="trace every chain of a netlist")
    chain_parser.add_argument("--netlist", nargs="+", required=True)
    chain_parser.add_argument("--top", required=True)
    chain_parser.add_argument("--scan-in", default="scan_in")
    chain_parser.add_argument("--scan-out", default="scan_out")
    chain_parser.add_argument("--report", help="stitch record to compare with")
    chain_parser.add_argument("--svh", required=True)
    chain_parser.add_argument("--summary", required=True)

    cell_parser = commands.add_parser("wrappers", help="cell models under other flavour names")
    cell_parser.add_argument("--models", nargs="+", required=True)
    cell_parser.add_argument("--source", default="R")
    cell_parser.add_argument("--flavour", nargs="+", default=["L", "SL"])
    cell_parser.add_argument("--flop-delay", default="0.02")
    cell_parser.add_argument("--output", required=True)

    args = parser.parse_args()
    return trace(args) if args.command == "trace" else wrappers(args)


if __name__ == "__main__":
    sys.exit(main())
