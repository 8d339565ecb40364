#!/usr/bin/env python3
# =============================================================================
#  slvt_trace.py : SLVT cells by stage, path group and region
# =============================================================================

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGE_NAMES = {
    "2_floorplan": "floorplan (synthesized netlist)",
    "3_3_place_gp": "global placement, port buffers",
    "3_4_place_resized": "placement repair",
    "3_place": "placed",
    "4_cts": "clock trees and their repair",
    "5_0_repair_design": "replay, after repair_design",
    "5_1_repair_timing": "replay, after repair_timing",
    "5_2_recover_power": "replay, after power recovery",
    "5_1_grt": "global route and its repair",
    "5_2_route": "detailed route",
    "6_final": "routed hold repair, final",
}

MARGIN = 100.0


class TraceError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise TraceError("missing %s" % path)
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            raise TraceError("%s lacks the columns %s" % (path, ", ".join(columns)))
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise TraceError("%s:%d: wrong number of fields" % (path, number))
    return rows


def number(text):
    return None if text == "-" else float(text)


def is_slvt(master):
    return master.endswith("_SL")


# Inserted cells carry the name of the repair that made them
def origin_prefix(name):
    match = re.match(r"([A-Za-z_]+?)_?\d+$", name)
    if name.startswith("_") or not match:
        return "netlist"
    return match.group(1)


def slack_text(value):
    return "-" if value is None else "%.1f" % value


