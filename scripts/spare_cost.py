#!/usr/bin/env python3
# =============================================================================
#  spare_cost.py : delay of a metal fix through a spare NAND2
# =============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

DISTANCES = (10, 20, 30, 40)
DRIVER = "INVx1_ASAP7_75t_L"
SPARE = "NAND2x1_ASAP7_75t_L"
INPUT_SLEW = 20.0


# -----------------------------------------------------------------------------
#  Liberty reader
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.name == name)]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(tokens, position, kind, name):
    group = Group(kind, name)
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        # A simple attribute holds one value, and its semicolon may be missing.
        if tokens[position + 1] == ":":
            group.attributes[token] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"unread Liberty text near '{token} {tokens[position + 1]}'")
        close = tokens.index(")", position)
        arguments = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
        if close + 1 < len(tokens) and tokens[close + 1] == "{":
            child, position = parse_group(tokens, close + 2, token, ",".join(arguments))
            group.groups.append(child)
        else:
            group.attributes[token] = arguments
            position = close + 2 if tokens[close + 1] == ";" else close + 1
    raise ValueError(f"{kind} ({name}) is not closed")


def read_cell(libraries, cell):
    pattern = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{")
    for path in libraries:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        match = pattern.search(text)
        if not match:
            continue
        text = re.sub(r"/\*.*?\*/", " ", text[match.end():], flags=re.S).replace("\\\n", " ")
        tokens = TOKEN.findall(text)
        group, _ = parse_group(tokens, 0, "cell", cell)
        return group, path
    sys.exit(f"spare_cost: no cell {cell} in {', '.join(p.name for p in libraries)}")


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, group):
        self.slews = numbers(group.attributes["index_1"][0])
        self.loads = numbers(group.attributes["index_2"][0])
        rows = [numbers(row) for row in group.attributes["values"]]
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            raise ValueError(f"table {group.kind} is not {len(self.slews)} by {len(self.loads)}")
        self.values = rows

    # Bilinear, and linear beyond the last index as the timer does
    def __call__(self, slew, load):
        def bracket(axis, value):
            i = 0
            while i < len(axis) - 2 and value > axis[i + 1]:
                i += 1
            return i, (value - axis[i]) / (axis[i + 1] - axis[i])

        i, u = bracket(self.slews, slew)
        j, v = bracket(self.loads, load)
        low = self.values[i][j] + v * (self.values[i][j + 1] - self.values[i][j])
        high = self.values[i + 1][j] + v * (self.values[i + 1][j + 1] - self.values[i + 1][j])
        return low + u * (high - low)


