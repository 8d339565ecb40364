#!/usr/bin/env python3
# =============================================================================
#  eco_nets.py : routed nets that carry given functions
# =============================================================================
"""Find the nets of a routed netlist that carry given functions of its
registers and ports, for an ECO that joins new gates to existing logic.

Each signal is an expression over register states (<instance>), input ports
(port:name) and earlier signals, with ~ & | ^. Every net is simulated from
random register and port values, and a net with the same values as a signal,
or their complement, is kept only where an exhaustive run over all inputs of
both proves it equal. A signal with no proved net is reported as missing.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist_tools import (BOUNDARY, View, compile_function, parse_lef_directions,  # noqa: E402
                           parse_liberty_functions, parse_netlist)

WIDTH = 4096
PROOF_LIMIT = 18


def read_signals(path):
    signals = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"([A-Za-z_]\w*)\s*=\s*(.+)", line)
            if not match:
                sys.exit("eco_nets: %s:%d does not read: %s" % (path, number, line))
            signals.append((match.group(1), match.group(2)))
    return signals


def references(expression):
    return re.findall(r"<([^>]+)>|port:([\w\[\]]+)", expression)


class Leaves:
    """Values of the cone leaves: register states, ports and the rest"""

    def __init__(self, netlist, view, mask):
        self.netlist, self.view, self.mask = netlist, view, mask
        self.assigned = {}

    def state_nets(self, instance):
        if instance not in self.netlist.instances:
            sys.exit("eco_nets: no register %s" % instance)
        master, pins = self.netlist.instances[instance]
        return pins.get("Q"), pins.get("QN")

    def value(self, net, driver):
        key = self.key(net, driver)
        if key[0] == "const":
            return self.mask if key[1] else 0
        if key[0] == "state" and key[2]:
            return self.mask ^ self.variable(("state", key[1]))
        return self.variable(key[:2])

    def key(self, net, driver):
        if driver is None:
            return ("port", net, False)
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        if master.startswith("TIEHI"):
            return ("const", 1, False)
        if master.startswith("TIELO"):
            return ("const", 0, False)
        if re.match(r"^(DFF|SDF|DHL|DLL)", master):
            return ("state", instance, pin == "QN")
        return ("net", net, False)

    def variable(self, key):
        if key not in self.assigned:
            self.assigned[key] = random.getrandbits(WIDTH) & self.mask
        return self.assigned[key]


def cone_leaves(view, net, leaves):
    seen, stack, found = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = view.driver.get(current)
        master = view.netlist.instances[driver[0]][0] if driver else None
        if driver is None or BOUNDARY.match(master):
            key = leaves.key(current, driver)
            if key[0] != "const":
                found.add(key[:2])
            continue
        stack.extend(view.inputs(driver[0]).values())
    return found, seen


def simulate(netlist, view, functions, values_of, mask, nets):
    """Values of the given nets, with leaves from values_of(net, driver)"""
    values = {}
    compiled = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = view.driver.get(current)
            master = netlist.instances[driver[0]][0] if driver else None
            if driver is None or BOUNDARY.match(master):
                values[current] = values_of(current, driver)
                stack.pop()
                continue
            key = (master, driver[1])
            if key not in compiled:
                text = functions.get(master, {}).get(driver[1])
                if text is None:
                    sys.exit("eco_nets: no function for %s/%s" % (master, driver[1]))
                compiled[key] = compile_function(text)
            evaluate, names = compiled[key]
            inputs = view.inputs(driver[0])
            missing = [inputs[name] for name in names if inputs[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluate({name: values[inputs[name]] for name in names}, mask)
            stack.pop()
    return values


def evaluate_signal(expression, scope, state_value, port_value, mask):
    text = re.sub(r"<([^>]+)>", lambda m: "state(%r)" % m.group(1), expression)
    text = re.sub(r"port:([\w\[\]]+)", lambda m: "port(%r)" % m.group(1), text)
    names = dict(scope)
    names.update(state=state_value, port=port_value)
    value = eval(text, {"__builtins__": {}}, names)
    return value & mask


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signals", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the top routing layer of each candidate")
    parser.add_argument("--tcl", help="candidates as a Tcl dictionary")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    netlist = parse_netlist(arguments.netlist)
    view = View(netlist, parse_lef_directions(arguments.lef))
    functions = parse_liberty_functions(arguments.liberty)
    mask = (1 << WIDTH) - 1
    leaves = Leaves(netlist, view, mask)
    signals = read_signals(arguments.signals)

    # Signatures of every combinational net
    nets = [net for net, driver in view.driver.items()
            if not BOUNDARY.match(netlist.instances[driver[0]][0])]
    values = simulate(netlist, view, functions, leaves.value, mask, nets)
    by_value = defaultdict(list)
    for net in nets:
        by_value[values[net]].append(net)
    for net, driver in view.driver.items():
        if BOUNDARY.match(netlist.instances[driver[0]][0]):
            by_value[leaves.value(net, driver)].append(net)

    # Each signal, its candidates and their proofs
    scope, report, missing = {}, {}, []
    for name, expression in signals:
        value = evaluate_signal(expression, scope, lambda i: leaves.variable(("state", i)),
                                lambda p: leaves.variable(("port", p)), mask)
        scope[name] = value
        candidates = []
        for inverted, target in ((False, value), (True, mask ^ value)):
            for net in by_value.get(target, []):
                proved, support = prove(netlist, view, functions, leaves, net, inverted,
                                        expression, signals, name)
                if proved:
                    driver = view.driver.get(net)
                    candidates.append({"net": net, "inverted": inverted,
                                       "driver": driver[0] if driver else None,
                                       "master": netlist.instances[driver[0]][0] if driver else None,
                                       "inputs": support})
        candidates.sort(key=lambda item: (item["inputs"], item["inverted"], item["net"]))
        report[name] = {"expression": expression, "candidates": candidates}
        if not candidates:
            missing.append(name)
        print("%-22s %3d nets  %s" % (name, len(candidates),
                                     ", ".join("%s%s" % ("~" if c["inverted"] else "", c["net"])
                                               for c in candidates[:4])))

    if arguments.def_file:
        wanted = {c["net"] for item in report.values() for c in item["candidates"]}
        layers = top_layers(arguments.def_file, wanted)
        for item in report.values():
            for candidate in item["candidates"]:
                candidate["top_layer"] = layers.get(candidate["net"], 0)
    with open(arguments.output, "w") as handle:
        json.dump({"signals": report, "missing": missing}, handle, indent=1)
    if arguments.tcl:
        with open(arguments.tcl, "w") as handle:
            handle.write("# Proved nets of each signal, written by scripts/eco_nets.py\n")
            for name, item in report.items():
                rows = " ".join("{%s %s %s %d}" % (brace(c["net"]), "inverted" if c["inverted"] else "true",
                                                   brace(c["driver"] or "-"), c.get("top_layer", 0))
                                for c in item["candidates"])
                handle.write("dict set ::eco_candidates %s {%s}\n" % (name, rows))
    if missing:
        print("eco_nets: no proved net for %s" % ", ".join(missing))


def brace(text):
    return "{%s}" % text


def top_layers(path, wanted):
    """Highest routing layer of each wanted net's wiring in a DEF"""
    layers, current, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in wanted else None
                if current:
                    layers[current] = 0
                continue
            if current:
                found = [int(m) for m in re.findall(r"\bM(\d)\b", line)]
                found += [int(m) for m in re.findall(r"\bVIA\d(\d)", line)]
                if found:
                    layers[current] = max(layers[current], *found)
    return layers