def table(title, header, rows, out):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    out.append(title)
    out.append("")
    out.append("  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                         for index, (item, width) in enumerate(zip(header, widths))))
    out.append("  ".join("-" * width for width in widths))
    for row in rows:
        out.append("  ".join(str(item).ljust(width) if index == 0 else str(item).rjust(width)
                             for index, (item, width) in enumerate(zip(row, widths))))
    out.append("")


# -----------------------------------------------------------------------------
#  Stages
# -----------------------------------------------------------------------------

def load_stages(folder):
    stages = {}
    for path in sorted(folder.glob("cells_*.tsv")):
        stage = path.stem[len("cells_"):]
        cells = {}
        for row in read_table(path, ["name", "master", "area", "x", "y"]):
            cells[row["name"]] = (row["master"], float(row["area"]))
        stages[stage] = cells
    if not stages:
        raise TraceError("no cells_*.tsv in %s" % folder)
    return stages


def stage_report(stages, out):
    rows = []
    for stage, cells in stages.items():
        area = sum(item[1] for item in cells.values())
        slvt = [item for item in cells.values() if is_slvt(item[0])]
        slvt_area = sum(item[1] for item in slvt)
        rows.append([stage, STAGE_NAMES.get(stage, ""), len(cells), len(slvt), "%.1f" % slvt_area,
                     "%.1f" % (100.0 * len(slvt) / len(cells)), "%.1f" % (100.0 * slvt_area / area)])
    table("SLVT cells by stage (taps, fill and macros left out; area in um2)",
          ["stage", "step", "cells", "slvt", "slvt_area", "share_cells%", "share_area%"], rows, out)

    rows = []
    names = list(stages)
    for before, after in zip(names, names[1:]):
        old, new = stages[before], stages[after]
        inserted = [n for n, item in new.items() if is_slvt(item[0]) and n not in old]
        swapped_in = [n for n, item in new.items() if is_slvt(item[0]) and n in old and not is_slvt(old[n][0])]
        swapped_out = [n for n, item in old.items() if is_slvt(item[0]) and n in new and not is_slvt(new[n][0])]
        removed = [n for n, item in old.items() if is_slvt(item[0]) and n not in new]
        smaller = [n for n in swapped_in if new[n][1] < old[n][1]]
        prefixes = Counter(origin_prefix(n) for n in inserted)
        rows.append([after, len(inserted), len(swapped_in), len(smaller), len(swapped_out), len(removed),
                     " ".join("%s %d" % item for item in prefixes.most_common(5)) or "-"])
    table("SLVT cells gained and lost from the stage before (inserted by name prefix)",
          ["stage", "inserted", "to_slvt", "of_them_smaller", "to_lvt", "removed", "inserted_by_prefix"],
          rows, out)


# Stage at which each final SLVT cell became SLVT, and how
def origins(stages):
    names = list(stages)
    final = stages[names[-1]]
    result = {}
    for name, (master, _) in final.items():
        if not is_slvt(master):
            continue
        index = len(names) - 1
        while index > 0 and name in stages[names[index - 1]] and is_slvt(stages[names[index - 1]][name][0]):
            index -= 1
        if index == 0:
            how = "in the netlist"
        elif name in stages[names[index - 1]]:
            how = "swapped from LVT"
        else:
            how = "inserted as %s" % origin_prefix(name)
        result[name] = (names[index], how)
    return result


# -----------------------------------------------------------------------------
#  Path groups
# -----------------------------------------------------------------------------

def port_group(name):
    base = re.sub(r"\[.*", "", name)
    for prefix, group in (("seq_", "seq_*"), ("up_", "up_*"), ("ring_", "ring_*"), ("scan_", "scan_*")):
        if base.startswith(prefix):
            return group
    if base.endswith("_rst_n"):
        return "resets"
    if re.match(r"pod\d_lane", base):
        return "lanes"
    return base


def end_kind(master, pin, clock):
    if master == "port":
        return "ports " + port_group(pin)
    if master == "ribble_pod":
        return "pod pins"
    if master.startswith("fakeram"):
        return "SRAM pins"
    if master.startswith("ICG"):
        return "clock gate enables"
    return "%s registers" % clock if clock != "-" else "registers"


def path_group(row):
    if row["slack"] == "-":
        return "no timed path in func", "-"
    start_master, end_master = row["start_master"], row["end_master"]
    start_clock, end_clock = row["start_clock"], row["end_clock"]
    end = end_kind(end_master, row["endpoint"], end_clock)
    if start_master == "ribble_pod":
        pin = re.sub(r"\[.*", "", row["startpoint"].split("/", 1)[1])
        return "out of the pods", "%s to %s" % (pin, end)
    if end_master == "ribble_pod":
        start = "ports " + port_group(row["startpoint"]) if start_master == "port" else "%s registers" % start_clock
        return "into the pods", "from " + start
    if end_master.startswith("fakeram"):
        pin = re.sub(r"\[.*", "", row["endpoint"].rsplit("/", 1)[1])
        return "into SRAM pins", pin
    if start_master.startswith("fakeram"):
        return "out of the SRAMs", "to " + end
    if end_master.startswith("ICG"):
        return "clock gating checks", "from %s" % ("ports " + port_group(row["startpoint"])
                                                   if start_master == "port" else start_clock)
    if start_master == "port":
        return "input ports to registers", port_group(row["startpoint"])
    if end_master == "port":
        return "registers to outputs", port_group(row["endpoint"])
    if start_clock == "ring_clk" and end_clock == "core_clk":
        return "ring-to-core crossing", "-"
    if start_clock == "core_clk" and end_clock == "ring_clk":
        return "core-to-ring crossing", "-"
    if start_clock == end_clock:
        return "%s reg-to-reg" % start_clock, "-"
    return "other", "%s to %s" % (start_clock, end_clock)


# Start and end of a path with bits and cell suffixes taken off
def route(row):
    def short(name):
        name = re.sub(r"\$_[A-Z0-9_]+_/[A-Z]+$", "", name)
        name = re.sub(r"\[\d+\]", "[]", name)
        return name
    return "%s -> %s" % (short(row["startpoint"]), short(row["endpoint"]))


# -----------------------------------------------------------------------------
#  Regions
# -----------------------------------------------------------------------------

class Floorplan:
    def __init__(self, rows):
        self.pods = []
        self.srams = []
        self.die = None
        for row in rows:
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] == "die":
                self.die = box
            elif row["kind"] == "macro" and row["master"] == "ribble_pod":
                self.pods.append((row["name"], box))
            elif row["kind"] == "macro":
                self.srams.append(box)
        if self.die is None or not self.pods or not self.srams:
            raise TraceError("floorplan.tsv lacks the die, the pods or the SRAMs")
        self.pods.sort(key=lambda item: item[1][0])
        self.pod_top = max(box[3] for _, box in self.pods)
        rows_y = sorted({(box[1], box[3]) for box in self.srams})
        if len(rows_y) != 2:
            raise TraceError("expected two SRAM rows, found %d" % len(rows_y))
        self.sram_rows = rows_y
        # Channels between the two SRAMs of a pair, whose pins face them
        self.channels = []
        for low, high in rows_y:
            boxes = sorted(box for box in self.srams if box[1] == low)
            for left, right in zip(boxes[::2], boxes[1::2]):
                self.channels.append((left[2], low, right[0], high))

    def column(self, x):
        width = (self.die[2] - self.die[0]) / len(self.pods)
        return min(int((x - self.die[0]) / width), len(self.pods) - 1)

    def region(self, x, y, ring_box):
        (south_low, south_high), (north_low, north_high) = self.sram_rows
        if y < self.pod_top:
            return "between the pods"
        if y < south_low:
            if ring_box and ring_box[0] <= x <= ring_box[2]:
                return "pod pin band, at the ring node"
            return "pod pin band, elsewhere"
        for row_name, low, high in (("south", south_low, south_high), ("north", north_low, north_high)):
            if low <= y < high:
                for box in self.channels:
                    if box[1] == low and box[0] <= x <= box[2]:
                        return "SRAM %s row, pair channels" % row_name
                return "SRAM %s row, beside the pairs" % row_name
        if south_high <= y < north_low:
            return "gap between the SRAM rows"
        return "north band, above the SRAMs"


