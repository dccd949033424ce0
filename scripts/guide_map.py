#!/usr/bin/env python3
"""Draw the horizontal load of a global route (route.guide) per 0.57 um cell as a PNG."""

import argparse

import numpy as np

import combined_ir

parser = argparse.ArgumentParser()
parser.add_argument("guide")
parser.add_argument("png")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--cell", type=float, default=0.57, help="counting cell in um")
parser.add_argument("--scale", type=int, default=1, help="pixels per counting cell")
args = parser.parse_args()

# horizontal layers and their track pitch in um
pitches = {"M2": 0.039, "M4": 0.048, "M6": 0.064}

cell = int(round(args.cell * 1000))
columns = int(args.width * 1000) // cell + 1
rows = int(args.height * 1000) // cell + 1
demand = np.zeros((rows, columns))
tracks = sum(args.cell / pitch for pitch in pitches.values())

with open(args.guide) as guide:
    for line in guide:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in pitches:
            continue
        x1, y1, x2, y2 = map(int, fields[:4])
        demand[y1 // cell:(y2 - 1) // cell + 1, x1 // cell:(x2 - 1) // cell + 1] += 1

# share of the raw tracks, 0 (dark blue) to 1 and above (red), north up
load = np.clip(demand / tracks, 0.0, 1.0)[::-1]
red = np.clip(2.0 * load - 0.5, 0.0, 1.0)
green = np.clip(1.5 - np.abs(4.0 * load - 2.0), 0.0, 1.0)
blue = np.clip(1.5 - 2.0 * load, 0.0, 1.0)
picture = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
picture = picture.repeat(args.scale, axis=0).repeat(args.scale, axis=1)

# the combined IR check's writer, which names the generating script in the file
combined_ir.SOURCE = "scripts/guide_map.py"
combined_ir.write_png(args.png, picture)

print(f"{args.png}: {picture.shape[1]} x {picture.shape[0]}, mean load {demand.mean() / tracks:.3f}, "
      f"cells at or over the tracks {int((demand >= tracks).sum())}")
