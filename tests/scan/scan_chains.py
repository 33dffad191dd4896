#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'common'))
from netlist import Netlist, BUFFER, INVERTER, LATCH, SCAN_FLOP, FLOP


BLOCK_SCAN_IN = re.compile(r'^scan_in\[(\d+)\]$')


def sinks(netlist, net, scan_outs, blocks=None):
    """Scan inputs, hardened blocks' chain inputs and chain outputs that a
    net reaches through buffers, inverters and lockup latches, each with
    the inversions on its way."""
    blocks = blocks or {}
    found = []
    seen = set()
    stack = [(net, 0)]
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outs:
            found.append(('port', net, parity))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            pins = netlist.pins[inst]
            if pin == 'SI' and SCAN_FLOP.match(cell):
                found.append(('flop', inst, parity))
            elif cell in blocks and BLOCK_SCAN_IN.match(pin):
                found.append(('block', (inst, int(BLOCK_SCAN_IN.match(pin).group(1))), parity))
            elif pin == 'A' and BUFFER.match(cell) and 'Y' in pins:
                stack.append((pins['Y'], parity))
            elif pin == 'A' and INVERTER.match(cell) and 'Y' in pins:
                stack.append((pins['Y'], parity ^ 1))
            elif pin == 'D' and LATCH.match(cell) and 'Q' in pins:
                stack.append((pins['Q'], parity))
    return found


def trace(netlist, chain, scan_in, scan_outs, blocks=None, passed=None):
    """Follow one chain from its input. Returns the flops in order, the
    inversions from scan_in to scan_out, and an error or None. A hardened
    block's chain counts with the length and inversions in blocks, and
    each one passed is added to the list passed."""
    blocks = blocks or {}
    members = []
    on_chain = set()
    inversions = 0
    net = scan_in
    while True:
        reached = sinks(netlist, net, scan_outs, blocks)
        if not reached:
            where = f'at {members[-1]}' if members else f'at {scan_in}'
            return members, inversions, f'broken after {len(members)} flops, {where}'
        if len(reached) > 1:
            names = ', '.join(str(name) for _, name, _ in reached[:3])
            return members, inversions, f'forks after {len(members)} flops into {names}'
        kind, name, parity = reached[0]
        inversions += parity
        if kind == 'port':
            if name != scan_outs[chain]:
                return members, inversions, f'ends on {name} after {len(members)} flops'
            return members, inversions, None
        if kind == 'block':
            inst, block_chain = name
            length, block_inversions = blocks[netlist.cells[inst]][block_chain]
            if passed is not None:
                passed.append((inst, block_chain, length))
            inversions += block_inversions
            net = netlist.pins[inst].get(f'scan_out[{block_chain}]')
            if net is None or (inst, block_chain) in on_chain:
                return members, inversions, f'goes into {inst} chain {block_chain} and does not come out'
            on_chain.add((inst, block_chain))
            continue
        if name in on_chain:
            return members, inversions, f'loops back to {name} after {len(members)} flops'
        members.append(name)
        on_chain.add(name)
        inversions += 1
        net = netlist.pins[name].get('QN')
        if net is None:
            return members, inversions, f'{name} has no QN'


