#!/usr/bin/env python3
# =============================================================================
#  check_gds_cells.py : standard cells of a merged GDS against the kit
# =============================================================================

import argparse
import hashlib
import re
import struct
import sys
from collections import Counter

import klayout.db as db

ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


class Unread(Exception):
    pass


# -----------------------------------------------------------------------------
#  Stream records
# -----------------------------------------------------------------------------

def scan_structures(path):
    """Structure names with the number of times each is defined, and the
    names that references give."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise Unread(str(error))
    defined = Counter()
    referenced = set()
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            break
        if record == STRNAME:
            defined[data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")] += 1
        elif record == SNAME:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == ENDLIB:
            ended = True
            break
        position += length
    if not ended:
        raise Unread(f"{path}: no ENDLIB record, or a broken record at byte {position}")
    return defined, referenced


# -----------------------------------------------------------------------------
#  Cell contents
# -----------------------------------------------------------------------------

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unread(f"{path}: {error}")
    return layout


def contents(layout, cell, scale=None):
    """Shapes of the cell itself on each layer and datatype, and its child
    instances, each as a multiset of normalized text."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text if scale is None else shape.text.transformed(scale)
                shapes[f"text {text}"] += 1
            else:
                polygon = shape.polygon
                if polygon is None:
                    shapes[f"other {shape}"] += 1
                    continue
                if scale is not None:
                    polygon = polygon.transformed(scale)
                shapes[str(polygon)] += 1
        if shapes:
            result[f"{info.layer}/{info.datatype}"] = shapes
    instances = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        trans = array.cplx_trans if scale is None else scale * array.cplx_trans * scale.inverted()
        steps = f" {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else ""
        instances[f"{instance.cell.name} {trans}{steps}"] += 1
    if instances:
        result["instances"] = instances
    return result


def digest(shapes):
    return hashlib.sha256("\n".join(sorted(f"{text} {count}" for text, count in shapes.items()))
                          .encode()).hexdigest()[:12]


def multiple(found, expected):
    """Times that found repeats expected shape for shape, or None."""
    ratios = set()
    for text in set(found) | set(expected):
        if text not in found or text not in expected or found[text] % expected[text]:
            return None
        ratios.add(found[text] // expected[text])
    return ratios.pop() if len(ratios) == 1 else None


def compare(found, expected):
    """Words on how a standard cell differs from the kit's, or None."""
    if found == expected:
        return None
    total_found = sum(sum(shapes.values()) for shapes in found.values())
    total_expected = sum(sum(shapes.values()) for shapes in expected.values())
    if total_found == 0:
        return f"missing: no shapes, {total_expected} in the kit"
    if set(found) == set(expected):
        ratios = {multiple(found[key], expected[key]) for key in found}
        if len(ratios) == 1 and None not in ratios:
            return f"each shape drawn {ratios.pop()} times: {total_found} shapes, {total_expected} in the kit"
    for key in sorted(set(found) | set(expected)):
        here = found.get(key, Counter())
        there = expected.get(key, Counter())
        if here != there:
            return (f"{key}: {sum(here.values())} items (hash {digest(here)}), "
                    f"{sum(there.values())} in the kit (hash {digest(there)})")
    return "differs"


def repeated(found):
    return sum(count - 1 for key, shapes in found.items() if key != "instances"
               for count in shapes.values())


# -----------------------------------------------------------------------------
#  Check
# -----------------------------------------------------------------------------

def read_kit(paths):
    kit = {}
    for path in paths:
        layout = read_layout(path)
        if not layout.cells():
            raise Unread(f"{path}: no cells")
        for cell in layout.each_cell():
            kit.setdefault(cell.name, (layout, cell))
    return kit


def check(gds, kit_paths, may_be_empty):
    """Rows of the summary table and the faults found."""
    faults = []
    try:
        defined, referenced = scan_structures(gds)
    except Unread as error:
        return [], [f"cannot read {error}"]

    # Stream structures
    twice = sorted(name for name, count in defined.items() if count > 1)
    faults.extend(f"{name}: defined {defined[name]} times" for name in twice)
    undefined = {name for name in referenced - set(defined) if not may_be_empty(name)}
    rows = [("structures", sum(defined.values()), f"{len(twice)} defined twice or more"),
            ("references", len(referenced), f"{len(undefined)} not defined")]

    try:
        layout = read_layout(gds)
        kit = read_kit(kit_paths)
    except Unread as error:
        return rows, faults + [f"cannot read {error}"]

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells: {' '.join(tops)}")

    # Standard cells
    standard = sorted((cell for cell in layout.each_cell() if cell.name in kit),
                      key=lambda cell: cell.name)
    differing = 0
    for cell in standard:
        if cell.name in undefined:
            words = "referenced, not defined"
        else:
            kit_layout, kit_cell = kit[cell.name]
            scale = None
            if abs(kit_layout.dbu - layout.dbu) > 1e-12:
                scale = db.ICplxTrans(kit_layout.dbu / layout.dbu)
            words = compare(contents(layout, cell), contents(kit_layout, kit_cell, scale))
        if words:
            differing += 1
            faults.append(f"{cell.name}: {words}")

    # Other cells
    others = sorted((cell for cell in layout.each_cell() if cell.name not in kit),
                    key=lambda cell: cell.name)
    with_repeats = 0
    for cell in others:
        if may_be_empty(cell.name):
            continue
        if cell.name in undefined:
            faults.append(f"{cell.name}: referenced, not defined")
        elif cell.is_empty() and cell.parent_cells():
            faults.append(f"{cell.name}: referenced, empty")
        else:
            count = repeated(contents(layout, cell))
            if count:
                with_repeats += 1
                faults.append(f"{cell.name}: {count} shapes repeated exactly")

    rows += [("top cells", len(tops), " ".join(tops)),
             ("standard cells", len(standard), f"{differing} differ from the kit"),
             ("other cells", len(others), f"{with_repeats} with repeated shapes")]
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit", action="append", required=True,
                        help="a GDS file of the kit, once for each file")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may be referenced with no layout")
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--report")
    args = parser.parse_args()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    rows, faults = check(args.gds, args.kit,
                         lambda name: allowed is not None and allowed.fullmatch(name) is not None)

    files = "one file" if len(args.kit) == 1 else f"{len(args.kit)} files"
    head = [f"Standard cells of {args.gds} against the kit's GDS, {files}", ""]
    if rows:
        head.append(f"{'item':<16} {'count':>8}  result")
        head.extend(f"{item:<16} {count:>8}  {result}" for item, count, result in rows)
        head.append("")
    verdict = ["FAIL" if faults else "pass"]

    # The report lists every fault, the terminal the first few.
    if args.report:
        listed = [f"{len(faults)} faults:"] + [f"  {fault}" for fault in faults] + [""] if faults else []
        with open(args.report, "w") as report:
            report.write("\n".join(head + listed + verdict) + "\n")
    shown = []
    if faults:
        shown = [f"First {min(len(faults), args.show)} of {len(faults)} faults:"]
        shown += [f"  {fault}" for fault in faults[:args.show]] + [""]
    sys.stdout.write("\n".join(head + shown + verdict) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