# The ring node lies in the pod pin band: its box is that of its own cells there
def ring_node_box(cells, floorplan):
    south_low = floorplan.sram_rows[0][0]
    points = [(x, y) for name, (x, y) in cells.items()
              if name.startswith(("u_ring_node.", "u_registers.")) and y < south_low]
    if not points:
        return None
    xs = sorted(point[0] for point in points)
    low = xs[int(0.05 * len(xs))]
    high = xs[int(0.95 * len(xs)) - 1]
    return (low, floorplan.pod_top, high, south_low)


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

def group_rows(items, key):
    groups = defaultdict(list)
    for row in items:
        groups[key(row)].append(row)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        slacks = [row["slack_value"] for row in members if row["slack_value"] is not None]
        area = sum(row["area_value"] for row in members)
        margin = sum(1 for value in slacks if value > MARGIN)
        rows.append([name, len(members), "%.1f" % area,
                     slack_text(min(slacks) if slacks else None),
                     slack_text(statistics.median(slacks) if slacks else None), margin])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summary of the SLVT trace")
    parser.add_argument("folder", type=Path, help="folder of the trace")
    parser.add_argument("--also", type=Path, action="append", default=[],
                        help="folder of a trace of another timed stage")
    parser.add_argument("--replay", type=Path, action="append", default=[],
                        help="folder of a replay of the repairs after global routing")
    parser.add_argument("--output", type=Path, help="summary file, FOLDER/slvt_trace.txt if not given")
    args = parser.parse_args()
    output = args.output or args.folder / "slvt_trace.txt"

    out = []
    stages = load_stages(args.folder)
    stage_report(stages, out)
    final_stage = list(stages)[-1]

    paths = read_table(args.folder / "slvt_paths.tsv",
                       ["name", "master", "area", "x", "y", "slack", "startpoint", "start_master",
                        "start_clock", "endpoint", "end_master", "end_clock", "any_scene_slack"])
    final_slvt = {name for name, item in stages[final_stage].items() if is_slvt(item[0])}
    if {row["name"] for row in paths} != final_slvt:
        raise TraceError("slvt_paths.tsv and cells_%s.tsv name different SLVT cells" % final_stage)
    floorplan = Floorplan(read_table(args.folder / "floorplan.tsv",
                                     ["kind", "name", "master", "xmin", "ymin", "xmax", "ymax"]))
    locations = {}
    with (args.folder / ("cells_%s.tsv" % final_stage)).open(newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            locations[row["name"]] = (float(row["x"]), float(row["y"]))
    ring_box = ring_node_box(locations, floorplan)

    born = origins(stages)
    for row in paths:
        row["slack_value"] = number(row["slack"])
        row["any_value"] = number(row["any_scene_slack"])
        row["area_value"] = float(row["area"])
        row["group"], row["subgroup"] = path_group(row)
        row["region"] = floorplan.region(float(row["x"]), float(row["y"]), ring_box)
        row["column"] = "column of %s" % floorplan.pods[floorplan.column(float(row["x"]))][0]
        row["origin"] = "%s, %s" % born[row["name"]]

    header = ["", "cells", "area_um2", "worst_ps", "median_ps", "over_%d_ps" % MARGIN]
    table("Final SLVT cells by where and how they became SLVT", header,
          group_rows(paths, lambda row: row["origin"]), out)
    table("Final SLVT cells by the path group of their worst setup path (scene slow, mode func)",
          header, group_rows(paths, lambda row: row["group"]), out)
    table("The same by subgroup", header,
          group_rows(paths, lambda row: "%s: %s" % (row["group"], row["subgroup"])), out)
    routes = group_rows([row for row in paths if row["slack_value"] is not None], route)
    table("The 15 most frequent worst paths (start -> end, bits merged)", header, routes[:15], out)
    table("Final SLVT cells by region", header, group_rows(paths, lambda row: row["region"]), out)
    table("Final SLVT cells by pod column", header, group_rows(paths, lambda row: row["column"]), out)
    table("Final SLVT cells by region and path group (ten largest)", header,
          group_rows(paths, lambda row: "%s / %s" % (row["region"], row["group"]))[:10], out)
    table("Final SLVT cells by the stage that made them SLVT and path group (ten largest)", header,
          group_rows(paths, lambda row: "%s / %s" % (row["origin"].split(",")[0], row["group"]))[:10], out)
    if ring_box:
        out.append("Ring node box in the pod pin band: x %.1f to %.1f um, y %.1f to %.1f um"
                   % (ring_box[0], ring_box[2], ring_box[1], ring_box[3]))
        out.append("")

    # Margin
    timed = [row for row in paths if row["slack_value"] is not None]
    spare = [row for row in timed if row["slack_value"] > MARGIN]
    spare_any = [row for row in paths if row["any_value"] is not None and row["any_value"] > MARGIN]
    untimed = [row for row in paths if row["slack_value"] is None]
    out.append("Margin of the %d SLVT cells (%.1f um2):" % (len(paths), sum(r["area_value"] for r in paths)))
    out.append("  worst setup slack through any SLVT cell, scene slow: %s ps"
               % slack_text(min(r["slack_value"] for r in timed)))
    out.append("  over %d ps in scene slow: %d cells, %.1f um2"
               % (MARGIN, len(spare), sum(r["area_value"] for r in spare)))
    out.append("  over %d ps in every scene: %d cells, %.1f um2"
               % (MARGIN, len(spare_any), sum(r["area_value"] for r in spare_any)))
    out.append("  on no timed path of mode func: %d cells (%s)"
               % (len(untimed), ", ".join(sorted(Counter(r["master"] for r in untimed)))))
    out.append("")

    # Swap back
    for folder in [args.folder] + args.also:
        rows = read_table(folder / "swap_back.tsv", ["step", "swapped", "slvt_left", "slvt_area_share"])
        scenes = [key[len("setup_"):] for key in rows[0] if key.startswith("setup_")]
        header = ["step", "swapped", "slvt_left", "slvt_area%"]
        for scene in scenes:
            header += ["setup_" + scene, "hold_" + scene]
        body = []
        for row in rows:
            line = [row["step"], row["swapped"], row["slvt_left"], row["slvt_area_share"]]
            for scene in scenes:
                line += ["%s/%s" % (row["setup_" + scene], row["failing_" + scene]),
                         "%s/%s" % (row["hold_" + scene], row["hold_failing_" + scene])]
            body.append(line)
        timed_stage = sorted(folder.glob("cells_*.tsv"))[-1].stem[len("cells_"):]
        table("Swapped back to LVT in memory on %s (%s): worst slack ps / failing ends"
              % (timed_stage, folder), header, body, out)

    # Replays
    for folder in args.replay:
        out.append("Replay in %s" % folder)
        out.append("")
        stage_report(load_stages(folder), out)
        rows = read_table(folder / "timing.tsv", ["step", "slvt_cells"])
        header = list(rows[0])
        table("Replay in %s: SLVT cells and slack (ps) after each step" % folder, header,
              [[row[key] for key in header] for row in rows], out)

    output.write_text("\n".join(out))
    print("\n".join(out))
    print("Summary: %s" % output)


if __name__ == "__main__":
    try:
        main()
    except (TraceError, OSError, ValueError, KeyError) as error:
        print("slvt_trace: %s" % error, file=sys.stderr)
        sys.exit(1)
