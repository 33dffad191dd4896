#!/usr/bin/env python3
"""Timing report of a level from its scenes"""

import argparse
import csv
import json
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ReportError(Exception):
    pass


def lines_of(path, fields):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"missing or empty {path}")
    found = list(csv.reader(open(path)))
    for row in found:
        if len(row) != fields:
            raise ReportError(f"line of {path} not understood: {row}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="folder of the scenes, one subfolder each")
    parser.add_argument("--scenes", nargs="+", required=True, help="mode-corner names")
    parser.add_argument("--signoff", required=True, help="the level's sign-off report.json, for comparison")
    parser.add_argument("--flat", help="folder of the flat skew runs over both levels")
    parser.add_argument("--flat-runs", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return report(args)
    except ReportError as error:
        print(f"FAIL timing report: {error}")
        return 1


def report(args):
    folder = Path(args.dir)
    out = Path(args.out)
    signoff_path = Path(args.signoff)
    if not signoff_path.is_file():
        raise ReportError(f"missing {signoff_path}")
    figures = json.loads(signoff_path.read_text()).get("figures", {})

    # Worst setup and hold of each scene
    lines = [f"Worst paths of {args.level}, in ps, against the sign-off's figure of the same scene", "",
             f"{'mode':5} {'corner':7} {'check':5} {'slack':>8} {'TNS':>8} {'sign-off':>8}  path"]
    for scene in args.scenes:
        mode, corner = scene.split("-")
        (row,) = lines_of(folder / scene / "paths.csv", 10)
        for check, values in (("setup", row[2:6]), ("hold", row[6:10])):
            key = f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns"
            if key not in figures:
                raise ReportError(f"the sign-off gives no {key}")
            lines.append(f"{mode:5} {corner:7} {check:5} {float(values[0]):+8.1f} {float(values[1]):8.1f} "
                         f"{figures[key] * 1e3:+8.1f}  {values[2]} -> {values[3]}")
    (out / "timing.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Interface budgets, functional mode
    lines = [f"Interfaces of {args.level} in func mode: the share of the cycle used inside the level against "
             "what the time outside leaves, in ps", "",
             f"{'corner':7} {'interface':12} {'dir':3} {'clock':8} {'outside':>7} {'period':>6} {'left':>7} {'used':>7} "
             f"{'setup':>7} {'hold':>7}  worst port"]
    for scene in args.scenes:
        mode, corner = scene.split("-")
        if mode != "func":
            continue
        for row in lines_of(folder / scene / "ports.csv", 10):
            name, direction, clock, limit, period, left, used, setup, hold, port = row
            lines.append(f"{corner:7} {name:12} {direction:3} {clock:8} {float(limit):7.0f} {float(period):6.0f} "
                         f"{float(left):7.1f} {float(used):7.1f} {float(setup):+7.1f} {float(hold):+7.1f}  {port}")
    (out / "ports.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Clock at the level's own registers
    lines = [f"Clock of {args.level}, in ps from the clock's source: midway arrivals at the level's own flops", "",
             f"{'mode':5} {'corner':7} {'clock':8} {'sinks':13} {'count':>5} {'first':>7} {'mean':>7} {'last':>7} {'spread':>7}"]
    for scene in args.scenes:
        for row in lines_of(folder / scene / "clock.csv", 9):
            mode, corner, clock, sinks, count, first, mean, last, spread = row
            lines.append(f"{mode:5} {corner:7} {clock:8} {sinks:13} {int(count):5d} {float(first):7.1f} {float(mean):7.1f} "
                         f"{float(last):7.1f} {float(spread):7.1f}")

    # Over both levels, from the flat runs
    if args.flat:
        lines += ["", "Over both levels, flat, in ps: spread of all flops, within the channels, among the top's flops, "
                  "and between the two levels' mean arrivals", "",
                  f"{'mode':5} {'corner':7} {'both':>7} {'channel':>7} {'top':>7} {'between':>7}  channel insertion (pin + inside)"]
        for run in args.flat_runs:
            (row,) = lines_of(Path(args.flat) / run / "skew.csv", 9)
            mode, corner, stage, both, channel, top, between = row[:7]
            if stage != "final":
                raise ReportError(f"the flat run {run} is of the cluster's {stage} stage, not its final one")
            insertion = list(csv.DictReader(open(Path(args.flat) / run / "insertion.csv")))
            if len(insertion) != 8:
                raise ReportError(f"the flat run {run} gives {len(insertion)} channel insertions, not 8")
            pins = [float(item["pin_ps"]) for item in insertion]
            inside = [float(item["inside_mean_ps"]) for item in insertion]
            lines.append(f"{mode:5} {corner:7} {float(both):7.1f} {float(channel):7.1f} {float(top):7.1f} {float(between):7.1f}  "
                         f"{min(pins):.1f} to {max(pins):.1f} + {min(inside):.1f} to {max(inside):.1f}")
    (out / "clock.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
