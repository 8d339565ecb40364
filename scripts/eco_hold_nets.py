#!/usr/bin/env python3
# =============================================================================
#  eco_hold_nets.py : routed wiring held through an ECO route
# =============================================================================
"""Hold routed wiring through the detailed route of an ECO.

The router moves routed neighbours to make way for new wires, clock trunks
too. 'hold' moves the clock nets of a placed DEF (or, with --hold-routed,
every net with wiring) to SPECIALNETS, with their wires drawn as special
wires, so that the router takes them as obstacles and leaves them alone, and
drops them from the routing guides. A tapped net (--taps) stands in NETS
with only its driver and its new pins and without its wiring, so that the
router draws a branch from the driver to the new pins alone: the router
leaves a net with special wiring open, and would route a net with regular
wiring anew. Its old wiring, from the start DEF (--start), is held as a
special net of another name without pins, so that other nets keep clear of
it. 'splice' takes the routed DEF of
that session and puts the held nets back into NETS with their wiring of the
placed DEF, a tapped net with its new branch added. Rectangles that a net's
wiring repeats exactly are written once.
"""

import argparse
import re
import sys

from check_clock_wiring import Def, DefError, Lef, NetReader, find_clock_nets


def layer_widths(paths):
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def rule_widths(design, units):
    rules = {}
    for name, tokens in design.ndrs.items():
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[name] = widths
    return rules


def special_wiring(design, lef, widths, rules, name, alias=None, clear=None):
    """Special wiring statements that cover the regular wiring of one net,
    under another name and without pins if an alias is given, and without
    the shapes on M1, V1 and M2 that lie within the box clear."""
    stmt = design.nets[name]
    wiring = NetReader(design, lef, stmt, False).read()
    rule = next(iter(wiring.ndrs)) if wiring.ndrs else None
    if len(wiring.ndrs) > 1:
        raise DefError("net %s has several non-default rules" % name)
    units = int(design.header["UNITS DISTANCE MICRONS"])
    parts = []
    for shape, count in wiring.shapes.items():
        kind = shape[0]
        if kind == "OPTION":
            continue
        if clear and within(shape, clear):
            continue
        if kind == "WIRE":
            _, status, layer, mask, subnet, style, end_a, end_b = shape
            if mask is not None or subnet != () or any(word != "TAPER" for word in style):
                raise DefError("net %s: wire %s is not held by this script" % (name, shape))
            width = round(widths[layer] * units)
            if rule and "TAPER" not in style and layer in rules[rule]:
                width = rules[rule][layer]
            (point_a, ext_a), (point_b, ext_b) = end_a, end_b
            ext_a = width // 2 if ext_a is None else ext_a
            ext_b = width // 2 if ext_b is None else ext_b
            (xa, ya), (xb, yb) = point_a, point_b
            if xa == xb and ya == yb:
                parts.append("+ RECT %s ( %d %d ) ( %d %d )"
                              % (layer, xa - width // 2, ya - width // 2, xa + width // 2, ya + width // 2))
                continue
            if xa != xb and ya != yb:
                raise DefError("net %s: diagonal wire %s" % (name, shape))
            if xa == xb:
                low, high = sorted([(ya, ext_a), (yb, ext_b)])
                points = "( %d %d ) ( %d %d )" % (xa, low[0] - low[1], xa, high[0] + high[1])
            else:
                low, high = sorted([(xa, ext_a), (xb, ext_b)])
                points = "( %d %d ) ( %d %d )" % (low[0] - low[1], ya, high[0] + high[1], ya)
            parts.append("+ ROUTED %s %d %s" % (layer, width, points))
        elif kind == "RECT":
            _, status, layer, mask, subnet, style, low, high = shape
            if mask is not None or subnet != ():
                raise DefError("net %s: rectangle %s is not held by this script" % (name, shape))
            parts.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, low[0], low[1], high[0], high[1]))
        elif kind == "VIA":
            _, status, via, orient, mask, point = shape[:6]
            if mask is not None or len(shape) > 7 or (len(shape) == 7 and shape[6] != ()):
                raise DefError("net %s: via %s is not held by this script" % (name, shape))
            if orient:
                raise DefError("net %s: rotated via %s is not held by this script" % (name, shape))
            layers = lef.routing_layers(lef.via_layers.get(via, ()))
            if via in design.vias:
                layers = lef.routing_layers(design.vias[via][1])
            if not layers:
                raise DefError("net %s: layers of via %s are not known" % (name, via))
            layer = sorted(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))[0]
            parts.append("+ ROUTED %s 0 ( %d %d ) %s" % (layer, point[0], point[1], via))
        else:
            raise DefError("net %s: shape %s is not held by this script" % (name, shape))
        for _ in range(count - 1):
            parts.append(parts[-1])
    connections = " ".join("( %s )" % " ".join(conn) for conn in stmt.conns)
    if alias:
        name, connections = alias, ""
    body = "    - %s %s\n" % (name, connections)
    body += "".join("      %s\n" % part for part in parts)
    body += "      + USE %s ;\n" % (stmt.use or "SIGNAL")
    return body, len(parts)


