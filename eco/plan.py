"""Functional ECO plan: the cells and connections that turn the routed 1.0 netlist into the patched RTL's function."""
import argparse
import json
import os
import pickle
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Simulator, read_liberty, register_name  # noqa: E402

HELD = {"scan_en": 0, "scan_mode": 0}
WORDS = 96
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
INVERTER = "INVx1_ASAP7_75t_R"
GATES = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R"}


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


def read_def_places(path):
    """Instance locations in um from a DEF, and the DEF's units."""
    places = {}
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
    return places


class Planner:
    def __init__(self, old, new, old_synth, cells, places, prefix):
        self.old = old
        self.new = new
        self.old_synth = old_synth
        self.cells = cells
        self.places = places
        self.prefix = prefix
        self.count = 0
        self.added = []            # (name, master, {pin: net})
        self.moves = []            # (load instance, pin, old net, new net)
        self.splices = []
        self.new_flops = []
        self.net_map = {}          # new netlist net -> net in the patched layout
        self.locations = {}

    # SIGNATURES

    def simulate(self):
        self.old_sim = Simulator(self.old, self.cells, WORDS, held=HELD)
        self.old_values = self.old_sim.run()
        self.new_sim = Simulator(self.new, self.cells, WORDS, held=HELD)
        self.new_values = self.new_sim.run()

        # With every new register at 0 the patched design must act as 1.0 does, so
        # each new net then has its counterpart in the old netlist.
        off = {}
        for name in self.added_registers():
            cell_name, connections = self.new.instances[name]
            off[connections["QN"]] = self.new_sim.ones
        self.new_off = self._run_with_state(off)
        self.new_sim.values = self.new_values

        self.old_by_signature = {}
        for net, value in self.old_values.items():
            if net in self.old.driver:
                self.old_by_signature.setdefault(value.tobytes(), []).append(net)

    def _run_with_state(self, override):
        values = self.new_sim.sources()
        values.update(override)
        for name in self.new_sim.order():
            self.new_sim.evaluate(name, values)
        return values

    def flops(self, netlist):
        return {register_name(name): name for name, (cell, _) in netlist.instances.items()
                if self.cells[cell].kind == "flop"}

    def added_registers(self):
        old_flops = self.flops(self.old)
        return [name for register, name in self.flops(self.new).items() if register not in old_flops]

    # TAINT

    def tainted_nets(self):
        """Nets of the new netlist that depend on a new register."""
        tainted = set()
        frontier = []
        for name in self.added_registers():
            frontier.append(self.new.instances[name][1]["QN"])
        while frontier:
            net = frontier.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for instance, pin in self.new.loads.get(net, []):
                if not instance:
                    continue
                cell_name, connections = self.new.instances[instance]
                cell = self.cells[cell_name]
                if cell.kind != "logic":
                    continue
                for output in cell.outputs:
                    if output in connections:
                        frontier.append(connections[output])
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
                cell = self.cells[cell_name]
                if cell.kind != "logic":
                    continue
                following.extend(connections[pin] for pin in cell.inputs if pin in connections)
            level = following
        return seen

    def fanout(self, netlist, net):
        """Logic nets that a net reaches before registers."""
        reached = set()
        frontier = [net]
        while frontier:
            item = frontier.pop()
            for instance, pin in netlist.loads.get(item, []):
                if not instance:
                    continue
                cell_name, connections = netlist.instances[instance]
                cell = self.cells[cell_name]
                if cell.kind != "logic":
                    continue
                for output in cell.outputs:
                    out = connections.get(output)
                    if out and out not in reached:
                        reached.add(out)
                        frontier.append(out)
        return reached

    # COPIES

    def new_instance(self, master, connections, near=None):
        self.count += 1
        name = f"{self.prefix}_{self.count}"
        self.added.append((name, master, connections))
        return name

    def new_net(self):
        self.count += 1
        return f"{self.prefix}_net_{self.count}"

    def copy_net(self, net, tainted, banned):
        """A net of the layout with the function of a net of the new netlist."""
        if net in self.net_map:
            return self.net_map[net]
        if net not in tainted:
            value = self.new_values.get(net)
            # A port is read behind its input buffer, so that its load stays as in 1.0.
            if value is not None:
                candidates = sorted(self.old_by_signature.get(value.tobytes(), []),
                                    key=lambda item: item in self.old.ports)
                for candidate in candidates:
                    if candidate not in banned:
                        self.net_map[net] = candidate
                        return candidate
            if net in self.old.ports:
                self.net_map[net] = net
                return net
        driver = self.new.driver.get(net)
        if not driver or not driver[0]:
            raise RuntimeError(f"net {net} of the new netlist has no driver and no counterpart")
        cell_name, connections = self.new.instances[driver[0]]
        cell = self.cells[cell_name]
        if cell.kind != "logic":
            raise RuntimeError(f"net {net} comes from {cell_name} {driver[0]}, which has no counterpart")
        if not cell.inputs and not tainted.__contains__(net):
            pass
        pins = {}
        for pin in cell.inputs:
            pins[pin] = self.copy_net(connections[pin], tainted, banned)
        output_net = self.new_net()
        for output in cell.outputs:
            if output == driver[1]:
                pins[output] = output_net
        self.new_instance(cell_name, pins)
        self.net_map[net] = output_net
        return output_net

    # PLAN

    def plan(self):
        tainted = self.tainted_nets()
        old_flops = self.flops(self.old)
        new_flops = self.flops(self.new)

        # Registers of both whose next state now depends on a new register.
        changed = []
        for register, name in new_flops.items():
            if register not in old_flops:
                continue
            if self.new.instances[name][1]["D"] in tainted:
                changed.append(register)
        self.changed = changed

        # Untainted next states must already agree.
        for register, name in new_flops.items():
            if register in old_flops and register not in changed:
                old_d = self.old.instances[old_flops[register]][1]["D"]
                new_d = self.new.instances[name][1]["D"]
                if not np.array_equal(self.old_values[old_d], self.new_values[new_d]):
                    raise RuntimeError(f"{register} differs without a new register in its cone")

        # A plan without new registers means that the old netlist is not the 1.0 one.
        if not self.added_registers():
            raise RuntimeError("the new netlist has no register that the old one lacks")

        # New registers first, so that copies can read them.
        for name in self.added_registers():
            cell_name, connections = self.new.instances[name]
            base = cell_name.split("_ASAP7")[0]
            master = cell_name.replace(base, SCAN_FLOP[base])
            qn = self.new_net()
            self.net_map[connections["QN"]] = qn
            self.new_flops.append({"name": name, "master": master, "qn": qn, "register": register_name(name),
                                   "synth_clock": connections["CLK"]})

        # SPLICES
        # For each changed register, the tainted net of its new cone with the
        # smallest tainted cone of its own and a counterpart, with the new registers
        # at 0, in the old cone of the same register.
        banned = set()
        for register in changed:
            old_d = self.old.instances[old_flops[register]][1]["D"]
            new_d = self.new.instances[new_flops[register]][1]["D"]
            if any(register in splice["registers"] for splice in self.splices):
                continue
            old_cone = self.cone(self.old, old_d, 12)
            old_by_off = {}
            for net in old_cone:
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
                if match is None:
                    continue
                size = len([item for item in self.cone(self.new, net, 12) if item in tainted])
                if best is None or size < best[0]:
                    best = (size, net, match)
            if best is None:
                raise RuntimeError(f"no splice point found for {register}")
            _, new_net, old_net = best
            reached = self.fanout(self.old, old_net)
            covered = [item for item in changed
                       if self.old.instances[old_flops[item]][1]["D"] in reached | {old_net}]
            self.splices.append({"old_net": old_net, "new_net": new_net, "registers": covered})
            banned |= reached

        for splice in self.splices:
            term = self.decompose(splice, tainted)
            if term is None:
                splice["spliced_net"] = self.copy_net(splice["new_net"], tainted, banned | {splice["old_net"]})
                splice["form"] = "cone"
                continue
            operation, term_net, inverted = term
            term_copy = self.copy_net(term_net, tainted, banned | {splice["old_net"]})
            if inverted:
                inverter_out = self.new_net()
                self.new_instance(INVERTER, {"A": term_copy, "Y": inverter_out})
                term_copy = inverter_out
            spliced = self.new_net()
            self.new_instance(GATES[operation], {"A": splice["old_net"], "B": term_copy, "Y": spliced})
            splice["spliced_net"] = spliced
            splice["form"] = f"{operation} with {'the inverse of ' if inverted else ''}{term_net}"
            for instance, pin in list(self.old.loads.get(splice["old_net"], [])):
                self.moves.append((instance, pin, splice["old_net"], splice["spliced_net"]))

        # Cones of the new registers, from the spliced netlist, where nets behind a
        # splice now carry the new functions and can serve them too.
        self.apply()
        for flop in self.new_flops:
            connections = self.new.instances[flop["name"]][1]
            flop["d"] = self.copy_net(connections["D"], set(), set())
        self.apply()

    def apply(self):
        """The old netlist with the plan so far, simulated again."""
        netlist = self.old
        for instance, pin, old_net, new_net in self.moves:
            if not instance:
                raise RuntimeError(f"splice of {old_net} would move the port {pin}")
            netlist.instances[instance][1][pin] = new_net
        for name, master, pins in self.added:
            netlist.instances[name] = (master, dict(pins))
        for flop in self.new_flops:
            pins = {"QN": flop["qn"], "CLK": "clk"}
            if "d" in flop:
                pins["D"] = flop["d"]
            netlist.instances[flop["name"]] = (flop["master"], pins)
        netlist.connect(self.cells)
        self.old_sim = Simulator(netlist, self.cells, WORDS, held=HELD)
        self.old_values = self.old_sim.run()
        self.old_by_signature = {}
        for net, value in self.old_values.items():
            if net in netlist.driver:
                self.old_by_signature.setdefault(value.tobytes(), []).append(net)

    def decompose(self, splice, tainted):
        """The new function as the old net ORed or ANDed with a term of the new registers alone."""
        target = self.new_values[splice["new_net"]]
        present = self.old_values[splice["old_net"]]
        terms = []
        for net in self.cone(self.new, splice["new_net"], 12):
            if net in tainted and net != splice["new_net"]:
                size = len([item for item in self.cone(self.new, net, 12) if item in tainted])
                terms.append((size, net))
        for _, net in sorted(terms):
            value = self.new_values[net]
            for inverted in (False, True):
                term = ~value if inverted else value
                if np.array_equal(target, present | term):
                    return ("or", net, inverted)
                if np.array_equal(target, present & term):
                    return ("and", net, inverted)
        return None

    # CHECK

    def mismatches(self):
        """Registers and outputs whose next state or value differs from the new netlist's."""
        mismatched = []
        new_flops = self.flops(self.new)
        for register, name in self.flops(self.old).items():
            new_d = self.new.instances[new_flops[register]][1]["D"]
            old_d = self.old.instances[name][1]["D"]
            if not np.array_equal(self.old_values[old_d], self.new_values[new_d]):
                mismatched.append(register)
        for port, direction in self.old.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                if not np.array_equal(self.old_values[port], self.new_values[port]):
                    mismatched.append(port)
        return mismatched

    # PLACES, CLOCKS AND SCAN

    def place(self):
        """Each new cell at the mean place of what it connects to."""
        for flop in self.new_flops:
            self.added.append((flop["name"], flop["master"], {"QN": flop["qn"], "D": flop["d"]}))
        net_places = {}
        for name, (cell_name, connections) in self.old.instances.items():
            if name in self.places:
                for net in connections.values():
                    net_places.setdefault(net, []).append(self.places[name])
        for _ in range(8):
            for name, master, pins in self.added:
                points = [point for net in pins.values() for point in net_places.get(net, [])]
                if points:
                    self.locations[name] = (float(np.mean([p[0] for p in points])), float(np.mean([p[1] for p in points])))
            for name, master, pins in self.added:
                if name in self.locations:
                    for net in pins.values():
                        net_places.setdefault(net, []).append(self.locations[name])
        missing = [name for name, _, _ in self.added if name not in self.locations]
        if missing:
            raise RuntimeError(f"no place for {missing[:5]}")

    def clocks_and_chains(self):
        """Each new flop clocked and scanned like the nearest flop of its own clock."""
        synth_flops = self.flops(self.old_synth)
        gate_of_net = {}
        for name, (cell_name, connections) in self.new.instances.items():
            if self.cells[cell_name].kind == "gate":
                gate_of_net[connections["GCLK"]] = name
        old_synth_gate = {}
        for name, (cell_name, connections) in self.old_synth.instances.items():
            if self.cells[cell_name].kind == "gate":
                old_synth_gate[connections["GCLK"]] = name
        old_flops = self.flops(self.old)
        for flop in self.new_flops:
            clock = flop["synth_clock"]
            source = gate_of_net.get(clock, clock)
            peers = []
            for register, name in synth_flops.items():
                synth_clock = self.old_synth.instances[name][1].get("CLK")
                if old_synth_gate.get(synth_clock, synth_clock) == source and register in old_flops:
                    layout_name = old_flops[register]
                    connections = self.old.instances[layout_name][1]
                    if "SI" in connections and layout_name in self.places:
                        peers.append(layout_name)
            if not peers:
                raise RuntimeError(f"no flop of clock {source} for {flop['register']}")
            x, y = self.locations[flop["name"]]
            peer = min(peers, key=lambda item: (self.places[item][0] - x) ** 2 + (self.places[item][1] - y) ** 2)
            flop["clock_source"] = source
            flop["peer"] = peer
            peer_pins = self.old.instances[peer][1]
            flop["clk"] = peer_pins["CLK"]
            flop["se"] = peer_pins["SE"]

    # OUTPUT

    def write_tcl(self, path):
        lines = []
        lines.append("# NEW NETS")
        nets = set()
        for name, master, pins in self.added:
            for net in pins.values():
                if net.startswith(self.prefix + "_net_"):
                    nets.add(net)
        for net in sorted(nets, key=lambda item: int(item.rsplit("_", 1)[1])):
            lines.append(f"eco_net {net}")
        lines.append("")
        lines.append("# NEW CELLS")
        for name, master, pins in self.added:
            x, y = self.locations[name]
            lines.append(f"eco_cell {tcl_instance(name)} {master} {x:.3f} {y:.3f}")
            for pin, net in pins.items():
                lines.append(f"eco_connect {tcl_name(net)} {tcl_instance(name)} {pin}")
        lines.append("")
        lines.append("# SPLICES")
        for instance, pin, old_net, new_net in self.moves:
            lines.append(f"eco_move {tcl_instance(instance)} {pin} {tcl_name(old_net)} {tcl_name(new_net)}")
        lines.append("")
        lines.append("# CLOCKS AND SCAN")
        # Each new flop goes into the chain just ahead of its peer.
        for flop in self.new_flops:
            lines.append(f"eco_connect {tcl_name(flop['clk'])} {tcl_instance(flop['name'])} CLK")
            lines.append(f"eco_connect {tcl_name(flop['se'])} {tcl_instance(flop['name'])} SE")
            lines.append(f"eco_scan_ahead {tcl_instance(flop['name'])} {tcl_instance(flop['peer'])}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        masters = {}
        for _, master, _ in self.added:
            masters[master] = masters.get(master, 0) + 1
        return {
            "new_registers": [flop["register"] for flop in self.new_flops],
            "changed_registers": self.changed,
            "splices": [{"old_net": splice["old_net"], "new_net": splice["new_net"], "form": splice["form"],
                         "spliced_net": splice["spliced_net"], "registers": len(splice["registers"])}
                        for splice in self.splices],
            "cells_added": len(self.added),
            "cells_added_by_master": dict(sorted(masters.items())),
            "loads_moved": len(self.moves),
            "flops": [{"register": flop["register"], "clock": flop["clock_source"], "peer": flop["peer"]}
                      for flop in self.new_flops],
        }


def tcl_name(name):
    return "{" + name + "}"


def tcl_instance(name):
    """An instance as the layout names it: a bracket inside the name stays escaped."""
    return tcl_name(name.replace("[", "\\[").replace("]", "\\]"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed 1.0 layout")
    parser.add_argument("--old-synth", required=True, help="1.0 synthesized netlist, for the flops' clocks")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed 1.0 layout")
    parser.add_argument("--liberty", required=True, help="list of the Liberty files")
    parser.add_argument("--cache", help="cell functions kept between runs")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = load_cells(args.liberty, args.cache)
    old = Netlist(args.old)
    old.connect(cells)
    new = Netlist(args.new)
    new.connect(cells)
    old_synth = Netlist(args.old_synth)
    old_synth.connect(cells)

    planner = Planner(old, new, old_synth, cells, read_def_places(args.def_file), args.prefix)
    planner.simulate()
    planner.plan()
    mismatched = planner.mismatches()
    planner.place()
    planner.clocks_and_chains()
    planner.write_tcl(args.tcl)
    summary = planner.summary()
    summary["simulation_mismatches"] = mismatched
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(json.dumps({key: value for key, value in summary.items() if key != "flops"}, indent=2))
    if mismatched:
        print(f"eco plan: {len(mismatched)} registers or ports differ in simulation, such as {mismatched[:5]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
