#!/usr/bin/env python3
# =============================================================================
#  eco_prove_names.py : the ECO'd top's netlist, with its new registers named
# =============================================================================
"""Copy the ECO'd top netlist for the equivalence proof, renaming each spare
flop that the ECO stage took for a new register to that register's instance
name in the synthesis of the patched RTL.

The equivalence checker pairs registers through the synthesis stages of the
patched RTL, which name the new registers as the RTL does. A spare flop keeps
its spare name in the layout, so without the new name the checker finds no
partner for it. A rename changes no cell, pin or net: the copy has the same
function as the netlist it comes from, and only the copy is proved.

The ECO stage's list of used spares names the function of each. A flop listed
as "MARKED of pod K" takes the synthesis's register of
g_acquisition[K].u_acquisition.marked. The run fails if a listed flop is not
in the netlist exactly once, if a register is not found exactly once in the
synthesis, if a new name is already taken in the netlist, or if the count of
renamed flops differs from --expect.
"""

import argparse
import re
import sys

FUNCTIONS = [
    (re.compile(r"^MARKED of pod (\d+)$"), "g_acquisition[{0}].u_acquisition.marked$"),
]

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"FAIL eco_prove_names: {message}")
    sys.exit(1)


def read_used(path):
    used = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                fail(f"{path}: line without instance, cell and function: {line.strip()}")
            used.append((fields[0], fields[1], fields[2]))
    return used


def instances(text):
    """Instance name -> (cell, match start) of every cell instance."""
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        found.setdefault(name, []).append(cell)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="ECO'd top netlist")
    parser.add_argument("--used", required=True, help="used spares written by the ECO stage")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--expect", type=int, required=True, help="count of flops to rename")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(args.synth) as handle:
        synth_names = instances(handle.read())
    net_names = instances(netlist)

    renames = []
    for spare, cell, function in read_used(args.used):
        for pattern, register in FUNCTIONS:
            match = pattern.match(function)
            if not match:
                continue
            prefix = register.format(*match.groups())
            targets = [name for name in synth_names if name.startswith(prefix)]
            if len(targets) != 1:
                fail(f"{spare} ({function}): {len(targets)} registers {prefix}* in the synthesis")
            target = targets[0]
            if len(net_names.get(spare, [])) != 1 or net_names[spare][0] != cell:
                fail(f"{spare} is not in the netlist once as {cell}")
            if target in net_names:
                fail(f"{target} is already a name in the netlist")
            renames.append((spare, cell, target))

    if len(renames) != args.expect:
        fail(f"{len(renames)} flops to rename, expected {args.expect}")

    for spare, cell, target in renames:
        pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"\s+" + re.escape(spare) + r"\s*\(", re.M)
        netlist, count = pattern.subn(lambda m: f"{m.group(1)}{cell} \\{target} (", netlist)
        if count != 1:
            fail(f"{spare}: renamed {count} times")
        print(f"{spare} {cell} -> {target}")

    with open(args.output, "w") as handle:
        handle.write(netlist)
    print(f"PASS eco_prove_names: {len(renames)} flops renamed")


if __name__ == "__main__":
    main()
