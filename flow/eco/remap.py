#!/usr/bin/env python3
# Cut cone onto spare kinds

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cones import read_netlist  # noqa: E402

# Spare kinds by master, without the flavour
KINDS = {
    "NAND2x1": "nand2", "NOR2x1": "nor2", "INVx1": "inv", "BUFx2": "buf",
    "AOI22x1": "aoi22", "OAI22x1": "oai22", "XOR2x1": "xor2", "AO22x1": "ao22",
}


def progress(text):
    print(f"remap: {text}", flush=True)


def write_gates(args):
    reconnects = [line.split()[1:] for line in Path(args.reconnects).read_text().splitlines() if line.strip()]
    names = {}
    for line in Path(args.names).read_text().splitlines():
        name, net = line.split()
        names[name] = net
    mapped = read_netlist(args.mapped, args.top)
    for left, right in mapped["assigns"]:
        sys.exit(f"remap: the mapped cone joins {left} to {right}, which no spare can do")
    counts = {}
    gates = []
    wires = 0
    for instance, (master, pins) in sorted(mapped["instances"].items()):
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base not in KINDS:
            sys.exit(f"remap: {instance} is a {master}, which is no spare kind")
        kind = KINDS[base]
        counts[kind] = counts.get(kind, 0) + 1
        connections = []
        for pin, net in sorted(pins.items()):
            if net not in names:
                names[net] = f"{args.prefix}{wires}"
                wires += 1
            connections.append(f"{pin}={names[net]}")
        gates.append(f"gate {kind} {' '.join(connections)}")
    with open(args.out, "w") as handle:
        for gate in gates:
            handle.write(gate + "\n")
        for point, pin, net in reconnects:
            handle.write(f"reconnect {point} {pin} {net}\n")
    for kind in sorted(counts):
        progress(f"{counts[kind]} {kind}")
        print(f"FIGURE remap_{kind} {counts[kind]}")
    print(f"FIGURE remap_gates {len(gates)}")


# Drop the spares from a netlist, so that the cone comparison sees the
# base's own logic alone
def write_base(args):
    text = Path(args.netlist).read_text()
    kept = []
    dropped = 0
    for statement in re.split(r"(?<=;)", text):
        if re.match(r"\s*\w+\s+\\?spare_g\d+_\w+\s*\(", statement):
            dropped += 1
            continue
        kept.append(statement)
    if not dropped:
        sys.exit(f"remap: {args.netlist} holds no spare cell")
    Path(args.out).write_text("".join(kept))
    progress(f"{dropped} spare cells left out of {args.netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    base = commands.add_parser("base", help="write the netlist without its spares")
    base.add_argument("--netlist", required=True)
    base.add_argument("--out", required=True)
    gates = commands.add_parser("gates", help="list the mapped gates with the layout's nets")
    gates.add_argument("--names", required=True)
    gates.add_argument("--reconnects", required=True)
    gates.add_argument("--mapped", required=True)
    gates.add_argument("--top", required=True)
    gates.add_argument("--prefix", required=True, help="name of the new nets")
    gates.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "base":
        write_base(args)
    else:
        write_gates(args)


if __name__ == "__main__":
    main()
