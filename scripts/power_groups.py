#!/usr/bin/env python3
# =============================================================================
#  power_groups.py : power by component and clocked registers by module
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PIN = "CLK"


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
#  Inputs of a sign-off run
# -----------------------------------------------------------------------------

def read_instances(path):
    """Cell and power in W of every leaf instance."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unparsed(f"{path}: header is not {' '.join(COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unparsed(f"{path}:{number}: {len(fields)} columns, not {len(COLUMNS)}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Unparsed(f"{path}:{number}: power is not a number")
        if fields[0] in instances:
            raise Unparsed(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        raise Unparsed(f"{path}: no instances")
    return instances


def read_groups(path):
    """Instances that the power check counts as registers and as clock network."""
    groups = {"sequential": set(), "clock": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = re.fullmatch(r"GROUP (sequential|clock) (.+)", line)
        if match:
            groups[match.group(1)].add(match.group(2))
        elif line == "SCRIPT FINISHED":
            finished = True
    if not finished or not groups["sequential"]:
        raise Unparsed(f"{path}: no register group, or the script did not finish")
    return groups


def read_activity(path):
    """Toggle density and duty of every annotated pin, keyed by instance.pin."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line)
        if not match:
            raise Unparsed(f"{path}: unparsed line: {line}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unparsed(f"{path}: no pin activity")
    return activity


# -----------------------------------------------------------------------------
#  Grouping
# -----------------------------------------------------------------------------

def is_macro(cell):
    return "_ASAP7_" not in cell


def module_of(instance):
    """First level below the top, with a generate scope joined to its instance."""
    parts = instance.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def components(instances, groups):
    """Dynamic power of the standard cells by group, their leakage, and each macro."""
    power = defaultdict(float)
    for name, instance in instances.items():
        if is_macro(instance["cell"]):
            power["macro " + instance["cell"]] += instance["total"]
            continue
        if name in groups["clock"]:
            group = "clock"
        elif name in groups["sequential"]:
            group = "registers"
        else:
            group = "combinational"
        power[group] += instance["internal"] + instance["switching"]
        power["leakage"] += instance["leakage"]
    return power


def registers(instances, groups, activity):
    """Register count, clocked count and power of each module."""
    modules = defaultdict(lambda: {"registers": 0, "clocked": 0, "internal": 0,
                                   "power": 0.0, "clocked_power": 0.0})
    for name in groups["sequential"]:
        if name not in instances:
            raise Unparsed(f"register {name} has no row in the instance table")
        instance = instances[name]
        if is_macro(instance["cell"]):
            continue
        pin = f"{name}.{CLOCK_PIN}"
        if pin not in activity:
            raise Unparsed(f"register {name} ({instance['cell']}) has no activity on {CLOCK_PIN}")
        row = modules[module_of(name)]
        row["registers"] += 1
        row["power"] += instance["total"]
        if activity[pin][0] > 0:
            row["clocked"] += 1
            row["clocked_power"] += instance["total"]
        if instance["internal"] > 0:
            row["internal"] += 1
    return modules


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

def report(run, power, modules):
    lines = [f"Power of {run}, mW", ""]
    lines.append(f"{'component':<28} {'power':>9}")
    own = 0.0
    for group in ("clock", "registers", "combinational", "leakage"):
        lines.append(f"{group:<28} {power[group] * 1e3:9.3f}")
        own += power[group]
    lines.append(f"{'standard cells':<28} {own * 1e3:9.3f}")
    for group in sorted(name for name in power if name.startswith("macro ")):
        lines.append(f"{group:<28} {power[group] * 1e3:9.3f}")

    lines += ["", "Registers by module; clocked where the clock pin toggles, power in mW", ""]
    lines.append(f"{'module':<34} {'registers':>9} {'clocked':>8} {'idle':>6} "
                 f"{'int>0':>6} {'power':>8} {'clocked':>8}")
    total = defaultdict(float)
    for module in sorted(modules):
        row = modules[module]
        lines.append(f"{module:<34} {row['registers']:9d} {row['clocked']:8d} "
                     f"{row['registers'] - row['clocked']:6d} {row['internal']:6d} "
                     f"{row['power'] * 1e3:8.3f} {row['clocked_power'] * 1e3:8.3f}")
        for key, value in row.items():
            total[key] += value
    lines.append(f"{'total':<34} {int(total['registers']):9d} {int(total['clocked']):8d} "
                 f"{int(total['registers'] - total['clocked']):6d} {int(total['internal']):6d} "
                 f"{total['power'] * 1e3:8.3f} {total['clocked_power'] * 1e3:8.3f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="output folder of a sign-off run")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        instances = read_instances(args.run / "power" / "instances.tsv")
        groups = read_groups(args.run / "power" / "clocks.log")
        activity = read_activity(args.run / "activity" / "activity.tcl")
        modules = registers(instances, groups, activity)
    except (Unparsed, OSError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    if not modules:
        print(f"power_groups: {args.run}: no standard-cell registers", file=sys.stderr)
        return 1

    text = report(args.run, components(instances, groups), modules)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
