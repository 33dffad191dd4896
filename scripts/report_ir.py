#!/usr/bin/env python3
"""Static drop report of a level"""

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import warnings
import zlib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
LOADS = ("workload", "scaled")


class ReportError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing or empty input {path}")
    return path


def rows(path):
    with open(need(path), newline="") as handle:
        found = list(csv.DictReader(handle))
    if not found:
        raise ReportError(f"no rows in {path}")
    return found


# Sources of the sign-off configuration

def write_sources(config, prefix, volts, size):
    with open(need(config), "rb") as handle:
        points = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if not points.get(net):
            raise ReportError(f"{config} gives no [power.sources] {net}")
        level = volts if net == "VDD" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {size:g}, {level:g}" for _, x, y in points[net]]
        Path(f"{prefix}_{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"sources: {len(lines)} {net} feed points of {config}")


# Drops and currents of the solved grid

def instance_drops(path, net, volts):
    """Worst drop in mV at each instance, and the drop at every pin with its place."""
    worst = {}
    places = []
    for row in rows(path):
        voltage = float(row["Voltage"])
        drop = 1e3 * (volts - voltage if net == "VDD" else voltage)
        name = row["Instance"].replace("\\", "")
        worst[name] = max(drop, worst.get(name, drop))
        places.append((float(row["X location"]), float(row["Y location"]), drop))
    return worst, np.array(places)


def read_sources(path):
    sources = []
    for line in need(path).read_text().splitlines():
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4:
            raise ReportError(f"source line not understood in {path}: {line}")
        sources.append(tuple(float(value) for value in fields[:3]))
    return sources


def layer_rank(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found[1]) if found else -1


def source_currents(path, sources):
    """Current of each source in A: the sum over the wires that leave its
    patch on the top layer. The patch is held at the supply, the highest
    (or lowest) node of the rail, so every such wire carries current away."""
    wires = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 7:
                raise ReportError(f"current line not understood in {path}: {row}")
            wires.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
    if not wires:
        raise ReportError(f"no wires in {path}")
    top = max(max(layer_rank(wire[0]), layer_rank(wire[3])) for wire in wires)
    top_name = f"M{top}"
    array = np.array([(w[1], w[2], w[4], w[5], w[6], w[0] == top_name, w[3] == top_name) for w in wires])
    currents = []
    for x, y, size in sources:
        half = size / 2 + 1e-3
        inside0 = (array[:, 5] == 1) & (np.abs(array[:, 0] - x) <= half) & (np.abs(array[:, 1] - y) <= half)
        inside1 = (array[:, 6] == 1) & (np.abs(array[:, 2] - x) <= half) & (np.abs(array[:, 3] - y) <= half)
        crossing = inside0 ^ inside1
        if not crossing.any():
            raise ReportError(f"no wire of {top_name} leaves the source at {x}, {y} in {path}")
        currents.append(float(np.abs(array[crossing, 4]).sum()))
    return currents


# Drop map as a PNG, drawn without a plotting package

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}


