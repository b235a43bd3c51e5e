"""Metal-only ECO plan: the patched RTL's function on the routed base, built from its spare cells."""
import argparse
import json
import os
import pickle
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Simulator, compile_function, read_liberty, register_name  # noqa: E402

HELD = {"scan_en": 0, "scan_mode": 0}
WORDS = 96
CHECK_SEED = 7
SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")


def load_cells(liberty_list, cache):
    paths = open(liberty_list).read().split()
    key = " ".join(paths)
    if cache and os.path.exists(cache):
        with open(cache, "rb") as handle:
            stored_key, cells = pickle.load(handle)
        if stored_key == key:
            return cells
    cells = read_liberty(paths)
    if cache:
        with open(cache, "wb") as handle:
            pickle.dump((key, cells), handle)
    return cells


def read_def(path):
    """Instance places in um and masters, from a DEF."""
    places, masters = {}, {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    masters[name] = match.group(2)
    return places, masters


# EXACT COMPARISON

class Exact:
    """Nets of both netlists evaluated over every value of the registers and ports of their cones.

    Random words seldom hit a decoded ring write, so a likeness of words alone can pair
    nets that differ there. Where the cones have at most LIMIT leaves, pairs are proved
    so; beyond that the answer is None."""

    LIMIT = 22

    def __init__(self, cells, old, new, new_registers):
        self.cells = cells
        self.netlists = {"old": old, "new": new}
        self.new_registers = set(new_registers)
        self.leaf_cache = {}
        self.functions = {}

    def key(self, side, net):
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return ("port", net)
        cell_name = netlist.instances[driver[0]][0]
        if self.cells[cell_name].kind != "logic":
            return ("state", register_name(driver[0]), driver[1])
        return None

    def leaves(self, side, net):
        if (side, net) in self.leaf_cache:
            return self.leaf_cache[(side, net)]
        netlist = self.netlists[side]
        found, stack, seen = set(), [net], set()
        while stack and len(found) <= 4 * self.LIMIT:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            key = self.key(side, item)
            if key is not None:
                found.add(key)
                continue
            cell_name, connections = netlist.instances[netlist.driver[item][0]]
            stack.extend(connections[pin] for pin in self.cells[cell_name].inputs if pin in connections)
        self.leaf_cache[(side, net)] = found if not stack else None
        return self.leaf_cache[(side, net)]

    def values(self, nets, off=False):
        """Words of each (side, net), or None where the leaves are too many."""
        keys = set()
        for side, net in nets:
            found = self.leaves(side, net)
            if found is None:
                return None
            keys |= found
        fixed = {key for key in keys if off and key[0] == "state" and key[1] in self.new_registers}
        free = sorted(keys - fixed)
        if len(free) > self.LIMIT:
            return None
        count = max(1, (1 << len(free)) // 64)
        ones = np.full(count, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        zeros = np.zeros(count, dtype=np.uint64)
        env = {key: ones for key in fixed}       # QN of a new register at 0
        for index, key in enumerate(free):
            if index < 6:
                word = 0
                for bit in range(64):
                    if (bit >> index) & 1:
                        word |= 1 << bit
                env[key] = np.full(count, np.uint64(word), dtype=np.uint64)
            else:
                block = 1 << (index - 6)
                env[key] = np.where((np.arange(count) // block) % 2 == 1, ones, zeros)
        memo = {}
        return [self.evaluate(side, net, env, memo, ones, zeros) for side, net in nets]

    def evaluate(self, side, net, env, memo, ones, zeros):
        if (side, net) in memo:
            return memo[(side, net)]
        key = self.key(side, net)
        if key is not None:
            value = env[key]
        else:
            netlist = self.netlists[side]
            name, pin = netlist.driver[net]
            cell_name, connections = netlist.instances[name]
            if (cell_name, pin) not in self.functions:
                self.functions[(cell_name, pin)] = compile_function(self.cells[cell_name].functions[pin])[0]
            inputs = {item: self.evaluate(side, connections[item], env, memo, ones, zeros) if item in connections
                      else zeros for item in self.cells[cell_name].inputs}
            value = self.functions[(cell_name, pin)](inputs, ones, zeros)
        memo[(side, net)] = value
        return value

    def equal(self, new_net, old_net, off=False):
        words = self.values([("new", new_net), ("old", old_net)], off)
        return None if words is None else bool(np.array_equal(words[0], words[1]))


# FUNCTION OF THE PATCH

class Planner:
    """Finds what the base lacks: new registers, and splices where a next state changes."""

    def __init__(self, old, new, cells):
        self.old = old
        self.new = new
        self.cells = cells
        self.count = 0
        self.added = []            # (name, master, {pin: net}) in the patched synthesis' cells
        self.moves = []            # (load instance, pin, old net, new net)
        self.splices = []
        self.new_flops = []
        self.net_map = {}
        self.near = set()
        self.unproved = 0

    def flops(self, netlist):
        return {register_name(name): name for name, (cell, _) in netlist.instances.items()
                if self.cells[cell].kind == "flop" and not SPARE.match(name)}

    def added_registers(self):
        old_flops = self.flops(self.old)
        return [name for register, name in self.flops(self.new).items() if register not in old_flops]

    def simulate(self):
        self.old_values = Simulator(self.old, self.cells, WORDS, held=HELD).run()
        self.new_sim = Simulator(self.new, self.cells, WORDS, held=HELD)
        self.new_values = self.new_sim.run()

        # With every new register at 0 the patched design acts as the base does, so
        # each new net then has its counterpart in the base.
        off = dict(self.new_sim.sources())
        for name in self.added_registers():
            off[self.new.instances[name][1]["QN"]] = self.new_sim.ones
        for name in self.new_sim.order():
            self.new_sim.evaluate(name, off)
        self.new_off = off

        self.old_by_signature = {}
        for net, value in self.old_values.items():
            if net in self.old.driver:
                self.old_by_signature.setdefault(value.tobytes(), []).append(net)

    def tainted_nets(self):
        """Nets of the patched netlist that depend on a new register."""
        tainted = set()
        frontier = [self.new.instances[name][1]["QN"] for name in self.added_registers()]
        while frontier:
            net = frontier.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for instance, _ in self.new.loads.get(net, []):
                if not instance:
                    continue
                cell_name, connections = self.new.instances[instance]
                if self.cells[cell_name].kind != "logic":
                    continue
                frontier.extend(connections[out] for out in self.cells[cell_name].outputs if out in connections)
        return tainted

    def cone(self, netlist, net, depth):
        """Nets in the logic cone behind a net, nearest first."""
        seen = []
        level = [net]
        for _ in range(depth):
            following = []
            for item in level:
                if item in seen:
                    continue
                seen.append(item)
                driver = netlist.driver.get(item)
                if not driver or not driver[0]:
                    continue
                cell_name, connections = netlist.instances[driver[0]]
                if self.cells[cell_name].kind != "logic":
                    continue
                following.extend(connections[pin] for pin in self.cells[cell_name].inputs if pin in connections)
            level = following
        return seen

    def fanout(self, netlist, net):
        """Logic nets that a net reaches before registers."""
        reached = set()
        frontier = [net]
        while frontier:
            item = frontier.pop()
            for instance, _ in netlist.loads.get(item, []):
                if not instance:
                    continue
                cell_name, connections = netlist.instances[instance]
                if self.cells[cell_name].kind != "logic":
                    continue
                for output in self.cells[cell_name].outputs:
                    out = connections.get(output)
                    if out and out not in reached:
                        reached.add(out)
                        frontier.append(out)
        return reached

    def is_state(self, net):
        """A register's or macro's output, whose random words are its own."""
        driver = self.old.driver.get(net)
        return bool(driver and driver[0]) and self.cells[self.old.instances[driver[0]][0]].kind != "logic"

    def new_net(self):
        self.count += 1
        return f"eco_net_{self.count}"

    def copy_net(self, net, tainted, banned):
        """A base net with the function of a patched net, or a copy of its cone.

        Nets of rare values, such as a decoded ring address, can share their random
        words with unrelated nets, so a counterpart is taken only from the base's cones
        of the changed registers (self.near); elsewhere the cone is copied further."""
        if net in self.net_map:
            return self.net_map[net]
        if net not in tainted:
            value = self.new_values.get(net)
            # A net that the random words leave constant matches too many others: its cone is copied.
            if value is not None and value.any() and (~value).any():
                candidates = sorted((item for item in self.old_by_signature.get(value.tobytes(), [])
                                     if item in self.near or item in self.old.ports or self.is_state(item)),
                                    key=lambda item: (item in self.old.ports, SPARE.match(item) is not None))
                for candidate in candidates:
                    if candidate in banned or candidate.startswith("spare_"):
                        continue
                    proved = self.exact.equal(net, candidate)
                    if proved or (proved is None and candidate in self.near):
                        self.unproved += proved is None
                        self.net_map[net] = candidate
                        return candidate
            if net in self.old.ports:
                self.net_map[net] = net
                return net
        driver = self.new.driver.get(net)
        if not driver or not driver[0]:
            raise RuntimeError(f"net {net} of the patched netlist has no driver and no counterpart")
        cell_name, connections = self.new.instances[driver[0]]
        if self.cells[cell_name].kind != "logic":
            raise RuntimeError(f"net {net} comes from {cell_name} {driver[0]}, which has no counterpart")
        pins = {pin: self.copy_net(connections[pin], tainted, banned) for pin in self.cells[cell_name].inputs}
        output_net = self.new_net()
        pins[driver[1]] = output_net
        self.added.append((f"eco_cell_{self.count}", cell_name, pins))
        self.net_map[net] = output_net
        return output_net

    def decompose(self, splice, tainted):
        """The new function as the old net ORed or ANDed with a term of the new registers."""
        target = self.new_values[splice["new_net"]]
        present = self.old_values[splice["old_net"]]
        terms = []
        for net in self.cone(self.new, splice["new_net"], 12):
            if net in tainted and net != splice["new_net"]:
                terms.append((len([item for item in self.cone(self.new, net, 12) if item in tainted]), net))
        for _, net in sorted(terms):
            value = self.new_values[net]
            for inverted in (False, True):
                term = ~value if inverted else value
                for operation, joined in (("or", present | term), ("and", present & term)):
                    if np.array_equal(target, joined) and self.exact_splice(splice, operation, net, inverted) is not False:
                        return (operation, net, inverted)
        return None

    def exact_splice(self, splice, operation, term_net, inverted):
        words = self.exact.values([("new", splice["new_net"]), ("old", splice["old_net"]), ("new", term_net)])
        if words is None:
            self.unproved += 1
            return None
        target, present, term = words
        term = ~term if inverted else term
        return bool(np.array_equal(target, present | term if operation == "or" else present & term))

    def plan(self):
        tainted = self.tainted_nets()
        old_flops = self.flops(self.old)
        new_flops = self.flops(self.new)
        if not self.added_registers():
            raise RuntimeError("the patched netlist has no register that the base lacks")
        self.exact = Exact(self.cells, self.old, self.new, [register_name(name) for name in self.added_registers()])

        self.changed = [register for register, name in new_flops.items()
                        if register in old_flops and self.new.instances[name][1]["D"] in tainted]
        self.near = set()
        for register in self.changed:
            self.near.update(self.cone(self.old, self.old.instances[old_flops[register]][1]["D"], 24))
        for register, name in new_flops.items():
            if register in old_flops and register not in self.changed:
                old_d = self.old.instances[old_flops[register]][1]["D"]
                new_d = self.new.instances[name][1]["D"]
                if not np.array_equal(self.old_values[old_d], self.new_values[new_d]):
                    raise RuntimeError(f"{register} differs without a new register in its cone")

        for name in self.added_registers():
            connections = self.new.instances[name][1]
            qn = self.new_net()
            self.net_map[connections["QN"]] = qn
            self.new_flops.append({"name": name, "register": register_name(name), "qn": qn,
                                   "synth_clock": connections["CLK"]})

        # SPLICES
        # For each changed register, the tainted net of its new cone with the
        # smallest tainted cone of its own that has a counterpart, with the new
        # registers at 0, in the old cone of the same register.
        banned = set()
        for register in self.changed:
            if any(register in splice["registers"] for splice in self.splices):
                continue
            old_d = self.old.instances[old_flops[register]][1]["D"]
            new_d = self.new.instances[new_flops[register]][1]["D"]
            old_by_off = {}
            for net in self.cone(self.old, old_d, 12):
                if net in self.old.driver and self.old.driver[net][0]:
                    old_by_off.setdefault(self.old_values[net].tobytes(), net)
            best = None
            for net in self.cone(self.new, new_d, 12):
                if net not in tainted:
                    continue
                value = self.new_off[net]
                if not value.any() or not (~value).any():
                    continue
                match = old_by_off.get(value.tobytes())
                if match is None or self.exact.equal(net, match, off=True) is False:
                    continue
                size = len([item for item in self.cone(self.new, net, 12) if item in tainted])
                if best is None or size < best[0]:
                    best = (size, net, match)
            if best is None:
                raise RuntimeError(f"no splice point found for {register}")
            _, new_net, old_net = best
            reached = self.fanout(self.old, old_net)
            covered = [item for item in self.changed
                       if self.old.instances[old_flops[item]][1]["D"] in reached | {old_net}]
            self.splices.append({"old_net": old_net, "new_net": new_net, "registers": covered})
            banned |= reached

        for splice in self.splices:
            term = self.decompose(splice, tainted)
            if term is None:
                # The whole tainted cone of the new net takes the old net's loads.
                spliced = self.copy_net(splice["new_net"], tainted, banned | {splice["old_net"]})
                splice["form"] = "cone"
            else:
                operation, term_net, inverted = term
                term_copy = self.copy_net(term_net, tainted, banned | {splice["old_net"]})
                spliced = self.new_net()
                self.added.append((f"eco_splice_{self.count}", operation + ("_not" if inverted else ""),
                                   {"A": splice["old_net"], "B": term_copy, "Y": spliced}))
                splice["form"] = f"{operation} with {'the inverse of ' if inverted else ''}{term_net}"
            splice["spliced_net"] = spliced
            for instance, pin in list(self.old.loads.get(splice["old_net"], [])):
                self.moves.append((instance, pin, splice["old_net"], spliced))

        for flop in self.new_flops:
            flop["d"] = self.copy_net(self.new.instances[flop["name"]][1]["D"], tainted, banned)

    # PATCH TEXT

    def patch_verilog(self):
        """The added logic as one module of assignments, between the base nets it reads and drives."""
        produced = {pins[out] for _, master, pins in self.added for out in self.outputs(master)}
        read = []
        for _, master, pins in self.added:
            for pin, net in pins.items():
                if pin not in self.outputs(master) and net not in produced and net not in read:
                    read.append(net)
        names = {net: f"in_{index}" for index, net in enumerate(read)}
        outputs = [splice["spliced_net"] for splice in self.splices] + [flop["d"] for flop in self.new_flops]
        for index, net in enumerate(outputs):
            names[net] = f"out_{index}"
        inner = sorted(produced - set(outputs))
        for index, net in enumerate(inner):
            names[net] = f"w_{index}"
        lines = ["module eco_patch (", ",\n".join(
            [f"  input {names[net]}" for net in read] + [f"  output {names[net]}" for net in outputs]), ");"]
        lines += [f"  wire {names[net]};" for net in inner]
        for _, master, pins in self.added:
            if master in ("or", "and", "or_not", "and_not"):
                term = ("~" if master.endswith("_not") else "") + names[pins["B"]]
                operator = "|" if master.startswith("or") else "&"
                lines.append(f"  assign {names[pins['Y']]} = {names[pins['A']]} {operator} {term};")
                continue
            for output in self.outputs(master):
                if output not in pins:
                    continue
                text = self.cells[master].functions[output]
                lines.append(f"  assign {names[pins[output]]} = {self.verilog(text, pins, names)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n", {name: net for net, name in names.items()}

    def outputs(self, master):
        return ["Y"] if master in ("or", "and", "or_not", "and_not") else self.cells[master].outputs

    @staticmethod
    def verilog(text, pins, names):
        text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r"!\1", text)
        text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: names[pins[m.group(1)]], text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        return text

    def mismatches(self):
        """Registers and outputs whose next state differs from the patched netlist's, after the plan."""
        netlist = self.old
        for instance, pin, old_net, new_net in self.moves:
            netlist.instances[instance][1][pin] = new_net
        for name, master, pins in self.added:
            if master in ("or", "and", "or_not", "and_not"):
                continue
            netlist.instances[name] = (master, dict(pins))
        for name, master, pins in self.added:
            if master in ("or", "and", "or_not", "and_not"):
                netlist.instances[name] = ("__splice_" + master, dict(pins))
        for flop in self.new_flops:
            netlist.instances[flop["name"]] = ("__flop", {"QN": flop["qn"], "D": flop["d"]})
        return netlist


def simulate_patched(planner):
    """The base with the plan, simulated: every register and output against the patched netlist."""
    from netlist import Cell
    cells = planner.cells
    for operation in ("or", "and", "or_not", "and_not"):
        cell = Cell("__splice_" + operation)
        cell.inputs, cell.outputs = ["A", "B"], ["Y"]
        cell.functions["Y"] = {"or": "(A + B)", "and": "(A * B)", "or_not": "(A + !B)", "and_not": "(A * !B)"}[operation]
        cells[cell.name] = cell
    flop = Cell("__flop")
    flop.inputs, flop.outputs, flop.sequential = ["D"], ["QN"], True
    cells["__flop"] = flop
    netlist = planner.mismatches()
    netlist.connect(cells)
    # Words of another seed, so that nets matched by a chance likeness of their words differ here.
    values = Simulator(netlist, cells, WORDS, seed=CHECK_SEED, held=HELD).run()
    new_values = Simulator(planner.new, cells, WORDS, seed=CHECK_SEED, held=HELD).run()
    mismatched = []
    new_flops = planner.flops(planner.new)
    for register, name in planner.flops(netlist).items():
        if register not in new_flops:
            continue
        d = netlist.instances[name][1]["D"]
        new_d = planner.new.instances[new_flops[register]][1]["D"]
        if not np.array_equal(values[d], new_values[new_d]):
            mismatched.append(register)
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if not np.array_equal(values[port], new_values[port]):
                mismatched.append(port)
    return mismatched


# SPARES

def clock_source(netlist, cells, net):
    """The port or clock gate behind a clock net, through buffers and inverters."""
    while True:
        if net in netlist.ports:
            return net
        driver = netlist.driver.get(net)
        if not driver or not driver[0]:
            return None
        cell_name, connections = netlist.instances[driver[0]]
        if cells[cell_name].kind == "gate":
            return driver[0]
        if not re.match(r"(BUF|INV|CKINV|HB)", cell_name):
            return None
        net = connections["A"]


def assign(args):
    cells = load_cells(args.liberty, args.cache)
    with open(args.plan) as handle:
        plan = json.load(handle)
    old = Netlist(args.old)
    old.connect(cells)
    mapped = Netlist(args.mapped)
    mapped.connect(cells)
    new = Netlist(args.new)
    new.connect(cells)
    places, _ = read_def(args.def_file)
    names = plan["names"]

    def base_net(net):
        return names.get(net, net)

    # Where the patch works: the cells that drive or read the base nets it touches.
    points = []
    touched = [net for name, net in plan["io"].items() if name.startswith("in_") and net not in names]
    touched += [old_net for _, _, old_net, _ in plan["moves"]]
    for net in touched:
        driver = old.driver.get(net)
        members = ([driver] if driver else []) + old.loads.get(net, [])
        points += [places[instance] for instance, _ in members if instance in places]
    if not points:
        raise RuntimeError("the patch touches no placed cell")
    centre = (float(np.mean([p[0] for p in points])), float(np.mean([p[1] for p in points])))

    spares = defaultdict(list)
    for name, (cell_name, connections) in old.instances.items():
        if SPARE.match(name) and not cell_name.startswith("TIE"):
            spares[cell_name].append(name)

    def distance(name, point):
        x, y = places[name]
        return abs(x - point[0]) + abs(y - point[1])

    lines = ["# Generated by eco/plan.py assign from the plan and the mapped patch. Do not edit.", ""]
    taken = set()
    summary = {"flops": [], "gates": [], "moves": len(plan["moves"])}

    # Flops by clock first, then by distance among those of that clock.
    for flop in plan["flops"]:
        clock = clock_source(new, cells, flop["synth_clock"])
        candidates = [name for name in spares[args.flop]
                      if clock_source(old, cells, old.instances[name][1]["CLK"]) == clock]
        if not candidates:
            raise RuntimeError(f"no spare flop on {clock} for {flop['register']}")
        chosen = min(candidates, key=lambda name: distance(name, centre))
        taken.add(chosen)
        qn = old.instances[chosen][1]["QN"]
        names[flop["qn"]] = qn
        flop["spare"] = chosen
        summary["flops"].append({"register": flop["register"], "clock": clock, "spare": chosen,
                                 "um_from_centre": round(distance(chosen, centre), 1)})

    # Gates by distance, each mapped cell taking the nearest free spare of its master.
    nets_of = {}
    for instance, (cell_name, connections) in sorted(mapped.instances.items()):
        if cells[cell_name].kind != "logic":
            raise RuntimeError(f"the mapped patch holds {cell_name}, which is no plain gate")
        free = [name for name in spares.get(cell_name, []) if name not in taken]
        if not free:
            raise RuntimeError(f"no spare {cell_name} left for {instance}")
        chosen = min(free, key=lambda name: distance(name, centre))
        taken.add(chosen)
        nets_of[instance] = (chosen, connections)
        summary["gates"].append({"cell": cell_name, "spare": chosen, "um_from_centre": round(distance(chosen, centre), 1)})

    # Nets inside the patch take the output nets of their spares.
    local = {}
    for instance, (chosen, connections) in nets_of.items():
        for pin, net in connections.items():
            if pin in cells[mapped.instances[instance][0]].outputs and not net.startswith("out_"):
                local[net] = f"eco_{chosen}_{pin}"

    def net_name(net):
        if net in local:
            return local[net]
        if net.startswith("out_") or net.startswith("in_"):
            return base_net(plan["io"][net])
        raise RuntimeError(f"net {net} of the mapped patch is neither a port nor a gate output")

    lines.append("# SPARE GATES")
    outputs = {}
    for instance, (chosen, connections) in nets_of.items():
        for pin, net in sorted(connections.items()):
            if pin in cells[mapped.instances[instance][0]].outputs:
                target = local.get(net) or f"eco_{chosen}_{pin}"
                outputs[net] = target
                lines.append(f"eco_output {{{chosen}}} {pin} {{{target}}}")
    for instance, (chosen, connections) in nets_of.items():
        for pin, net in sorted(connections.items()):
            if pin not in cells[mapped.instances[instance][0]].outputs:
                lines.append(f"eco_input {{{chosen}}} {pin} {{{outputs.get(net) or net_name(net)}}}")

    # Spliced nets are the outputs of the patch that replace an old net at its loads.
    lines.append("")
    lines.append("# SPLICES")
    for instance, pin, old_net, new_net in plan["moves"]:
        lines.append(f"eco_move {{{instance}}} {pin} {{{old_net}}} {{{outputs[plan['port_of'][new_net]]}}}")
    lines.append("")
    lines.append("# SPARE FLOPS")
    for flop in plan["flops"]:
        lines.append(f"eco_input {{{flop['spare']}}} D {{{outputs[plan['port_of'][flop['d']]]}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps(summary, indent=2))


def cut(args):
    cells = load_cells(args.liberty, args.cache)
    old = Netlist(args.old)
    old.connect(cells)
    new = Netlist(args.new)
    new.connect(cells)
    planner = Planner(old, new, cells)
    planner.simulate()
    planner.plan()
    text, io = planner.patch_verilog()
    with open(args.verilog, "w") as handle:
        handle.write(text)
    port_of = {net: name for name, net in io.items()}
    plan = {
        "new_registers": [flop["register"] for flop in planner.new_flops],
        "changed_registers": planner.changed,
        "splices": [{key: splice[key] for key in ("old_net", "new_net", "form", "spliced_net")}
                    | {"registers": splice["registers"]} for splice in planner.splices],
        "flops": [{key: flop[key] for key in ("name", "register", "qn", "d", "synth_clock")} for flop in planner.new_flops],
        "moves": planner.moves,
        "io": io,
        "port_of": port_of,
        "names": {flop["qn"]: flop["qn"] for flop in planner.new_flops},
        "patch_cells": len([item for item in planner.added]),
        "pairs_not_proved": planner.unproved,
    }
    mismatched = simulate_patched(planner)
    plan["simulation_mismatches"] = mismatched
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=2)
    print(json.dumps({key: plan[key] for key in ("new_registers", "changed_registers", "splices", "patch_cells",
                                                 "pairs_not_proved", "simulation_mismatches")}, indent=2))
    print(f"eco plan: {len(planner.moves)} loads move to spliced nets")
    if mismatched:
        print(f"eco plan: {len(mismatched)} registers or ports differ in simulation, such as {mismatched[:5]}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cut", help="the patch as logic between base nets")
    step.add_argument("--old", required=True, help="netlist of the routed base")
    step.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    step.add_argument("--liberty", required=True, help="list of the Liberty files")
    step.add_argument("--cache", help="cell functions kept between runs")
    step.add_argument("--verilog", required=True, help="the patch as a module, to be mapped onto spare gates")
    step.add_argument("--plan", required=True)
    step.set_defaults(run=cut)
    step = commands.add_parser("assign", help="mapped patch cells onto spares of the base, as layout edits")
    step.add_argument("--old", required=True)
    step.add_argument("--new", required=True)
    step.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    step.add_argument("--liberty", required=True)
    step.add_argument("--cache")
    step.add_argument("--plan", required=True)
    step.add_argument("--mapped", required=True, help="the patch mapped onto the spare gates' cells")
    step.add_argument("--flop", required=True, help="master of the spare flops")
    step.add_argument("--tcl", required=True)
    step.add_argument("--summary", required=True)
    step.set_defaults(run=assign)
    args = parser.parse_args()
    try:
        args.run(args)
    except RuntimeError as error:
        sys.exit(f"eco plan: {error}")


if __name__ == "__main__":
    main()
