#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

X = 2
CASE_BUDGET = 20000
RANDOM_PATTERNS = 512

GATES = {
    '$_BUF_': ('A',),
    '$_NOT_': ('A',),
    '$_AND_': ('A', 'B'),
    '$_NAND_': ('A', 'B'),
    '$_OR_': ('A', 'B'),
    '$_NOR_': ('A', 'B'),
    '$_XOR_': ('A', 'B'),
    '$_XNOR_': ('A', 'B'),
    '$_ANDNOT_': ('A', 'B'),
    '$_ORNOT_': ('A', 'B'),
    '$_MUX_': ('A', 'B', 'S'),
    '$_NMUX_': ('A', 'B', 'S'),
    '$_AOI3_': ('A', 'B', 'C'),
    '$_OAI3_': ('A', 'B', 'C'),
    '$_AOI4_': ('A', 'B', 'C', 'D'),
    '$_OAI4_': ('A', 'B', 'C', 'D'),
}
FLOP_TYPE = re.compile(r'^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_([NP]+)([01]?)([NP]?)_$')
FLOP_PINS = ('D', 'E', 'R')
# Cells without outputs that only observe the design.
SINKS = {'$check', '$print', '$assert', '$assume', '$cover', '$scopeinfo'}


class CheckError(Exception):
    pass


# GATE EVALUATION

def ternary_not(a):
    return X if a == X else 1 - a


def ternary_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def ternary_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def ternary_xor(a, b):
    if a == X or b == X:
        return X
    return a ^ b


def ternary_mux(select, low, high):
    if select == 0:
        return low
    if select == 1:
        return high
    return low if low == high and low != X else X


def evaluate_ternary(kind, v):
    if kind == '$_BUF_':
        return v[0]
    if kind == '$_NOT_':
        return ternary_not(v[0])
    if kind == '$_AND_':
        return ternary_and(v[0], v[1])
    if kind == '$_NAND_':
        return ternary_not(ternary_and(v[0], v[1]))
    if kind == '$_OR_':
        return ternary_or(v[0], v[1])
    if kind == '$_NOR_':
        return ternary_not(ternary_or(v[0], v[1]))
    if kind == '$_XOR_':
        return ternary_xor(v[0], v[1])
    if kind == '$_XNOR_':
        return ternary_not(ternary_xor(v[0], v[1]))
    if kind == '$_ANDNOT_':
        return ternary_and(v[0], ternary_not(v[1]))
    if kind == '$_ORNOT_':
        return ternary_or(v[0], ternary_not(v[1]))
    if kind == '$_MUX_':
        return ternary_mux(v[2], v[0], v[1])
    if kind == '$_NMUX_':
        return ternary_not(ternary_mux(v[2], v[0], v[1]))
    if kind == '$_AOI3_':
        return ternary_not(ternary_or(ternary_and(v[0], v[1]), v[2]))
    if kind == '$_OAI3_':
        return ternary_not(ternary_and(ternary_or(v[0], v[1]), v[2]))
    if kind == '$_AOI4_':
        return ternary_not(ternary_or(ternary_and(v[0], v[1]), ternary_and(v[2], v[3])))
    return ternary_not(ternary_and(ternary_or(v[0], v[1]), ternary_or(v[2], v[3])))


