#!/usr/bin/env python3
# =============================================================================
#  lef_equal.py : two abstract LEFs alike up to the order of pins
# =============================================================================

import re
import sys


def blocks(path):
    """The text outside PIN blocks, and the PIN blocks by name"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_equal: {error}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        if match.group(1) in pins:
            sys.exit(f"lef_equal: {path} has pin {match.group(1)} twice")
        pins[match.group(1)] = match.group(0)
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M)
    if not pins or "MACRO" not in rest:
        sys.exit(f"lef_equal: {path} holds no macro with pins")
    return rest, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_equal.py FIRST.lef SECOND.lef")
    first_rest, first_pins = blocks(sys.argv[1])
    second_rest, second_pins = blocks(sys.argv[2])
    faults = []
    if first_rest != second_rest:
        faults.append("the text outside the pins differs")
    for name in sorted(set(first_pins) | set(second_pins)):
        if first_pins.get(name) != second_pins.get(name):
            faults.append(f"pin {name} differs or is missing")
    if faults:
        print(f"LEF check: FAIL, {len(faults)} differences: " + "; ".join(faults[:5]))
        sys.exit(1)
    print(f"LEF check: PASS, {len(first_pins)} pins alike, in any order")


if __name__ == "__main__":
    main()
