#!/usr/bin/env python3
# =============================================================================
#  check_top_floorplan.py : top layout held to its floorplan targets
# =============================================================================

import argparse
import re
import sys
import tomllib

from check_floorplan import Result, layer_index, pin_base, read_def, read_lef, read_settings


# -----------------------------------------------------------------------------
#  Readers
# -----------------------------------------------------------------------------

def read_pin_edges(paths):
    """Edge (west or east) on which the signal pins of each LEF macro lie."""
    edges = {}
    for path in paths:
        name = None
        width = 0.0
        centres = []
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, width, centres = words[1], 0.0, []
            elif name and words[0] == "SIZE":
                width = float(words[1])
            elif name and words[0] == "PIN":
                use = "SIGNAL"
            elif name and words[0] == "USE":
                use = words[1].rstrip(";")
            elif name and words[0] == "RECT" and use == "SIGNAL":
                centres.append((float(words[1]) + float(words[3])) / 2.0)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                if centres and width > 0:
                    mean = sum(centres) / len(centres)
                    edges[name] = "west" if mean < width / 2.0 else "east"
                name = None
    return edges


def is_counted(master, masters):
    """Logic cells only: no macro, tap, filler or decap."""
    kind = masters[master]["class"]
    return not (kind.startswith("BLOCK") or "WELLTAP" in kind or "SPACER" in kind
                or master.startswith(("DECAP", "FILLER", "TAPCELL")))


# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------

def check_slvt(level, design, masters, limit, result):
    cells = [c["master"] for c in design["components"].values() if is_counted(c["master"], masters)]
    slvt = [m for m in cells if m.endswith("_SL")]
    share = 100.0 * len(slvt) / len(cells) if cells else 100.0
    area = sum(masters[m]["width"] * masters[m]["height"] for m in cells)
    slvt_area = sum(masters[m]["width"] * masters[m]["height"] for m in slvt)
    result.check("SLVT share " + level, cells and share <= limit,
                 "%d of %d cells, %.1f%% (limit %.0f%%), %.1f%% of the area"
                 % (len(slvt), len(cells), share, limit, 100.0 * slvt_area / area if area else 0.0))


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def box(component, masters):
    size = masters[component["master"]]
    return (component["x"], component["y"], component["x"] + size["width"], component["y"] + size["height"])


def find_pods(design, masters):
    pods = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"u_pod(\d+)", name)
        if match:
            pods[int(match.group(1))] = component
    return pods


def find_pairs(design):
    pairs = {}
    for name, component in design["components"].items():
        match = re.search(r"pair\[(\d+)\].*(even|odd)", name)
        if match and component["master"].startswith("fakeram"):
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return pairs


def check_utilization(design, masters, pairs, limit, result):
    row_height = min(m["height"] for m in masters.values() if "WELLTAP" in m["class"])
    rows = [(x0, y, x1, y + row_height) for x0, y, x1 in design["rows"]]
    cells = [box(c, masters) for c in design["components"].values()
             if c["x"] is not None and not masters[c["master"]]["class"].startswith("BLOCK")
             and "SPACER" not in masters[c["master"]]["class"]]

    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    cell_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
    utilization = 100.0 * cell_area / row_area
    result.check("utilization", utilization <= limit,
                 "%.1f%% of %.1f um2 of rows (cells and taps %.1f um2), limit %.0f%%"
                 % (utilization, row_area, cell_area, limit))

    worst = (0.0, None)
    shares = []
    for pair in sorted(pairs):
        even = box(pairs[pair]["even"], masters)
        odd = box(pairs[pair]["odd"], masters)
        channel = (even[2], even[1], odd[0], odd[3])
        rows_in = sum(overlap(r, channel) for r in rows)
        cells_in = sum(overlap(c, channel) for c in cells)
        share = 100.0 * cells_in / rows_in if rows_in else 100.0
        shares.append("%d:%.0f" % (pair, share))
        worst = max(worst, (share, pair))
    result.check("channel utilization", pairs and worst[0] <= limit,
                 "worst pair %s at %.1f%% (limit %.0f%%), pair:percent %s"
                 % (worst[1], worst[0], limit, " ".join(shares)))


