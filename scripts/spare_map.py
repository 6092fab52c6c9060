#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py: map of the spare cell clusters of lane and top
# ----------------------------------------------------------------------------
# The PNG that this script writes is generated: rebuild it rather than edit
# it.

import argparse
import glob
import os
import re

import numpy as np

from ir_map import text, write_png

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

CELL    = (150, 150, 150)
MACRO   = (205, 225, 245)
SPARE   = (220, 30, 30)
USED    = (20, 60, 230)
OUTLINE = (0, 0, 0)


# ---- Inputs -----------------------------------------------------------------
def read_sizes(extra_lef):
    sizes = {}
    for path in glob.glob(os.path.join(KIT_LEF, "*.lef")) + [extra_lef]:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("- "):
            words = line.split()
            found = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found or words[2].startswith(("FILLER", "TAPCELL")):
                continue
            width, height = sizes[words[2]]
            if found.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(found.group(2)) / units, float(found.group(3)) / units
            cells.append((words[1], words[2], x, y, width, height))
    return die, cells


# ---- Drawing ----------------------------------------------------------------
def panel(title, die, cells, used, pixels_per_um):
    width = int((die[2] - die[0]) * pixels_per_um) + 1
    height = int((die[3] - die[1]) * pixels_per_um) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x, y, w, h, shade, grow=0):
        left = int((x - die[0]) * pixels_per_um) - grow
        right = int((x + w - die[0]) * pixels_per_um) + grow
        top = height - 1 - int((y + h - die[1]) * pixels_per_um) - grow
        bottom = height - 1 - int((y - die[1]) * pixels_per_um) + grow
        image[max(top, 0):min(bottom, height - 1) + 1, max(left, 0):min(right, width - 1) + 1] = shade

    clusters = {}
    for name, master, x, y, w, h in cells:
        if not name.startswith("spare_"):
            box(x, y, w, h, MACRO if w > 5 else CELL)
    for name, master, x, y, w, h in cells:
        if name.startswith("spare_"):
            box(x, y, w, h, USED if name in used else SPARE, grow=1)
            cluster = re.match(r"spare_(.+?)_(\d\d_|tie)", name).group(1)
            clusters.setdefault(cluster, []).append((x, y))
    # Labels stand beside their cluster, below it near the north edge
    for number, (cluster, points) in enumerate(sorted(clusters.items())):
        xs, ys = zip(*points)
        left = int((min(xs) - die[0]) * pixels_per_um)
        top = height - 1 - int((max(ys) - die[1]) * pixels_per_um) - 10
        if top < 10:
            top = height - 1 - int((min(ys) - die[1]) * pixels_per_um) + 4 + 9 * (number % 2)
        text(image, max(min(left, width - 6 * len(cluster) - 2), 1), top, cluster, OUTLINE, size=1)
    image[0, :] = image[-1, :] = OUTLINE
    image[:, 0] = image[:, -1] = OUTLINE

    header = np.full((20, width, 3), 255, dtype=np.uint8)
    count = sum(1 for cell in cells if cell[0].startswith("spare_"))
    text(header, 2, 4, "%s: %d SPARE CELLS" % (title, count), size=1)
    return np.concatenate([header, image], axis=0), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("lane_def")
    parser.add_argument("top_def")
    parser.add_argument("lane_lef")
    parser.add_argument("--used")
    args = parser.parse_args()

    used = set()
    if args.used:
        used = set(re.findall(r"\bspare_\S+", open(args.used).read()))
    sizes = read_sizes(args.lane_lef)
    lane, lane_count = panel("LANE", *read_def(args.lane_def, sizes), used, 5.0)
    top, top_count = panel("TOP", *read_def(args.top_def, sizes), set(), 1.6)
    if not lane_count or not top_count:
        raise SystemExit("spare_map: no spare cells in %s" % (args.lane_def if not lane_count else args.top_def))

    height = max(lane.shape[0], top.shape[0])
    pad = lambda part: np.pad(part, ((0, height - part.shape[0]), (0, 0), (0, 0)), constant_values=255)
    gap = np.full((height, 12, 3), 255, dtype=np.uint8)
    picture = np.concatenate([pad(lane), gap, pad(top)], axis=1)
    legend = np.full((16, picture.shape[1], 3), 255, dtype=np.uint8)
    used_key = "   BLUE: SPARE USED BY THE CHANGE" if used else ""
    text(legend, 2, 4, "RED: SPARE CELL" + used_key + "   GREY: CELLS AND MACROS", size=1)
    write_png(args.out, np.concatenate([picture, legend], axis=0))


if __name__ == "__main__":
    main()
