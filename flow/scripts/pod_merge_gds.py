#!/usr/bin/env python3
# =============================================================================
#  pod_merge_gds.py : pod GDS for the top's merge, kit cells as references
# =============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pod_gds")
    parser.add_argument("output")
    parser.add_argument("--kit", action="append", required=True,
                        help="kit GDS that the top's merge reads, once for each file")
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())

    pod = db.Layout()
    pod.read(args.pod_gds)
    tops = pod.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.pod_gds}: {len(tops)} top cells, expected one")
    top = tops[0]

    # The merge adds each file's shapes to the cell of the same name. A kit
    # cell is therefore kept as a ghost cell, which is referenced but not
    # written, and the kit's GDS alone draws it. The pod's vias are renamed,
    # since the top's DEF gives vias of the same names.
    referenced = []
    renamed = []
    for cell in pod.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kit_cells:
            cell.clear()
            cell.ghost_cell = True
            referenced.append(cell.name)
        else:
            renamed.append(cell.name)
            cell.name = f"{top.name}_{cell.name}"

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    partial = args.output + ".partial"
    pod.write(partial, options)
    os.replace(partial, args.output)

    print(f"{args.output}: {top.name}, {len(referenced)} kit cells as references, "
          f"{len(renamed)} own cells renamed {top.name}_*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
