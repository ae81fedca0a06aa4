#!/usr/bin/env python3
"""Routing use near the macros"""

# Usage: congestion.py DEF, or congestion.py GUIDES DBU_PER_UM
# Sums the routed signal wire on each layer inside a few regions of the
# floorplan and divides it by the track length that the region offers on
# that layer. From a global route's guides, each guide box counts as one
# wire along the layer's direction. It is a record of where the routing is
# crowded, with no bar.

import re
import sys

# layer pitch in um, from the kit's tracks, and direction
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}

# regions in um: (name, x0, y0, x1, y1)
REGIONS = [
    ("RF2 and RF3 to PS0 gap", 10.52, 2.16, 22.57, 69.36),
    ("PS0 to PS1 channel", 39.29, 2.16, 51.30, 86.16),
    ("PS2 to PS3 channel", 84.74, 2.16, 96.77, 86.16),
    ("bank 0 to bank 1 channel", 173.91, 96.36, 185.92, 180.36),
    ("bank 2 to bank 3 channel", 219.36, 96.36, 231.39, 180.36),
]


def clipped(x0, y0, x1, y1, region):
    _, rx0, ry0, rx1, ry1 = region
    if y0 == y1:
        if not ry0 <= y0 <= ry1:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, rx1) - max(low, rx0))
    if x0 == x1:
        if not rx0 <= x0 <= rx1:
            return 0.0
        low, high = sorted((y0, y1))
        return max(0.0, min(high, ry1) - max(low, ry0))
    return 0.0


def guide_segments(path, scale):
    layer_box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)$")
    for line in open(path):
        found = layer_box.match(line.strip())
        if not found or found.group(5) not in PITCH:
            continue
        x0, y0, x1, y1 = (int(value) / scale for value in found.groups()[:4])
        if found.group(5) in HORIZONTAL:
            middle = (y0 + y1) / 2
            yield found.group(5), x0, middle, x1, middle
        else:
            middle = (x0 + x1) / 2
            yield found.group(5), middle, y0, middle, y1


def report(regions, used):
    print(f"{'region':28s}" + "".join(f"{layer:>8s}" for layer in PITCH))
    for region in regions:
        name, x0, y0, x1, y1 = region
        row = f"{name:28s}"
        for layer, pitch in PITCH.items():
            offered = (x1 - x0) * (y1 - y0) / pitch
            row += f"{100.0 * used[(name, layer)] / offered:7.1f}%"
        print(row)


def main():
    if len(sys.argv) == 3:
        print(f"congestion: reading the guides {sys.argv[1]}")
        scale = float(sys.argv[2])
        segments = list(guide_segments(sys.argv[1], scale))
        if not segments:
            raise SystemExit("congestion: FAIL, no guide found")
        xs = [value for segment in segments for value in (segment[1], segment[3])]
        ys = [value for segment in segments for value in (segment[2], segment[4])]
        regions = REGIONS + [("whole routed area", min(xs), min(ys), max(xs), max(ys))]
        used = {(region[0], layer): 0.0 for region in regions for layer in PITCH}
        for layer, x0, y0, x1, y1 in segments:
            for region in regions:
                used[(region[0], layer)] += clipped(x0, y0, x1, y1, region)
        print(f"congestion: {len(segments)} guide boxes")
        report(regions, used)
        return
    if len(sys.argv) != 2:
        raise SystemExit("usage: congestion.py DEF, or congestion.py GUIDES DBU_PER_UM")
    print(f"congestion: reading {sys.argv[1]}")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not die or not nets:
        raise SystemExit("congestion: FAIL, the DEF has no units, die area or NETS section")
    scale = float(units.group(1))
    core = ("whole die", *[int(value) / scale for value in die.groups()])
    regions = REGIONS + [core]
    used = {(region[0], layer): 0.0 for region in regions for layer in PITCH}

    # walk every routed segment of the signal nets
    segments = 0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for statement in nets.group(1).split(";"):
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = part.split()
            if not words or words[0] not in PITCH:
                continue
            layer = words[0]
            last = None
            for x_text, y_text in point.findall(part):
                x = last[0] if x_text == "*" else int(x_text) / scale
                y = last[1] if y_text == "*" else int(y_text) / scale
                if last is not None:
                    segments += 1
                    for region in regions:
                        used[(region[0], layer)] += clipped(last[0], last[1], x, y, region)
                last = (x, y)
    if segments == 0:
        raise SystemExit("congestion: FAIL, no routed segment found")
    print(f"congestion: {segments} routed segments")
    report(regions, used)


if __name__ == "__main__":
    main()
