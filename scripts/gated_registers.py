#!/usr/bin/env python3
# =============================================================================
#  gated_registers.py : registers behind clock gates, per module
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


class Untraced(Exception):
    pass


# -----------------------------------------------------------------------------
#  Netlist
# -----------------------------------------------------------------------------

def read_netlist(path):
    """Cell name, pins and the driver of every net of a flat netlist."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0 or "endmodule" not in text:
        raise Untraced(f"{path}: no whole module")
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text[start:]):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (name, pin)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        driver[left] = ("assign", right)
    return cells, driver


def clock_root(net, cells, driver, roots):
    """The clock root and, if any, the clock gate that a clock net comes from."""
    for _ in range(200):
        if net in roots:
            return roots[net], None
        source = driver.get(net)
        if source is None:
            raise Untraced(f"net {net} has no driver")
        name, pin = source
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if master.startswith("ICG") and pin == "GCLK":
            root, _ = clock_root(pins["CLK"], cells, driver, roots)
            return root, name
        if re.match(r"(BUF|INV|HB)", master) and "A" in pins:
            net = pins["A"]
            continue
        raise Untraced(f"net {net} is driven by {name} ({master}), not a buffer or clock gate")
    raise Untraced(f"net {net} has a clock path of over 200 cells")


# -----------------------------------------------------------------------------
#  Names
# -----------------------------------------------------------------------------

def module_of(name):
    parts = name.split(".")
    for part in parts[:-1]:
        if part.startswith("u_"):
            return re.sub(r"\[\d+\]$", "", part)
    return "(top)"


def register_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--root", action="append", required=True, metavar="NAME=INSTANCE",
                        help="a clock root, named by the cell that drives its net")
    parser.add_argument("--free", action="store_true",
                        help="list the registers on free-running clocks")
    parser.add_argument("--per-gate", action="store_true",
                        help="list the registers behind each clock gate")
    args = parser.parse_args()

    try:
        cells, driver = read_netlist(args.netlist)
        roots = {}
        for item in args.root:
            label, _, instance = item.partition("=")
            outputs = [net for net, (name, pin) in driver.items() if name == instance]
            if len(outputs) != 1:
                raise Untraced(f"root {instance} drives {len(outputs)} nets, not one")
            roots[outputs[0]] = label

        table = defaultdict(Counter)
        free = defaultdict(Counter)
        gates = defaultdict(set)
        behind = Counter()
        sinks = Counter()
        for name, (master, pins) in sorted(cells.items()):
            if master.startswith(("DFF", "SDF")):
                root, gate = clock_root(pins["CLK"], cells, driver, roots)
                module = module_of(name)
                table[module]["registers"] += 1
                if gate:
                    table[module]["gated"] += 1
                    gates[module].add(gate)
                    behind[gate] += 1
                else:
                    table[module][f"free {root}"] += 1
                    free[module][register_of(name)] += 1
            elif master.startswith("ICG"):
                root, gate = clock_root(pins["CLK"], cells, driver, roots)
                sinks[f"clock gates on free {root}" if gate is None else "clock gates behind gates"] += 1
            else:
                for pin in ("clk", "core_clk"):
                    if pin in pins and pins[pin] in driver:
                        root, gate = clock_root(pins[pin], cells, driver, roots)
                        kind = master if gate is None else f"{master} behind gates"
                        sinks[f"{kind} on {root}"] += 1
    except (Untraced, KeyError, OSError) as error:
        print(f"FAULT {error}")
        return 1

    if not table:
        print(f"FAULT {args.netlist}: no registers")
        return 1

    labels = sorted({label for counts in table.values() for label in counts if label.startswith("free")})
    columns = ["registers", "gated"] + labels
    print(f"{'module':<22}" + "".join(f"{c:>14}" for c in columns) + f"{'gates':>8}")
    total = Counter()
    for module in sorted(table):
        counts = table[module]
        total.update(counts)
        print(f"{module:<22}" + "".join(f"{counts[c]:>14}" for c in columns)
              + f"{len(gates[module]):>8}")
    print(f"{'all':<22}" + "".join(f"{total[c]:>14}" for c in columns)
          + f"{sum(len(g) for g in gates.values()):>8}")
    print()
    for label, count in sorted(sinks.items()):
        print(f"{label:<40}{count:>8}")

    if args.per_gate:
        print()
        for gate, count in sorted(behind.items()):
            print(f"{count:>6}  {gate}")

    if args.free:
        print()
        for module in sorted(free):
            for register, count in sorted(free[module].items()):
                print(f"{module:<22}{count:>6}  {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
