#!/usr/bin/env python3
"""Helpers of the layout picture: the M7 strip's window, stacking the block and the strip into one PNG, and a small copy."""

import argparse
import re
import struct
import sys
import zlib

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"
WIRE = re.compile(r"M7 \( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+)")


def m7_window(def_path, width_um, height_um):
    """The window of the given size, on a grid of its own size, that holds the most M7 signal wire."""
    dbu = 1000
    in_nets = False
    length = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and "M7 (" in line:
                for x, y, x2, y2 in WIRE.findall(line):
                    x, y = int(x), int(y)
                    x2 = x if x2 == "*" else int(x2)
                    y2 = y if y2 == "*" else int(y2)
                    key = (int(x / dbu // width_um), int(y / dbu // height_um))
                    length[key] = length.get(key, 0) + abs(x2 - x) + abs(y2 - y)
    if not length:
        raise SystemExit(f"layout_image: no M7 signal wire in {def_path}")
    column, row = max(length, key=length.get)
    return (column * width_um, row * height_um, (column + 1) * width_um, (row + 1) * height_um)


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data.startswith(PNG_SIGNATURE):
        raise SystemExit(f"layout_image: {path} is not a PNG file")
    position = len(PNG_SIGNATURE)
    idat = b""
    header = None
    while position < len(data):
        size, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + size]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += size + 12
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        raise SystemExit(f"layout_image: {path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            up_left = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 0xFF
            elif kind == 4:
                estimate = left + up - up_left
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - up_left))
                predictor = (left, up, up_left)[distances.index(min(distances))]
                line[i] = (line[i] + predictor) & 0xFF
        rgb = bytearray()
        for i in range(0, stride, channels):
            rgb += line[i:i + 3]
        rows.append(rgb)
        previous = line
    return width, rows


def write_png(path, width, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(PNG_SIGNATURE + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def stack(paths, out, gap):
    images = [read_png(path) for path in paths]
    width = max(image[0] for image in images)
    rows = []
    for index, (image_width, image_rows) in enumerate(images):
        if index:
            rows += [bytearray(3 * width) for _ in range(gap)]
        for row in image_rows:
            rows.append(row + bytearray(3 * (width - image_width)))
    write_png(out, width, rows)


def resample(values, size):
    """Area average of a list of pixel rows or values onto size cells: each cell takes the mean of the span it covers."""
    scale = len(values) / size
    cells = []
    for cell in range(size):
        start = cell * scale
        end = start + scale
        parts = []
        position = int(start)
        while position < end - 1e-9:
            weight = min(position + 1, end) - max(position, start)
            parts.append((weight, values[position]))
            position += 1
        cells.append(parts)
    return cells


def shrink(path, out, width):
    source_width, rows = read_png(path)
    if width >= source_width:
        raise SystemExit(f"layout_image: {path} is {source_width} px wide, not more than {width}")
    height = round(len(rows) * width / source_width)
    columns = resample(list(range(source_width)), width)
    narrow = []
    for row in rows:
        line = bytearray()
        for parts in columns:
            for channel in range(3):
                total = sum(weight * row[3 * index + channel] for weight, index in parts)
                line.append(min(255, round(total * width / source_width)))
        narrow.append(line)
    small = []
    for parts in resample(narrow, height):
        line = bytearray()
        for byte in range(3 * width):
            total = sum(weight * row[byte] for weight, row in parts)
            line.append(min(255, round(total * height / len(rows))))
        small.append(line)
    write_png(out, width, small)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window", help="print the M7 strip's window in um")
    window.add_argument("def_file")
    window.add_argument("--width", type=float, default=10.0)
    window.add_argument("--height", type=float, default=2.5)
    join = commands.add_parser("stack", help="stack PNG files top to bottom")
    join.add_argument("images", nargs="+")
    join.add_argument("--out", required=True)
    join.add_argument("--gap", type=int, default=8)
    small = commands.add_parser("shrink", help="scale a PNG file down to a width, by area average")
    small.add_argument("image")
    small.add_argument("--out", required=True)
    small.add_argument("--width", type=int, required=True)
    args = parser.parse_args()
    if args.command == "window":
        print(" ".join(f"{value:g}" for value in m7_window(args.def_file, args.width, args.height)))
    elif args.command == "stack":
        stack(args.images, args.out, args.gap)
    else:
        shrink(args.image, args.out, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
