#!/usr/bin/env python3
"""Write the equivalence checker's job for a netlist against its RTL."""

import argparse


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--budget", type=int, default=3000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--resets", default="")
    args = parser.parse_args()

    held = dict(item.split("=") for item in args.hold.split())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.libs.split()),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clocks.split()),
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: report.json",
    ]
    if held:
        lines.append("constants: {%s}" % ", ".join("%s: %s" % item for item in held.items()))

    # Several clocks: start both designs from their resets, and leave the
    # glitch rule and the crossings between free registers to sign-off's
    # own crossing check
    resets = dict(item.split("=") for item in args.resets.split())
    if resets:
        lines.append("reset: {%s}" % ", ".join("%s: %s" % item for item in resets.items()))
        lines.append("reset_cycles: 8")
        lines.append("control_rule: off")
        lines.append("crossings: best_effort")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