def section_bounds(text, section):
    head = re.search(r"^%s\s+(\d+)\s*;[ \t\r]*\n" % section, text, re.M)
    tail = re.search(r"^END %s\s*$" % section, text, re.M)
    if not head or not tail:
        raise DefError("no %s section" % section)
    return head, tail


def rewrite(text, remove_nets, add_nets, remove_special, add_special, design_nets, design_special):
    """Text of a DEF with statements taken out of and put into its net sections."""
    pieces = []
    position = 0
    cuts = sorted([(stmt.start, stmt.end) for stmt in remove_nets]
                  + [(stmt.start, stmt.end) for stmt in remove_special])
    for start, end in cuts:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    for section, added, count in (("SPECIALNETS", add_special, design_special - len(remove_special)),
                                  ("NETS", add_nets, design_nets - len(remove_nets))):
        head, tail = section_bounds(text, section)
        total = count + len(added)
        insert = "".join(added)
        text = (text[:head.start()] + "%s %d ;\n" % (section, total) + text[head.end():tail.start()]
                + insert + text[tail.start():])
    return text


ROUTED = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")


def add_spacing_rule(text, source, nets):
    """Copy a non-default rule as ECO_SPACING and give it to the named nets"""
    head, tail = section_bounds(text, "NONDEFAULTRULES")
    rules = text[head.end():tail.start()]
    match = re.search(r"-\s+%s\s(.*?);" % re.escape(source), rules, re.S)
    if not match:
        raise DefError("no non-default rule %s" % source)
    count = int(head.group(1)) + 1
    copy = "    - ECO_SPACING %s;\n" % match.group(1)
    text = (text[:head.start()] + "NONDEFAULTRULES %d ;\n" % count + rules + copy
            + text[tail.start():])
    wanted = set(nets)
    head, tail = section_bounds(text, "NETS")
    body = text[head.end():tail.start()]
    pieces, position = [], 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?;", body, re.S | re.M):
        pieces.append(body[position:match.end() - 1])
        if match.group(1) in wanted:
            if "NONDEFAULTRULE" in match.group(0):
                raise DefError("net %s has a non-default rule already" % match.group(1))
            pieces.append(" + NONDEFAULTRULE ECO_SPACING ")
        pieces.append(";")
        position = match.end()
    pieces.append(body[position:])
    return text[:head.end()] + "".join(pieces) + text[tail.start():]


def guide_nets(path):
    names, inside = set(), False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside and stripped and stripped not in ("(", ")"):
                names.add(stripped)
            elif stripped == "(":
                inside = True
            elif stripped == ")":
                inside = False
    return names


def filter_guides(path, output, held):
    kept = dropped = 0
    with open(path) as handle, open(output, "w") as out:
        net, block = None, []
        for line in handle:
            stripped = line.strip()
            if net is None:
                net = stripped
                block = [line]
                continue
            block.append(line)
            if stripped == ")":
                if net in held:
                    dropped += 1
                else:
                    out.writelines(block)
                    kept += 1
                net = None
        if net is not None:
            raise DefError("%s ends inside the guides of %s" % (path, net))
    return kept, dropped


def within(shape, box):
    """True for a wire, rectangle or via of M1, V1 or M2 that lies in the box"""
    kind = shape[0]
    if kind == "WIRE":
        layer, points = shape[2], [shape[6][0], shape[7][0]]
    elif kind == "RECT":
        layer, points = shape[2], [shape[6], shape[7]]
    elif kind == "VIA":
        layer, points = ("V1" if shape[2].upper().startswith("VIA12") else shape[2]), [shape[5]]
    else:
        return False
    if layer not in ("M1", "M2", "V1"):
        return False
    (x_low, y_low), (x_high, y_high) = box
    return all(x_low <= x <= x_high and y_low <= y <= y_high for x, y in points)


