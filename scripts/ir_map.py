#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py: static IR drop map of the top from sign-off's CSVs
# ----------------------------------------------------------------------------
# The PNG that this script writes is generated: rebuild it rather than edit
# it.

import argparse
import re
import struct
import zlib

import numpy as np

SUPPLY_V = 0.70
SCALE_MV = 14.0          # the top's 2% of the supply

# ---- Font -------------------------------------------------------------------
# 5 x 7 glyphs, one string of five bits a row.
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00001 00010 00100 01000 10000 10000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def text(image, x, y, string, colour=(0, 0, 0), size=2):
    for char in string.upper():
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size


# ---- Colours ----------------------------------------------------------------
RAMP = np.array([
    [0.00, 40, 40, 140],
    [0.25, 40, 150, 210],
    [0.50, 120, 200, 90],
    [0.75, 250, 200, 40],
    [1.00, 200, 20, 20],
])


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, RAMP[:, 0], RAMP[:, k]) for k in (1, 2, 3)], axis=-1)


# ---- Inputs -----------------------------------------------------------------
def read_layout(def_path, lef_path):
    text_lef = open(lef_path).read()
    lane_w, lane_h = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text_lef).groups())
    die, lanes, bands, clock_pin = None, {}, {}, None
    units = 1000.0
    section = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith(("REGIONS", "COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "PINS":
                    break
                section = None
            elif section == "REGIONS" and line.strip().startswith("-"):
                name = line.split()[1]
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line.split(name, 1)[1])]
                bands[name] = numbers[:4]
            elif section == "COMPONENTS" and " tiac_lane " in line:
                x, y = re.search(r"FIXED \( (-?\d+) (-?\d+) \)", line).groups()
                lanes[line.split()[1]] = (float(x) / units, float(y) / units, lane_w, lane_h)
            elif section == "PINS" and line.strip().startswith("- core_clk "):
                clock_pin = "pending"
            elif clock_pin == "pending" and "PLACED" in line:
                x, y = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line).groups()
                clock_pin = (float(x) / units, float(y) / units)
    return die, lanes, bands, clock_pin


def read_drop(path, net):
    names, points = [], []
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            names.append(fields[0])
            points.append((float(fields[3]), float(fields[4]), float(fields[5])))
    points = np.array(points)
    volts = points[:, 2]
    drop = (SUPPLY_V - volts) if net == "VDD" else volts
    return names, points[:, 0], points[:, 1], drop * 1e3


