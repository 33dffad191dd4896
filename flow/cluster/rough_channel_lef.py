#!/usr/bin/env python3
"""Rough channel abstract"""

import argparse
import re
from pathlib import Path

SOUTH = re.compile(r"^(clk|rst_n|ar_.*|rd_.*)$")
SUPPLY_PITCH = 10.8
SUPPLY_WIDTH = 0.576


def ports(rtl):
    """(name, direction, width) of each port of tdma_channel, in declaration order."""
    text = re.sub(r"//[^\n]*", "", Path(rtl).read_text())
    header = re.search(r"module\s+tdma_channel\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        raise SystemExit(f"rough abstract: no tdma_channel header in {rtl}")
    found = []
    for direction, high, low, name in re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[\s*([^:\]]+)\s*:\s*([^\]]+)\])?\s*(\w+)", header[1]):
        width = 1
        if high:
            width = _value(high, text) - _value(low, text) + 1
        found.append((name, direction, width, _value(low, text) if low else None))
    if not found:
        raise SystemExit(f"rough abstract: no ports read from {rtl}")
    return found


def _value(expression, text):
    expression = expression.strip()
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)", text + Path(__file__).parent.joinpath("../../rtl/tdma_pkg.sv").resolve().read_text()):
        expression = re.sub(rf"\b(?:tdma_pkg::)?{name}\b", value, expression)
    return int(eval(expression, {"__builtins__": {}}))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/tdma_channel.sv")
    parser.add_argument("--width", type=float, default=112.416)
    parser.add_argument("--height", type=float, default=130.8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bits = []
    for name, direction, width, low in ports(args.rtl):
        names = [name] if low is None else [f"{name}[{low + index}]" for index in range(width)]
        bits += [(bit, direction) for bit in names]
    south = [bit for bit in bits if SOUTH.match(bit[0].split("[")[0])]
    north = [bit for bit in bits if not SOUTH.match(bit[0].split("[")[0])]

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO tdma_channel",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN tdma_channel 0 0 ;",
             f"  SIZE {args.width:.3f} BY {args.height:.3f} ;", "  SYMMETRY X Y ;"]

    # Spread each edge's pins on M5 tracks
    for edge, group in (("S", south), ("N", north)):
        pitch = round((args.width - 4.0) / len(group) / 0.048) * 0.048
        if pitch < 0.096:
            raise SystemExit(f"rough abstract: {len(group)} pins do not fit the {edge} edge")
        for index, (name, direction) in enumerate(group):
            x = 2.0 + index * pitch
            y1, y2 = (0.0, 0.4) if edge == "S" else (args.height - 0.4, args.height)
            lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M5 ;", f"        RECT {x:.3f} {y1:.3f} {x + 0.024:.3f} {y2:.3f} ;", "    END", f"  END {name}"]

    # Alternate VDD and VSS straps on M6
    for net, use, start in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 2.0 + SUPPLY_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = start
        while y + SUPPLY_WIDTH < args.height - 1.0:
            lines.append(f"        RECT 0.000 {y:.3f} {args.width:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += SUPPLY_PITCH
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"] + [f"    LAYER {layer} ;\n      RECT 0 0 {args.width:.3f} {args.height:.3f} ;" for layer in ("M1", "M2", "M3", "M4", "M5", "M6")]
    lines += ["  END", "END tdma_channel", "", "END LIBRARY", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"rough abstract: {len(south)} pins south, {len(north)} north, {args.width:g} by {args.height:g} um in {args.out}")


if __name__ == "__main__":
    main()
