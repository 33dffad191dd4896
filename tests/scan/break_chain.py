#!/usr/bin/env python3
# Netlist copy with one scan connection cut or swapped

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'common'))
sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist
from scan_chains import trace

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('--top', required=True)
parser.add_argument('--mode', choices=['cut', 'swap'], required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist, args.top)
scan_out_bits = netlist.port_bits('scan_out')
scan_outs = {bit: index for index, bit in enumerate(scan_out_bits)}
scan_outs.update({index: bit for index, bit in enumerate(scan_out_bits)})
chains = []
for chain, scan_in in enumerate(netlist.port_bits('scan_in')):
    members, _, error = trace(netlist, chain, scan_in, scan_outs)
    if error:
        sys.exit(f'break chain: chain {chain} of the original {error}')
    chains.append(members)

text = open(args.netlist).read()


def si_span(name):
    """Where the SI connection of an instance stands in the text."""
    start = text.find(f' {name} ')
    if start < 0:
        sys.exit(f'break chain: no instance {name}')
    match = re.compile(r'\.SI\(([^()]*)\)').search(text, start)
    return match.start(1), match.end(1)


# Cut: tie the scan input of the middle flop of chain 0 low
if args.mode == 'cut':
    victim = chains[0][len(chains[0]) // 2]
    start, end = si_span(victim)
    print(f'break chain: SI of {victim} (flop {len(chains[0]) // 2 + 1} of chain 0) tied low')
    text = text[:start] + "1'b0" + text[end:]

# Swap: exchange the scan inputs of the middle flops of the first two chains
else:
    if len(chains) < 2:
        sys.exit('break chain: a swap needs two chains')
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 2]
    spans = sorted([si_span(first), si_span(second)])
    nets = [text[start:end] for start, end in spans]
    print(f'break chain: SI of {first} and {second} swapped between chains 0 and 1')
    (first_start, first_end), (second_start, second_end) = spans
    text = text[:first_start] + nets[1] + text[first_end:second_start] + nets[0] + text[second_end:]

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
open(args.out, 'w').write(text)