def expand(expression, signals, upto):
    """The expression with earlier signals written out"""
    table = dict(signals[:[n for n, _ in signals].index(upto)])
    token = re.compile(r"<[^>]+>|port:[\w\[\]]+|[A-Za-z_]\w*")
    previous = None
    while previous != expression:
        previous = expression
        expression = token.sub(lambda m: "(%s)" % table[m.group(0)] if m.group(0) in table else m.group(0),
                               expression)
    return expression


def prove(netlist, view, functions, leaves, net, inverted, expression, signals, name):
    """Exhaustive comparison of a net with a signal over all their inputs"""
    full = expand(expression, signals, name)
    cone, _ = cone_leaves(view, net, leaves)
    wanted = set()
    for state, port in references(full):
        wanted.add(("state", state) if state else ("port", port))
    inputs = sorted(cone | wanted)
    if len(inputs) > PROOF_LIMIT:
        return False, len(inputs)
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(inputs):
        block = (1 << (1 << index)) - 1
        pattern, period = 0, 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        patterns[key] = pattern

    def leaf(current, driver):
        key = leaves.key(current, driver)
        if key[0] == "const":
            return mask if key[1] else 0
        value = patterns[key[:2]]
        return mask ^ value if key[0] == "state" and key[2] else value

    net_value = simulate(netlist, view, functions, leaf, mask, [net])[net]
    signal_value = evaluate_signal(full, {}, lambda i: patterns[("state", i)],
                                   lambda p: patterns[("port", p)], mask)
    if inverted:
        signal_value ^= mask
    return net_value == signal_value, len(inputs)


if __name__ == "__main__":
    main()