# ---- Panel ------------------------------------------------------------------
def panel(net, folder, layout, window, pixels_per_um, title):
    die, lanes, bands, clock_pin = layout
    x0, y0, x1, y1 = window
    width = int(round((x1 - x0) * pixels_per_um))
    height = int(round((y1 - y0) * pixels_per_um))
    image = np.full((height, width, 3), 235, dtype=np.uint8)

    def to_pixel(x, y):
        return (int((x - x0) * pixels_per_um), int((y1 - y) * pixels_per_um))

    names, xs, ys, drop = read_drop(f"{folder}/{net}.voltage.csv", net)
    is_lane = np.array([name.startswith("u_lane") for name in names])

    # Lanes at the drop reported at their middle
    names = np.array(names)
    for name, (lx, ly, lw, lh) in lanes.items():
        lane_drop = drop[names == name].max()
        left, top = to_pixel(lx, ly + lh)
        right, bottom = to_pixel(lx + lw, ly)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = colour(lane_drop / SCALE_MV)

    # Cell pins, worst drop in each pixel
    own = ~is_lane
    column = ((xs[own] - x0) * pixels_per_um).astype(int)
    row = ((y1 - ys[own]) * pixels_per_um).astype(int)
    inside = (column >= 0) & (column < width) & (row >= 0) & (row < height)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (row[inside], column[inside]), drop[own][inside])

    # Pins stand on the rails only, so the rows between them take their
    # neighbours' value, up to 0.3 um away.
    for step in range(int(np.ceil(0.3 * pixels_per_um))):
        padded = np.pad(worst, 1, constant_values=-1.0)
        grown = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        worst = np.where(worst >= 0, worst, grown)
    filled = worst >= 0
    image[filled] = colour(worst[filled] / SCALE_MV)

    # Outlines
    def frame(box, shade, thickness=1):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        left, right = max(left, 0), min(right, width - 1)
        top, bottom = max(top, 0), min(bottom, height - 1)
        if left > right or top > bottom:
            return
        for k in range(thickness):
            image[min(top + k, bottom), left:right + 1] = shade
            image[max(bottom - k, top), left:right + 1] = shade
            image[top:bottom + 1, min(left + k, right)] = shade
            image[top:bottom + 1, max(right - k, left)] = shade

    for lx, ly, lw, lh in lanes.values():
        frame((lx, ly, lx + lw, ly + lh), (60, 60, 60))
    for box in bands.values():
        frame(box, (255, 255, 255))
    frame(die, (0, 0, 0), 2)

    # Worst point and the clock pin
    index = int(np.argmax(drop))
    px, py = to_pixel(xs[index], ys[index])
    for radius in (6, 7):
        angle = np.linspace(0, 2 * np.pi, 90)
        ring_x = np.clip((px + radius * np.cos(angle)).astype(int), 0, width - 1)
        ring_y = np.clip((py + radius * np.sin(angle)).astype(int), 0, height - 1)
        image[ring_y, ring_x] = (0, 0, 0)
    if clock_pin:
        cx, cy = to_pixel(*clock_pin)
        if 0 <= cx < width:
            for k in range(6):
                image[max(cy - 1 - k, 0), max(cx - k, 0):min(cx + k + 1, width)] = (255, 0, 255)

    header = np.full((34, width, 3), 255, dtype=np.uint8)
    text(header, 4, 2, f"{net} {title}")
    text(header, 4, 18, "WORST %.2f MV (%.2f%%) AT (%.1f, %.1f)"
         % (drop[index], drop[index] / SUPPLY_V / 10, xs[index], ys[index]))
    return np.concatenate([header, image], axis=0)


def scale_bar(width):
    bar = np.full((40, width, 3), 255, dtype=np.uint8)
    length = min(300, width - 120)
    fractions = np.linspace(0, 1, length)
    bar[4:18, 10:10 + length] = colour(fractions)[None, :, :]
    for value in (0, 3.5, 7, 10.5, 14):
        x = 10 + int(value / SCALE_MV * (length - 1))
        bar[18:22, x] = (0, 0, 0)
        text(bar, max(x - 6, 0), 24, "%g" % value, size=1)
    text(bar, 20 + length, 6, "MV DROP (14 MV = 2%)", size=1)
    text(bar, 20 + length, 20, "RING: WORST PIN", size=1)
    text(bar, 20 + length, 30, "MAGENTA: CORE_CLK PIN", size=1)
    return bar


# ---- PNG --------------------------------------------------------------------
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("def_file")
    parser.add_argument("lane_lef")
    parser.add_argument("title")
    parser.add_argument("folder")
    parser.add_argument("--zoom", nargs=4, type=float)
    parser.add_argument("--clock-window", nargs=2, type=float)
    parser.add_argument("--scale", type=float, default=1.5)
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.lane_lef)
    window = tuple(args.zoom) if args.zoom else layout[0]
    if args.clock_window:
        # A window on the south edge, centred on the core_clk pin wherever
        # the outline puts it.
        if not isinstance(layout[3], tuple):
            raise SystemExit(f"{args.def_file}: no placed core_clk pin")
        width, height = args.clock_window
        window = (layout[3][0] - width / 2, layout[0][1], layout[3][0] + width / 2, layout[0][1] + height)
    panels = [panel(net, args.folder, layout, window, args.scale, args.title) for net in ("VDD", "VSS")]
    gap = np.full((panels[0].shape[0], 12, 3), 255, dtype=np.uint8)
    picture = np.concatenate([panels[0], gap, panels[1]], axis=1)
    picture = np.concatenate([picture, scale_bar(picture.shape[1])], axis=0)
    write_png(args.out, picture)


if __name__ == "__main__":
    main()
