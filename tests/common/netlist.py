# Flat gate-level netlist reader

import re
import sys

# Cells that pass a scan bit on unchanged or inverted
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')
LATCH = re.compile(r'^(DHL|DLL)')
SCAN_FLOP = re.compile(r'^SDF')
FLOP = re.compile(r'^(DFF|SDF)')

DIRECTION = re.compile(r'^\s*(input|output|inout)\b\s*(?:(?:logic|wire|reg)\b)?\s*(\[[^\]]+\])?\s*([A-Za-z_]\w*)\s*[,;]?\s*$')
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;')


class Netlist:
    def __init__(self, path, top):
        self.top = top
        self.ports = []
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        start = re.search(r'^\s*module\s+%s\b' % re.escape(self.top), text, re.M)
        if not start:
            sys.exit(f'netlist: no module {self.top} in {path}')
        end = text.find('endmodule', start.end())
        body = text[start.end():end]

        # Ports
        for line in body.splitlines():
            match = DIRECTION.match(line)
            if match:
                self.ports.append((match.group(1), match.group(2) or '', match.group(3)))

        # Assignments join two names into one net
        for line in body.splitlines():
            match = ASSIGN.match(line)
            if match:
                self.alias[match.group(2)] = match.group(1)
                self.alias[match.group(1)] = match.group(1)

        # Instances, one statement each
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or '(' not in statement:
                continue
            head = statement.split('(', 1)[0].split()
            if len(head) != 2 or head[0] in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
                continue
            cell, name = head
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(statement):
                if not net:
                    continue
                # A bus pin lists its bits from the highest down
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{}').split(',')]
                    connections = [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]
                else:
                    connections = [(pin, net)]
                for pin_bit, net in connections:
                    net = self.net(net)
                    pins[pin_bit] = net
                    if pin_bit in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'):
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = pins

    def net(self, text):
        text = text.strip()
        return self.alias.get(text, text)

    def port_bits(self, name):
        for direction, width, port in self.ports:
            if port != name:
                continue
            if not width:
                return [name]
            high, low = (int(value) for value in width.strip('[]').split(':'))
            step = 1 if high >= low else -1
            return [f'{name}[{bit}]' for bit in range(low, high + step, step)]
        return []