def read_stated(log):
    """Chain lengths from the FIGURE scan_chain_K_flops lines of a log."""
    stated = {}
    if os.path.exists(log):
        for line in open(log):
            match = re.match(r'FIGURE scan_chain_(\d+)_flops (\d+)', line)
            if match:
                stated[int(match.group(1))] = int(match.group(2))
    return stated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--stated', required=True, help='log with the FIGURE scan_chain_K_flops lines of the stitch')
    parser.add_argument('--plusargs', required=True, help='file for the simulation\'s chain lengths')
    parser.add_argument('--block', action='append', default=[],
                        help='hardened block as CELL:NETLIST:LOG, its chains traced in its own netlist')
    parser.add_argument('--spares', default='',
                        help='pattern of spare flops, which stay off the chains with every input tied low')
    args = parser.parse_args()

    # Trace the chains of each hardened block in its own netlist
    blocks = {}
    failed = False
    for block in args.block:
        cell, block_netlist, block_log = block.split(':')
        print(f'scan: reading {block_netlist} for {cell}')
        inner = Netlist(block_netlist, cell)
        inner_outs = inner.port_bits('scan_out')
        inner_scan_outs = {bit: index for index, bit in enumerate(inner_outs)}
        inner_scan_outs.update({index: bit for index, bit in enumerate(inner_outs)})
        inner_stated = read_stated(block_log)
        blocks[cell] = []
        for chain, scan_in in enumerate(inner.port_bits('scan_in')):
            members, inversions, error = trace(inner, chain, scan_in, inner_scan_outs)
            if error or len(members) != inner_stated.get(chain):
                print(f'FAIL scan chain {chain} of {cell}: {error or f"{len(members)} flops, {inner_stated.get(chain)} stated"}')
                failed = True
            blocks[cell].append((len(members), inversions))

    print(f'scan: reading {args.netlist}')
    netlist = Netlist(args.netlist, args.top)
    scan_ins = netlist.port_bits('scan_in')
    scan_out_bits = netlist.port_bits('scan_out')
    if not scan_ins or len(scan_ins) != len(scan_out_bits):
        print(f'FAIL scan ports: {len(scan_ins)} inputs and {len(scan_out_bits)} outputs')
        sys.exit(1)
    scan_outs = {bit: index for index, bit in enumerate(scan_out_bits)}
    scan_outs.update({index: bit for index, bit in enumerate(scan_out_bits)})

    # Lengths that the stitch stated. With hardened blocks, a chain that
    # the stitch does not state must have no flop of this level.
    stated = read_stated(args.stated)
    if not stated or (not blocks and sorted(stated) != list(range(len(scan_ins)))):
        print(f'FAIL scan lengths: {args.stated} states chains {sorted(stated)}, the netlist has {len(scan_ins)}')
        failed = True

    # Trace each chain
    plusargs = []
    chained = set()
    for chain, scan_in in enumerate(scan_ins):
        passed = []
        members, inversions, error = trace(netlist, chain, scan_in, scan_outs, blocks, passed)
        chained.update(members)
        expected = stated.get(chain, 0 if blocks else None)
        inner = sum(length for _, _, length in passed)
        where = ''.join(f', {length} in {inst} chain {block_chain}' for inst, block_chain, length in passed)
        plusargs.append(f'+chain_length_{chain}={(expected or 0) + inner}')
        if error:
            print(f'FAIL scan chain {chain}: {error}')
            failed = True
            continue
        plusargs.append(f'+chain_invert_{chain}={inversions % 2}')
        sense = 'inverting' if inversions % 2 else 'not inverting'
        if len(members) != expected:
            print(f'FAIL scan chain {chain}: {len(members)} flops of {args.top}{where} from {scan_in} to '
                  f'{scan_out_bits[chain]}, {expected} stated')
            failed = True
        else:
            split = f' ({len(members)} of {args.top}{where})' if passed else ''
            print(f'PASS scan chain {chain}: {len(members) + inner} flops{split} '
                  f'from {scan_in} to {scan_out_bits[chain]}, as stated, {inversions} inversions ({sense})')

    # Every flop on a chain, but unused spares, which must have their
    # clock, scan enable, scan input and data tied low
    flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell)]
    spares = [name for name in flops if args.spares and re.fullmatch(args.spares, name) and name not in chained]
    if spares:
        untied = []
        for name in spares:
            for pin in ('CLK', 'SE', 'SI', 'D'):
                driver = netlist.drivers.get(netlist.pins[name].get(pin))
                if driver is None or not netlist.cells[driver[0]].startswith('TIELO'):
                    untied.append(f'{name}/{pin}')
        if untied:
            print(f'FAIL scan spares: {len(untied)} pins of spare flops not tied low, such as {untied[0]}')
            failed = True
        else:
            print(f'PASS scan spares: {len(spares)} spare flops off the chains, each with every input tied low')
    flops = [name for name in flops if name not in spares]
    loose = [name for name in flops if name not in chained]
    if loose:
        print(f'FAIL scan coverage: {len(loose)} of {len(flops)} flops on no chain, such as {loose[0]}')
        failed = True
    else:
        print(f'PASS scan coverage: all {len(flops)} flops on a chain')

    # Every scan flop enabled by scan_en, through buffers and pairs of
    # inverters
    enabled = set()
    stack = [(net, 0) for net in netlist.port_bits('scan_en')]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            output = netlist.pins[inst].get('Y')
            if pin == 'SE' and SCAN_FLOP.match(cell) and not parity:
                enabled.add(inst)
            elif pin == 'A' and BUFFER.match(cell) and output:
                stack.append((output, parity))
            elif pin == 'A' and INVERTER.match(cell) and output:
                stack.append((output, parity ^ 1))
    scan_flops = [name for name in flops if SCAN_FLOP.match(netlist.cells[name])]
    if len(enabled) != len(scan_flops):
        print(f'FAIL scan enable: {len(scan_flops) - len(enabled)} of {len(scan_flops)} scan flops not on scan_en')
        failed = True
    else:
        print(f'PASS scan enable: all {len(scan_flops)} scan flops on scan_en')

    with open(args.plusargs, 'w') as out:
        out.write(' '.join(plusargs) + '\n')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
