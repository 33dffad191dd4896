#!/usr/bin/env python3
"""Bump map and IR feed points of the strip"""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if found:
            values[found[1]] = found[2]
    return values


def read_def(path):
    """Die size in um and the M9 special wires of each supply net as (x1, y1, x2, y2)."""
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    wires = {}
    for net in ("VDD", "VSS"):
        start = special.find(f"- {net} ")
        if start < 0:
            raise SystemExit(f"bumps: no special net {net} in {path}")
        block = special[start:special.index(";", start)]
        for width, x1, y1, x2, y2 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            wires.setdefault(net, []).append(((xs[0] - half) / scale, ys[0] / scale, (xs[1] + half) / scale, ys[1] / scale))
        if not wires.get(net):
            raise SystemExit(f"bumps: {net} has no M9 straps in {path}")
    return die, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/cluster/settings.tcl")
    parser.add_argument("--csv", help="bump map to write")
    parser.add_argument("--sources", help="[power] sources to write, in TOML")
    parser.add_argument("--check", help="sign-off configuration whose sources must equal these")
    parser.add_argument("--vsrc", help="prefix of the drop analysis' source files, one a net")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the bumps")
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    pitch, offset, pad = (float(settings[name]) for name in ("bump_pitch", "bump_offset", "bump_pad"))
    die, wires = read_def(args.def_file)
    print(f"bumps: die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um")

    # Checkerboard from the lower left corner, VDD first
    bumps = []
    column = 0
    while offset + column * pitch + pad / 2 <= die[2]:
        row = 0
        while offset + row * pitch + pad / 2 <= die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((f"bump_{column}_{row}", net, offset + column * pitch, offset + row * pitch))
            row += 1
        column += 1

    # Feed points on the bump's own M9 straps inside its pad
    sources = {"VDD": [], "VSS": []}
    bare = []
    for name, net, x, y in bumps:
        points = []
        for x1, y1, x2, y2 in wires[net]:
            if x2 < x - pad / 2 or x1 > x + pad / 2:
                continue
            centre = round((x1 + x2) / 2, 3)
            for step in (-pad / 2 + 2, 0.0, pad / 2 - 2):
                if y1 <= y + step <= y2:
                    points.append(["M9", centre, round(y + step, 3)])
        if not points:
            bare.append(name)
        sources[net] += points
    print(f"bumps: {len(bumps)} bumps, {sum(net == 'VDD' for _, net, _, _ in bumps)} VDD, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
    if bare:
        print(f"bumps: FAIL, no strap of its rail under {', '.join(bare)}")
        return 1

    if args.csv:
        lines = ["bump,net,x_um,y_um,pad_um"] + [f"{name},{net},{x:.3f},{y:.3f},{pad:g}" for name, net, x, y in bumps]
        Path(args.csv).write_text("\n".join(lines) + "\n")
        print(f"bumps: map in {args.csv}")
    if args.sources:
        text = ["[power.sources]"]
        for net, points in sources.items():
            rows = ",\n  ".join(f'["M9", {x:.3f}, {y:.3f}]' for _, x, y in points)
            text.append(f"{net} = [\n  {rows},\n]")
        Path(args.sources).write_text("\n".join(text) + "\n")
        print(f"bumps: feed points in {args.sources}")
    if args.vsrc:
        for net, level in (("VDD", args.volts), ("VSS", 0.0)):
            lines = [f"{x:.3f}, {y:.3f}, {pad:g}, {level:g}" for _, own, x, y in bumps if own == net]
            Path(f"{args.vsrc}_{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"bumps: drop analysis sources in {args.vsrc}_VDD.vsrc and {args.vsrc}_VSS.vsrc")
    if args.check:
        with open(args.check, "rb") as handle:
            given = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, points in sources.items():
            wanted = sorted(tuple(point) for point in points)
            found = sorted(tuple(point) for point in given.get(net, []))
            if wanted != found:
                print(f"bumps: FAIL, {args.check} has {len(found)} {net} feed points, the grid gives {len(wanted)} others")
                return 1
        print(f"bumps: {args.check} matches the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
