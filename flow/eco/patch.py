#!/usr/bin/env python3
# Smallest patch of a changed point through its old data net

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cones import Evaluator, Patterns, Solver, function_class, read_liberty, read_netlist  # noqa: E402

# Literals tried for the difference term, most specific first
LITERALS = 400
TRIPLE_LITERALS = 60


def progress(text):
    print(f"patch: {text}", flush=True)


def read_reconnects(path):
    reconnects = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "reconnect":
            reconnects.append((words[1], words[2]))
        elif words and words[0] == "flop":
            sys.exit(f"patch: the change needs a new flop ({words[1]}), which a metal-only fix can't take")
    if not reconnects:
        sys.exit(f"patch: {path} names no changed point")
    return reconnects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the spare base, spares left out")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--edits", required=True, help="the cone comparison's edits, for the changed points")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--module", required=True, help="name of the written patch")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--reconnects", required=True)
    args = parser.parse_args()

    progress("reading Liberty and both netlists")
    cells = read_liberty(args.lib)
    held = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    layout = read_netlist(args.layout, args.top)
    patched = read_netlist(args.patched, args.top)
    reconnects = read_reconnects(args.edits)

    patterns = Patterns()
    old = Evaluator(layout, cells, held, patterns, "o")
    new = Evaluator(patched, cells, held, patterns, "n")
    solver = Solver(cells, held)
    nets = sorted(net for net in old.driver if old.driver[net][0] != "=")

    def refresh():
        old.reset()
        new.reset()

    # Each changed point's new function is its old data net joined by one
    # gate to a difference term, a product of a few of the base's nets
    chosen = []
    for point, pin in reconnects:
        new_net = patched["instances"][point][1][pin]

        # Start from the far end of the buffers and inverters before the
        # point, hold buffers included, so that the patch replaces their
        # delay rather than adding to it
        old_net = layout["instances"][point][1][pin]
        inverted_old = False
        while True:
            source = old.driver.get(old_net)
            if source is None or source[0] == "=":
                break
            master, connections = layout["instances"][source[0]]
            kind = function_class(master)
            if kind not in ("BUF", "INV") or len(cells[master]["inputs"]) != 1:
                break
            loads = sum(1 for _, (_, pins) in layout["instances"].items() for net in pins.values() if net == old_net)
            if loads > 2:
                break
            old_net = connections[cells[master]["inputs"][0]]
            inverted_old ^= kind == "INV"
        old_term = solver.term(old, "o", old_net)
        if inverted_old:
            old_term = f"(not {old_term})"
        new_term = solver.term(new, "n", new_net)
        if solver.differ(f"(and {old_term} (not {new_term}))", "false") is None:
            join = "or"
        elif solver.differ(f"(and {new_term} (not {old_term}))", "false") is None:
            join = "and not"
        else:
            join = "xor"
        progress(f"{point}/{pin}: the new function is {old_net} {join} a difference term")

        found = None
        proofs = 0
        while found is None:
            mask = patterns.mask()
            target = new.value(new_net)
            before = old.value(old_net) ^ (mask if inverted_old else 0)
            difference = {"or": target & ~before, "and not": before & ~target, "xor": target ^ before}[join] & mask

            # Literals that the difference implies, the rarest first
            literals = []
            for net in nets:
                if net == old_net:
                    continue
                value = old.value(net)
                for inverted in (0, 1):
                    word = (~value & mask) if inverted else value
                    if word in (0, mask) or difference & ~word:
                        continue
                    literals.append((bin(word).count("1"), net, inverted, word))
            literals.sort()
            literals = literals[:LITERALS]

            # Products of one, two and three literals that the words leave
            candidates = [(item,) for item in literals if item[3] == difference]
            if not candidates:
                for first in range(len(literals)):
                    for second in range(first + 1, len(literals)):
                        if literals[first][3] & literals[second][3] == difference:
                            candidates.append((literals[first], literals[second]))
            if not candidates:
                short = literals[:TRIPLE_LITERALS]
                for first in range(len(short)):
                    for second in range(first + 1, len(short)):
                        both = short[first][3] & short[second][3]
                        for third in range(second + 1, len(short)):
                            if both & short[third][3] == difference:
                                candidates.append((short[first], short[second], short[third]))
            if not candidates:
                sys.exit(f"patch: no product of three of the base's nets gives the difference at {point}/{pin}")

            # Prove the first; a counterexample joins the words
            product = candidates[0]
            parts = [f"(not {solver.term(old, 'o', net)})" if inverted else solver.term(old, "o", net)
                     for _, net, inverted, _ in product]
            term = parts[0] if len(parts) == 1 else f"(and {' '.join(parts)})"
            joined = {"or": f"(or {old_term} {term})", "and not": f"(and {old_term} (not {term}))",
                      "xor": f"(xor {old_term} {term})"}[join]
            proofs += 1
            model = solver.differ(new_term, joined)
            if model is None:
                found = product
            elif not model:
                sys.exit(f"patch: the solver left {point}/{pin} undecided")
            else:
                patterns.add(model)
                refresh()
        text = " and ".join(("not " if inverted else "") + net for _, net, inverted, _ in found)
        progress(f"{point}/{pin}: new = {'not ' if inverted_old else ''}{old_net} {join} ({text}), "
                 f"proved after {proofs} tries, {len(patterns.extra)} words from the solver")
        chosen.append((point, pin, old_net, inverted_old, join, found))

    # Write the patch as a module over the base's nets
    used = sorted({net for *_, product in chosen for _, net, _, _ in product} | {item[2] for item in chosen})
    names = {net: f"in_{index}" for index, net in enumerate(used)}
    lines = [f"module {args.module} ("]
    ports = [f"  input  logic {names[net]}" for net in used]
    ports += [f"  output logic out_{index}" for index in range(len(chosen))]
    lines.append(",\n".join(ports))
    lines.append(");")
    with open(args.names, "w") as handle:
        for net, name in names.items():
            handle.write(f"{name} {net}\n")
        for index, (point, pin, old_net, inverted_old, join, product) in enumerate(chosen):
            term = " & ".join(("~" if inverted else "") + names[net] for _, net, inverted, _ in product)
            start = ("~" if inverted_old else "") + names[old_net]
            expression = {"or": f"{start} | ({term})", "and not": f"{start} & ~({term})",
                          "xor": f"{start} ^ ({term})"}[join]
            lines.append(f"  assign out_{index} = {expression};")
            handle.write(f"out_{index} eco2_d{index}\n")
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")
    with open(args.reconnects, "w") as handle:
        for index, (point, pin, *_) in enumerate(chosen):
            handle.write(f"reconnect {point} {pin} eco2_d{index}\n")
    print(f"FIGURE patch_points {len(chosen)}")
    print(f"FIGURE patch_terms {sum(len(item[4]) for item in chosen)}")


if __name__ == "__main__":
    main()
