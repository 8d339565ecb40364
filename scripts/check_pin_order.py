#!/usr/bin/env python3
# =============================================================================
#  check_pin_order.py : pod pin order table against the routed DEF
# =============================================================================

import argparse
import re
import sys

# DEF orientation to a transform of a shape's point about the pin's origin
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
#  Document
# -----------------------------------------------------------------------------

def read_section(path, title):
    """Lines of the numbered section with this title, up to the next one."""
    lines = open(path).read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        heading = re.fullmatch(r"\d+ (.+)", lines[index])
        underline = lines[index + 1]
        if heading and underline and set(underline) == {"="} and len(underline) >= len(lines[index]):
            if start is not None:
                return lines[start:index]
            if heading.group(1) == title:
                start = index + 2
    if start is None:
        raise Unparsed(f"{path}: no section '{title}'")
    return lines[start:]


def read_prose(lines):
    """Edge, layer and pitch of the table's pins, and the edge of all others."""
    text = " ".join(" ".join(lines).split())
    placed = re.search(r"The pod's (\w+)-edge pins lie on (M\d+)\b.*?, ([\d.]+) um apart", text)
    others = re.search(r"All other pod pins lie on its (\w+) edge", text)
    if not placed or not others:
        raise Unparsed("section text gives no edge, layer and pitch, or no edge for the other pins")
    return placed.group(1), placed.group(2), float(placed.group(3)), others.group(1)


def read_table(lines):
    """Rows of the first simple table, as lists of cells, continuation lines joined."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(borders) < 3:
        raise Unparsed("no table in the section")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (start, end) in enumerate(spans):
            end = len(line) if number == len(spans) - 1 else spans[number + 1][0]
            cells.append(line[start:end].strip())
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
    return rows


def expand_names(cell):
    names = re.findall(r"``([^`]+)``", cell)
    if len(names) == 1 and re.fullmatch(r"``[^`]+``", cell):
        return names
    if len(names) == 2 and re.fullmatch(r"``[^`]+`` to ``[^`]+``", cell):
        first = re.fullmatch(r"(\w+)\[(\d+)\]", names[0])
        last = re.fullmatch(r"(\w+)\[(\d+)\]", names[1])
        if first and last and first.group(1) == last.group(1) and int(first.group(2)) <= int(last.group(2)):
            base = first.group(1)
            return [f"{base}[{bit}]" for bit in range(int(first.group(2)), int(last.group(2)) + 1)]
    raise Unparsed(f"pins '{cell}'")


def expand_slots(cell):
    single = re.fullmatch(r"\d+", cell)
    if single:
        return [int(cell)]
    span = re.fullmatch(r"(\d+) to (\d+)", cell)
    if span and int(span.group(1)) <= int(span.group(2)):
        return list(range(int(span.group(1)), int(span.group(2)) + 1))
    raise Unparsed(f"slots '{cell}'")


def centre_of(cell, slot):
    if re.fullmatch(r"-?\d+(\.\d+)?", cell):
        return float(cell)
    formula = re.fullmatch(r"(-?\d+(?:\.\d+)?) \+ (\d+(?:\.\d+)?) slot", cell)
    if formula:
        return float(formula.group(1)) + float(formula.group(2)) * slot
    raise Unparsed(f"centre x '{cell}'")


def read_pin_table(path, title):
    lines = read_section(path, title)
    edge, layer, pitch, other_edge = read_prose(lines)
    pins = {}
    for cells in read_table(lines):
        if len(cells) != 3:
            raise Unparsed(f"row {cells}")
        names = expand_names(cells[0])
        slots = expand_slots(cells[1])
        if len(names) != len(slots):
            raise Unparsed(f"row {cells}: {len(names)} pins in {len(slots)} slots")
        for name, slot in zip(names, slots):
            if name in pins:
                raise Unparsed(f"pin {name} given twice")
            pins[name] = {"slot": slot, "x": centre_of(cells[2], slot)}
    return pins, edge, layer, pitch, other_edge


# -----------------------------------------------------------------------------
#  DEF
# -----------------------------------------------------------------------------

def read_def_pins(path):
    """Die box and every pin's layers and bounding box in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        layers = set()
        points = []
        for port in re.split(r"\+ PORT\b", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes:
                continue
            if not place or place.group(3) not in ORIENTS:
                raise Unparsed(f"{path}: pin {name} has no placement that this check reads")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENTS[place.group(3)]
            for layer, *corners in shapes:
                layers.add(layer)
                corners = [int(value) for value in corners]
                for x, y in ((corners[0], corners[1]), (corners[2], corners[3])):
                    dx, dy = turn(x, y)
                    points.append(((origin_x + dx) / scale, (origin_y + dy) / scale))
        if not points:
            raise Unparsed(f"{path}: pin {name} has no shape")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "box": (min(xs), min(ys), max(xs), max(ys))}

    if len(pins) != int(section.group(1)):
        raise Unparsed(f"{path}: {len(pins)} pins read, PINS gives {section.group(1)}")
    return die, pins


