#!/usr/bin/env python3
"""Helper of the combined IR check: bump list, slice current at the top's vias, and the verdict with drop maps."""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

SUPPLY = 0.63
RAIL_LIMIT = 3.0
CLOCK_LIMIT = 2.0
SLICE_SHARE = 0.5


class Missing(Exception):
    pass


def read_rows(path):
    if not Path(path).is_file():
        raise Missing(f"{path} is missing")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def plain(name):
    return name.replace("\\", "")


def bumps(args):
    with open(args.toml, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    lines = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise Missing(f"{args.toml} has no power.sources.{net}")
        for layer, x, y in points:
            lines.append(f"{net},{layer},{float(x)},{float(y)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"combined ir: {len(lines)} bumps from {args.toml}")


def power_points(cells):
    """Points (x, y, watts) in slice coordinates. A macro's power is spread over its area in 1 um steps."""
    xs, ys, watts = [], [], []
    for cell in cells:
        power = float(cell["power"])
        if power <= 0:
            continue
        x0, y0, x1, y1 = (float(cell[key]) for key in ("x0", "y0", "x1", "y1"))
        if (x1 - x0) * (y1 - y0) > 25:
            gx = numpy.arange(x0 + 0.5, x1, 1.0)
            gy = numpy.arange(y0 + 0.5, y1, 1.0)
            mx, my = numpy.meshgrid(gx, gy)
            xs.extend(mx.ravel())
            ys.extend(my.ravel())
            watts.extend([power / mx.size] * mx.size)
        else:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
            watts.append(power)
    return numpy.array(xs), numpy.array(ys), numpy.array(watts)


def nearest(px, py, qx, qy, chunk=4096):
    """Index of the nearest q point for every p point."""
    found = numpy.empty(len(px), dtype=int)
    for start in range(0, len(px), chunk):
        dx = px[start:start + chunk, None] - qx[None, :]
        dy = py[start:start + chunk, None] - qy[None, :]
        found[start:start + chunk] = numpy.argmin(dx * dx + dy * dy, axis=1)
    return found


def taps(args):
    vias = read_rows(args.vias)
    cells = read_rows(args.cells)
    xs, ys, watts = power_points(cells)
    scaled = args.power * args.scale
    if abs(watts.sum() - scaled) > 1e-3 * scaled:
        raise Missing(f"the slice table holds {watts.sum():.4g} W, not {scaled:.4g} W")
    with open(args.out, "w") as stream:
        stream.write("name,net,x,y,power,slice,local_x,local_y\n")
        groups = {}
        for via in vias:
            groups.setdefault((via["slice"], via["net"]), []).append(via)
        for (slice_name, net), group in sorted(groups.items()):
            local_x = numpy.array([float(via["local_x"]) for via in group])
            local_y = numpy.array([float(via["local_y"]) for via in group])
            share = numpy.bincount(nearest(xs, ys, local_x, local_y), weights=watts, minlength=len(group))
            for index, (via, power) in enumerate(zip(group, share)):
                stream.write(f"combined_ir_tap_{net}_{slice_name}_{index},{net},{via['x']},{via['y']},{power:.6e},"
                             f"{slice_name},{via['local_x']},{via['local_y']}\n")
    print(f"combined ir: {len(vias)} vias in {len(groups)} slice rails share {scaled * 1e3:.2f} mW each")


def drops(path, net):
    """Worst drop in volts of each instance in a voltage file."""
    found = {}
    for row in read_rows(path):
        try:
            volts = float(row["Voltage"])
        except (KeyError, ValueError):
            raise Missing(f"{path}: unreadable voltage in {row}")
        if not math.isfinite(volts):
            raise Missing(f"{path}: voltage {volts} at {row['Instance']}")
        drop = SUPPLY - volts if net == "VDD" else volts
        name = plain(row["Instance"])
        found[name] = max(found.get(name, -1.0), drop)
    if not found:
        raise Missing(f"{path} holds no voltage")
    return found


def centres(cells):
    return (numpy.array([(float(cell["x0"]) + float(cell["x1"])) / 2 for cell in cells]),
            numpy.array([(float(cell["y0"]) + float(cell["y1"])) / 2 for cell in cells]))


def percent(volts):
    return 100.0 * volts / SUPPLY


# drop maps
# Green at no drop, yellow at half the scale, red at the full scale, purple above it. Text uses a
# 3 x 5 pixel font, because no plotting package is installed.
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "X": "101101010101101", "S": "111100111001111", "L": "100100100100111",
    "I": "111010010010111", "C": "111100100100111", "E": "111100111100111", "T": "111010010010010",
    "O": "111101101101111", "P": "111101111100100", "M": "101111111101101", "B": "110101110101110",
    "N": "101111111111101", "D": "110101101101110", "V": "101101101101010", "A": "010101111101101",
    "R": "110101110101101", "U": "101101101101111", "-": "000000111000000", "/": "001001010100100",
    "_": "000000000000111", "Y": "101101010010010", "H": "101101111101101", "G": "111100101101111",
}
SOURCE = "scripts/combined_ir.py"


def colour(level):
    if level is None or math.isnan(level):
        return (255, 255, 255)
    if level > 1.0:
        return (128, 0, 128)
    return (int(255 * min(1.0, 2 * level)), int(255 * min(1.0, 2 - 2 * level)), 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"tEXt", b"Software\x00" + SOURCE.encode())
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text(pixels, x, y, words, size=2):
    for character in words.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                pixels[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = 0
        x += 4 * size


def drop_map(path, title, width_um, height_um, boxes, full_scale, per_um, spots=()):
    """boxes: (x0, y0, x1, y1, drop %); each pixel shows the worst drop of the boxes over it.
    spots: (x0, y0, x1, y1, number), drawn as black outlines with their number."""
    width, height = int(math.ceil(width_um * per_um)), int(math.ceil(height_um * per_um))
    worst = numpy.full((height, width), numpy.nan)
    for x0, y0, x1, y1, value in boxes:
        c0, c1 = int(x0 * per_um), max(int(x0 * per_um) + 1, int(math.ceil(x1 * per_um)))
        r0, r1 = height - max(int(y0 * per_um) + 1, int(math.ceil(y1 * per_um))), height - int(y0 * per_um)
        region = worst[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)]
        numpy.fmax(region, value, out=region)
    legend = 46
    pixels = numpy.full((height + legend, max(width, 260), 3), 255, dtype=numpy.uint8)
    levels = numpy.round(worst / full_scale * 50) / 50
    for value in numpy.unique(levels[~numpy.isnan(levels)]):
        pixels[:height, :width][levels == value] = colour(value)
    for x0, y0, x1, y1, number in spots:
        c0, c1 = max(int(x0 * per_um), 0), min(int(math.ceil(x1 * per_um)), width - 1)
        r0, r1 = max(height - int(math.ceil(y1 * per_um)), 0), min(height - int(y0 * per_um), height - 1)
        pixels[r0:r1 + 1, [c0, c1]] = 0
        pixels[[r0, r1], c0:c1 + 1] = 0
        label_x = min(c1 + 3, width - 8)
        label_y = max(min(r0, height - 12), 0)
        pixels[label_y:label_y + 12, label_x:label_x + 8] = 255
        text(pixels, label_x + 1, label_y + 1, str(number))
    bar = 160
    for column in range(bar):
        pixels[height + 4:height + 14, 20 + column] = colour(column / (bar - 1) * 1.05)
    text(pixels, 20, height + 18, "0")
    text(pixels, 20 + bar // 2 - 12, height + 18, f"{full_scale / 2:g}%")
    text(pixels, 20 + int(bar / 1.05) - 12, height + 18, f"{full_scale:g}%")
    text(pixels, 20 + bar + 12, height + 6, title)
    text(pixels, 20, height + 32, SOURCE)
    write_png(path, pixels)


# hot spots
# A spot is a connected group of bins whose worst drop is within SPOT_FRACTION of the map's
# peak. Its box grows by SPOT_MARGIN to find the clock cells near it.
SPOT_FRACTION = 0.8
SPOT_MARGIN = 5.0
SPOT_COUNT = 6
SLICE_BIN = 2.0
TOP_BIN = 5.0


def module(name):
    parts = name.split("/")[:-1]
    kept = []
    for part in parts:
        if not part.startswith("u_"):
            break
        kept.append(part)
    return "/".join(kept) if kept else "top level"


def spot_boxes(xs, ys, values, bin_um):
    """Boxes (x0, y0, x1, y1) of the connected bins at or above SPOT_FRACTION of the peak, worst first."""
    peak = float(values.max())
    columns = numpy.floor(xs / bin_um).astype(int)
    rows = numpy.floor(ys / bin_um).astype(int)
    worst = {}
    for column, row, value in zip(columns, rows, values):
        worst[(column, row)] = max(worst.get((column, row), 0.0), value)
    hot = {key for key, value in worst.items() if value >= SPOT_FRACTION * peak}
    groups = []
    while hot:
        stack, group = [hot.pop()], []
        while stack:
            column, row = stack.pop()
            group.append((column, row))
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    if (column + dc, row + dr) in hot:
                        hot.remove((column + dc, row + dr))
                        stack.append((column + dc, row + dr))
        groups.append((max(worst[key] for key in group), group))
    groups.sort(key=lambda item: -item[0])
    return [(min(c for c, _ in group) * bin_um, min(r for _, r in group) * bin_um,
             (max(c for c, _ in group) + 1) * bin_um, (max(r for _, r in group) + 1) * bin_um)
            for _, group in groups[:SPOT_COUNT]]


def spot_rows(level, net, boxes, cells, xs, ys, values, clock):
    """Peak, place, main module and worst clock cell of each box."""
    rows = []
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        inside = (xs >= x0) & (xs < x1) & (ys >= y0) & (ys < y1)
        near = (xs >= x0 - SPOT_MARGIN) & (xs < x1 + SPOT_MARGIN) & (ys >= y0 - SPOT_MARGIN) & (ys < y1 + SPOT_MARGIN)
        if not inside.any():
            rows.append({"level": level, "net": net, "spot": index + 1, "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                         "peak_pct": float("nan"), "at": "", "x": float("nan"), "y": float("nan"), "module": "",
                         "cells": 0, "clock_cell": "", "clock_pct": float("nan")})
            continue
        at = int(numpy.argmax(numpy.where(inside, values, -1.0)))
        names = [module(cells[i]["name"]) for i in numpy.flatnonzero(inside)]
        named = [name for name in names if name != "top level"] or names
        main = max(set(named), key=named.count)
        clocks = near & clock
        clock_at = int(numpy.argmax(numpy.where(clocks, values, -1.0))) if clocks.any() else None
        rows.append({"level": level, "net": net, "spot": index + 1, "x0": x0, "y0": y0, "x1": x1, "y1": y1,
                     "peak_pct": percent(values[at]), "at": cells[at]["name"], "x": xs[at], "y": ys[at],
                     "module": main, "cells": int(inside.sum()),
                     "clock_cell": cells[clock_at]["name"] if clock_at is not None else "none",
                     "clock_pct": percent(values[clock_at]) if clock_at is not None else float("nan")})
    return rows


SPOT_FIELDS = ["level", "net", "spot", "x0", "y0", "x1", "y1", "peak_pct", "at", "x", "y", "module", "cells",
               "clock_cell", "clock_pct"]


def judge(args):
    run = Path(args.run)
    for name in ("slice_die.txt", "top_die.txt"):
        if not (run / name).is_file():
            raise Missing(f"{run / name} is missing")
    slice_cells = [cell for cell in read_rows(run / "slice_instances.csv")]
    top_cells = [cell for cell in read_rows(run / "top_instances.csv")]
    tap_rows = read_rows(run / "top_taps.csv")
    for cell in slice_cells + top_cells:
        cell["name"] = plain(cell["name"])
    slice_loads = [cell for cell in slice_cells if cell["load"] == "1"]
    top_loads = [cell for cell in top_cells if cell["load"] == "1"]
    slice_clock = numpy.array([cell["clock"] == "1" for cell in slice_loads])
    top_clock = numpy.array([cell["clock"] == "1" for cell in top_loads])
    copies = sorted({row["slice"] for row in tap_rows})
    if not slice_loads or not top_loads or not copies:
        raise Missing("an instance table or the tap table is empty")
    sx, sy = centres(slice_loads)
    die = [float(value) for value in (run / "top_die.txt").read_text().split()]
    slice_size = [float(value) for value in (run / "slice_die.txt").read_text().split()]
    placements = {row["name"]: {key: row[key] if key in ("name", "orient") else float(row[key]) for key in row}
                  for row in read_rows(run / "top_slices.csv")}
    if set(copies) != set(placements):
        raise Missing(f"slices {sorted(placements)} but vias in {copies}")

    print(f"combined ir at {args.scale:g} times virus power, {SUPPLY} V, limits {RAIL_LIMIT:g}% a rail and "
          f"{CLOCK_LIMIT:g}% at clock cells")
    print(f"combined ir: {len(slice_loads)} slice cells ({int(slice_clock.sum())} on clock nets) in {len(copies)} copies, "
          f"{len(top_loads)} top cells ({int(top_clock.sum())} on clock nets)")
    failed, verdicts, spots = False, [], []
    given = None
    if args.spots:
        given = {}
        for row in read_rows(args.spots):
            given.setdefault((row["level"], row["net"]), []).append(
                tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
    targets = {}
    for item in args.targets or []:
        level, _, value = item.partition("=")
        targets[level] = float(value)
    pictures = Path(args.pictures)
    pictures.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        own = drops(run / f"slice_{net}.csv", net)
        top = drops(run / f"top_{net}.csv", net)
        lost = [cell["name"] for cell in slice_loads if cell["name"] not in own]
        lost += [cell["name"] for cell in top_loads if cell["name"] not in top]
        lost += [row["name"] for row in tap_rows if row["net"] == net and row["name"] not in top]
        if lost:
            raise Missing(f"no {net} voltage for {len(lost)} instances, such as {lost[0]}")
        slice_drop = numpy.array([own[cell["name"]] for cell in slice_loads])
        top_drop = numpy.array([top[cell["name"]] for cell in top_loads])

        rows, boxes = [], []
        worst_cell, worst_clock = (-1.0, "", ""), (-1.0, "", "")
        combined_worst = numpy.zeros(len(slice_loads))
        for copy in copies:
            group = [row for row in tap_rows if row["slice"] == copy and row["net"] == net]
            if not group:
                raise Missing(f"{copy} has no {net} via")
            tx = numpy.array([float(row["local_x"]) for row in group])
            ty = numpy.array([float(row["local_y"]) for row in group])
            pin_drop = numpy.array([top[row["name"]] for row in group])
            combined = slice_drop + pin_drop[nearest(sx, sy, tx, ty)]
            combined_worst = numpy.maximum(combined_worst, combined)
            at = int(numpy.argmax(combined))
            at_clock = int(numpy.argmax(numpy.where(slice_clock, combined, -1.0))) if slice_clock.any() else None
            rows.append((copy, pin_drop.max(), slice_drop.max(), combined[at],
                         combined[at_clock] if at_clock is not None else float("nan"), pin_drop.max() + slice_drop.max()))
            if combined[at] > worst_cell[0]:
                worst_cell = (combined[at], copy, slice_loads[at]["name"])
            if at_clock is not None and combined[at_clock] > worst_clock[0]:
                worst_clock = (combined[at_clock], copy, slice_loads[at_clock]["name"])

            # slice copy on the die
            place = placements[copy]
            for cell, value in zip(slice_loads, combined):
                x0, y0, x1, y1 = (float(cell[key]) for key in ("x0", "y0", "x1", "y1"))
                if place["orient"] == "MX":
                    y0, y1 = place["y1"] - y1, place["y1"] - y0
                else:
                    y0, y1 = place["y0"] + y0, place["y0"] + y1
                boxes.append((place["x0"] + x0, y0, place["x0"] + x1, y1, percent(value)))

        print(f"\n{net}: per slice copy, mV at {args.scale:g} times (top at the pins, slice alone, combined worst cell, "
              f"combined worst clock cell, bound = worst pin + worst slice cell)")
        for copy, pins, alone, cell, clock, bound in rows:
            print(f"  {copy:9s} top {pins * 1e3:6.2f}  slice {alone * 1e3:5.2f}  cells {cell * 1e3:6.2f} ({percent(cell):.3f}%)"
                  f"  clock {clock * 1e3:6.2f} ({percent(clock):.3f}%)  bound {bound * 1e3:6.2f} ({percent(bound):.3f}%)")

        top_at = int(numpy.argmax(top_drop))
        top_clock_worst = (float(numpy.max(top_drop[top_clock])), top_loads[int(numpy.argmax(numpy.where(top_clock, top_drop, -1.0)))]["name"]) \
            if top_clock.any() else (float("nan"), "none")
        classes = [
            ("slice cells", worst_cell[0], f"{worst_cell[2]} in {worst_cell[1]}", RAIL_LIMIT),
            ("top cells", top_drop[top_at], top_loads[top_at]["name"], RAIL_LIMIT),
            ("slice clock cells", worst_clock[0], f"{worst_clock[2]} in {worst_clock[1]}", CLOCK_LIMIT),
            ("top clock cells", top_clock_worst[0], top_clock_worst[1], CLOCK_LIMIT),
        ]
        for label, value, where, limit in classes:
            if math.isnan(value):
                verdicts.append(f"combined ir {net} {label}: none found FAIL")
                failed = True
                continue
            verdict = "PASS" if percent(value) <= limit else "FAIL"
            failed |= verdict == "FAIL"
            verdicts.append(f"combined ir {net} {label}: worst {percent(value):.3f}% ({value * 1e3:.2f} mV) at {where}, "
                            f"limit {limit:g}% {verdict}")

        # hot spots of each level's own drop: the slice fed at its pins, the top at its bumps with
        # its cells and the slice pins
        own_taps = [row for row in tap_rows if row["net"] == net]
        top_points = top_loads + [{"name": f"{row['slice']}/pins"} for row in own_taps]
        tx_all = numpy.concatenate([centres(top_loads)[0], [float(row["x"]) for row in own_taps]])
        ty_all = numpy.concatenate([centres(top_loads)[1], [float(row["y"]) for row in own_taps]])
        top_all = numpy.concatenate([top_drop, [top[row["name"]] for row in own_taps]])
        top_clock_all = numpy.concatenate([top_clock, numpy.zeros(len(own_taps), dtype=bool)])
        levels = {"slice": (slice_loads, sx, sy, slice_drop, slice_clock, SLICE_BIN),
                  "top": (top_points, tx_all, ty_all, top_all, top_clock_all, TOP_BIN)}
        for level, (cells, xs, ys, values, clock, bin_um) in levels.items():
            boxes_in = given.get((level, net)) if given else spot_boxes(xs, ys, values, bin_um)
            if boxes_in is None:
                raise Missing(f"{args.spots} has no {level} {net} spot")
            found = spot_rows(level, net, boxes_in, cells, xs, ys, values, clock)
            if level == "slice":
                for row in found:
                    if row["clock_cell"] not in ("", "none"):
                        index = next(i for i, cell in enumerate(slice_loads) if cell["name"] == row["clock_cell"])
                        row["combined_clock_pct"] = percent(combined_worst[index])
            spots.extend(found)

        # maps
        slice_spots = [(row["x0"], row["y0"], row["x1"], row["y1"], row["spot"]) for row in spots
                       if row["level"] == "slice" and row["net"] == net]
        top_spots = [(row["x0"], row["y0"], row["x1"], row["y1"], row["spot"]) for row in spots
                     if row["level"] == "top" and row["net"] == net]
        own_boxes = [(float(cell["x0"]), float(cell["y0"]), float(cell["x1"]), float(cell["y1"]), percent(value))
                     for cell, value in zip(slice_loads, slice_drop)]
        drop_map(pictures / f"slice_{net}.png", f"SLICE {net} {args.scale:g}X", *slice_size, own_boxes, SLICE_SHARE, 4,
                 slice_spots)
        top_boxes = [(float(cell["x0"]), float(cell["y0"]), float(cell["x1"]), float(cell["y1"]), percent(value))
                     for cell, value in zip(top_loads, top_drop)]
        pin_boxes = [(float(row["x"]) - 0.6, float(row["y"]) - 0.6, float(row["x"]) + 0.6, float(row["y"]) + 0.6,
                      percent(top[row["name"]])) for row in own_taps]
        drop_map(pictures / f"top_{net}.png", f"TOP {net} {args.scale:g}X", *die, top_boxes + pin_boxes, RAIL_LIMIT, 2,
                 top_spots)
        drop_map(pictures / f"combined_{net}.png", f"COMBINED {net} {args.scale:g}X", *die, top_boxes + boxes, RAIL_LIMIT, 2)

    # hot spot table, and the targets of each level's spots
    with open(run / "hot_spots.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=SPOT_FIELDS + ["combined_clock_pct"], restval="")
        writer.writeheader()
        for row in spots:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"\nhot spots at {args.scale:g} times ({'boxes from ' + args.spots if given else 'found in this run'}), "
          f"% of {SUPPLY} V")
    for row in spots:
        clock = f"{row['clock_cell']} {row['clock_pct']:.3f}%" if row["clock_cell"] not in ("", "none") else "no clock cell"
        if "combined_clock_pct" in row:
            clock += f" ({row['combined_clock_pct']:.3f}% combined)"
        print(f"  {row['level']:5s} {row['net']} {row['spot']}: {row['x0']:6.1f},{row['y0']:6.1f} to {row['x1']:6.1f},"
              f"{row['y1']:6.1f} um  peak {row['peak_pct']:.3f}% at {row['at']} ({row['module']}, {row['cells']} cells)"
              f"  worst clock cell near: {clock}")
    for level, target in targets.items():
        worst = max((row["peak_pct"] for row in spots if row["level"] == level and not math.isnan(row["peak_pct"])),
                    default=float("nan"))
        verdict = "PASS" if worst <= target else "FAIL"
        failed |= verdict == "FAIL"
        verdicts.append(f"combined ir {level} hot spots: worst peak {worst:.3f}%, target {target:g}% {verdict}")

    print()
    for line in verdicts:
        print(line)
    print(f"COMBINED IR {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bumps")
    command.add_argument("--toml", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("taps")
    command.add_argument("--vias", required=True)
    command.add_argument("--cells", required=True)
    command.add_argument("--power", type=float, required=True)
    command.add_argument("--scale", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--run", required=True)
    command.add_argument("--scale", type=float, required=True)
    command.add_argument("--pictures", required=True)
    command.add_argument("--spots", help="hot spot boxes of an earlier run, measured again here")
    command.add_argument("--targets", nargs="*", help="LEVEL=PERCENT, the most that any hot spot of the level may peak at")
    args = parser.parse_args()
    try:
        return {"bumps": bumps, "taps": taps, "judge": judge}[args.command](args) or 0
    except Missing as error:
        print(f"combined ir: {error}")
        print("COMBINED IR FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
