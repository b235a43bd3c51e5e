#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write the shift test's chain table."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

# LIBERTY


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin or bus name: direction
        self.functions = {}         # output pin: function
        self.state = None           # (true variable, complement variable, next_state)
        self.latch = False
        self.clock_gate_in = None
        self.clock_gate_out = None
        self.scan_inverts = None      # SI to output in shift, for scan flops
        self.buffer_inverts = None    # input to output, for buffers and inverters

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']


def evaluate(expression, values):
    """Value of a Liberty function for the pin values given."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            value = not operand()
        elif token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced function "{expression}"')
        elif token in ('0', '1'):
            value = token == '1'
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f'unknown name {token} in "{expression}"')
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = operand()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value = operand() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f'cannot read function "{expression}"')
    return result


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start:end])
    for cell in cells.values():
        cell.scan_inverts = scan_parity(cell)
        cell.buffer_inverts = buffer_parity(cell)
    return cells


def read_cell(name, text):
    cell = Cell(name)
    groups = list(re.finditer(r'\b(pin|bus|ff|latch)\s*\(([^)]*)\)\s*\{', text))
    for index, group in enumerate(groups):
        kind, arguments = group.group(1), group.group(2).replace('"', '').strip()
        body = text[group.end():groups[index + 1].start() if index + 1 < len(groups) else len(text)]
        if kind in ('pin', 'bus'):
            if kind == 'pin' and '[' in arguments:
                continue
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', body)
            if not direction:
                continue
            cell.pins[arguments] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
            if function:
                cell.functions[arguments] = function.group(1)
            if re.search(r'\bclock_gate_clock_pin\s*:\s*true', body):
                cell.clock_gate_in = arguments
            if re.search(r'\bclock_gate_out_pin\s*:\s*true', body):
                cell.clock_gate_out = arguments
        elif kind == 'ff':
            variables = [word.strip() for word in arguments.split(',')]
            next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', body)
            if len(variables) == 2 and next_state:
                cell.state = (variables[0], variables[1], next_state.group(1))
        else:
            cell.latch = True
    return cell


def scan_parity(cell):
    """Inversion from SI to the output of a scan flop in shift, or None for any other cell."""
    if cell.state is None or 'SI' not in cell.pins or 'SE' not in cell.pins or len(cell.outputs()) != 1:
        return None
    true_name, complement_name, next_state = cell.state
    output = cell.outputs()[0]
    function = cell.functions.get(output, '').strip().strip('()')
    others = [pin for pin in cell.inputs() if pin not in ('SI', 'SE')]
    parities = set()
    for shift_in in (False, True):
        for bits in range(1 << len(others)):
            values = {pin: bool(bits >> place & 1) for place, pin in enumerate(others)}
            values.update(SI=shift_in, SE=True)
            state = evaluate(next_state, values)
            values.update({true_name: state, complement_name: not state})
            parities.add(evaluate(function, values) != shift_in)
    if len(parities) != 1:
        raise ValueError(f'{cell.name}: the output does not follow SI in shift')
    return parities.pop()


def buffer_parity(cell):
    """Inversion of a one-input, one-output cell that passes its input on, or None."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.state or cell.latch:
        return None
    function = cell.functions.get(outputs[0])
    if function is None:
        return None
    following = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
    if following == [False, True]:
        return False
    if following == [True, False]:
        return True
    return None


# NETLIST


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    return re.findall(r"\\\S+|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[^\s\w]", text)


class Netlist:
    def __init__(self):
        self.ports = {}             # name: (direction, bits)
        self.instances = {}         # name: (cell, {pin: [net, ..]})
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.aliases[second] = first


def expand_range(tokens, index):
    """Bits of a range [a:b] at tokens[index], and the index after it."""
    if index < len(tokens) and tokens[index] == '[':
        close = tokens.index(']', index)
        words = tokens[index + 1:close]
        if ':' in words:
            split = words.index(':')
            msb, lsb = int(''.join(words[:split])), int(''.join(words[split + 1:]))
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step)), close + 1
        return [int(''.join(words))], close + 1
    return None, index


def read_expression(tokens, index, netlist):
    """Nets of a connection, most significant first, and the index after it."""
    if tokens[index] == '{':
        nets = []
        index += 1
        while tokens[index] != '}':
            part, index = read_expression(tokens, index, netlist)
            nets.extend(part)
            if tokens[index] == ',':
                index += 1
        return nets, index + 1
    word = tokens[index]
    if "'" in word:
        width, _, digits = word.partition("'")
        base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[digits.lstrip('sS')[0].lower()]
        body = digits.lstrip('sS')[1:].replace('_', '')
        count = int(width) if width else 32
        if re.search(r'[xXzZ]', body):
            return ['const:x'] * count, index + 1
        value = int(body, base)
        return [f'const:{value >> bit & 1}' for bit in reversed(range(count))], index + 1
    name = word[1:] if word.startswith('\\') else word
    bits, after = expand_range(tokens, index + 1)
    if bits is not None:
        return [f'{name}[{bit}]' for bit in bits], after
    if name in netlist.ports and netlist.ports[name][1] is not None:
        return [f'{name}[{bit}]' for bit in netlist.ports[name][1]], after
    return [name], after


