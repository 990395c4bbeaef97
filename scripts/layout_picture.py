#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: blocks and macros in grey, standard cell density
in blue, ports in black, and global-route overflow in red where a congestion
report is given. Standard library only.

usage: layout_picture.py OUT.png PLACED.def LEF... [--congestion REPORT] [--scale PX_PER_UM]
"""
import re
import struct
import sys
import zlib


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(def_file, sizes):
    units = 1000
    die = None
    components = []
    ports = []
    section = None
    statement = ""
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if statement == "" and words[0] == "UNITS" and len(words) >= 4:
            units = int(words[3])
        elif statement == "" and words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif statement == "" and words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif statement == "" and words[0] == "END":
            section = None
        elif section and (statement or words[0] == "-"):
            statement += " " + line.strip()
            if ";" not in line:
                continue
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            parts = statement.split()
            if found and section == "COMPONENTS" and parts[2] in sizes:
                width, height = sizes[parts[2]]
                if found.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components.append((parts[2], int(found.group(1)) / units, int(found.group(2)) / units, width, height))
            elif found and section == "PINS":
                ports.append((int(found.group(1)) / units, int(found.group(2)) / units))
            statement = ""
    if die is None:
        raise SystemExit("no DIEAREA in " + def_file)
    return die, components, ports


def read_congestion(report):
    boxes = []
    pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for found in pattern.finditer(open(report).read()):
        capacity, usage = int(found.group(1)), int(found.group(2))
        if usage > capacity:
            boxes.append((float(found.group(3)), float(found.group(4)), float(found.group(5)), float(found.group(6)),
                          (usage - capacity) / max(capacity, 1)))
    return boxes


def write_png(name, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(name, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main(argv):
    scale = 4.0
    congestion = None
    files = []
    arguments = iter(argv)
    for argument in arguments:
        if argument == "--scale":
            scale = float(next(arguments))
        elif argument == "--congestion":
            congestion = next(arguments)
        else:
            files.append(argument)
    if len(files) < 3:
        raise SystemExit(__doc__)
    out, def_file, lef_files = files[0], files[1], files[2:]
    sizes = read_sizes(lef_files)
    die, components, ports = read_def(def_file, sizes)
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    density = [0.0] * (width * height)
    blocks = []
    for master, x, y, w, h in components:
        if w * h > 20.0:
            blocks.append((x, y, w, h))
            continue
        column, row = int((x + w / 2) * scale), int((y + h / 2) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row * width + column] += w * h * scale * scale
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            at = ((height - 1 - row) * width + column) * 3
            pixels[at:at + 3] = bytes(colour)

    for x, y, w, h in blocks:
        for row in range(int(y * scale), int((y + h) * scale) + 1):
            for column in range(int(x * scale), int((x + w) * scale) + 1):
                edge = row in (int(y * scale), int((y + h) * scale)) or column in (int(x * scale), int((x + w) * scale))
                put(column, row, (90, 90, 90) if edge else (200, 200, 200))
    for index, value in enumerate(density):
        if value > 0.0:
            level = min(value, 1.0)
            put(index % width, index // width, (int(255 - 200 * level), int(255 - 160 * level), 255))
    if congestion:
        for x0, y0, x1, y1, over in read_congestion(congestion):
            level = min(1.0, 0.3 + over)
            for row in range(int(y0 * scale), int(y1 * scale) + 1):
                for column in range(int(x0 * scale), int(x1 * scale) + 1):
                    put(column, row, (255, int(200 * (1 - level)), int(200 * (1 - level))))
    for x, y in ports:
        for row in range(int(y * scale) - 1, int(y * scale) + 2):
            for column in range(int(x * scale) - 1, int(x * scale) + 2):
                put(column, row, (0, 0, 0))
    write_png(out, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1:])