def evaluate_words(kind, v, mask):
    if kind == '$_BUF_':
        return v[0]
    if kind == '$_NOT_':
        return v[0] ^ mask
    if kind == '$_AND_':
        return v[0] & v[1]
    if kind == '$_NAND_':
        return (v[0] & v[1]) ^ mask
    if kind == '$_OR_':
        return v[0] | v[1]
    if kind == '$_NOR_':
        return (v[0] | v[1]) ^ mask
    if kind == '$_XOR_':
        return v[0] ^ v[1]
    if kind == '$_XNOR_':
        return v[0] ^ v[1] ^ mask
    if kind == '$_ANDNOT_':
        return v[0] & (v[1] ^ mask)
    if kind == '$_ORNOT_':
        return v[0] | (v[1] ^ mask)
    if kind == '$_MUX_':
        return (v[0] & (v[2] ^ mask)) | (v[1] & v[2])
    if kind == '$_NMUX_':
        return ((v[0] & (v[2] ^ mask)) | (v[1] & v[2])) ^ mask
    if kind == '$_AOI3_':
        return ((v[0] & v[1]) | v[2]) ^ mask
    if kind == '$_OAI3_':
        return ((v[0] | v[1]) & v[2]) ^ mask
    if kind == '$_AOI4_':
        return ((v[0] & v[1]) | (v[2] & v[3])) ^ mask
    return ((v[0] | v[1]) & (v[2] | v[3])) ^ mask


# FLOPS

class Flop:
    def __init__(self, name, kind, connections, source):
        match = FLOP_TYPE.match(kind)
        if not match:
            raise CheckError(f'flop {name} of type {kind} is not supported')
        family, polarities, value, enable_polarity = match.groups()
        self.name = name
        self.source = source
        self.clock = connections['C'][0]
        self.q = connections['Q'][0]
        self.pins = {pin: connections[pin][0] for pin in FLOP_PINS if pin in connections}
        self.reset = None
        self.enable = None
        if family == 'DFF' and len(polarities) == 2:
            self.reset = ('async', polarities[1] == 'P', int(value))
        elif family == 'DFFE' and len(polarities) == 2 and not value:
            self.enable = polarities[1] == 'P'
        elif family == 'DFFE':
            self.reset = ('async', polarities[1] == 'P', int(value))
            self.enable = enable_polarity == 'P'
        elif family == 'SDFF':
            self.reset = ('sync', polarities[1] == 'P', int(value))
        elif family in ('SDFFE', 'SDFFCE'):
            self.reset = ('sync' if family == 'SDFFE' else 'enabled', polarities[1] == 'P', int(value))
            self.enable = enable_polarity == 'P'

    def next_ternary(self, values):
        d = values(self.pins['D'])
        q = values(self.q)
        enabled = 1
        if self.enable is not None:
            enabled = values(self.pins['E'])
            if not self.enable:
                enabled = ternary_not(enabled)
        if self.reset is None:
            return ternary_mux(enabled, q, d)
        kind, polarity, value = self.reset
        active = values(self.pins['R'])
        if not polarity:
            active = ternary_not(active)
        if kind == 'enabled':
            return ternary_mux(enabled, q, ternary_mux(active, d, value))
        return ternary_mux(active, ternary_mux(enabled, q, d), value)

    def next_words(self, values, mask):
        def mux(select, low, high):
            return (low & (select ^ mask)) | (high & select)
        d = values(self.pins['D'])
        q = values(self.q)
        enabled = mask
        if self.enable is not None:
            enabled = values(self.pins['E'])
            if not self.enable:
                enabled ^= mask
        if self.reset is None:
            return mux(enabled, q, d)
        kind, polarity, value = self.reset
        active = values(self.pins['R'])
        if not polarity:
            active ^= mask
        constant = mask if value else 0
        if kind == 'enabled':
            return mux(enabled, q, mux(active, d, constant))
        return mux(active, mux(enabled, q, d), constant)


# NETLIST

