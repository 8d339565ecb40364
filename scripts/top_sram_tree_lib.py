#!/usr/bin/env python3
# =============================================================================
#  top_sram_tree_lib.py : SRAM view with a clock insertion for the tree
# =============================================================================
"""Copy the SRAM's Liberty view with an insertion delay on its clock pin.

The tree builder balances a macro's clock pin by the insertion of its view,
so an SRAM that states LEAD ps is clocked about that much ahead of its
registers. Only the tree step reads the copy.
"""

import argparse
import pathlib
import re
import sys


def insertion_arcs(lead_ns):
    arcs = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arcs.append(
            "\n        timing() {\n"
            "            timing_sense : positive_unate;\n"
            f"            timing_type : {kind};\n"
            f'            cell_rise(scalar) {{ values("{lead_ns:.4f}"); }}\n'
            f'            cell_fall(scalar) {{ values("{lead_ns:.4f}"); }}\n'
            "        }"
        )
    return "".join(arcs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--lead-ps", type=float, required=True)
    args = parser.parse_args()

    text = args.source.read_text()
    unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
    if not unit:
        sys.exit(f"{args.source}: no time unit of 1ns or 1ps")
    lead = args.lead_ps / 1000.0 if unit.group(1) == "ns" else args.lead_ps

    pin = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"{args.source}: no pin {args.pin}")
    if "clock_tree_path" in text:
        sys.exit(f"{args.source}: already states a clock insertion")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[: pin.end()] + insertion_arcs(lead) + text[pin.end():])
    print(f"{args.output}: {args.pin} inserted {args.lead_ps:.1f} ps")


if __name__ == "__main__":
    main()