def instance_box(design, lef_paths, name):
    """Placed box of an instance from its DEF component and its LEF size"""
    match = re.search(r"^\s*-\s+%s\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                      % re.escape(name), design.text, re.M | re.S)
    if not match:
        raise DefError("no placed component %s" % name)
    master, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    size = None
    for path in lef_paths:
        found = re.search(r"^MACRO\s+%s\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master),
                          open(path).read(), re.S | re.M)
        if found:
            size = float(found.group(1)), float(found.group(2))
            break
    if size is None:
        raise DefError("no LEF size of %s" % master)
    units = int(design.header["UNITS DISTANCE MICRONS"])
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y), (x + width, y + height)


def def_name(name):
    """An instance name as DEF writes it, with its bus brackets escaped"""
    if "\\" in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def split_taps(taps, start, top_layer):
    """Tapped nets that keep their wiring and gain a branch, and those wired
    no higher than top_layer, which are routed anew"""
    highest = {}
    for name in taps:
        text = start.text[start.nets[name].start:start.nets[name].end]
        layers = [int(m) for m in re.findall(r"\bM(\d)\b", text)]
        layers += [int(m) for m in re.findall(r"\bVIA\d(\d)", text)]
        highest[name] = max(layers) if layers else 0
    kept = {name: tap for name, tap in taps.items() if highest[name] > top_layer}
    anew = sorted(name for name in taps if highest[name] <= top_layer)
    return kept, anew


def held_alias(name):
    """Name of the special net that holds a tapped net's old wiring"""
    return "eco_held_" + name


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("{", " ").replace("}", " ").split()
            if not words:
                continue
            if len(words) < 3 or "/" not in words[1]:
                raise DefError("%s:%d does not read: %s" % (path, number, line.strip()))
            taps[words[0]] = (words[1], words[2:])
    return taps


def add_branch(body, branch, first=False):
    """A net statement with the routed wiring of another statement added"""
    start = re.search(r"\+\s+ROUTED\s", branch)
    wiring = branch[start.end():].rstrip().rstrip(";").rstrip()
    joint = "\n      + ROUTED " if first else "\n      NEW "
    return body.rstrip().rstrip(";").rstrip() + joint + wiring + " ;"


