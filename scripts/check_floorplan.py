#!/usr/bin/env python3
# =============================================================================
#  check_floorplan.py : placed layout held to floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# -----------------------------------------------------------------------------
#  Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    """Plain assignments of a flow settings file, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def def_sections(text):
    sections = {}
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    sections = def_sections(text)

    design["components"] = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    design["pins"] = {}
    for entry in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    design["nets"] = {}
    design["wire_layers"] = set()
    for entry in sections["NETS"].split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(i), p) for i, p in pins]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", sections["SPECIALNETS"]))
    design["blockages"] = sections["BLOCKAGES"].strip()
    return design


# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append("%-5s %-22s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        self.lines.append("%-5s %-22s %s" % ("info", name, detail))


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def check_outline(design, settings, result):
    die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    result.check("outline", all(abs(a - b) < 1e-3 for a, b in zip(design["die"], die)),
                 "die %s um against %s" % (design["die"], die))
    rows = design["rows"]
    bottom = min(row[1] for row in rows)
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    inside = (left >= core[0] - 1e-3 and bottom >= core[1] - 1e-3 and right <= core[2] + 1e-3)
    result.check("rows", inside, "%d rows from x %.3f to %.3f, y from %.3f" % (len(rows), left, right, bottom))
    return core


def check_utilization(design, masters, settings, core, result):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    kinds = {"flops": 0, "scan flops": 0, "clock gates": 0, "taps": 0, "buffers": 0, "logic": 0}
    flavours = {}
    for component in design["components"].values():
        master = component["master"]
        size = masters.get(master)
        if size is None:
            result.check("cell views", False, "no LEF view of %s" % master)
            return
        cell_area += size["width"] * size["height"]
        if "WELLTAP" in size["class"]:
            kinds["taps"] += 1
            continue
        flavour = master.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
        if master.startswith("SDF"):
            kinds["scan flops"] += 1
        elif master.startswith("DFF"):
            kinds["flops"] += 1
        elif master.startswith("ICG"):
            kinds["clock gates"] += 1
        elif master.startswith("BUF"):
            kinds["buffers"] += 1
        else:
            kinds["logic"] += 1
    cells = sum(flavours.values())
    utilization = 100.0 * cell_area / core_area
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    result.check("utilization", abs(utilization - target) <= tolerance,
                 "%.1f%% of %.1f um2 (cells and taps %.1f um2), target %.0f%% +- %.0f"
                 % (utilization, core_area, cell_area, target, tolerance))
    result.note("cells", "%d placed, %s" % (cells, ", ".join("%s %d" % kv for kv in kinds.items())))
    shares = ", ".join("%s %.1f%%" % (f, 100.0 * n / cells) for f, n in sorted(flavours.items()))
    result.note("flavours", shares)


def check_keepouts(design, masters, core, result):
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        size = masters[component["master"]]
        if (component["x"] < core[0] - 1e-3 or component["y"] < core[1] - 1e-3
                or component["x"] + size["width"] > core[2] + 1e-3
                or component["y"] + size["height"] > core[3] + 1e-3):
            outside.append(name)
    result.check("placed", not unplaced, "%d unplaced %s" % (len(unplaced), unplaced[:3]))
    result.check("keep-outs", not outside,
                 "%d cells in the margin between core and die %s" % (len(outside), outside[:3]))
    result.note("blockages", "none" if not design["blockages"] else "present")


