#!/usr/bin/env python3
# ============================================================================
# check_abutted_ports.py : top pins laid on the pods' lane pins
# ============================================================================

import argparse
import re
import sys


PORT_PATTERN = re.compile(r"^pod(\d)_lane\[(\d+)\]$|^fwd_clk(\d)$|^fwd_rst_n(\d)$")


def pod_pin_of(port):
    match = PORT_PATTERN.match(port)
    if not match:
        return None
    lane_pod, lane, clock_pod, reset_pod = match.groups()
    if lane_pod is not None:
        return int(lane_pod), f"lane[{lane}]"
    if clock_pod is not None:
        return int(clock_pod), "fwd_clk"
    return int(reset_pod), "fwd_rst_n"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def read_top_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            raise SystemExit(f"pin {name}: orientation {place.group(3)} is not read by this check")
        box = [int(value) for value in layer.groups()[1:]]
        pins[name] = (layer.group(1), [(x + box[0]) / units, (y + box[1]) / units,
                                       (x + box[2]) / units, (y + box[3]) / units])

    pods = {}
    for match in re.finditer(r"- (u_pod\d) ribble_pod \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS")):
        if match.group(4) != "N":
            raise SystemExit(f"{match.group(1)}: orientation {match.group(4)} is not read by this check")
        pods[int(match.group(1)[-1])] = (int(match.group(2)) / units, int(match.group(3)) / units)

    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = block
    return pins, pods, nets


def read_lef_pins(path):
    pins = {}
    text = open(path).read()
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[match.group(1)] = shapes
    return pins


def read_pod_loads(path):
    text = open(path).read()
    loads = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        cell, inst, body = match.groups()
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
            loads.setdefault(net.replace(" ", ""), []).append((cell, inst, pin))
    return loads


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pod-lef", required=True)
    parser.add_argument("--pod-netlist", required=True)
    args = parser.parse_args()

    pins, pods, nets = read_top_def(args.top_def)
    pod_pins = read_lef_pins(args.pod_lef)
    pod_loads = read_pod_loads(args.pod_netlist)

    faults = []
    checked = 0
    for port, (layer, box) in sorted(pins.items()):
        target = pod_pin_of(port)
        if target is None:
            continue
        checked += 1
        pod, pod_pin = target
        if pod not in pods:
            faults.append(f"{port}: u_pod{pod} is not placed")
            continue
        origin_x, origin_y = pods[pod]
        shapes = [(shape_layer, [rect[0] + origin_x, rect[1] + origin_y,
                                 rect[2] + origin_x, rect[3] + origin_y])
                  for shape_layer, rect in pod_pins.get(pod_pin, [])]
        if not any(shape_layer == layer and overlaps(box, rect) for shape_layer, rect in shapes):
            faults.append(f"{port}: top pin on {layer} {box} does not lie on u_pod{pod}/{pod_pin}")

        net = nets.get(port)
        if net is None:
            faults.append(f"{port}: no net of that name")
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
        if sorted(terminals) != sorted([("PIN", port), (f"u_pod{pod}", pod_pin)]):
            faults.append(f"{port}: net joins {terminals}")
        if "ROUTED" in net:
            faults.append(f"{port}: net has routed wire at the top")

        if pod_pin != "fwd_clk":
            loads = pod_loads.get(pod_pin, [])
            if not loads or any(not cell.startswith("BUF") for cell, _, _ in loads):
                faults.append(f"{port}: u_pod{pod}/{pod_pin} drives {loads}, not buffers alone")

    if checked != 4 * 36:
        faults.append(f"{checked} lane, fwd_clk and fwd_rst_n pins found, 144 expected")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abutted ports: {checked} checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
