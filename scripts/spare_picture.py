#!/usr/bin/env python3
import argparse
import math
import os
import struct
import sys
import zlib

LIMIT_BYTES = 200000
MARGIN = 4
LEGEND_HEIGHT = 14
RING_PIXELS = 3
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

BACKGROUND = (255, 255, 255)
DIE_EDGE = (90, 90, 90)
CELL = (105, 112, 125)
MACRO_FILL = (222, 230, 242)
MACRO_EDGE = (40, 62, 110)
SPARE = (232, 0, 0)
TEXT = (40, 40, 40)

# 5 x 7 glyphs, seven rows of five bits in hex, top row first
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "a": "00000e010f110f", "b": "1010161911111e",
    "c": "00000e1010110e", "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "00000f110f010e", "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f",
    "_": "0000000000001f", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "-": "0000001f000000", "/": "00010204081000", "[": "0e08080808080e", "]": "0e02020202020e",
    "(": "02040808080402", ")": "08040202020408", " ": "00000000000000", "?": "0e110102040004",
}


class PictureError(Exception):
    pass


# LEF AND DEF
def read_lef(path, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot open the LEF {path}: {error.strerror}")
    name = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] in ("PIN", "OBS"):
                # PORT CLASS inside a pin is not the class of the macro.
                name = None
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and masters[name]["size"] is None:
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise PictureError(f"{path}: cannot read '{line.strip()}' of macro {name}")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise PictureError(f"cannot open the DEF {path}: {error.strerror}")
    design = None
    units = 1000.0
    die = None
    components = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                components = read_components(handle, path)
                break
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        raise PictureError(f"{path} has no DIEAREA with an area")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for component in components:
        if component["at"] is not None:
            component["at"] = (component["at"][0] * scale, component["at"][1] * scale)
    return design or "design", die, components


def read_components(handle, path):
    components = []
    words = []
    for line in handle:
        if line.startswith("END COMPONENTS"):
            return components
        words += line.split()
        if not words or words[-1] != ";":
            continue
        if words[0] == "-":
            try:
                components.append(component_of(words))
            except (IndexError, ValueError):
                raise PictureError(f"{path}: cannot read the component '{' '.join(words)}'")
        words = []
    raise PictureError(f"{path} ends inside COMPONENTS")


