#!/usr/bin/env python3
# IOMMU port case from the reference model

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tdma_model as model


def response_text(message):
    return f"R chan={message.chan} ppn={message.ppn:09x} huge={int(message.huge)} fault={int(message.fault)}"


def invalidation_text(message):
    return f"I vpn={message.vpn:09x} all={int(message.all)}"


def load_offers(case):
    offers = {}

    # A response in cycle n answers channel n mod 8 with page n. It is sent as
    # a fault, which an idle channel ignores, so no channel fills an entry that
    # it never asked for.
    responses = case.get("responses")
    if responses:
        for cycle in range(responses["first"], responses["last"] + 1):
            response = model.Response(chan=cycle % 8, vpn=0x100 + cycle, ppn=cycle, fault=True)
            offers[cycle] = (response, None)

    for entry in case["invalidations"]:
        invalidation = model.Invalidation(vpn=int(entry["vpn"], 0), all=entry["all"])
        response, _ = offers.get(entry["cycle"], (None, None))
        offers[entry["cycle"]] = (response, invalidation)
    return offers


def main():
    parser = argparse.ArgumentParser(description="Runs an IOMMU port case through the reference model "
                                     "and writes its offers and expected cycles for the port testbench.")
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--inv-done-cycles", type=int,
                        help="use this in place of the model's INV_DONE_CYCLES")
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    name = os.path.splitext(os.path.basename(args.case))[0]
    if args.inv_done_cycles is not None:
        model.INV_DONE_CYCLES = args.inv_done_cycles
    print(f"{name}: reference model with inv_done {model.INV_DONE_CYCLES} cycles after acceptance")

    offers = load_offers(case)
    port = model.IommuPort()
    trace = port.run(offers, case["cycles"])

    lines = [f'case_name = "{name}";', f"case_cycles = {case['cycles']};"]

    # Offers, in the model's cycles
    for cycle in sorted(offers):
        response, invalidation = offers[cycle]
        if response is not None:
            lines.append(f"offer_response({cycle}, 3'd{response.chan}, 36'h{response.ppn:x}, "
                         f"1'b{int(response.huge)}, 1'b{int(response.fault)});")
        if invalidation is not None:
            lines.append(f"offer_invalidation({cycle}, 36'h{invalidation.vpn:x}, 1'b{int(invalidation.all)});")

    # Port outputs in every cycle
    ready = "".join("1" if step.inv_ready else "0" for step in trace)
    done = "".join("1" if step.inv_done else "0" for step in trace)
    lines.append(f'expect_port("{ready}", "{done}");')

    # Every word at every channel
    for word in port.words:
        if isinstance(word.message, model.Response):
            text = response_text(word.message)
        else:
            text = invalidation_text(word.message)
        for channel in range(8):
            lines.append(f'expect_arrival({channel}, {word.arrival(channel)}, "{text}");')

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    taken = [step.cycle for step in trace for message in step.accepted
             if isinstance(message, model.Invalidation)]
    done_cycles = [step.cycle for step in trace if step.inv_done]
    print(f"{name}: invalidations taken in cycles {taken}, inv_done in {done_cycles}, "
          f"{len(port.words)} words, written to {args.out}")


if __name__ == "__main__":
    main()