def check_pods(design, masters, pods, count, channel_limit, result):
    die = design["die"]
    found = sorted(pods)
    result.check("pods", found == list(range(count)), "%d pods %s" % (len(found), found))
    if not pods:
        return
    wrong = [k for k, p in pods.items() if p["orient"] != "N" or abs(p["y"] - die[1]) > 1e-3]
    result.check("pods on south edge", not wrong,
                 "%d pods upright and abutting the die's south edge, %s not" % (len(pods) - len(wrong), wrong))
    boxes = [box(pods[k], masters) for k in found]
    gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    result.check("pod channels", gaps and all(0 < g <= channel_limit + 1e-3 for g in gaps),
                 "%s um between neighbours, limit %.0f um" % (" ".join("%.3f" % g for g in gaps), channel_limit))


def check_macros(design, masters, pairs, pods, pin_edges, result):
    die = design["die"]
    column = (die[2] - die[0]) / max(len(pods), 1)
    row_y = sorted({round(p["even"]["y"], 3) for p in pairs.values() if "even" in p})
    faults = []
    for pair in sorted(pairs):
        sides = pairs[pair]
        if set(sides) != {"even", "odd"}:
            faults.append("pair %d has %s" % (pair, sorted(sides)))
            continue
        even, odd = sides["even"], sides["odd"]
        if even["orient"] != "FN" or odd["orient"] != "N":
            faults.append("pair %d in %s %s" % (pair, even["orient"], odd["orient"]))
        edge = pin_edges.get(even["master"])
        facing = {"N": edge, "FN": {"west": "east", "east": "west"}.get(edge)}
        if facing.get(even["orient"]) != "east" or facing.get(odd["orient"]) != "west":
            faults.append("pair %d pins not facing its channel" % pair)
        even_box, odd_box = box(even, masters), box(odd, masters)
        if even_box[2] >= odd_box[0] or abs(even_box[1] - odd_box[1]) > 1e-3:
            faults.append("pair %d not side by side" % pair)
        pod = pair // 4
        low, high = die[0] + pod * column, die[0] + (pod + 1) * column
        if even_box[0] < low - 1e-3 or odd_box[2] > high + 1e-3:
            faults.append("pair %d outside pod %d's column" % (pair, pod))
        if row_y and len(row_y) == 2 and round(even["y"], 3) != row_y[(pair % 4) // 2]:
            faults.append("pair %d in the wrong row" % pair)
    result.check("macro orientation", pairs and not faults,
                 "%d pairs, left SRAM FN and right N with pins on the channel, %d faults %s"
                 % (len(pairs), len(faults), faults[:3]))


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, masters, pods, centre_share, result):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items()
            if p["use"] not in ("POWER", "GROUND") and p["x"] is not None}
    unplaced = [n for n, p in design["pins"].items() if p["x"] is None]
    result.check("pins placed", not unplaced, "%d unplaced %s" % (len(unplaced), unplaced[:3]))
    pod_boxes = {k: box(p, masters) for k, p in pods.items()}
    centre = (die[0] + die[2]) / 2.0
    window = centre_share / 100.0 * (die[2] - die[0])

    hit_bits = len([n for n in pins if pin_base(n)[0] == "seq_hit"]) // max(len(pods), 1)
    mark_bits = len([n for n in pins if pin_base(n)[0] == "seq_mark"]) // max(len(pods), 1)

    # Edge and span that each pin must have, with None for the whole edge
    def target(name):
        base, bit = pin_base(name)
        match = re.fullmatch(r"(?:pod(\d+)_lane|fwd_clk(\d+)|fwd_rst_n(\d+))", base)
        if match:
            pod = int(next(g for g in match.groups() if g is not None))
            return "south", pod_boxes.get(pod)
        if base in ("core_clk", "core_rst_n") or base.startswith("up_"):
            return "north", (centre - window, 0, centre + window, 0)
        if base == "seq_hit" and hit_bits:
            return "north", pod_boxes.get(bit // hit_bits)
        if base == "seq_mark" and mark_bits:
            return "north", pod_boxes.get(bit // mark_bits)
        if base.startswith("ring_in_") or base in ("ring_clk", "ring_rst_n", "scan_clk",
                                                    "test_mode", "scan_en", "scan_in"):
            return "west", None
        if base.startswith("ring_out_") or base == "scan_out":
            return "east", None
        return None, None

    wrong = []
    counts = {}
    for name, pin in sorted(pins.items()):
        side, span = target(name)
        edge = edge_of(pin, die)
        counts[edge] = counts.get(edge, 0) + 1
        if side is None:
            wrong.append("%s not in the pin plan" % name)
        elif edge != side:
            wrong.append("%s on %s" % (name, edge))
        elif span is not None and not span[0] - 1e-3 <= pin["x"] <= span[2] + 1e-3:
            wrong.append("%s at x %.3f" % (name, pin["x"]))
    result.check("pin sides", not wrong, "%s, %d misplaced %s"
                 % (", ".join("%d %s" % (n, e) for e, n in sorted(counts.items())), len(wrong), wrong[:4]))

    for pod in sorted(pods):
        bits = sorted((pin_base(n)[1], p["x"]) for n, p in pins.items()
                      if pin_base(n)[0] == "pod%d_lane" % pod)
        ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
        result.check("pin order pod%d_lane" % pod, ordered and len(bits) > 0,
                     "%d bits, west to east in index order: %s" % (len(bits), ordered))


def check_layers(level, design, settings, limits, supply_layers, pins_on_top, result):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    result.check("routing layer " + level, settings["MAX_ROUTING_LAYER"] == top,
                 "flow routes up to %s, limit %s" % (settings["MAX_ROUTING_LAYER"], top))
    signal = {l for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")
              for l in p["layers"]} | design["wire_layers"]
    high = sorted(l for l in signal if layer_index(l) > layer_index(top))
    result.check("signal layers " + level, not high,
                 "pins and wires on %s" % sorted(signal, key=layer_index))
    grid = design["special_layers"]
    high = sorted(l for l in grid if layer_index(l) > layer_index(supply))
    missing = sorted(set(supply_layers) - grid)
    result.check("grid layers " + level, grid and not high and not missing,
                 "grid on %s, up to %s%s" % (sorted(grid, key=layer_index), supply,
                                             " with " + " and ".join(supply_layers) if supply_layers else ""))
    # A block's supply pins lie on its top supply layer, where the level above
    # connects to them. The top is fed from its bumps and its pins may lie lower.
    supply_pins = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    layers = {l for p in supply_pins.values() for l in p["layers"]}
    if pins_on_top:
        placed = supply_pins and layers == {supply}
    else:
        placed = supply_pins and all(layer_index(l) <= layer_index(supply) for l in layers)
    result.check("supply pins " + level, placed, "%s on %s, %s %s" % (
        sorted(supply_pins), sorted(layers, key=layer_index), "only" if pins_on_top else "up to", supply))


# -----------------------------------------------------------------------------
#  Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top floorplan check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pod-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pod-config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pod-limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pods", type=int, default=4)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--utilization-limit", type=float, required=True)
    parser.add_argument("--centre-share", type=float, required=True)
    parser.add_argument("--supply-layers", default="M8 M9")
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    pin_edges = read_pin_edges(args.lef)
    settings = read_settings(args.config)
    pod_settings = read_settings(args.pod_config)
    limits = tomllib.load(open(args.limits, "rb"))
    pod_limits = tomllib.load(open(args.pod_limits, "rb"))
    design = read_def(args.def_file)
    pod_design = read_def(args.pod_def)

    result = Result()
    missing = sorted({c["master"] for d in (design, pod_design)
                      for c in d["components"].values()} - set(masters))
    result.check("cell views", not missing, "%d masters without a LEF view %s" % (len(missing), missing[:3]))
    if missing:
        print("\n".join(result.lines))
        return 1

    pods = find_pods(design, masters)
    pairs = find_pairs(design)
    check_utilization(design, masters, pairs, args.utilization_limit, result)
    check_slvt("top", design, masters, args.slvt_limit, result)
    check_slvt("pod", pod_design, masters, args.slvt_limit, result)
    check_pods(design, masters, pods, args.pods, args.channel_limit, result)
    check_macros(design, masters, pairs, pods, pin_edges, result)
    check_pins(design, masters, pods, args.centre_share, result)
    check_layers("top", design, settings, limits, args.supply_layers.split(), False, result)
    check_layers("pod", pod_design, pod_settings, pod_limits, [], True, result)

    text = "\n".join(result.lines) + "\n%d checks failed\n" % result.failures
    print(text, end="")
    if args.report:
        open(args.report, "w").write(text)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