def read_netlist(path, top):
    tokens = tokenize(Path(path).read_text())
    netlist = Netlist()
    index = 0
    while index < len(tokens) and not (tokens[index] == 'module' and tokens[index + 1].lstrip('\\') == top):
        index += 1
    if index >= len(tokens):
        raise ValueError(f'no module {top} in {path}')
    index = tokens.index(';', index) + 1

    while tokens[index] != 'endmodule':
        word = tokens[index]
        end = tokens.index(';', index)
        if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg'):
            position = index + 1
            while tokens[position] in ('wire', 'reg', 'logic', 'signed'):
                position += 1
            bits, position = expand_range(tokens, position)
            while position < end:
                name = tokens[position].lstrip('\\')
                if word in ('input', 'output', 'inout'):
                    netlist.ports[name] = (word, bits)
                elif word in ('supply0', 'supply1'):
                    netlist.join(f'const:{word[-1]}', name)
                position += 2 if tokens[position + 1] == ',' else 1
        elif word == 'assign':
            equals = tokens.index('=', index)
            left, _ = read_expression(tokens, index + 1, netlist)
            right, _ = read_expression(tokens, equals + 1, netlist)
            if len(left) != len(right):
                raise ValueError(f'assign of {len(right)} bits to {len(left)} near "{" ".join(tokens[index:end])}"')
            for target, source in zip(left, right):
                netlist.join(source, target)
        elif word not in ('parameter', 'localparam', 'defparam', 'specify', 'endspecify'):
            cell = word.lstrip('\\')
            position = index + 1
            if tokens[position] == '#':
                depth = 0
                position += 1
                while True:
                    depth += {'(': 1, ')': -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position].lstrip('\\')
            bits, position = expand_range(tokens, position + 1)
            if bits is not None:
                name = f'{name}[{bits[0]}]'
            if tokens[position] != '(':
                raise ValueError(f'cannot read "{" ".join(tokens[index:end + 1])}"')
            connections = {}
            position += 1
            while tokens[position] != ')':
                if tokens[position] == ',':
                    position += 1
                    continue
                if tokens[position] != '.':
                    raise ValueError(f'instance {name}: only named connections are read')
                pin = tokens[position + 1].lstrip('\\')
                position += 3
                if tokens[position] == ')':
                    connections[pin] = []
                else:
                    connections[pin], position = read_expression(tokens, position, netlist)
                position += 1
            netlist.instances[name] = (cell, connections)
            end = tokens.index(';', position)
        index = end + 1
    return netlist


