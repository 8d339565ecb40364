#!/usr/bin/env python3
# =============================================================================
#  eco_hold_nets.py : clock wiring held through an ECO route
# =============================================================================
"""Hold the clock nets' wiring through the detailed route of an ECO.

The router moves routed neighbours to make way for new wires, clock trunks
too. 'hold' moves every clock net of a placed DEF to SPECIALNETS, with its
wires drawn as special wires, so that the router takes them as obstacles and
leaves them alone; it also drops those nets from the routing guides. 'splice'
takes the routed DEF of that session and puts the clock nets back into NETS
with their wiring of the placed DEF, exactly as it was.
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


def special_wiring(design, lef, widths, rules, name):
    """Special wiring statements that cover the regular wiring of one net."""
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
            special, shapes = [], 0
            for name in held:
                body, count = special_wiring(placed, lef, widths, rules, name)
                special.append(body)
                shapes += count
            text = rewrite(placed.text, [placed.nets[name] for name in held], [], [], special,
                           len(placed.nets), len(placed.specialnets))
            if args.spacing_rule:
                text = add_spacing_rule(text, args.spacing_rule, unrouted)
            with open(args.output, "w") as handle:
                handle.write(text)
            with open(args.held, "w") as handle:
                handle.write("\n".join(held) + "\n")
            kept, dropped = filter_guides(args.guides, args.guides_out, set(held))
            print("eco_hold_nets: %d nets held (%d clock nets) with %d special shapes, %d nets to route%s; "
                  "guides of %d nets kept, %d dropped"
                  % (len(held), len(set(held) & set(reasons)), shapes, len(unrouted),
                     " with ECO_SPACING" if args.spacing_rule else "", kept, dropped))
        else:
            held = [line.strip() for line in open(args.held) if line.strip()]
            routed = Def(args.routed)
            missing = [name for name in held if name not in routed.specialnets]
            if missing:
                raise DefError("held nets missing from the routed DEF's SPECIALNETS: %s" % ", ".join(missing[:5]))
            again = [name for name in held if name in routed.nets]
            if again:
                raise DefError("held nets routed as regular nets: %s" % ", ".join(again[:5]))
            restored = [placed.text[placed.nets[name].start:placed.nets[name].end].strip() + "\n"
                        for name in held]
            restored = ["    " + body for body in restored]
            text = rewrite(routed.text, [], restored, [routed.specialnets[name] for name in held], [],
                           len(routed.nets), len(routed.specialnets))
            with open(args.output, "w") as handle:
                handle.write(text)
            print("eco_hold_nets: %d clock nets put back with their placed wiring" % len(held))
    except DefError as error:
        print("eco_hold_nets: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
