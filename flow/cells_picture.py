#!/usr/bin/env python3
# Picture of chosen cells in the layout: macros, every cell as a dot, and the cells whose names match as large marks

import re
import struct
import sys
import zlib

SCALE = 5  # pixels per micron


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            pending += line
            if ";" in line:
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  pending, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
                pending = ""
    return die, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_file, png_file, pattern = sys.argv[1:4]
    lefs = sys.argv[4:]
    sizes = macro_sizes(lefs)
    die, components = read_def(def_file)
    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def box(x0, y0, x1, y1, color):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(color)

    # Draw the macros, then every cell as a dot, then the chosen cells as large marks
    selected = re.compile(pattern)
    marked = []
    for name, master, x, y, orient in components:
        if master in sizes:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            box(x, y, x + size_x, y + size_y, (150, 190, 110))
    for name, master, x, y, orient in components:
        if master in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        if selected.search(name):
            marked.append((name, x, y))
        else:
            box(x, y, x + 0.2, y + 0.2, (110, 110, 110))
    for name, x, y in marked:
        box(x - 1.0, y - 1.0, x + 1.5, y + 1.5, (230, 40, 40))
    write_png(png_file, width, height, pixels)
    print(f"picture: {len(marked)} cells marked in {png_file}, {width} x {height} pixels")
    if not marked:
        sys.exit("picture: no cell matches " + pattern)


main()