class Netlist:
    def __init__(self, path, top, synchronizer):
        with open(path) as handle:
            design = json.load(handle)
        modules = design['modules']
        if top not in modules:
            raise CheckError(f'top {top} missing from the elaborated design')
        module = modules[top]
        self.boxes = {name for name, body in modules.items()
                      if body.get('attributes', {}).get('blackbox') or name == synchronizer}
        self.synchronizer = synchronizer
        self.box_ports = {name: modules[name].get('ports', {}) for name in self.boxes}

        self.ports = {}
        for name, port in module['ports'].items():
            self.ports[name] = (port['direction'], port['bits'])

        self.names = defaultdict(list)
        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net['bits'])))

        self.gates = []
        self.flops = []
        self.instances = []
        self.driver = {}
        self.source_lines = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            connections = cell['connections']
            attributes = cell.get('attributes', {})
            location = attributes.get('src', '').split('|')[0]
            if kind in GATES:
                inputs = [connections[pin][0] for pin in GATES[kind]]
                output = connections['Y'][0]
                self.driver[output] = ('gate', len(self.gates))
                self.gates.append((name, kind, inputs, output))
            elif kind.startswith('$_') and 'DFF' in kind:
                flop = Flop(name, kind, connections, location)
                self.driver[flop.q] = ('flop', len(self.flops))
                self.flops.append(flop)
            elif kind in self.boxes:
                directions = cell.get('port_directions', {})
                for pin, bits in connections.items():
                    if pin not in directions:
                        raise CheckError(f'{name} ({kind}) has no direction for pin {pin}')
                    if directions[pin] == 'output':
                        for bit in bits:
                            if isinstance(bit, int):
                                self.driver[bit] = ('box', len(self.instances))
                self.instances.append((name, kind, connections, directions))
            elif kind in SINKS:
                continue
            else:
                raise CheckError(f'cell {name} of type {kind} cannot be judged')
        for name, (direction, bits) in self.ports.items():
            if direction == 'input':
                for bit in bits:
                    self.driver[bit] = ('port', name)

        self.order = self.sort_gates()
        self.fanout = defaultdict(list)
        for index, (_, _, inputs, _) in enumerate(self.gates):
            for pin, bit in zip(GATES[self.gates[index][1]], inputs):
                self.fanout[bit].append(('gate', index, pin))
        for index, flop in enumerate(self.flops):
            for pin, bit in flop.pins.items():
                self.fanout[bit].append(('flop', index, pin))
            self.fanout[flop.clock].append(('flop', index, 'C'))
        for index, (_, _, connections, directions) in enumerate(self.instances):
            for pin, bits in connections.items():
                if directions[pin] != 'output':
                    for bit in bits:
                        self.fanout[bit].append(('box', index, pin))

    def sort_gates(self):
        waiting = [0] * len(self.gates)
        users = defaultdict(list)
        for index, (_, _, inputs, _) in enumerate(self.gates):
            for bit in inputs:
                if self.driver.get(bit, (None,))[0] == 'gate':
                    waiting[index] += 1
                    users[bit].append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for user in users[self.gates[index][3]]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            loop = next(self.gates[index][0] for index, count in enumerate(waiting) if count)
            raise CheckError(f'combinational loop through {loop}')
        return order

    def bit_name(self, bit):
        if bit in ('0', '1', 'x', 'z'):
            return f"1'b{bit}"
        if not self.names[bit]:
            return None
        name, index, width = min(self.names[bit], key=lambda entry: (len(entry[0]), entry[0]))
        return name if width == 1 else f'{name}[{index}]'

    def register(self, flop):
        """The register that a flop bit belongs to, as (name, bit index)."""
        aliases = self.names[flop.q]
        if not aliases:
            return (f'{flop.name} ({self.location(flop)})', None)
        block = self.block_text(flop)

        def rank(entry):
            name = entry[0]
            base = re.escape(name.rsplit('.', 1)[-1].split('[')[0])
            assigned = re.search(rf'\b{base}\b(\s*\[[^]]*\])*\s*<=', block) is not None
            return (not assigned, -name.count('.'), len(name), name)

        name, index, width = min(aliases, key=rank)
        return (name, index if width > 1 else None)

    def block_text(self, flop):
        match = re.match(r'(.*):(\d+)\.\d+', flop.source)
        if not match:
            return ''
        path, line = match.group(1), int(match.group(2))
        if path not in self.source_lines:
            try:
                with open(path) as handle:
                    self.source_lines[path] = handle.read().splitlines()
            except OSError:
                self.source_lines[path] = []
        lines = self.source_lines[path][line - 1:]
        for end, text in enumerate(lines[1:], 1):
            if re.match(r'\s*(always|endmodule)\b', text):
                return '\n'.join(lines[:end])
        return '\n'.join(lines)

    def location(self, flop):
        match = re.match(r'(.*):(\d+)\.\d+', flop.source)
        return f'{os.path.basename(match.group(1))}:{match.group(2)}' if match else flop.source

    def free_bits(self):
        bits = set()
        for _, _, inputs, _ in self.gates:
            bits.update(bit for bit in inputs if self.driver.get(bit, (None,))[0] != 'gate')
        for flop in self.flops:
            bits.update(bit for bit in flop.pins.values() if self.driver.get(bit, (None,))[0] != 'gate')
            bits.add(flop.q)
        return bits