def edge_of(box, die, tolerance):
    edges = [side for side, touches in (
        ("west",  abs(box[0] - die[0]) <= tolerance),
        ("south", abs(box[1] - die[1]) <= tolerance),
        ("east",  abs(box[2] - die[2]) <= tolerance),
        ("north", abs(box[3] - die[3]) <= tolerance)) if touches]
    return "/".join(edges) if edges else "inside"


# -----------------------------------------------------------------------------
#  Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", default="Pod Pin Order")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001)
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        table, edge, layer, pitch, other_edge = read_pin_table(args.doc, args.section)
        die, pins = read_def_pins(args.def_path)
    except (Unparsed, OSError) as error:
        print(f"FAIL pin order: cannot read {error}")
        return 1

    lines = [f"Pin order of section '{args.section}' in {args.doc} against {args.def_path}",
             f"Table pins on the {edge} edge on {layer}, {pitch:.3f} um apart, all others on the "
             f"{other_edge} edge, tolerance {args.tolerance:.3f} um",
             "",
             "%-12s %4s %10s %10s %9s %-7s %-6s %s" % ("pin", "slot", "table_x", "def_x", "diff",
                                                      "layer", "edge", "verdict")]
    faults = []

    # Table pins
    for name, row in sorted(table.items(), key=lambda item: item[1]["slot"]):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: in the table, not in the DEF")
            lines.append("%-12s %4d %10.3f %10s %9s %-7s %-6s FAIL" % (name, row["slot"], row["x"],
                                                                     "-", "-", "-", "-"))
            continue
        box = pin["box"]
        centre = (box[0] + box[2]) / 2.0
        pin_layer = "/".join(sorted(pin["layers"]))
        pin_edge = edge_of(box, die, args.tolerance)
        wrong = []
        if abs(centre - row["x"]) > args.tolerance:
            wrong.append(f"centre x {centre:.3f}, table {row['x']:.3f}")
        if pin["layers"] != {layer}:
            wrong.append(f"layer {pin_layer}, table {layer}")
        if pin_edge != edge:
            wrong.append(f"edge {pin_edge}, table {edge}")
        faults.extend(f"{name}: {fault}" for fault in wrong)
        lines.append("%-12s %4d %10.3f %10.3f %9.3f %-7s %-6s %s" % (
            name, row["slot"], row["x"], centre, centre - row["x"], pin_layer, pin_edge,
            "FAIL" if wrong else "pass"))

    # Slots and pitch
    slots = sorted(row["slot"] for row in table.values())
    if slots != list(range(len(slots))):
        faults.append(f"slots {slots[0]} to {slots[-1]} are not numbered from 0 without a gap")
    placed = sorted((row["slot"], name) for name, row in table.items() if name in pins)
    centres = [(name, (pins[name]["box"][0] + pins[name]["box"][2]) / 2.0) for _, name in placed]
    for (west, west_x), (east, east_x) in zip(centres, centres[1:]):
        if abs(east_x - west_x - pitch) > args.tolerance:
            faults.append(f"{west} to {east}: {east_x - west_x:.3f} um apart, not {pitch:.3f} um")

    # Pins that the table leaves out
    others = 0
    for name, pin in sorted(pins.items()):
        if name in table or pin["use"] in ("POWER", "GROUND"):
            continue
        others += 1
        pin_edge = edge_of(pin["box"], die, args.tolerance)
        if pin_edge == edge:
            faults.append(f"{name}: on the {edge} edge in the DEF, not in the table")
        elif pin_edge != other_edge:
            faults.append(f"{name}: on the {pin_edge} edge, not the {other_edge} edge")

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append(f"Pin order: {len(table)} table pins, {others} other signal pins, "
                 f"{len(faults)} differences")

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    print(lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