def drop_repeats(body):
    """A net statement with every exactly repeated patch rectangle written once"""
    lines, seen, count = [], set(), 0
    for line in body.split("\n"):
        key = line.strip()
        if re.match(r"NEW\s+\S+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+RECT\s", key) and not key.endswith(";"):
            if key in seen:
                count += 1
                continue
            seen.add(key)
        lines.append(line)
    return "\n".join(lines), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--placed", required=True, help="DEF before the route")
    parser.add_argument("--lef", required=True, nargs="+", action="extend")
    parser.add_argument("--output", required=True, help="DEF to write")
    parser.add_argument("--routed", help="splice: DEF of the routing session")
    parser.add_argument("--guides", help="hold: routing guides to filter")
    parser.add_argument("--guides-out", help="hold: filtered routing guides")
    parser.add_argument("--held", help="hold: list of held nets to write; splice: list to read")
    parser.add_argument("--clock-pin-names", default=r"(?i)^(?:.*_)?clk\d*$")
    parser.add_argument("--hold-routed", action="store_true",
                        help="hold: hold every net that has wiring, not only the clock nets")
    parser.add_argument("--taps", help="nets that keep their wiring and gain a branch: name, driver pin, new pins")
    parser.add_argument("--start", help="DEF of the start, whose wiring the tapped nets keep")
    parser.add_argument("--top-layer", type=int, default=4,
                        help="tapped nets wired on this metal and below are routed anew")
    parser.add_argument("--spacing-rule", metavar="RULE",
                        help="hold: give the nets to route a copy of this non-default rule, as ECO_SPACING")
    args = parser.parse_args()

    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        placed = Def(args.placed)
        if args.mode == "hold":
            reasons, unknown = find_clock_nets(placed, lef, re.compile(args.clock_pin_names))
            if unknown:
                raise DefError("cells without a LEF: %s" % ", ".join(sorted(unknown)))
            held = sorted(net for net in reasons if net in placed.nets)
            guided = guide_nets(args.guides)
            unrouted = sorted(name for name, stmt in placed.nets.items()
                              if name in guided and not ROUTED.search(placed.text, stmt.start, stmt.end))
            if args.hold_routed:
                held = sorted(set(held) | {name for name, stmt in placed.nets.items()
                                           if ROUTED.search(placed.text, stmt.start, stmt.end)})
            widths = layer_widths(args.lef)
            units = int(placed.header["UNITS DISTANCE MICRONS"])
            rules = rule_widths(placed, units)
            taps = read_taps(args.taps) if args.taps else {}
            start = Def(args.start) if taps else None
            unknown = [name for name in taps if name not in start.nets
                       or not ROUTED.search(start.text, start.nets[name].start, start.nets[name].end)]
            if unknown:
                raise DefError("tapped nets without wiring in the start: %s" % ", ".join(unknown[:5]))
            held = sorted(set(held) - set(taps))
            taps, anew = split_taps(taps, start, args.top_layer)
            special, shapes = [], 0
            for name in held:
                body, count = special_wiring(placed, lef, widths, rules, name)
                special.append(body)
                shapes += count
            for name, (driver, pins) in sorted(taps.items()):
                box = instance_box(start, args.lef, def_name(driver.rsplit("/", 1)[0]))
                body, count = special_wiring(start, lef, widths, rules, name, held_alias(name), box)
                special.append(body)
                shapes += count
            branches = ["    " + placed.text[placed.nets[name].start:placed.nets[name].end].strip() + "\n"
                        for name in anew]
            for name, (driver, pins) in sorted(taps.items()):
                connections = " ".join("( %s )" % " ".join(pin.rsplit("/", 1)) for pin in [driver] + pins)
                branches.append("    - %s %s + USE SIGNAL ;\n" % (name, connections))
            text = rewrite(placed.text, [placed.nets[name] for name in held + sorted(taps) + anew], branches, [], special,
                           len(placed.nets), len(placed.specialnets))
            if args.spacing_rule:
                text = add_spacing_rule(text, args.spacing_rule, unrouted)
            with open(args.output, "w") as handle:
                handle.write(text)
            with open(args.held, "w") as handle:
                handle.write("\n".join(held) + "\n")
            kept, dropped = filter_guides(args.guides, args.guides_out, set(held))
            print("eco_hold_nets: %d nets held (%d clock nets) with %d special shapes, %d nets to route "
                  "and %d branches%s; guides of %d nets kept, %d dropped"
                  % (len(held), len(set(held) & set(reasons)), shapes, len(unrouted), len(taps),
                     " with ECO_SPACING" if args.spacing_rule else "", kept, dropped))
        else:
            held = [line.strip() for line in open(args.held) if line.strip()]
            taps = read_taps(args.taps) if args.taps else {}
            start = Def(args.start) if taps else None
            taps, anew = split_taps(taps, start, args.top_layer) if taps else ({}, [])
            routed = Def(args.routed)
            missing = [name for name in held if name not in routed.specialnets]
            if missing:
                raise DefError("held nets missing from the routed DEF's SPECIALNETS: %s" % ", ".join(missing[:5]))
            again = [name for name in held if name in routed.nets]
            if again:
                raise DefError("held nets routed as regular nets: %s" % ", ".join(again[:5]))
            unrouted = [name for name in taps if name not in routed.nets
                        or not ROUTED.search(routed.text, routed.nets[name].start, routed.nets[name].end)]
            if unrouted:
                raise DefError("tapped nets without a routed branch: %s" % ", ".join(unrouted[:5]))
            restored, repeats = [], 0
            for name in held + sorted(taps):
                body = placed.text[placed.nets[name].start:placed.nets[name].end].strip()
                if name in taps:
                    body = add_branch(body, start.text[start.nets[name].start:start.nets[name].end].strip(), True)
                    body = add_branch(body, routed.text[routed.nets[name].start:routed.nets[name].end].strip())
                body, count = drop_repeats(body)
                repeats += count
                restored.append("    " + body + "\n")
            aliases = [held_alias(name) for name in sorted(taps)]
            missing = [name for name in aliases if name not in routed.specialnets]
            if missing:
                raise DefError("held wiring of tapped nets missing from the routed DEF: %s" % ", ".join(missing[:5]))
            text = rewrite(routed.text, [routed.nets[name] for name in sorted(taps)], restored,
                           [routed.specialnets[name] for name in held + aliases], [],
                           len(routed.nets), len(routed.specialnets))
            with open(args.output, "w") as handle:
                handle.write(text)
            print("eco_hold_nets: %d held nets put back with their placed wiring, %d with a new branch, "
                  "%d repeated rectangles written once" % (len(held), len(taps), repeats))
    except DefError as error:
        print("eco_hold_nets: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