def colour(values):
    """Blue through green and yellow to red over 0 to 1."""
    stops = np.array([[40, 40, 160], [30, 150, 220], [60, 190, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def text(image, row, column, words, scale=3):
    for character in words:
        pattern = GLYPHS[character].split()
        for line, bits in enumerate(pattern):
            for offset, bit in enumerate(bits):
                if bit == "1":
                    image[row + line * scale:row + (line + 1) * scale,
                          column + offset * scale:column + (offset + 1) * scale] = 0
        column += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(path, places, blocks, die, volts, title, width_px):
    """Worst drop in each pixel of the die, empty pixels filled from their
    neighbours. Macros and channel copies are filled with their worst pin."""
    x0, y0, x1, y1 = die
    scale = width_px / (x1 - x0)
    height_px = max(int(round((y1 - y0) * scale)), 1)
    grid = np.full((height_px, width_px), np.nan)
    for left, bottom, right, top, drop in blocks:
        rows = slice(max(int((y1 - top) * scale), 0), min(int((y1 - bottom) * scale) + 1, height_px))
        columns = slice(max(int((left - x0) * scale), 0), min(int((right - x0) * scale) + 1, width_px))
        grid[rows, columns] = drop
    columns = np.clip(((places[:, 0] - x0) * scale).astype(int), 0, width_px - 1)
    lines = np.clip(((y1 - places[:, 1]) * scale).astype(int), 0, height_px - 1)
    order = np.argsort(places[:, 2])
    grid[lines[order], columns[order]] = places[order, 2]
    for _ in range(6):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        around = np.stack([padded[1 + dy:1 + dy + height_px, 1 + dx:1 + dx + width_px]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"), warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            filled = np.nanmax(around, axis=0)
        grid[empty] = filled[empty]
    top = float(np.nanmax(grid))
    image = np.full((height_px + 70, width_px + 20, 3), 255, np.uint8)
    body = colour(np.nan_to_num(grid / top, nan=0.0))
    body[np.isnan(grid)] = (200, 200, 200)
    image[10:10 + height_px, 10:10 + width_px] = body

    # Scale bar from no drop to the worst, in percent of the supply
    bar = colour(np.linspace(0, 1, 300))[None, :, :].repeat(14, axis=0)
    row = height_px + 20
    image[row:row + 14, 10:310] = bar
    text(image, row + 20, 10, "0.00%", 2)
    label = f"{top / (volts * 10):.2f}%"
    text(image, row + 20, 310 - len(label) * 12, label, 2)
    text(image, row, 330, title, 3)
    write_png(path, image)
    return top


def die_area(def_file):
    with open(need(def_file)) as handle:
        head = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
    if not units or not area:
        raise ReportError(f"no die area in {def_file}")
    return [int(value) / int(units[1]) for value in area.groups()]


# Report

def summary(args):
    raw = Path(args.dir)
    out = Path(args.out)
    with open(need(args.limits), "rb") as handle:
        args.limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    instances = {row["instance"]: row for row in rows(raw / "instances.csv")}
    total_w = float(re.search(r"total_w (\S+)", need(raw / "power.txt").read_text())[1])
    die = die_area(args.def_file)
    figures = []
    worst_lines = []
    source_rows = []
    bumps = list(csv.DictReader(open(need(args.bumps)))) if args.bumps else []

    for net in NETS:
        sources = read_sources(raw / f"sources_{net}.vsrc")
        drops = {}
        for load in LOADS:
            factor = 1.0 if load == "workload" else args.scale
            worst, places = instance_drops(raw / f"voltage_{net}_{load}.csv", net, args.volts)
            if not worst or max(worst.values()) <= 0:
                raise ReportError(f"{net} {load}: no drop found")
            # Physical cells (fill, decap, taps) draw nothing, so the worst
            # instance is taken among those that draw current
            drawing = {key: value for key, value in worst.items() if float(instances.get(key, {}).get("power_w", 0)) > 0}
            if not drawing:
                raise ReportError(f"{net} {load}: no instance that draws current has a drop")
            drops[load] = drawing
            name = max(drawing, key=drawing.get)
            channels = [value for key, value in worst.items() if instances.get(key, {}).get("cell") == "tdma_channel"]
            cells = [value for key, value in worst.items() if instances.get(key, {}).get("cell") != "tdma_channel"]
            currents = source_currents(raw / f"current_{net}_{load}.csv", sources)
            expected = total_w * factor / args.volts
            if abs(sum(currents) - expected) > 0.02 * expected:
                raise ReportError(f"{net} {load}: the sources give {sum(currents):.4f} A, the instances draw {expected:.4f} A")
            figure = {
                "net": net, "load": load, "power_mw": total_w * factor * 1e3, "current_a": sum(currents),
                "worst_mv": worst[name], "worst_pct": worst[name] / (args.volts * 10), "worst_instance": name,
                "worst_cell": instances.get(name, {}).get("cell", "?"),
                "mean_mv": float(places[:, 2].mean()),
                "cells_worst_mv": max(cells) if cells else 0.0,
                "blocks_worst_mv": max(channels) if channels else 0.0,
            }
            figures.append(figure)
            picture = out / (f"ir_{net}.png" if load == "scaled" else f"ir_{net}_{load}.png")
            title = f"{net} {args.scale:g}x" if load == "scaled" else net
            blocks = []
            for key, row in instances.items():
                box = [float(row[field]) for field in ("x0_um", "y0_um", "x1_um", "y1_um")]
                if key in worst and min(box[2] - box[0], box[3] - box[1]) > 5.0:
                    blocks.append((*box, worst[key]))
            drop_map(picture, places, blocks, die, args.volts, title, args.width)
            for (x, y, _), current in zip(sources, currents):
                owner = ""
                for bump in bumps:
                    half = float(bump["pad_um"]) / 2
                    if bump["net"] == net and abs(float(bump["x_um"]) - x) <= half and abs(float(bump["y_um"]) - y) <= half:
                        owner = bump["bump"]
                if bumps and not owner:
                    raise ReportError(f"{net} source at {x}, {y} lies on no bump of its rail")
                source_rows.append((net, load, owner, x, y, current))
        ratio = max(drops["scaled"].values()) / max(drops["workload"].values())
        if abs(ratio - args.scale) > 0.005 * args.scale:
            raise ReportError(f"{net}: the scaled analysis gives {ratio:.4f} times the workload's drop, not {args.scale:g}")
        for name in sorted(drops["workload"], key=drops["workload"].get, reverse=True)[:args.worst]:
            cell = instances.get(name, {})
            worst_lines.append(f"{net:4} {drops['workload'][name]:8.2f} {drops['scaled'][name]:8.2f}  "
                               f"{cell.get('cell', '?'):26} {float(cell.get('power_w', 0)) * 1e6:9.1f}  {name}")

    # Machine-readable figures
    keys = list(figures[0])
    with open(out / "ir.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, keys)
        writer.writeheader()
        for figure in figures:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in figure.items()})

    # Drop per rail
    lines = [f"Static drop of {args.level} at {args.volts:g} V, fed at {args.feed}",
             f"Limit at the workload: {args.limit_pct:g}% per rail. Requirement at {args.scale:g} times the workload: "
             f"{args.requirement_pct:g}% per rail, both levels together.", "",
             f"{'rail':4} {'load':9} {'power mW':>9} {'current A':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  worst instance"]
    for figure in figures:
        lines.append(f"{figure['net']:4} {figure['load']:9} {figure['power_mw']:9.2f} {figure['current_a']:9.4f} "
                     f"{figure['worst_mv']:9.2f} {figure['worst_pct']:8.3f} {figure['mean_mv']:8.2f}  "
                     f"{figure['worst_instance']} ({figure['worst_cell']})")
    lines.append("")
    for figure in figures:
        if figure["load"] != "workload":
            continue
        verdict = "WITHIN" if figure["worst_pct"] <= args.limit_pct else "OVER"
        lines.append(f"{verdict} {figure['net']} at the workload: {figure['worst_pct']:.3f}% (limit {args.limit_pct:g}%)")
    signoff = json.loads(need(args.signoff).read_text()).get("figures", {})
    if "ir_drop_pct" not in signoff:
        raise ReportError(f"{args.signoff} gives no ir_drop_pct")
    own = max(figure["worst_pct"] for figure in figures if figure["load"] == "workload")
    lines.append(f"Sign-off's worst rail at the workload: {signoff['ir_drop_pct']:.3f}%, this analysis {own:.3f}%.")
    lines.append(f"The {args.scale:g} times figures come from a second analysis with every instance at "
                 f"{args.scale:g} times its power. Their ratio to the workload's is {args.scale:g} within 0.5% on both rails.")

    # Both levels at the scaled power
    if args.channel:
        channel = {(row["net"], row["load"]): row for row in rows(args.channel)}
        lines += ["", f"Both levels at {args.scale:g} times the workload (this level's drop to the channel pins plus "
                  "the channel's own drop from its pins):", ""]
        for figure in figures:
            if figure["load"] != "scaled":
                continue
            if figure["blocks_worst_mv"] <= 0:
                raise ReportError(f"{figure['net']}: no channel pin among the drop results")
            own = float(channel[(figure["net"], "scaled")]["worst_mv"])
            both = figure["blocks_worst_mv"] + own
            cells = figure["cells_worst_mv"]
            worst = max(both, cells)
            verdict = "WITHIN" if worst / (args.volts * 10) <= args.requirement_pct else "OVER"
            lines.append(f"{verdict} {figure['net']}: channel pins {figure['blocks_worst_mv']:.2f} mV + channel {own:.2f} mV = "
                         f"{both:.2f} mV ({both / (args.volts * 10):.3f}%); top cells {cells:.2f} mV "
                         f"({cells / (args.volts * 10):.3f}%); limit {args.requirement_pct:g}%")
    (out / "ir.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Worst instances
    header = [f"Worst instances of {args.level}, drop in mV at the workload and at {args.scale:g} times it",
              "", f"{'rail':4} {'workload':>8} {'scaled':>8}  {'cell':26} {'power uW':>9}  instance"]
    (out / "ir_worst.rpt").write_text("\n".join(header + worst_lines) + "\n")

    # Source and bump currents
    with open(out / "ir_sources.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "load", "bump", "x_um", "y_um", "current_ma"])
        for net, load, owner, x, y, current in source_rows:
            writer.writerow([net, load, owner, f"{x:.3f}", f"{y:.3f}", f"{current * 1e3:.4f}"])
    lines = [f"Source currents of {args.level} in mA, fed at {args.feed}", ""]
    for net in NETS:
        for load in LOADS:
            chosen = [row for row in source_rows if row[0] == net and row[1] == load]
            if bumps:
                per_bump = {}
                for row in chosen:
                    per_bump[row[2]] = per_bump.get(row[2], 0.0) + row[5]
                values = sorted(per_bump.items(), key=lambda item: item[1])
                kind = "bumps"
            else:
                values = sorted(((f"{row[3]:.3f},{row[4]:.3f}", row[5]) for row in chosen), key=lambda item: item[1])
                kind = "pins"
            currents = np.array([value for _, value in values]) * 1e3
            lines.append(f"{net} {load}: {len(values)} {kind}, total {currents.sum():.2f}, mean {currents.mean():.3f}, "
                         f"least {currents.min():.3f} at {values[0][0]}, most {currents.max():.3f} at {values[-1][0]}")
    if bumps:
        lines += ["", f"{'bump':10} {'rail':4} {'x um':>8} {'y um':>6} {'workload':>9} {'scaled':>9}"]
        table = {}
        for net, load, owner, x, y, current in source_rows:
            table.setdefault(owner, {"net": net})[load] = table.get(owner, {}).get(load, 0.0) + current
        for bump in bumps:
            entry = table.get(bump["bump"])
            if not entry:
                raise ReportError(f"bump {bump['bump']} has no feed point")
            lines.append(f"{bump['bump']:10} {bump['net']:4} {float(bump['x_um']):8.1f} {float(bump['y_um']):6.1f} "
                         f"{entry['workload'] * 1e3:9.3f} {entry['scaled'] * 1e3:9.3f}")
    (out / "ir_sources.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="feed points of a sign-off configuration as source files")
    sources.add_argument("--config", required=True)
    sources.add_argument("--prefix", required=True)
    sources.add_argument("--volts", type=float, default=0.7)
    sources.add_argument("--size", type=float, default=2.0, help="side of each source patch in um")
    report = commands.add_parser("summary", help="drop, worst instances, source currents and maps")
    report.add_argument("--level", required=True)
    report.add_argument("--dir", required=True, help="folder of the analysis")
    report.add_argument("--out", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--feed", required=True, help="what feeds the grid, in words")
    report.add_argument("--volts", type=float, default=0.7)
    report.add_argument("--scale", type=float, default=1.25)
    report.add_argument("--limits", required=True, help="the level's sign-off limits, for its own share of the drop")
    report.add_argument("--requirement-pct", type=float, default=3.0)
    report.add_argument("--signoff", required=True, help="the level's sign-off report.json, for comparison")
    report.add_argument("--bumps", help="bump map, to add up each bump's feed points")
    report.add_argument("--channel", help="the channel's ir.csv, to add both levels")
    report.add_argument("--worst", type=int, default=20)
    report.add_argument("--width", type=int, default=800, help="width of the maps in pixels")
    args = parser.parse_args()
    try:
        if args.command == "sources":
            write_sources(args.config, args.prefix, args.volts, args.size)
            return 0
        return summary(args)
    except (ReportError, KeyError, ValueError) as error:
        print(f"FAIL drop report: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