def constant_of(bit):
    if bit == '0':
        return 0
    if bit == '1':
        return 1
    return None


# SOURCES

def find_sources(netlist, reset_ports):
    sources = []
    for port in reset_ports:
        if port not in netlist.ports or netlist.ports[port][0] != 'input':
            raise CheckError(f'reset port {port} is not an input of the top')
        bits = netlist.ports[port][1]
        if len(bits) != 1:
            raise CheckError(f'reset port {port} is {len(bits)} bits wide')
        sources.append({'name': port, 'pin': port, 'bit': bits[0], 'asserted': 0})
    port_of_bit = {netlist.ports[port][1][0]: port for port in reset_ports}
    synchronized = set()
    for name, kind, connections, directions in netlist.instances:
        if kind != netlist.synchronizer:
            continue
        for pin in ('rst_n', 'reset'):
            if pin not in netlist.box_ports[kind]:
                raise CheckError(f'{name} has no pin {pin}')
        pin_bits = connections.get('rst_n', [])
        if len(pin_bits) != 1 or pin_bits[0] not in port_of_bit:
            raise CheckError(f'the rst_n pin of {name} is not driven by a reset port')
        port = port_of_bit[pin_bits[0]]
        synchronized.add(port)
        reset_bits = connections.get('reset', [])
        if reset_bits and isinstance(reset_bits[0], int):
            sources.append({'name': f'{name}.reset', 'pin': port, 'bit': reset_bits[0], 'asserted': 1})
    for port in reset_ports:
        if port not in synchronized:
            raise CheckError(f'reset port {port} feeds no {netlist.synchronizer}')
    return sources


def reach(netlist, source):
    previous = {source['bit']: None}
    queue = deque([source['bit']])
    loads = []
    while queue:
        bit = queue.popleft()
        for kind, index, pin in netlist.fanout.get(bit, ()):
            if kind == 'gate':
                output = netlist.gates[index][3]
                if output not in previous:
                    previous[output] = bit
                    queue.append(output)
            else:
                loads.append((kind, index, pin, bit))
    return loads, previous