def pin_base(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(design, settings, result):
    width = design["die"][2]
    height = design["die"][3]
    south_groups = settings["CHECK_SOUTH_PINS"].split()
    sides = {"north": [], "south": [], "east": [], "west": []}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["y"] is None:
            wrong.append(name + " unplaced")
            continue
        if pin["y"] <= 0.5:
            side = "south"
        elif pin["y"] >= height - 0.5:
            side = "north"
        else:
            side = "west" if pin["x"] < width / 2 else "east"
        sides[side].append(name)
        expected = "south" if pin_base(name)[0] in south_groups else "north"
        if side != expected:
            wrong.append("%s on %s" % (name, side))
    result.check("pin sides", not wrong, "%d south, %d north, %d misplaced %s"
                 % (len(sides["south"]), len(sides["north"]), len(wrong), wrong[:4]))

    for bus in settings["CHECK_ORDERED_BUSES"].split():
        bits = sorted((pin_base(n)[1], p["x"]) for n, p in design["pins"].items()
                      if pin_base(n)[0] == bus and "[" in n)
        ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
        result.check("pin order " + bus, ordered and len(bits) > 0,
                     "%d bits, west to east in index order: %s" % (len(bits), ordered))

    for name in settings["CHECK_CENTRE_PINS"].split():
        pin = design["pins"].get(name)
        same_edge = [p["x"] for n, p in design["pins"].items()
                     if p["y"] is not None and pin and abs(p["y"] - pin["y"]) < 0.5]
        pitch = min((abs(a - b) for a in same_edge for b in same_edge if a != b), default=1.0)
        off = abs(pin["x"] - width / 2) if pin else None
        result.check("centre " + name, pin is not None and off <= pitch + 1e-3,
                     "%.3f um from the middle of its edge" % off if pin else "missing")

    for pair in settings["CHECK_ADJACENT_PINS"].split():
        first, second = pair.split(":")
        a = design["pins"].get(first)
        b = design["pins"].get(second)
        between = [n for n, p in design["pins"].items()
                   if a and b and p["y"] is not None and abs(p["y"] - a["y"]) < 0.5
                   and min(a["x"], b["x"]) < p["x"] < max(a["x"], b["x"])]
        result.check("beside " + second, a and b and abs(a["y"] - b["y"]) < 0.5 and not between,
                     "%s next to %s" % (second, first))


def check_macros(design, masters, settings, result):
    allowed = settings.get("CHECK_MACRO_ORIENT", "").split()
    macros = {n: c for n, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    if not macros:
        result.note("macros", "none in this design")
        return
    bad = [n for n, c in macros.items() if c["orient"] not in allowed or c["status"] != "FIXED"]
    result.check("macro orientation", not bad, "%d macros, %d not fixed in %s %s"
                 % (len(macros), len(bad), allowed, bad[:3]))


def check_layers(design, settings, limits, result):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    result.check("routing layer", settings["MAX_ROUTING_LAYER"] == top,
                 "flow routes up to %s, limit %s" % (settings["MAX_ROUTING_LAYER"], top))
    supply_pins = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    on_top = supply_pins and all(set(p["layers"]) == {supply} for p in supply_pins.values())
    result.check("supply pins", on_top, "%s on %s" % (sorted(supply_pins), supply))
    high = [l for l in design["special_layers"] if layer_index(l) > layer_index(supply)]
    result.check("grid layers", not high, "grid on %s" % sorted(design["special_layers"]))
    signal = {l for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")
              for l in p["layers"]} | design["wire_layers"]
    high = [l for l in signal if layer_index(l) > layer_index(top)]
    result.check("signal layers", not high, "pins and wires on %s" % sorted(signal))


def check_chains(design, settings, result):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def is_buffer(inst):
        return inst in components and components[inst]["master"].startswith("BUF")

    # Follow a net to the next scan input, through buffers that repair added.
    def next_scan_input(net, seen):
        for inst, pin in nets.get(net, []):
            if pin == "SI":
                return inst
        for inst, pin in nets.get(net, []):
            if pin == "A" and is_buffer(inst) and inst not in seen:
                seen.add(inst)
                found = next_scan_input(pin_net.get((inst, "Y")), seen)
                if found:
                    return found
        return None

    def reaches_port(net, port, seen):
        if any(inst == "PIN" and pin == port for inst, pin in nets.get(net, [])):
            return True
        for inst, pin in nets.get(net, []):
            if pin == "A" and is_buffer(inst) and inst not in seen:
                seen.add(inst)
                if reaches_port(pin_net.get((inst, "Y")), port, seen):
                    return True
        return False

    count = int(settings["SCAN_CHAINS"])
    scan_in = settings["SCAN_IN"]
    scan_out = settings["SCAN_OUT"]
    not_last = settings["SCAN_NOT_LAST"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in components.items()
             if c["master"].startswith("DFF") and not fnmatch.fnmatchcase(n, settings["CHECK_NON_SCAN"])]
    result.check("scan flops", not plain and scan_flops,
                 "%d scan flops, %d other flops outside the reset synchronizers %s"
                 % (len(scan_flops), len(plain), plain[:3]))

    visited = set()
    lengths = []
    problems = []
    for k in range(count):
        port = "%s[%d]" % (scan_in, k)
        net = next((n for n, pins in nets.items() if ("PIN", port) in pins), None)
        chain = []
        inst = next_scan_input(net, set()) if net else None
        while inst and inst not in visited:
            visited.add(inst)
            chain.append(inst)
            inst = next_scan_input(pin_net.get((inst, "QN")), set())
        lengths.append(len(chain))
        if not chain:
            problems.append("chain %d is empty" % k)
            continue
        if not reaches_port(pin_net.get((chain[-1], "QN")), "%s[%d]" % (scan_out, k), set()):
            problems.append("chain %d does not end at %s[%d]" % (k, scan_out, k))
        edges = "".join(components[i]["master"][3] for i in chain)
        if "HL" in edges:
            problems.append("chain %d has a rising-edge flop before a falling-edge one" % k)
        if fnmatch.fnmatchcase(chain[-1], not_last):
            problems.append("chain %d ends on %s" % (k, chain[-1]))
    missing = scan_flops - visited
    spread = max(lengths) - min(lengths)
    result.check("scan chains", not problems and not missing
                 and spread <= int(settings["SCAN_CHAIN_SPREAD"]),
                 "%d chains of %s flops, %d flops outside every chain %s"
                 % (count, lengths, len(missing), problems[:3]))

    # Every net of the scan enable tree, from the port through its buffers,
    # stays within the fanout limit, and the tree reaches every scan flop.
    enable = next((n for n, pins in nets.items() if ("PIN", settings["SCAN_ENABLE"]) in pins), None)
    limit = int(settings["CHECK_SCAN_ENABLE_FANOUT"])
    tree = [enable] if enable else []
    worst = 0
    reached = set()
    buffers = 0
    while tree:
        net = tree.pop()
        loads = [(i, p) for i, p in nets.get(net, []) if i != "PIN" and p not in ("Y", "QN")]
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if pin == "A" and is_buffer(inst):
                buffers += 1
                tree.append(pin_net.get((inst, "Y")))
            elif pin == "SE":
                reached.add(inst)
    result.check("scan enable tree", enable is not None and worst <= limit and scan_flops <= reached,
                 "%d buffers, largest fanout %d (limit %d), %d of %d scan flops reached"
                 % (buffers, worst, limit, len(reached & scan_flops), len(scan_flops)))


# -----------------------------------------------------------------------------
#  Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    masters = read_lef(args.lef)
    design = read_def(args.def_file)

    result = Result()
    core = check_outline(design, settings, result)
    check_utilization(design, masters, settings, core, result)
    check_keepouts(design, masters, core, result)
    check_pins(design, settings, result)
    check_macros(design, masters, settings, result)
    check_layers(design, settings, limits, result)
    check_chains(design, settings, result)

    text = "\n".join(result.lines) + "\n%d checks failed\n" % result.failures
    print(text, end="")
    if args.report:
        open(args.report, "w").write(text)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
