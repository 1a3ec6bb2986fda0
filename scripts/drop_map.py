#!/usr/bin/env python3
import argparse
import csv
import math
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUND_PINS = {"VSS", "GND", "VGND"}
POWER_PINS = {"VDD", "VCC", "VPWR"}
BIN_PIXELS = 4
LEGEND_HEIGHT = 30

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


class MapError(Exception):
    pass


def read_points(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"cannot open {path}: {error.strerror}")
    points = []
    pins = set()
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise MapError(f"{path} line 1: expected the header {','.join(HEADER)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise MapError(f"{path} line {line}: {len(row)} fields, not {len(HEADER)}")
            try:
                x, y, volts = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise MapError(f"{path} line {line}: cannot read a number in {','.join(row)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{path} line {line}: a value is not finite")
            points.append((x, y, volts, row[0].replace("\\", "")))
            pins.add(row[1].strip())
    if not points:
        raise MapError(f"{path}: the table has no points")
    return points, pins


def rail_of(pins, chosen):
    if chosen:
        return chosen
    if pins <= GROUND_PINS:
        return "ground"
    if pins <= POWER_PINS:
        return "power"
    raise MapError(f"cannot tell the rail from the pins {sorted(pins)}: give --rail")


def drops(points, rail, supply):
    # A point above the supply (or below ground) means that --supply is wrong, and every
    # drop would come out too small.
    result = []
    for x, y, volts, name in points:
        drop = supply - volts if rail == "power" else volts
        if drop < -1e-6:
            raise MapError(f"{name} at ({x}, {y}) is at {volts} V, beyond the {rail} rail "
                           f"of {supply if rail == 'power' else 0.0} V")
        result.append((x, y, max(drop, 0.0), name))
    return result


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 190, 230), (0, 200, 0), (240, 230, 0), (230, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def text(image, left, top, string, scale, ink):
    for character in string:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            plot(image, left + column * scale + dx, top + row * scale + dy, ink)
        left += 6 * scale
    return left


def plot(image, x, y, ink):
    if 0 <= y < len(image) and 0 <= x < len(image[0]) // 3:
        image[y][3 * x:3 * x + 3] = bytes(ink)


def write_png(path, image):
    height = len(image)
    width = len(image[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    with open(path, "wb") as handle:
        handle.write(png)


def draw(points, width, label):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    span_x = max(x1 - x0, 1e-3)
    span_y = max(y1 - y0, 1e-3)
    columns = max(width // BIN_PIXELS, 1)
    map_height = max(round(width * span_y / span_x), BIN_PIXELS)
    rows = max(map_height // BIN_PIXELS, 1)

    # Worst drop of each bin
    worst_bin = [[-1.0] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = min(int((x - x0) / span_x * columns), columns - 1)
        row = min(int((y - y0) / span_y * rows), rows - 1)
        if drop > worst_bin[row][column]:
            worst_bin[row][column] = drop
    worst = max(points, key=lambda point: point[2])
    scale = worst[2] if worst[2] > 0 else 1.0

    image = [bytearray(3 * width) for _ in range(map_height + LEGEND_HEIGHT)]
    for py in range(map_height):
        row = min((map_height - 1 - py) * rows // map_height, rows - 1)
        line = image[py]
        for px in range(width):
            drop = worst_bin[row][min(px * columns // width, columns - 1)]
            if drop >= 0:
                line[3 * px:3 * px + 3] = bytes(colour(drop / scale))
            else:
                line[3 * px:3 * px + 3] = b"\x28\x28\x28"

    # Worst point, a white cross outlined in black
    wx = min(int((worst[0] - x0) / span_x * width), width - 1)
    wy = map_height - 1 - min(int((worst[1] - y0) / span_y * map_height), map_height - 1)
    for offset in range(-7, 8):
        for side in (-1, 1):
            plot(image, wx + offset, wy + side, (0, 0, 0))
            plot(image, wx + side, wy + offset, (0, 0, 0))
    for offset in range(-6, 7):
        plot(image, wx + offset, wy, (255, 255, 255))
        plot(image, wx, wy + offset, (255, 255, 255))

    # Scale bar from no drop to the worst drop
    bar_left, bar_right = 8, width - 8
    top = map_height + 4
    for px in range(bar_left, bar_right):
        ink = colour((px - bar_left) / max(bar_right - bar_left - 1, 1))
        for py in range(top, top + 8):
            plot(image, px, py, ink)
    white = (255, 255, 255)
    text(image, bar_left, top + 11, "0 mV", 2, white)
    right = f"{worst[2] * 1000:.2f} mV"
    text(image, bar_right - 12 * len(right) + 2, top + 11, right, 2, white)
    text(image, width // 2 - 6 * len(label), top + 11, label, 2, white)
    return image, worst


def main():
    parser = argparse.ArgumentParser(description="Static drop map from an IR voltage file.")
    parser.add_argument("--voltage", required=True, help="CSV with the voltage of each pin")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--rail", choices=["power", "ground"],
                        help="kind of net; by default taken from the pin names")
    args = parser.parse_args()
    if args.width < 64 or args.supply <= 0:
        print("drop_map: the width must be at least 64 pixels and the supply above 0 V",
              file=sys.stderr)
        return 2

    try:
        points, pins = read_points(args.voltage)
        rail = rail_of(pins, args.rail)
        points = drops(points, rail, args.supply)
        net = "VSS" if rail == "ground" else "VDD"
        image, worst = draw(points, args.width, net)
        write_png(args.out, image)
    except MapError as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"drop_map: cannot write {args.out}: {error.strerror}", file=sys.stderr)
        return 1

    x, y, drop, name = worst
    print(f"drop_map {net} worst {drop * 1000:.2f} mV ({100 * drop / args.supply:.3f}% of "
          f"{args.supply:g} V) at {name} ({x:.3f}, {y:.3f}) um, {len(points)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