def component_of(words):
    component = {"name": words[1], "master": words[2], "at": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["at"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
            break
    return component


# DRAWING
class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def plot(self, x, y, ink):
        if 0 <= x < self.width and 0 <= y < self.height:
            start = 3 * (y * self.width + x)
            self.pixels[start:start + 3] = bytes(ink)

    def fill(self, left, top, right, bottom, ink):
        left, right = max(left, 0), min(right, self.width)
        if left >= right:
            return
        span = bytes(ink) * (right - left)
        for y in range(max(top, 0), min(bottom, self.height)):
            start = 3 * (y * self.width + left)
            self.pixels[start:start + len(span)] = span

    def frame(self, left, top, right, bottom, ink):
        self.fill(left, top, right, top + 1, ink)
        self.fill(left, bottom - 1, right, bottom, ink)
        self.fill(left, top, left + 1, bottom, ink)
        self.fill(right - 1, top, right, bottom, ink)

    def text(self, left, top, string, ink, halo=None):
        dots = []
        for position, character in enumerate(string):
            glyph = GLYPHS.get(character) or GLYPHS.get(character.lower()) or GLYPHS["?"]
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        dots.append((left + 6 * position + column, top + row))
        if halo:
            for x, y in dots:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        self.plot(x + dx, y + dy, halo)
        for x, y in dots:
            self.plot(x, y, ink)

    def png(self):
        row_bytes = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * row_bytes:(y + 1) * row_bytes])
                       for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        return (b"\x89PNG\r\n\x1a\n"
                + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def text_width(string):
    return 6 * len(string) - 1


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + width, y + height


def draw(design, die, cells, macros, spares, masters, width, mark):
    scale = (width - 2 * MARGIN) / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    image = Image(width, die_height + 2 * MARGIN + LEGEND_HEIGHT)

    def pixel_x(x):
        return MARGIN + (x - die[0]) * scale

    def pixel_y(y):
        return MARGIN + die_height - (y - die[1]) * scale

    def pixel_box(box):
        left, bottom, right, top = box
        return (math.floor(pixel_x(left)), math.floor(pixel_y(top)),
                max(math.ceil(pixel_x(right)), math.floor(pixel_x(left)) + 1),
                max(math.ceil(pixel_y(bottom)), math.floor(pixel_y(top)) + 1))

    # Cell area per pixel
    # Cells are far below a pixel at the top, so each pixel is shaded by the share of it that
    # cells cover instead of by cell outlines.
    cover = [0.0] * (width * image.height)
    for component in cells:
        left, bottom, right, top = outline(component, masters)
        x0, x1 = pixel_x(left), pixel_x(right)
        y0, y1 = pixel_y(top), pixel_y(bottom)
        for py in range(max(math.floor(y0), 0), min(math.ceil(y1), image.height)):
            dy = min(y1, py + 1) - max(y0, py)
            for px in range(max(math.floor(x0), 0), min(math.ceil(x1), width)):
                cover[py * width + px] += dy * (min(x1, px + 1) - max(x0, px))
    for index, share in enumerate(cover):
        if share > 0:
            # The square root lifts the sparse channels of the top, and eight steps of shade keep
            # the picture well inside the size limit.
            level = min(math.ceil(math.sqrt(share) * 8), 8) / 8
            ink = tuple(round(b - (b - c) * level) for b, c in zip(BACKGROUND, CELL))
            image.pixels[3 * index:3 * index + 3] = bytes(ink)

    # Macros
    macro_boxes = []
    labels = []
    for component in macros:
        left, top, right, bottom = pixel_box(outline(component, masters))
        macro_boxes.append((left, top, right, bottom))
        image.fill(left, top, right, bottom, MACRO_FILL)
        image.frame(left, top, right, bottom, MACRO_EDGE)
        for label in (component["name"], component["master"]):
            if text_width(label) <= right - left - 6 and bottom - top >= 12:
                image.text(left + 3, top + 3, label, MACRO_EDGE)
                labels.append((left + 2, top + 2, left + 4 + text_width(label), top + 11))
                break

    image.frame(MARGIN - 1, MARGIN - 1, width - MARGIN + 1, MARGIN + die_height + 1, DIE_EDGE)

    # Spare groups
    groups = {}
    taken = list(labels)
    for component in spares:
        group = component["name"][len(mark):].split("_")[0]
        groups.setdefault(group, []).append(pixel_box(outline(component, masters)))
    rings = []
    for group, boxes in groups.items():
        left = min(box[0] for box in boxes) - RING_PIXELS
        top = min(box[1] for box in boxes) - RING_PIXELS
        right = max(box[2] for box in boxes) + RING_PIXELS
        bottom = max(box[3] for box in boxes) + RING_PIXELS
        image.frame(left, top, right, bottom, SPARE)
        image.frame(left + 1, top + 1, right - 1, bottom - 1, SPARE)
        rings.append((group, left, top, right, bottom))
        taken.append((left, top, right, bottom))
        for box in boxes:
            image.fill(*box, SPARE)

    # Group numbers
    # A number goes on the first side of its ring that is clear of macros, names and other
    # rings, and failing that on one that is at least clear of names and rings.
    for group, left, top, right, bottom in rings:
        size = (text_width(group), 7)
        middle = (top + bottom) // 2 - 3
        centre = (left + right - size[0]) // 2
        sides = [(right + 2, middle), (left - 2 - size[0], middle),
                 (centre, top - 9), (centre, bottom + 2)]
        boxes = [(x - 1, y - 1, x + size[0] + 1, y + size[1] + 1) for x, y in sides]
        inside = [box for box in boxes if box[0] >= 0 and box[1] >= 0 and box[2] <= width
                  and box[3] <= MARGIN + die_height]
        clear = ([box for box in inside if not any(overlap(box, other) for other in taken + macro_boxes)]
                 or [box for box in inside if not any(overlap(box, other) for other in taken)]
                 or inside or boxes)
        box = clear[0]
        taken.append(box)
        image.text(box[0] + 1, box[1] + 1, group, SPARE, halo=BACKGROUND)

    # Legend
    legend_top = MARGIN + die_height + 4
    image.fill(MARGIN, legend_top, MARGIN + 7, legend_top + 7, SPARE)
    image.text(MARGIN + 11, legend_top, f"{design}: {len(spares)} {mark} cells in red, {len(groups)} groups",
               TEXT)
    return image, len(groups)


def main():
    parser = argparse.ArgumentParser(description="Placement picture with the spare cells marked.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--mark", default="spare_", help="name prefix of the instances to mark")
    args = parser.parse_args()
    if args.width < 100 or not args.mark:
        print("spare_picture: the width must be at least 100 pixels and the mark not empty",
              file=sys.stderr)
        return 2

    try:
        if not os.path.isfile(args.def_path):
            raise PictureError(f"the DEF {args.def_path} does not exist")
        if not args.lef:
            raise PictureError("no LEF given")
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        design, die, components = read_def(args.def_path)

        unknown = sorted({item["master"] for item in components
                          if item["master"] not in masters or masters[item["master"]]["size"] is None})
        if unknown:
            raise PictureError(f"no LEF macro with a size for {', '.join(unknown[:5])}"
                               f"{' and more' if len(unknown) > 5 else ''}")

        cells, macros, spares = [], [], []
        unplaced = 0
        for item in components:
            if item["at"] is None:
                unplaced += item["name"].startswith(args.mark)
                continue
            kind = masters[item["master"]]["class"]
            if item["name"].startswith(args.mark):
                spares.append(item)
            if kind.startswith(PHYSICAL_ONLY):
                continue
            if kind.startswith("CORE") or not kind:
                cells.append(item)
            else:
                macros.append(item)
        if not spares:
            raise PictureError(f"no placed instance in {args.def_path} starts with '{args.mark}'")
        if unplaced:
            print(f"spare_picture: warning, {unplaced} {args.mark} instances are not placed and not drawn",
                  file=sys.stderr)

        image, groups = draw(design, die, cells, macros, spares, masters, args.width, args.mark)
        png = image.png()
        if len(png) > LIMIT_BYTES:
            raise PictureError(f"the picture has {len(png)} bytes, above the limit of {LIMIT_BYTES}; "
                               "use a smaller --width")
        with open(args.out, "wb") as handle:
            handle.write(png)
    except PictureError as error:
        # An old picture is removed, so that a failed run never leaves one that looks current.
        if os.path.isfile(args.out):
            os.remove(args.out)
        print(f"spare_picture: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"spare_picture: cannot write {args.out}: {error.strerror}", file=sys.stderr)
        return 1

    print(f"spare_picture {design}: {len(cells)} cells, {len(macros)} macros, {len(spares)} {args.mark} "
          f"cells in {groups} groups, {image.width} x {image.height} px, {len(png)} bytes in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