def path_text(netlist, previous, bit, end):
    names = []
    while bit is not None:
        name = netlist.bit_name(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = previous[bit]
    names.reverse()
    return ' -> '.join(names + [end])


# DECISION

def ternary_pass(netlist, source):
    values = {source['bit']: source['asserted']}

    def value(bit):
        if isinstance(bit, str):
            constant = constant_of(bit)
            return X if constant is None else constant
        return values.get(bit, X)

    for index in netlist.order:
        _, kind, inputs, output = netlist.gates[index]
        values[output] = evaluate_ternary(kind, [value(bit) for bit in inputs])
    return value


def word_pass(netlist, source, free, width, generator):
    mask = (1 << width) - 1
    values = {bit: generator.getrandbits(width) for bit in free}
    values[source['bit']] = mask if source['asserted'] else 0

    def value(bit):
        if isinstance(bit, str):
            if bit == '1':
                return mask
            if bit == '0':
                return 0
            return values.setdefault(bit, generator.getrandbits(width))
        return values.get(bit, 0)

    for index in netlist.order:
        _, kind, inputs, output = netlist.gates[index]
        values[output] = evaluate_words(kind, [value(bit) for bit in inputs], mask)
    return value, mask


def split_cases(netlist, flop, source, rank):
    # The cone's inputs are set one at a time, nearest to the flop first, until
    # three-valued evaluation gives a value. True when every case gives the
    # same one, False when two differ, None when the budget runs out.
    cone = set()
    inputs = []
    seen = set()
    queue = deque([flop.pins.get('R'), flop.pins.get('E'), flop.pins['D'], flop.q])
    while queue:
        bit = queue.popleft()
        if bit is None or isinstance(bit, str) or bit == source['bit'] or bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit, (None,))
        if driver[0] == 'gate':
            cone.add(driver[1])
            queue.extend(netlist.gates[driver[1]][2])
        else:
            inputs.append(bit)
    gates = [netlist.gates[index] for index in sorted(cone, key=rank.__getitem__)]
    budget = [CASE_BUDGET]
    found = set()

    def evaluate(assignment):
        values = dict(assignment)
        values[source['bit']] = source['asserted']

        def value(bit):
            if isinstance(bit, str):
                constant = constant_of(bit)
                return X if constant is None else constant
            return values.get(bit, X)

        for _, kind, gate_inputs, output in gates:
            values[output] = evaluate_ternary(kind, [value(bit) for bit in gate_inputs])
        return flop.next_ternary(value)

    def explore(assignment, position):
        budget[0] -= 1
        if budget[0] < 0:
            return None
        result = evaluate(assignment)
        if result != X:
            found.add(result)
            return len(found) == 1
        if position == len(inputs):
            found.add(X)
            return False
        for choice in (0, 1):
            assignment[inputs[position]] = choice
            outcome = explore(assignment, position + 1)
            del assignment[inputs[position]]
            if outcome is not True:
                return outcome
        return True

    return explore({}, 0)


# CHECK

def check(netlist, reset_ports):
    sources = find_sources(netlist, reset_ports)
    free = netlist.free_bits()
    for source in sources:
        free.discard(source['bit'])
    rank = {index: position for position, index in enumerate(netlist.order)}
    generator = random.Random(1)

    clock_boxes = set()
    clock_bits = {flop.clock for flop in netlist.flops}
    seen = set()
    while clock_bits:
        bit = clock_bits.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit, (None,))
        if driver[0] == 'gate':
            clock_bits.update(netlist.gates[driver[1]][2])
        elif driver[0] == 'box':
            clock_boxes.add(netlist.instances[driver[1]][1])

    violations = defaultdict(lambda: {'bits': set(), 'sources': {}, 'lines': set()})
    notes = []
    undecided = []
    reached_pairs = 0
    cleared_pairs = 0
    for source in sources:
        label = f"{source['name']} ({source['pin']})"
        loads, previous = reach(netlist, source)
        targets = {}
        for kind, index, pin, bit in loads:
            if kind == 'flop':
                if pin == 'C':
                    undecided.append(f"{label} reaches the clock of {netlist.register(netlist.flops[index])[0]}")
                    continue
                targets.setdefault(index, (pin, bit))
            elif kind == 'box':
                name, box_kind, _, _ = netlist.instances[index]
                if box_kind == netlist.synchronizer:
                    continue
                role = 'clock gate' if box_kind in clock_boxes else 'black box'
                notes.append(f'{role} {name} ({box_kind}) pin {pin} from {label}: '
                             + path_text(netlist, previous, bit, f'{name}.{pin}'))
        if not targets:
            continue

        ternary = ternary_pass(netlist, source)
        words, mask = word_pass(netlist, source, free, RANDOM_PATTERNS, generator)
        for index, (pin, bit) in sorted(targets.items()):
            flop = netlist.flops[index]
            reached_pairs += 1
            if flop.next_ternary(ternary) != X:
                cleared_pairs += 1
                continue
            register, position = netlist.register(flop)
            if flop.next_words(words, mask) in (0, mask):
                decided = split_cases(netlist, flop, source, rank)
                if decided is None:
                    undecided.append(f'{register}: too many cases to decide whether {label} clears it')
                    continue
                if decided:
                    cleared_pairs += 1
                    continue
            entry = violations[register]
            entry['bits'].add(position)
            entry['lines'].add(netlist.location(flop))
            entry['sources'].setdefault(label, path_text(netlist, previous, bit, f'{register} ({pin})'))
    return sources, violations, notes, undecided, reached_pairs, cleared_pairs