# CHAINS


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (kind, connections) in netlist.instances.items():
            cell = cells.get(kind)
            if cell is None:
                continue
            for pin, nets in connections.items():
                direction = cell.pins.get(pin)
                for net in nets:
                    net = netlist.net(net)
                    if direction == 'input':
                        self.loads[net].append((name, pin))
                    elif direction == 'output':
                        self.driver[net] = (name, pin)
        self.port_bits = defaultdict(list)
        for port, (direction, bits) in netlist.ports.items():
            for bit in bits if bits is not None else [None]:
                label = port if bit is None else f'{port}[{bit}]'
                net = netlist.net(label)
                self.port_bits[net].append((direction, label))
                if direction == 'input':
                    self.driver[net] = (None, label)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin) or []
        return self.netlist.net(nets[0]) if len(nets) == 1 else None

    def next_stops(self, net, out_port):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        stops = []
        frontier = [(net, False)]
        seen = {net}
        while frontier:
            current, parity = frontier.pop()
            for direction, label in self.port_bits.get(current, []):
                if direction == 'output' and label.startswith(out_port + '['):
                    stops.append(('out', label, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[self.netlist.instances[instance][0]]
                if pin == 'SI' and cell.scan_inverts is not None:
                    stops.append(('flop', instance, parity))
                    continue
                inverts = cell.buffer_inverts
                if inverts is None:
                    continue
                output = self.pin_net(instance, cell.outputs()[0])
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, parity != inverts))
        return stops

    def clock_root(self, instance, pin='CLK'):
        net = self.pin_net(instance, pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                return '?'
            source, source_pin = self.driver[net]
            if source is None:
                return source_pin
            cell = self.cells[self.netlist.instances[source][0]]
            if cell.clock_gate_out == source_pin and cell.clock_gate_in:
                net = self.pin_net(source, cell.clock_gate_in)
            elif cell.buffer_inverts is not None:
                net = self.pin_net(source, cell.inputs()[0])
            else:
                return f'{source} ({cell.name})'
        return '?'


def trace(design, in_port, out_port):
    chains = []
    problems = []
    on_chain = {}
    _, bits = design.netlist.ports[in_port]
    for bit in sorted(bits or []):
        label = f'{in_port}[{bit}]'
        net = design.netlist.net(label)
        flops = []
        parity = False
        while True:
            stops = design.next_stops(net, out_port)
            where = f'after {flops[-1]}' if flops else f'at {label}'
            if not stops:
                problems.append(f'chain {bit}: broken {where}, which reaches no scan input and no {out_port}')
                break
            if len(stops) > 1:
                names = ', '.join(name for _, name, _ in stops[:4])
                problems.append(f'chain {bit}: forks {where} into {names}')
                break
            kind, name, inverts = stops[0]
            parity = parity != inverts
            if kind == 'out':
                if name != f'{out_port}[{bit}]':
                    problems.append(f'chain {bit}: ends at {name}')
                elif not flops:
                    problems.append(f'chain {bit}: holds no flop')
                else:
                    clocks = sorted({design.clock_root(flop) for flop in flops})
                    chains.append((bit, flops, parity, clocks))
                break
            if name in on_chain:
                problems.append(f'chain {bit}: {name} is already on chain {on_chain[name]}')
                break
            on_chain[name] = bit
            flops.append(name)
            cell = design.cells[design.netlist.instances[name][0]]
            parity = parity != cell.scan_inverts
            net = design.pin_net(name, cell.outputs()[0])
            if net is None:
                problems.append(f'chain {bit}: {name} drives nothing')
                break

    scan_flops = [name for name, (kind, _) in design.netlist.instances.items()
                  if design.cells[kind].scan_inverts is not None]
    orphans = [name for name in scan_flops if name not in on_chain]
    if orphans:
        problems.append(f'{len(orphans)} scan flops are on no chain, such as {", ".join(orphans[:3])}')
    for bit, flops, _, clocks in chains:
        if len(clocks) != 1 or clocks[0] not in design.netlist.ports:
            problems.append(f'chain {bit}: clocked from {" and ".join(clocks)}, not from one clock port')
    return chains, problems, len(scan_flops)


def write_table(path, chains, width):
    lengths = {bit: len(flops) for bit, flops, _, _ in chains}
    inverts = {bit: int(parity) for bit, _, parity, _ in chains}
    lines = [
        f'localparam int CHAINS = {width};',
        f'localparam int MAX_LENGTH = {max(lengths.values())};',
        "localparam int LENGTH [CHAINS] = '{" + ', '.join(str(lengths[bit]) for bit in range(width)) + '};',
        "localparam bit INVERTS [CHAINS] = '{" + ', '.join(str(inverts[bit]) for bit in range(width)) + '};',
    ]
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='fbc')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--table', required=True, help='SystemVerilog include written for the shift test')
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    for port in (args.scan_in, args.scan_out):
        if port not in netlist.ports or netlist.ports[port][1] is None:
            sys.exit(f'scan_shift: {args.netlist} has no bus port {port}')
    width = len(netlist.ports[args.scan_in][1])
    if len(netlist.ports[args.scan_out][1]) != width:
        sys.exit(f'scan_shift: {args.scan_in} and {args.scan_out} differ in width')

    # Taps, fillers and decaps have no Liberty and no signal pins
    kinds = {kind for kind, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, kinds)
    unknown = sorted({kind for kind, connections in netlist.instances.values() if kind not in cells and connections})
    if unknown:
        sys.exit(f'scan_shift: no Liberty cell for {", ".join(unknown[:8])}')
    netlist.instances = {name: entry for name, entry in netlist.instances.items() if entry[0] in cells}

    design = Design(netlist, cells)
    chains, problems, scan_flops = trace(design, args.scan_in, args.scan_out)

    print(f'{"chain":>5}  {"clock":10} {"length":>6}  inverting')
    for bit, flops, parity, clocks in chains:
        print(f'{bit:5d}  {"/".join(clocks):10} {len(flops):6d}  {"yes" if parity else "no"}')
    stitched = sum(len(flops) for _, flops, _, _ in chains)
    print(f'{len(chains)} of {width} chains traced, {stitched} of {scan_flops} scan flops')
    if problems:
        for problem in problems:
            print(f'scan_shift: {problem}', file=sys.stderr)
        sys.exit(1)
    write_table(args.table, chains, width)


if __name__ == '__main__':
    main()
