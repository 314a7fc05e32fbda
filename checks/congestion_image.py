#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_image.py : heat map of a global route's crowded gcell edges
# ----------------------------------------------------------------------------
import argparse
import re
import struct
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def read_def_outline(path):
    """Die box and macro boxes in um from a placed DEF."""
    dbu, die, macros = 1000, None, []
    in_components = False
    with open(path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / dbu for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "sky130_sram" in line:
                match = re.search(r"(sky130_sram_\w+).*\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    macros.append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu,
                                   match.group(4)))
    return die, macros


SIZES = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_def_outline(args.def_file)
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    excess = numpy.zeros((height, width))
    count = 0
    with open(args.report) as report:
        text = report.read()
    for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        over = int(match.group(1))
        x0, y0, x1, y1 = [int(float(value) / args.scale) for value in match.groups()[1:]]
        excess[y0:y1 + 1, x0:x1 + 1] += over
        count += 1

    # background grey, macros dark, crowded edges from yellow to red
    pixels = numpy.full((height, width, 3), 235.0)
    for master, x, y, orient in macros:
        w, h = SIZES.get(master, (0, 0))
        pixels[int(y / args.scale):int((y + h) / args.scale), int(x / args.scale):int((x + w) / args.scale)] = 150
    peak = max(excess.max(), 1.0)
    hot = excess > 0
    level = numpy.clip(excess / peak, 0, 1)
    pixels[hot, 0] = 255
    pixels[hot, 1] = 220 * (1 - level[hot])
    pixels[hot, 2] = 0
    write_png(args.png, pixels[::-1])
    print(f"congestion picture: {args.png}, {count} crowded gcell edges, worst {int(peak)} tracks over")


if __name__ == "__main__":
    main()
