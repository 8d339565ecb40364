#!/usr/bin/env python3
# =============================================================================
#  check_masks.py : mask comparison of two releases of a top GDS
# =============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LISTED = 100


class Unusable(Exception):
    pass


# -----------------------------------------------------------------------------
#  Layer map of the kit
# -----------------------------------------------------------------------------

def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return text.strip(), ""


def read_layer_properties(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        if not source:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source)
        if not match:
            raise Unusable(f"layer properties {path}: source '{source}' not understood")
        number = (int(match.group(1)), int(match.group(2)))
        label = (entry.findtext("name") or "").strip()
        if not label:
            continue
        match = re.fullmatch(r"(\d+)\s*/\s*(\d+)\s+(.+)", label)
        if not match or (int(match.group(1)), int(match.group(2))) != number:
            raise Unusable(f"layer properties {path}: name '{label}' does not match {source}")
        names[number] = split_name(match.group(3))
    return names


def read_technology_map(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"technology {path}: {error}")
    names = {}
    for text in tree.findall(".//lefdef/layer-map"):
        body = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text.text or "")
        if not body:
            raise Unusable(f"technology {path}: layer map '{text.text}' not understood")
        for item in filter(None, body.group(1).split(";")):
            match = re.fullmatch(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", item.strip())
            if not match:
                raise Unusable(f"technology {path}: layer map entry {item} not understood")
            layer, _, suffix = match.group(1).partition(".")
            names[(int(match.group(2)), int(match.group(3)))] = (layer, suffix.lower())
    return names


# The properties file names the drawn layers, and the technology's LEF/DEF map
# fills the ones it leaves blank (235/0, the die area).
def read_layer_map(kit):
    platform = os.path.basename(os.path.normpath(kit))
    names = read_technology_map(os.path.join(kit, "KLayout", platform + ".lyt"))
    names.update(read_layer_properties(os.path.join(kit, "KLayout", platform + ".lyp")))
    if not names:
        raise Unusable(f"no layer names found in {kit}/KLayout")
    return names


# -----------------------------------------------------------------------------
#  Layouts
# -----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such file")
    if not os.access(path, os.R_OK):
        raise Unusable(f"{path}: not readable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unusable(f"{path}: no cell {top_name}")
    return layout, top


def occurrences(layout, top):
    """How often each cell appears in the flattened top."""
    count = defaultdict(int)
    count[top.cell_index()] = 1
    called = set(top.called_cells()) | {top.cell_index()}
    for index in layout.each_cell_top_down():
        if index not in called or not count[index]:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def own_texts(shapes):
    return Counter((text.text_string, str(text.text_trans))
                   for text in shapes.each(db.Shapes.STexts))


def flat_counts(layout, top, layers):
    """Shapes and texts of each layer in the flattened top."""
    shapes = Counter()
    texts = Counter()
    for index, times in occurrences(layout, top).items():
        cell = layout.cell(index)
        for info in layers:
            own = cell.shapes(layout.layer(info))
            if own.is_empty():
                continue
            text_count = sum(own_texts(own).values())
            texts[info] += times * text_count
            shapes[info] += times * (own.size() - text_count)
    return shapes, texts


def contents(layout, cell):
    """(layer, datatype) pairs of every shape under a cell."""
    found = set()
    for index in layout.layer_indices():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


# -----------------------------------------------------------------------------
#  Layer comparison
# -----------------------------------------------------------------------------

# Both layouts are read once before the workers fork, which then share them.
SHARED = {}


def texts_of(layout, top, info):
    flat = db.Texts(top.begin_shapes_rec(layout.layer(info)))
    return Counter((text.string, str(text.trans.to_dtype(layout.dbu))) for text in flat.each())


def compare_layer(number):
    info = db.LayerInfo(*number)
    before, before_top = SHARED["before"]
    after, after_top = SHARED["after"]
    store = db.DeepShapeStore()
    old = db.Region(before_top.begin_shapes_rec(before.layer(info)), store)
    new = db.Region(after_top.begin_shapes_rec(after.layer(info)), store)
    area = (old ^ new).area() * before.dbu * before.dbu
    text_changes = []
    if number in SHARED["text_layers"]:
        old_texts = texts_of(before, before_top, info)
        new_texts = texts_of(after, after_top, info)
        for (string, trans), count in (old_texts - new_texts).items():
            text_changes.append(f"removed '{string}' at {trans}" + (f" x{count}" if count > 1 else ""))
        for (string, trans), count in (new_texts - old_texts).items():
            text_changes.append(f"added '{string}' at {trans}" + (f" x{count}" if count > 1 else ""))
    return area, text_changes


def compare_layers(before, after, layers, text_layers, jobs):
    SHARED["before"] = before
    SHARED["after"] = after
    SHARED["text_layers"] = {(info.layer, info.datatype) for info in text_layers}
    numbers = [(info.layer, info.datatype) for info in layers]
    if jobs <= 1:
        results = [compare_layer(number) for number in numbers]
    else:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(compare_layer, numbers, chunksize=1)
    return [(info,) + result for info, result in zip(layers, results)]


# -----------------------------------------------------------------------------
#  Placements and cell definitions
# -----------------------------------------------------------------------------

def placement_key(instance):
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return instance.cell.name, str(instance.cplx_trans), array


def placements(cell):
    found = Counter()
    where = {}
    for instance in cell.each_inst():
        key = placement_key(instance)
        found[key] += 1
        where[key] = instance.dcplx_trans
    return found, where


def pair_moves(removed, added, where_before, where_after):
    """Match removed and added placements of the same cell, nearest first."""
    moved = []
    by_cell = defaultdict(lambda: ([], []))
    for key, count in removed.items():
        by_cell[key[0]][0].extend([key] * count)
    for key, count in added.items():
        by_cell[key[0]][1].extend([key] * count)
    removed_left = Counter()
    added_left = Counter()
    for name, (gone, new) in sorted(by_cell.items()):
        # A large group is paired in order of position, to bound the run time
        if len(gone) * len(new) > 4000000:
            gone.sort(key=lambda key: (where_before[key].disp.x, where_before[key].disp.y))
            new.sort(key=lambda key: (where_after[key].disp.x, where_after[key].disp.y))
            pairs = list(zip(gone, new))
            gone, new = gone[len(pairs):], new[len(pairs):]
        else:
            pairs = []
            new = list(new)
            unpaired = []
            for key in gone:
                if not new:
                    unpaired.append(key)
                    continue
                origin = where_before[key].disp
                nearest = min(range(len(new)), key=lambda i: (where_after[new[i]].disp - origin).sq_length())
                pairs.append((key, new.pop(nearest)))
            gone = unpaired
        moved.extend(pairs)
        removed_left.update(gone)
        added_left.update(new)
    return moved, removed_left, added_left


def compare_cell(before, old, after, new, layers):
    """What differs between two definitions of a cell, own shapes and
    placements only."""
    differences = []
    for info in layers:
        old_shapes = old.shapes(before.layer(info))
        new_shapes = new.shapes(after.layer(info))
        if old_shapes.is_empty() and new_shapes.is_empty():
            continue
        area = (db.Region(old_shapes) ^ db.Region(new_shapes)).area() * before.dbu * before.dbu
        if area or old_shapes.size() != new_shapes.size() or own_texts(old_shapes) != own_texts(new_shapes):
            differences.append(f"{info}: XOR {area:.8f} um2, shapes {old_shapes.size()} -> {new_shapes.size()}")
    old_placed, _ = placements(old)
    new_placed, _ = placements(new)
    if old_placed != new_placed:
        changed = sum(((old_placed - new_placed) + (new_placed - old_placed)).values())
        differences.append(f"{changed} instance placements differ")
    return differences


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

def layer_label(names, info):
    name, purpose = names.get((info.layer, info.datatype), ("?", ""))
    return f"{name} {purpose}".strip() + f" ({info.layer}/{info.datatype})"


def placement_text(key, trans):
    name, _, array = key
    return f"{name} at {trans}" + (f" array {array}" if array else "")


def listed(lines, items):
    for item in items[:LISTED]:
        lines.append(f"    {item}")
    if len(items) > LISTED:
        lines.append(f"    and {len(items) - LISTED} more")


def run(options):
    started = time.time()
    names = read_layer_map(options.kit)
    known = {name for name, _ in names.values()}
    unknown = [name for name in options.allowed if name not in known]
    if unknown:
        raise Unusable(f"allowed layers not in the kit's map: {' '.join(unknown)}")
    allowed = set(options.allowed)

    before, before_top = read_layout(options.before, options.top)
    after, after_top = read_layout(options.after, options.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise Unusable(f"database units differ: {before.dbu} and {after.dbu}")
    read_time = time.time() - started

    # Layers of both files
    layers = sorted({(info.layer, info.datatype)
                     for layout in (before, after)
                     for info in map(layout.get_info, layout.layer_indices())})
    layers = [db.LayerInfo(layer, datatype) for layer, datatype in layers]
    for layout in (before, after):
        for info in layers:
            layout.layer(info)
    old_shapes, old_texts = flat_counts(before, before_top, layers)
    new_shapes, new_texts = flat_counts(after, after_top, layers)
    if not any(old_shapes.values()) and not any(new_shapes.values()) \
            and not any(old_texts.values()) and not any(new_texts.values()):
        raise Unusable(f"no shapes under {options.top} in either file")
    text_layers = {info for info in layers if old_texts[info] or new_texts[info]}

    compare_started = time.time()
    results = compare_layers((before, before_top), (after, after_top), layers, text_layers, options.jobs)
    layer_time = time.time() - compare_started

    # Wiring cells
    # Cells drawn on allowed layers alone (the router's via cells) are wiring.
    # Their placements may change with the routes, and the layer XOR covers them.
    wiring = set()
    for name in {before.cell(index).name for index in before_top.each_child_cell()} | \
            {after.cell(index).name for index in after_top.each_child_cell()}:
        kinds = []
        for layout in (before, after):
            cell = layout.cell(name)
            if cell is not None:
                found = contents(layout, cell)
                kinds.append(bool(found) and cell.child_cells() == 0 and
                             all(names.get(number, ("?",))[0] in allowed for number in found))
        if all(kinds):
            wiring.add(name)

    # Placements in the top
    old_placed, old_where = placements(before_top)
    new_placed, new_where = placements(after_top)
    removed = old_placed - new_placed
    added = new_placed - old_placed
    wiring_removed = sum(count for key, count in removed.items() if key[0] in wiring)
    wiring_added = sum(count for key, count in added.items() if key[0] in wiring)
    removed = Counter({key: count for key, count in removed.items() if key[0] not in wiring})
    added = Counter({key: count for key, count in added.items() if key[0] not in wiring})
    moved, removed, added = pair_moves(removed, added, old_where, new_where)

    # Cell definitions under the top
    old_cells = {before.cell(index).name for index in before_top.called_cells()}
    new_cells = {after.cell(index).name for index in after_top.called_cells()}
    cell_changes = []
    for name in sorted(old_cells | new_cells):
        if name not in new_cells:
            cell_changes.append((name, ["only in before"]))
        elif name not in old_cells:
            cell_changes.append((name, ["only in after"]))
        else:
            differences = compare_cell(before, before.cell(name), after, after.cell(name), layers)
            if differences:
                cell_changes.append((name, differences))
    failing_cells = [name for name, _ in cell_changes if name not in wiring]

    # Verdict
    changed = []
    unnamed = []
    for info, area, text_changes in results:
        number = (info.layer, info.datatype)
        differs = bool(area) or bool(text_changes) or old_shapes[info] != new_shapes[info] \
            or old_texts[info] != new_texts[info]
        if number not in names:
            unnamed.append((info, differs))
        if differs:
            changed.append((info, area, text_changes))
    outside = [info for info, _, _ in changed
               if (info.layer, info.datatype) in names and names[(info.layer, info.datatype)][0] not in allowed]
    reasons = []
    if outside:
        reasons.append("layers outside the allowed set differ: "
                       + ", ".join(layer_label(names, info) for info in outside))
    if [info for info, differs in unnamed if differs]:
        reasons.append("unnamed layers differ: "
                       + ", ".join(f"{info.layer}/{info.datatype}" for info, differs in unnamed if differs))
    placement_changes = sum(added.values()) + sum(removed.values()) + len(moved)
    if placement_changes:
        reasons.append(f"instances changed: {sum(added.values())} added, "
                       f"{sum(removed.values())} removed, {len(moved)} moved")
    if failing_cells:
        reasons.append(f"cell definitions differ: {', '.join(failing_cells[:10])}"
                       + (f" and {len(failing_cells) - 10} more" if len(failing_cells) > 10 else ""))

    # Report
    lines = [f"Mask check of {options.top}",
             "",
             f"  before    {os.path.abspath(options.before)}",
             f"  after     {os.path.abspath(options.after)}",
             f"  allowed   {' '.join(options.allowed)}",
             f"  layer map {os.path.abspath(options.kit)}/KLayout",
             "",
             "Layers (flattened under the top; shapes are polygons, boxes and paths)",
             "",
             f"  {'layer':<28} {'allowed':<8} {'shapes before':>14} {'shapes after':>14} "
             f"{'texts before':>13} {'texts after':>12} {'XOR um2':>16}  status"]
    for info, area, text_changes in results:
        number = (info.layer, info.datatype)
        label = layer_label(names, info)
        if number not in names:
            kind = "unnamed"
        else:
            kind = "yes" if names[number][0] in allowed else "no"
        status = "differs" if any(info == other for other, _, _ in changed) else "equal"
        lines.append(f"  {label:<28} {kind:<8} {old_shapes[info]:>14} {new_shapes[info]:>14} "
                     f"{old_texts[info]:>13} {new_texts[info]:>12} {area:>16.8f}  {status}")
    lines += ["", "Changed layers", ""]
    if not changed:
        lines.append("  none")
    for info, area, text_changes in changed:
        label = layer_label(names, info)
        lines.append(f"  {label}: XOR {area:.8f} um2, shapes {old_shapes[info]} -> {new_shapes[info]}, "
                     f"texts {old_texts[info]} -> {new_texts[info]}")
        listed(lines, text_changes)
    for info, differs in unnamed:
        if not differs:
            lines.append(f"  note: layer {info.layer}/{info.datatype} has no name in the map and is equal")

    lines += ["", "Placements in the top", "",
              f"  instances before {sum(old_placed.values())}, after {sum(new_placed.values())}",
              f"  added {sum(added.values())}, removed {sum(removed.values())}, moved {len(moved)}",
              f"  wiring cells ({len(wiring)}, allowed layers alone): "
              f"{wiring_added} placements added, {wiring_removed} removed"]
    if added:
        lines.append("  added:")
        listed(lines, [placement_text(key, new_where[key]) + (f" x{count}" if count > 1 else "")
                       for key, count in sorted(added.items())])
    if removed:
        lines.append("  removed:")
        listed(lines, [placement_text(key, old_where[key]) + (f" x{count}" if count > 1 else "")
                       for key, count in sorted(removed.items())])
    if moved:
        lines.append("  moved:")
        listed(lines, [f"{placement_text(old, old_where[old])} -> {new_where[new]}" for old, new in moved])

    lines += ["", "Cell definitions", "",
              f"  cells under the top: {len(old_cells)} before, {len(new_cells)} after, "
              f"{len(cell_changes)} differ"]
    for name, differences in cell_changes:
        lines.append(f"  {name}" + (" (wiring)" if name in wiring else ""))
        listed(lines, differences)

    lines += ["", "Run time", "",
              f"  reading {read_time:.1f} s, layers {layer_time:.1f} s with {options.jobs} processes, "
              f"total {time.time() - started:.1f} s"]
    verdict = "Mask check: FAIL (" + "; ".join(reasons) + ")" if reasons else "Mask check: PASS"
    lines += ["", verdict]
    return lines, 1 if reasons else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files of a top.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="ribble_sce")
    parser.add_argument("--allowed", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        lines, status = run(options)
    except Unusable as error:
        lines, status = [f"Mask check: FAIL (cannot run: {error})"], 1
    except Exception as error:
        traceback.print_exc()
        lines, status = [f"Mask check: FAIL (cannot run: {type(error).__name__}: {error})"], 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as report:
            report.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
