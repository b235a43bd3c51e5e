"""Gate netlists, cell functions from Liberty, and bit-parallel simulation of the combinational logic."""
import gzip
import re
import zlib

import numpy as np

# LIBERTY

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def _tokens(text):
    result = []
    for name, const, other in TOKEN.findall(text):
        if name:
            result.append(("name", name))
        elif const:
            result.append(("const", const))
        elif other.strip():
            result.append(("op", other))
    return result


class _Expression:
    """Liberty function text to a Python expression over numpy words."""

    def __init__(self, text):
        self.tokens = _tokens(text)
        self.position = 0
        self.names = set()
        self.code = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        parts = [self._and()]
        while self._peek() in (("op", "+"), ("op", "|")):
            self._take()
            parts.append(self._and())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def _and(self):
        parts = [self._xor()]
        while True:
            kind, value = self._peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self._take()
                parts.append(self._xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                parts.append(self._xor())
            else:
                break
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def _xor(self):
        parts = [self._unary()]
        while self._peek() == ("op", "^"):
            self._take()
            parts.append(self._unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def _unary(self):
        if self._peek() == ("op", "!"):
            self._take()
            return "(~" + self._unary() + ")"
        kind, value = self._take()
        if (kind, value) == ("op", "("):
            inner = self._or()
            if self._take() != ("op", ")"):
                raise ValueError("unbalanced parenthesis")
            code = inner
        elif kind == "name":
            self.names.add(value)
            code = f"v['{value}']"
        elif kind == "const":
            code = "ONES" if value == "1" else "ZEROS"
        else:
            raise ValueError(f"unexpected '{value}'")
        while self._peek() == ("op", "'"):
            self._take()
            code = "(~" + code + ")"
        return code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.sequential:
            return "flop"
        if not self.outputs:
            return "physical"
        if all(out in self.functions for out in self.outputs):
            return "logic"
        return "macro"


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            if name in cells:
                continue
            body = _group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = re.sub(r"\{[^{}]*\}", "", _group_body(body, bus.end() - 1))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell.outputs.append(bus.group(1))
                elif direction:
                    cell.inputs.append(bus.group(1))
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end() - 1)
                pin_top = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_top)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_top)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs.append(pin.group(1))
                    if function and not cell.sequential and not cell.clock_gate:
                        cell.functions[pin.group(1)] = function.group(1)
            cells[name] = cell
    return cells


def _group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced group")


def compile_function(text):
    expression = _Expression(text)
    return eval("lambda v, ONES, ZEROS: " + expression.code), sorted(expression.names)


# NETLIST

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """The RTL register behind a flop instance, without the synthesis suffix."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path):
        self.ports = {}            # port bit -> direction
        self.instances = {}        # name -> (cell, {pin bit: net})
        with open(path) as handle:
            text = handle.read()
        self._read_ports(text)
        self._read_instances(text)
        self.driver = {}
        self.loads = {}
        self._connect()

    def _read_ports(self, text):
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
            direction = match.group(1)
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

    def _read_instances(self, text):
        body = text[text.index(";") + 1:]
        statement = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\);", re.S)
        for chunk in re.split(r";\s*\n", body):
            chunk = chunk.strip()
            if not chunk or chunk.startswith(("input", "output", "inout", "wire", "endmodule", "assign", "//")):
                continue
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_\[\]\.]*)\s*\((.*)\)\s*$", chunk, re.S)
            if not match:
                continue
            cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
                value = pin.group(2).strip()
                if not value:
                    continue
                if value.startswith("{"):
                    nets = [plain(item) for item in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin.group(1)}[{index}]"] = net
                else:
                    connections[pin.group(1)] = plain(value)
            self.instances[name] = (cell, connections)
        del statement

    def _connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

    def connect(self, cells):
        """Drivers and loads by the cells' pin directions."""
        self.driver = {port: ("", port) for port, direction in self.ports.items() if direction == "input"}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("", port))
        for name, (cell_name, connections) in self.instances.items():
            cell = cells.setdefault(cell_name, Cell(cell_name))
            outputs = set(cell.outputs)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# SIMULATION

class Simulator:
    """Random words on every state bit, port and macro output; logic evaluated in order."""

    def __init__(self, netlist, cells, words=64, seed=1, held=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.held = held or {}
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.zeros = np.zeros(words, dtype=np.uint64)
        self.compiled = {}
        self.values = {}

    # Words of one bit in 2, 4, 8, 16, 32 and 128 set, and their complements, so
    # that wide compares and decoders also meet their rare cases.
    BIAS = (0, 0, 1, 2, 3, 4, 6, -1, -2, -3, -4, -6)

    def random(self, key):
        rng = np.random.default_rng([self.seed, zlib.crc32(key.encode())])
        draws = rng.integers(0, 2**64, size=(7, self.words), dtype=np.uint64)
        result = draws[0].copy()
        for word in range(self.words):
            bias = self.BIAS[word % len(self.BIAS)]
            for extra in range(1, abs(bias) + 1):
                if bias > 0:
                    result[word] &= draws[extra][word]
                else:
                    result[word] |= draws[extra][word]
        return result

    def function(self, cell_name, output):
        key = (cell_name, output)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[cell_name].functions[output])
        return self.compiled[key]

    def sources(self):
        """Values of everything that is not combinational logic."""
        values = {}
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            base = port.split("[")[0]
            if base in self.held:
                values[port] = self.ones if self.held[base] else self.zeros
            else:
                values[port] = self.random("port:" + port)
        for name, (cell_name, connections) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            kind = cell.kind
            if kind == "flop":
                state = self.random("state:" + register_name(name))
                for pin, net in connections.items():
                    if pin in cell.outputs:
                        values[net] = ~state if pin.startswith("QN") else state
            elif kind in ("macro", "gate"):
                for pin, net in connections.items():
                    if pin.split("[")[0] in cell.outputs:
                        values[net] = self.random(f"out:{name}/{pin}")
        return values

    def order(self):
        """Logic instances in an order where every input is known first."""
        logic = [name for name, (cell_name, _) in self.netlist.instances.items()
                 if self.cells[cell_name].kind == "logic"]
        known = set(self.sources())
        waiting = {}
        ready = []
        for name in logic:
            cell_name, connections = self.netlist.instances[name]
            inputs = [net for pin, net in connections.items() if pin in self.cells[cell_name].inputs]
            missing = {net for net in inputs if net not in known and net in self.netlist.driver}
            waiting[name] = missing
            if not missing:
                ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for net in missing:
                users.setdefault(net, []).append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            cell_name, connections = self.netlist.instances[name]
            for pin, net in connections.items():
                if pin in self.cells[cell_name].outputs:
                    for user in users.get(net, []):
                        waiting[user].discard(net)
                        if not waiting[user]:
                            ready.append(user)
        if len(ordered) != len(logic):
            stuck = [name for name in logic if waiting[name]][:5]
            raise RuntimeError(f"combinational loop or undriven input near {stuck}")
        return ordered

    def run(self, override=None, order=None):
        values = self.sources()
        if override:
            values.update(override)
        for name in order or self.order():
            self.evaluate(name, values)
        self.values = values
        return values

    def evaluate(self, name, values):
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        inputs = {}
        for pin in cell.inputs:
            net = connections.get(pin)
            inputs[pin] = values.get(net, self.zeros) if net is not None else self.zeros
        for output in cell.outputs:
            net = connections.get(output)
            if net is None:
                continue
            function, _ = self.function(cell_name, output)
            values[net] = function(inputs, self.ones, self.zeros)
