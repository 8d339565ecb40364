#!/usr/bin/env python3
# =============================================================================
#  draw_spares.py : picture of the spare groups of a DEF
# =============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_(\w+?)_g(\d+)_")
REGISTER = re.compile(r"^(DFF|SDF)")
COLOURS = {
    "cell": (70, 70, 70),
    "register": (140, 140, 140),
    "macro": (40, 60, 90),
    "core_clk": (255, 60, 60),
    "fwd_clk": (60, 200, 255),
    "ring_clk": (255, 200, 40),
}
USED = (255, 255, 255)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of used spares (instance, master, use), drawn in white")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

    def fill(x, y, width, height_um, colour, grow=0):
        x0 = max(0, int((x - die[0]) * scale) - grow)
        x1 = min(args.width, int((x + width - die[0]) * scale) + 1 + grow)
        y1 = height - max(0, int((y - die[1]) * scale) - grow)
        y0 = height - min(height, int((y + height_um - die[1]) * scale) + 1 + grow)
        image[max(0, y0):max(0, y1), x0:x1] = colour

    spares = []
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height_um = sizes[master]
        match = SPARE.match(name)
        if match:
            spares.append((match.group(1), x, y, width, height_um))
        elif height_um > 1.0:
            fill(x, y, width, height_um, COLOURS["macro"])
        elif REGISTER.match(master):
            fill(x, y, width, height_um, COLOURS["register"])
        elif not master.startswith(("TAP", "FILL", "DECAP")):
            fill(x, y, width, height_um, COLOURS["cell"])
    if missing:
        sys.exit(f"draw_spares: no LEF size for {', '.join(sorted(missing)[:5])}")
    if not spares:
        sys.exit(f"draw_spares: no spare cell in {args.def_path}")
    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    used.add(line.split("\t")[0])
    names = [name for name, master, x, y, orient in components if SPARE.match(name) and master in sizes]
    unknown = used - set(names)
    if unknown:
        sys.exit(f"draw_spares: used spares not in the DEF: {', '.join(sorted(unknown)[:5])}")
    for name, (domain, x, y, width, height_um) in zip(names, spares):
        colour = USED if name in used else COLOURS.get(domain, (255, 255, 255))
        fill(x, y, width, height_um, colour, grow=2 if name in used else 1)
    write_png(args.out, image)
    print(f"draw_spares: {len(spares)} spare cells of {len(components)} drawn into {args.out}")


if __name__ == "__main__":
    main()