# ELABORATION

def elaborate(arguments, json_path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'reset_loads.ys')
    commands = [f'read_liberty -lib {path}' for path in arguments.liberty]
    commands.append(f'read_slang --threads {arguments.threads} --top {arguments.top} '
                    f'--blackboxed-module {arguments.synchronizer} ' + ' '.join(arguments.rtl))
    commands.append(f'hierarchy -check -top {arguments.top}')
    commands.append(f'script {script}')
    commands.append(f'write_json {json_path}')
    log = os.path.join(arguments.out, 'yosys.log')
    try:
        result = subprocess.run([arguments.yosys, '-q', '-l', log, '-p', '; '.join(commands)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f'elaboration did not finish: {error}')
    if result.returncode != 0:
        print(result.stdout[-3000:])
        raise CheckError(f'elaboration failed (exit {result.returncode}), see {log}')


# REPORT

def bit_ranges(bits):
    numbers = sorted(bit for bit in bits if bit is not None)
    if not numbers:
        return ''
    ranges = []
    start = end = numbers[0]
    for number in numbers[1:]:
        if number == end + 1:
            end = number
            continue
        ranges.append(f'{start}' if start == end else f'{end}:{start}')
        start = end = number
    ranges.append(f'{start}' if start == end else f'{end}:{start}')
    return '[' + ','.join(reversed(ranges)) + ']'


def main():
    parser = argparse.ArgumentParser(
        description='Every flop that an asynchronously asserted reset reaches must be cleared by it.')
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--top', default='fbc')
    parser.add_argument('--synchronizer', default='fbc_reset_sync')
    parser.add_argument('--reset-ports', nargs='+', default=['rst_n', 'ring_rst_n'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1200)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    json_path = os.path.join(arguments.out, 'design.json')
    try:
        for path in arguments.rtl + arguments.liberty:
            if not os.path.isfile(path):
                raise CheckError(f'no file {path}')
        elaborate(arguments, json_path)
        netlist = Netlist(json_path, arguments.top, arguments.synchronizer)
        result = check(netlist, arguments.reset_ports)
    except CheckError as error:
        print(f'reset loads: {error}')
        print('RESET LOADS FAIL: the check could not run')
        return 1
    sources, violations, notes, undecided, reached_pairs, cleared_pairs = result

    print(f'reset loads: {len(netlist.flops)} flops, sources ' + ', '.join(
        f"{source['name']} ({source['pin']})" for source in sources))
    for note in sorted(set(notes)):
        print(f'note: {note}')
    for register in sorted(violations):
        entry = violations[register]
        bits = bit_ranges(entry['bits'])
        count = len(entry['bits'])
        print(f"VIOLATION {register}{bits}: {count} flop{'s' if count > 1 else ''} "
              f"({', '.join(sorted(entry['lines']))}) not cleared by")
        for label, path in sorted(entry['sources'].items()):
            print(f'  {label}: {path}')
    for text in undecided:
        print(f'UNDECIDED {text}')

    if violations or undecided:
        print(f'RESET LOADS FAIL: {len(violations)} registers take an asynchronously asserted reset '
              f'that does not clear them, {len(undecided)} loads undecided')
        return 1
    print(f'RESET LOADS PASS: {len(netlist.flops)} flops checked, '
          f'{cleared_pairs} of {reached_pairs} (flop, source) pairs reached and cleared')
    return 0


if __name__ == '__main__':
    sys.exit(main())