class Arc:
    def __init__(self, cell, pin):
        output = [p for p in cell.children("pin") if p.attributes.get("direction") == "output"][0]
        timing = [t for t in output.children("timing") if t.attributes.get("related_pin") == pin]
        if len(timing) != 1:
            raise ValueError(f"{cell.name}: {len(timing)} arcs from {pin}")
        self.tables = {kind: Table(timing[0].children(kind)[0])
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    # Output edge of an inverting arc: "rise" or "fall"
    def delay(self, edge, slew, load):
        return self.tables[f"cell_{edge}"](slew, load)

    def slew(self, edge, slew, load):
        return self.tables[f"{edge}_transition"](slew, load)


def pin_capacitance(cell, pin):
    return float(cell.children("pin", pin)[0].attributes["capacitance"])


# -----------------------------------------------------------------------------
#  Wire
# -----------------------------------------------------------------------------

# set_wire_rc -signal of the platform's setRC.tcl, in kohm and fF per um
def signal_wire(set_rc):
    text = Path(set_rc).read_text()
    match = re.search(r"^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                      text, re.M)
    if not match:
        sys.exit(f"spare_cost: no set_wire_rc -signal line in {set_rc}")
    layers = {name: (float(r), float(c)) for name, r, c in re.findall(
        r"^set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text, re.M)}
    return float(match.group(1)), float(match.group(2)), layers


# -----------------------------------------------------------------------------
#  Cost
# -----------------------------------------------------------------------------

def opposite(edge):
    return "fall" if edge == "rise" else "rise"


# -----------------------------------------------------------------------------
#  Fit of a fix in each path group
# -----------------------------------------------------------------------------

GROUP_LINE = re.compile(r"^(\S.{31}) (setup|hold)\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)")


def read_groups(path):
    groups = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"spare_cost: {error}")
    for line in text.splitlines():
        if line.startswith("Worst path of each group"):
            break
        match = GROUP_LINE.match(line)
        if match and match.group(2) == "setup" and not match.group(1).startswith("All ends"):
            groups[match.group(1).strip()] = float(match.group(6))
    if not groups:
        sys.exit(f"spare_cost: no setup group in {path}")
    return groups


def print_fits(rows, reports):
    costs = [(distance, total) for distance, _, _, _, total, _ in rows if distance <= 30]
    grades = [read_groups(path) for path in reports]
    if set(grades[0]) != set(grades[1]):
        sys.exit("spare_cost: the two reports hold different groups")

    def fits(slack):
        near = [f"{distance}" for distance, total in costs if total <= slack]
        return ", ".join(near) + " um" if near else "none"

    header = ("Path group", "1,062.5 MHz", "Fits at", "1,250 MHz", "Fits at")
    table = [(name, f"{grades[0][name]:+.1f} ps", fits(grades[0][name]),
              f"{grades[1][name]:+.1f} ps", fits(grades[1][name])) for name in grades[0]]
    widths = [max(len(row[k]) for row in table + [header]) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(".. Generated by scripts/spare_cost.py --path-groups from " +
          " and ".join(Path(path).name for path in reports))
    print("")
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Delay of a one-gate fix through a spare NAND2x1.")
    parser.add_argument("--platform", default=f"{flow_home}/platforms/asap7")
    parser.add_argument("--path-groups", nargs=2, metavar=("REPORT_1062", "REPORT_1250"),
                        help="flat path group reports at SS of both grades; prints the fit of a "
                             "one-gate fix in each setup group as a table")
    args = parser.parse_args()

    platform = Path(args.platform)
    libraries = sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_LVT_SS_nldm_*.lib*"))
    if not libraries:
        sys.exit(f"spare_cost: no LVT SS Liberty in {platform / 'lib' / 'NLDM'}")
    driver, driver_lib = read_cell(libraries, DRIVER)
    spare, spare_lib = read_cell(libraries, SPARE)
    resistance, capacitance, layers = signal_wire(platform / "setRC.tcl")
    if not {"M2", "M7"} <= set(layers):
        sys.exit(f"spare_cost: no set_layer_rc of M2 to M7 in {platform / 'setRC.tcl'}")

    driver_arc = Arc(driver, "A")
    spare_pins = {pin: pin_capacitance(spare, pin) for pin in ("A", "B")}
    spare_arcs = {pin: Arc(spare, pin) for pin in spare_pins}

    # The load pin that the fix moves behind the spare is a NAND2x1 input. Its
    # capacitance is left on the driver's net as well, which errs on the slow side.
    load_pin = spare_pins["A"]

    rows = []
    for distance in DISTANCES:
        wire_r = resistance * distance
        wire_c = capacitance * distance
        worst = None
        for edge in ("rise", "fall"):
            before = driver_arc.delay(edge, INPUT_SLEW, load_pin)
            for pin, pin_c in spare_pins.items():
                driver_load = load_pin + wire_c + pin_c
                added = driver_arc.delay(edge, INPUT_SLEW, driver_load) - before
                nand_slew = driver_arc.slew(edge, INPUT_SLEW, driver_load)
                nand = spare_arcs[pin].delay(opposite(edge), nand_slew, wire_c + load_pin)
                wires = wire_r * (wire_c / 2 + pin_c) + wire_r * (wire_c / 2 + load_pin)
                row = (distance, added, nand, wires, added + nand + wires,
                       f"{edge}/{opposite(edge)} via {pin}")
                if worst is None or row[4] > worst[4]:
                    worst = row
        rows.append(worst)

    if args.path_groups:
        print_fits(rows, args.path_groups)
        return

    signal_layers = [rc for name, rc in layers.items() if name != "M1"]
    print(f"Delay added by a one-gate fix through a spare {SPARE.split('_')[0]}, SS corner, LVT")
    print(f"Cells from {driver_lib.name} and {spare_lib.name}")
    print("")
    print(f"{'d_um':>5} {'driver_ps':>10} {'nand2_ps':>9} {'wires_ps':>9} {'total_ps':>9}  edges (driver/spare)")
    for distance, added, nand, wires, total, edges in rows:
        print(f"{distance:5d} {added:10.1f} {nand:9.1f} {wires:9.1f} {total:9.1f}  {edges}")
    print("")
    print(f"The driver, {DRIVER.split('_')[0]} at {INPUT_SLEW:.0f} ps input slew, drives a load pin "
          f"(a NAND2x1 input, {load_pin:.3f} fF) and gains a wire of d um and the spare's input.")
    print("The spare, at the driver's output transition, drives a wire of d um back to the load pin, "
          "whose capacitance also stays on the driver.")
    print(f"Wires are set_wire_rc -signal of setRC.tcl ({resistance * 1000:.1f} ohm/um, "
          f"{capacitance:.3f} fF/um), as in placement estimates. Its set_layer_rc values for "
          f"M2 to M7 span {min(r for r, c in signal_layers) * 1000:.1f} to "
          f"{max(r for r, c in signal_layers) * 1000:.1f} ohm/um and "
          f"{min(c for r, c in signal_layers):.3f} to {max(c for r, c in signal_layers):.3f} fF/um.")
    print("Each wire adds its Elmore delay R(C/2 + C_pin). Cells see the whole load, interpolated "
          "bilinearly in their NLDM tables.")
    print("The driver column is its delay less that without the fix. Each row is the worse of "
          "both edges and both spare inputs.")


if __name__ == "__main__":
    main()
