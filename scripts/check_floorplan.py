#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
import tomllib
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Unreadable(Exception):
    pass


# SETTINGS

def read_settings(path):
    if not path.is_file():
        raise Unreadable(f"no settings file {path}")
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise Unreadable(f"{path}: {error}") from None

    def array(name):
        words = tcl.splitlist(tcl.eval(f"array get {name}"))
        return {words[i]: words[i + 1] for i in range(0, len(words), 2)}

    settings = {name: array(name) for name in ("floorplan", "macros", "pins", "grid", "scan", "place", "check", "spares")}
    for name in ("tech_lef", "regfile_master", "store_master", "site", "tap_master"):
        settings[name] = tcl.getvar(name)
    settings["lefs"] = [settings["tech_lef"]] + list(tcl.splitlist(tcl.getvar("cell_lefs"))) + list(
        tcl.splitlist(tcl.getvar("macro_lefs")))
    settings["split"] = tcl.splitlist
    return settings


# LEF

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}") from None
        for match in re.finditer(r"^SITE (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[match[1]] = (float(match[2]), float(match[3]))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                use = re.search(r"USE (\w+)", pin[2])
                shapes = [(layer, tuple(float(v) for v in rect.split()))
                          for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin[2], re.S)
                          for rect in re.findall(r"RECT ([\d.\s-]+?) ;", rects)]
                pins[pin[1]] = {"direction": direction[1] if direction else "INPUT",
                                "use": use[1] if use else "SIGNAL", "shapes": shapes}
            masters[match[1]] = {"width": float(size[1]), "height": float(size[2]),
                                 "class": kind[1] if kind else "CORE", "pins": pins}
    return masters, sites


# DEF

def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units[1])
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return found[1] if found else ""

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match[3]), int(match[4]), int(match[6]), int(match[8])
        design["rows"].append((match[1], x / scale, y / scale, (x + count * step) / scale))

    design["tracks"] = defaultdict(dict)
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        design["tracks"][match[5]].setdefault(match[1], (int(match[2]), int(match[4])))

    design["components"] = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match[3])
        design["components"][match[1]] = {
            "master": match[2],
            "status": place[1] if place else "UNPLACED",
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
            "orient": place[4] if place else None,
            "raw": (int(place[2]), int(place[3])) if place else None}

    design["pins"] = {}
    for match in re.finditer(r"^\s+- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        body = match[3]
        use = re.search(r"\+ USE (\w+)", body)
        direction = re.search(r"\+ DIRECTION (\w+)", body)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        design["pins"][match[1]] = {
            "net": match[2], "use": use[1] if use else "SIGNAL",
            "direction": direction[1] if direction else "INPUT",
            "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
            "layers": sorted({layer[0] for layer in layers}),
            "shapes": [(layer[0], *(int(v) / scale for v in layer[1:])) for layer in layers]}

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES")):
        kind = "soft" if "SOFT" in match[1] else "partial" if "PARTIAL" in match[1] else "hard"
        design["blockages"].append((kind, *(int(v) / scale for v in match.groups()[1:])))

    # Straps have a width and two points; vias stand at one point with width 0, and the
    # metal patches of via stacks are marked DRCFILL.
    design["special_layers"] = {layer for layer, width, shape in re.findall(
        r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))? \( [^)]* \) \(", section("SPECIALNETS"))
        if int(width) > 0 and shape != "DRCFILL"}
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", section("NETS")))

    design["nets"] = {}
    for match in re.finditer(r"^\s+- (\S+)((?:\s+\( [^)]* \))*)", section("NETS"), re.M):
        members = re.findall(r"\( (\S+) (\S+) \)", match[2])
        design["nets"][match[1]] = members
    if not design["components"] or not design["rows"]:
        raise Unreadable(f"{path}: no components or rows")
    return design


# RULES

class Results:
    def __init__(self):
        self.failures = 0

    def check(self, group, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {group:<10} {text}")
        self.failures += not passed

    def note(self, group, text):
        print(f"      {group:<10} {text}")


def on_grid(value, origin, step, tolerance=1e-6):
    units = (value - origin) / step
    return abs(units - round(units)) < tolerance


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(master, orient):
    """Edge of the macro that its signal pins sit on, after orientation."""
    xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for _, (x0, _, x1, _) in pin["shapes"]
          for x in (x0, x1)]
    ys = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL" for _, (_, y0, _, y1) in pin["shapes"]
          for y in (y0, y1)]
    edge = "west" if max(xs) <= master["width"] / 2 else "east" if min(xs) >= master["width"] / 2 \
        else "south" if max(ys) <= master["height"] / 2 else "north"
    flips = {"N": {}, "FS": {"north": "south", "south": "north"}, "FN": {"west": "east", "east": "west"},
             "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    if orient not in flips:
        return None
    return flips[orient].get(edge, edge)


def check_outline(design, masters, settings, results):
    floorplan = settings["floorplan"]
    die = design["die"]
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows),
            max(r[2] for r in rows) + settings["site_size"][1])
    design["core"] = core
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target = float(floorplan["aspect"])
    results.check("outline", abs(aspect - target) <= 0.05 * target and die[2] - die[0] > die[3] - die[1],
                  f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} against {target} (wide east-west)")

    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if master["class"] == "CORE SPACER":
            continue
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / (width * height)
    goal = float(floorplan["utilization"])
    tolerance = float(settings["check"]["utilization_tolerance"])
    results.check("outline", abs(utilization - goal) <= tolerance,
                  f"utilization {100 * utilization:.1f}% (cells {cells:.0f} um2 with taps and without fill, macros {macros:.0f} um2) "
                  f"against {100 * goal:.1f}% +- {100 * tolerance:.0f}")


def check_macros(design, masters, settings, results):
    macro_settings = settings["macros"]
    core = design["core"]
    halo = float(macro_settings["halo"])
    channel = float(macro_settings["pin_channel"])
    flush = float(macro_settings["flush_tolerance"])
    site, row_height = settings["site_size"]
    components = design["components"]
    placed = {name: c for name, c in components.items()
              if masters[c["master"]]["class"].startswith("BLOCK")}

    regfiles, stores = {}, {}
    for name, component in placed.items():
        if component["master"] == settings["regfile_master"]:
            match = re.search(macro_settings["engine_pattern"], name)
            index = re.search(r"(\d+)", match[1]) if match else None
            results.check("macros", bool(index), f"{name} belongs to an engine")
            if index:
                regfiles[int(index[1])] = (name, match[1])
        elif component["master"] == settings["store_master"]:
            stores[name] = component
        else:
            results.check("macros", False, f"{name} ({component['master']}) has no place in the plan")
    results.check("macros", 5 <= len(regfiles) <= 7 and len(stores) == 2,
                  f"{len(regfiles)} engine regfiles and {len(stores)} stores")

    boxes = {}
    for name, component in placed.items():
        master = masters[component["master"]]
        box = box_of(component, master)
        boxes[name] = box
        inside = core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        gridded = on_grid(box[0], core[0], site) and on_grid(box[1], core[1], row_height)
        results.check("macros", inside and gridded and component["status"] in ("FIXED", "FIRM"),
                      f"{name} at ({box[0]:.3f}, {box[1]:.3f}) {component['orient']} {component['status']}: "
                      f"inside the core, on sites and rows")
        m4 = design["tracks"].get("M4", {}).get("Y")
        off_track = []
        for pin_name, pin in master["pins"].items():
            for layer, (x0, y0, x1, y1) in pin["shapes"]:
                if pin["use"] != "SIGNAL" or layer != "M4":
                    continue
                centre = (y0 + y1) / 2
                if component["orient"] == "FS":
                    centre = master["height"] - centre
                y = round((box[1] + centre) * design["scale"])
                if m4 and (y - m4[0]) % m4[1]:
                    off_track.append(pin_name)
        results.check("macros", m4 is not None and not off_track,
                      f"{name}: M4 pins on tracks" + (f" (off: {', '.join(off_track[:3])})" if off_track else ""))

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            grown = (boxes[first][0] - halo, boxes[first][1] - halo, boxes[first][2] + halo, boxes[first][3] + halo)
            if overlaps(grown, boxes[second]):
                results.check("macros", False, f"{first} and {second} are closer than the halo")

    # Halos: no row and no cell within the halo of a macro.
    for name, box in boxes.items():
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        rows = [row[0] for row in design["rows"]
                if overlaps(grown, (row[1], row[2], row[3], row[2] + settings["site_size"][1]))]
        results.check("halo", not rows, f"{name}: rows kept {halo} um away" + (f" (not {rows[0]})" if rows else ""))

    # Pin channel: a soft blockage of the channel's width beside the halo on the pin edge.
    for name, component in placed.items():
        box = boxes[name]
        edge = pin_edge(masters[component["master"]], component["orient"])
        if edge == "west":
            wanted = (box[0] - halo - channel, box[0] - halo)
        elif edge == "east":
            wanted = (box[2] + halo, box[2] + halo + channel)
        else:
            wanted = None
        found = wanted and any(kind == "soft" and x0 <= max(wanted[0], core[0]) + 1e-3 and x1 >= wanted[1] - 1e-3
                               and y0 <= box[1] + 1e-3 and y1 >= box[3] - 1e-3
                               for kind, x0, y0, x1, y1 in design["blockages"])
        results.check("halo", bool(found), f"{name}: {channel} um channel on its {edge} pin edge")

    # Stores: stacked, pins west, raw store on the south edge and candidate store on the north,
    # both the output channel's width from the east edge.
    output_channel = float(macro_settings["output_channel"])
    for kind, edge in (("raw", "south"), ("candidate", "north")):
        found = [name for name in stores if fnmatchcase(name, macro_settings[f"{kind}_pattern"])]
        if len(found) != 1:
            results.check("macros", False, f"one {kind} store matching {macro_settings[f'{kind}_pattern']}")
            continue
        name = found[0]
        box = boxes[name]
        gap = box[1] - core[1] if edge == "south" else core[3] - box[3]
        east = core[2] - box[2]
        facing = pin_edge(masters[stores[name]["master"]], stores[name]["orient"])
        results.check("macros", gap <= flush and output_channel - 1e-6 <= east <= output_channel + flush
                      and facing == "west",
                      f"{kind} store {name}: {gap:.3f} um from the {edge} edge, {east:.3f} um from the east edge "
                      f"(channel {output_channel}), pins facing {facing}")

    # Regfiles: one engine a slot, flush with the slot's core edge, the pin edge at the slot's
    # middle and facing the engine's own cells.
    slots = [tuple(float(value) for value in settings["split"](slot))
             for slot in settings["split"](macro_settings["engine_slots"])]
    results.check("macros", len(slots) == len(regfiles), f"{len(regfiles)} engines for {len(slots)} slots")
    middle = (core[1] + core[3]) / 2
    cells_of = defaultdict(list)
    for name, component in components.items():
        match = re.search(macro_settings["engine_pattern"], name)
        if match and not masters[component["master"]]["class"].startswith("BLOCK") and component["x"] is not None:
            master = masters[component["master"]]
            cells_of[match[1]].append((component["x"] + master["width"] / 2, component["y"] + master["height"] / 2,
                                       master["width"] * master["height"]))
    densities, shares = [], []
    for order, index in enumerate(sorted(regfiles)[:len(slots)]):
        name, prefix = regfiles[index]
        box = boxes[name]
        component = placed[name]
        region = (core[0] + slots[order][0], core[1] + slots[order][1],
                  core[0] + slots[order][2], core[1] + slots[order][3])
        north = (region[1] + region[3]) / 2 > middle
        gap = core[3] - box[3] if north else box[1] - core[1]
        offset = box[0] - (region[0] + region[2]) / 2
        within = region[0] - 1e-6 <= box[0] and box[2] <= region[2] + 1e-6
        results.check("macros", gap <= flush and within and abs(offset) <= site + 1e-6,
                      f"engine {index} regfile: slot {order}, {gap:.3f} um from the {'north' if north else 'south'} "
                      f"edge, pin edge {offset:+.3f} um from the slot's middle")
        edge = pin_edge(masters[component["master"]], component["orient"])
        cells = cells_of.get(prefix, [])
        share = sum(1 for x, y, _ in cells if region[0] <= x < region[2] and region[1] <= y < region[3]) \
            / max(len(cells), 1)
        shares.append((index, share))
        if cells:
            cx = sum(x for x, _, _ in cells) / len(cells)
            facing = (edge == "west" and cx < (box[0] + box[2]) / 2) or (edge == "east" and cx > (box[0] + box[2]) / 2)
            results.check("macros", facing, f"engine {index} regfile pins face {edge}, its {len(cells)} named cells "
                                            f"centre at x = {cx:.1f} um")
        else:
            results.check("macros", False, f"engine {index} has no placed cells by name {prefix}")
        # Slot density: all placed standard cells in the engine's slot over its free area.
        area = 0.0
        for other in components.values():
            master = masters[other["master"]]
            if other["x"] is None or master["class"].startswith("BLOCK") or master["class"] == "CORE SPACER":
                continue
            x = other["x"] + master["width"] / 2
            y = other["y"] + master["height"] / 2
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                area += master["width"] * master["height"]
        blocked = 0.0
        for other_box in boxes.values():
            grown = (other_box[0] - halo, other_box[1] - halo, other_box[2] + halo, other_box[3] + halo)
            dx = min(grown[2], region[2]) - max(grown[0], region[0])
            dy = min(grown[3], region[3]) - max(grown[1], region[1])
            if dx > 0 and dy > 0:
                blocked += dx * dy
        free = (region[2] - region[0]) * (region[3] - region[1]) - blocked
        densities.append((index, area / free))
    least = float(settings["check"]["engine_share_min"])
    results.check("columns", bool(shares) and min(share for _, share in shares) >= least,
                  "share of each engine's named cells in its own slot: "
                  + ", ".join(f"{index}: {100 * value:.0f}%" for index, value in shares)
                  + f" (at least {100 * least:.0f}%)")
    limit = float(settings["check"]["column_density_max"])
    worst = max(densities, key=lambda entry: entry[1])
    results.check("columns", worst[1] <= limit,
                  "placed density of each engine's slot: "
                  + ", ".join(f"{index}: {100 * value:.0f}%" for index, value in densities)
                  + f" (at most {100 * limit:.0f}%)")

    # Rows: no piece so short that it gets no tap.
    shortest = min(design["rows"], key=lambda row: row[3] - row[1])
    least = float(macro_settings["min_row_width"])
    results.check("rows", shortest[3] - shortest[1] >= least,
                  f"shortest row piece {shortest[0]} is {shortest[3] - shortest[1]:.2f} um (at least {least})")
    taps = sum(1 for c in components.values() if masters[c["master"]]["class"] == "CORE WELLTAP")
    results.check("rows", taps > 0, f"{taps} tap and end cells")


def check_pins(design, masters, settings, results, limits):
    pins = settings["pins"]
    split = settings["split"]
    die = design["die"]
    horizontal = set(split(pins["horizontal_layers"]))
    vertical = set(split(pins["vertical_layers"]))
    sides = {side: list(split(pins[side])) for side in ("west", "east", "north", "south")}
    top_supply = limits.get("routing", {}).get("top_supply_layer", "M9")
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            results.check("pins", pin["layers"] == [top_supply] == [settings["grid"]["pin_layer"]],
                          f"supply {name} on {', '.join(pin['layers'])}")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = [side for side, patterns in sides.items() if any(fnmatchcase(name, p) for p in patterns)]
        layers = horizontal if edge in ("west", "east") else vertical
        reach = max((abs(value) for shape in pin["shapes"] for value in shape[1:]), default=0.0)
        if wanted != [edge]:
            wrong.append(f"{name} on the {edge} edge, planned {' or '.join(wanted) or 'nowhere'}")
        elif distances[edge] > reach + 1e-3:
            wrong.append(f"{name} {distances[edge]:.2f} um inside the {edge} edge")
        elif not set(pin["layers"]) <= layers:
            wrong.append(f"{name} on {', '.join(pin['layers'])}, not {' or '.join(sorted(layers))}")
        counted[edge] += 1
    results.check("pins", not wrong, "ports on their planned edges and layers ("
                  + ", ".join(f"{side} {counted[side]}" for side in sides) + ")"
                  + ("" if not wrong else ": " + "; ".join(wrong[:5])))
    clock = design["pins"].get("clk")
    centre = (die[0] + die[2]) / 2
    results.check("pins", clock is not None and clock["x"] is not None and abs(clock["x"] - centre) <= 1.0
                  and clock["y"] - die[1] < 1.0,
                  f"clk at ({clock['x']:.2f}, {clock['y']:.2f}), the south edge's centre is at x = {centre:.2f}"
                  if clock and clock["x"] is not None else "clk placed")

    # East pins: their middle faces the gap between the stores, where the packer's data
    # reaches the output channel.
    stores = [design["components"][n] for n, c in design["components"].items()
              if c["master"] == settings["store_master"]]
    east_pins = [pin["y"] for pin in design["pins"].values()
                 if pin["use"] == "SIGNAL" and pin["x"] is not None and die[2] - pin["x"] < 1.0]
    if len(stores) == 2 and east_pins:
        low = min(stores, key=lambda c: c["y"])
        high = max(stores, key=lambda c: c["y"])
        top = low["y"] + masters[low["master"]]["height"]
        centre = (min(east_pins) + max(east_pins)) / 2
        results.check("pins", top <= centre <= high["y"],
                      f"east pins centred at y = {centre:.2f} um, in the gap between the stores "
                      f"({top:.2f} to {high['y']:.2f} um)")
    else:
        results.check("pins", False, f"{len(stores)} stores and {len(east_pins)} east pins")


def check_layers(design, settings, results, limits):
    routing = limits.get("routing", {})
    top, top_supply = routing.get("top_layer", "M7"), routing.get("top_supply_layer", "M9")

    def number(layer):
        found = re.fullmatch(r"M(\d+)", layer)
        return int(found[1]) if found else None

    for name in ("signal_layers", "clock_layers"):
        low, high = settings["place"][name].split("-")
        results.check("layers", number(high) <= number(top), f"{name.replace('_', ' ')} {low} to {high}, "
                                                              f"the limit is {top}")
    grid = settings["grid"]
    allowed = set(settings["split"](grid["rails"])) | {"M5", "M6", "M8", "M9"}
    special = {layer for layer in design["special_layers"] if number(layer)}
    results.check("layers", special <= allowed and all(number(layer) <= number(top_supply) for layer in special),
                  f"supply wires on {', '.join(sorted(special))}")
    signal = {layer for layer in design["signal_layers"] if number(layer)}
    results.check("layers", all(number(layer) <= number(top) for layer in signal),
                  f"signal wires on {', '.join(sorted(signal)) or 'none yet'} (at most {top})")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] == "SIGNAL" for layer in pin["layers"]}
    results.check("layers", all(number(layer) <= number(top) for layer in pin_layers),
                  f"signal pins on {', '.join(sorted(pin_layers))}")


def check_scan(design, masters, settings, results):
    scan = settings["scan"]
    split = settings["split"]
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    loads = defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (inst, pin)
        return None

    def passes(inst):
        return re.match(r"(BUF|HB|INV|CKINV)", components[inst]["master"]) is not None

    # Clock source and gating of a register.
    cache = {}

    # A net is gated when a clock gate lies between it and the clock's source, so a
    # trunk net above the gates stays free-running for the registers that it feeds.
    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        upstream_gated = False
        seen = []
        gates_above = []
        while net is not None:
            if net in cache:
                source, upstream_gated = cache[net]
                break
            seen.append(net)
            gates_above.append(False)
            port = [pin for kind, pin in nets.get(net, []) if kind == "PIN"]
            if port:
                source = port[0]
                break
            found = driver(net)
            if not found:
                source = None
                break
            cell = components[found[0]]["master"]
            if cell.startswith("ICG"):
                gates_above[-1] = True
                net = net_of.get((found[0], "CLK"))
            elif passes(found[0]):
                net = net_of.get((found[0], "A"))
            else:
                source = None
                break
        else:
            source = None
        gated = upstream_gated
        for index in range(len(seen) - 1, -1, -1):
            gated = gated or gates_above[index]
            cache[seen[index]] = (source, gated)
        return cache[seen[0]] if seen else (source, upstream_gated)

    # Each chain from its scan input through buffers, SI and QN to its scan output.
    chains = []
    order = list(split(scan["chains"]))
    expected = []
    for clock, count in zip(order[::2], order[1::2]):
        expected += [clock] * int(count)
    in_chain = {}
    for index, clock in enumerate(expected):
        start = design["pins"].get(f"{scan['in']}[{index}]")
        end = f"{scan['out']}[{index}]"
        if not start:
            results.check("scan", False, f"no port {scan['in']}[{index}]")
            continue
        net = start["net"]
        registers = []
        reached = None
        while net is not None and len(registers) <= len(components):
            frontier, targets, visited = [net], [], set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin == end:
                        targets.append(("PIN", pin))
                    elif inst != "PIN" and pin == "SI":
                        targets.append((inst, pin))
                    elif inst != "PIN" and passes(inst) and pin == "A" and net_of.get((inst, "Y")):
                        frontier.append(net_of[(inst, "Y")])
            if len(targets) != 1:
                break
            inst, pin = targets[0]
            if inst == "PIN":
                reached = pin
                break
            if inst in in_chain or inst in registers:
                break
            registers.append(inst)
            net = net_of.get((inst, "QN"))
        for inst in registers:
            in_chain[inst] = index
        chains.append((index, clock, registers, reached == end))

    broken = [index for index, _, _, ok in chains if not ok]
    results.check("scan", len(chains) == len(expected) and not broken,
                  f"{len(chains)} chains traced from {scan['in']} to {scan['out']}"
                  + (f"; broken: {broken}" if broken else ""))
    for clock in dict.fromkeys(expected):
        lengths = [len(registers) for _, owner, registers, _ in chains if owner == clock]
        if not lengths:
            continue
        mean = sum(lengths) / len(lengths)
        results.check("scan", max(lengths) - min(lengths) <= max(2, 0.1 * mean),
                      f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers")
    mixed, gated_ends, far = [], [], []
    for index, clock, registers, _ in chains:
        clocks = {clock_of(inst)[0] for inst in registers}
        if clocks != {clock}:
            mixed.append(f"{index} ({', '.join(sorted(str(c) for c in clocks))})")
        for inst, port in ((registers[0], f"{scan['in']}[{index}]"), (registers[-1], f"{scan['out']}[{index}]")) \
                if registers else ():
            if clock_of(inst)[1]:
                gated_ends.append(inst)
            pin = design["pins"][port]
            master = masters[components[inst]["master"]]
            far.append(abs(components[inst]["x"] + master["width"] / 2 - pin["x"])
                       + abs(components[inst]["y"] + master["height"] / 2 - pin["y"]))
    results.check("scan", not mixed, "each chain in one clock domain" + (f"; not: {mixed[:3]}" if mixed else ""))
    results.check("scan", not gated_ends, "chains begin and end on ungated registers"
                  + (f"; not: {gated_ends[:3]}" if gated_ends else ""))
    if far:
        results.note("scan", f"chain ends lie {min(far):.0f} to {max(far):.0f} um from their pins")

    # Every scan register in one chain, and no synchronizer in any.
    registers = [name for name, c in components.items() if c["master"].startswith("SDF")]
    missing = [name for name in registers if name not in in_chain]
    results.check("scan", not missing, f"{len(in_chain)} of {len(registers)} scan registers in chains"
                  + (f"; not: {missing[:3]}" if missing else ""))
    excluded = list(split(scan["exclude"]))
    kept = [name for name, c in components.items()
            if any(fnmatchcase(name, p) for p in excluded) and masters[c["master"]]["class"] == "CORE"
            and any(pin == "CLK" for pin in masters[c["master"]]["pins"])]
    swapped = [name for name in kept if name in in_chain or components[name]["master"].startswith("SDF")]
    results.check("scan", kept and not swapped, f"{len(kept)} synchronizer registers out of the chains"
                  + (f"; not: {swapped[:3]}" if swapped else ""))

    # The enable reaches every scan register through a tree of buffers.
    port = design["pins"].get(scan["enable"])
    reached, frontier, fanout = set(), [port["net"]] if port else [], len(nets.get(port["net"], [])) - 1 if port else 0
    levels = 0
    while frontier:
        levels += 1
        following = []
        for net in frontier:
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    continue
                if passes(inst) and pin == "A":
                    following.append(net_of.get((inst, "Y")))
                else:
                    reached.add((inst, pin))
        frontier = [net for net in following if net]
    unreached = [name for name in registers if (name, "SE") not in reached]
    results.check("scan", port is not None and not unreached and fanout <= 16,
                  f"{scan['enable']} drives {fanout} loads at the port and reaches {len(registers) - len(unreached)} "
                  f"scan registers through {levels - 1} levels of buffers")
    return clock_of, in_chain


# SPARES

SPARE_NAME = re.compile(r"^spare_(c\d+)_(\w+)$")


def check_spares(design, masters, settings, results, clock_of, in_chain):
    spares = settings["spares"]
    split = settings["split"]
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match[1]].append(name)
    if not clusters:
        results.check("spares", False, "no spare cells")
        return

    # Mix: the same gates and one tie in every cluster, flops only of the spare type.
    gates = sorted(split(spares["gates"]))
    wrong_mix, flops = [], []
    for cluster, names in sorted(clusters.items()):
        masters_here = sorted(components[name]["master"] for name in names
                              if components[name]["master"] not in (spares["tie"], spares["flop"]))
        ties = [name for name in names if components[name]["master"] == spares["tie"]]
        flops += [name for name in names if components[name]["master"] == spares["flop"]]
        if masters_here != gates or len(ties) != 1:
            missing = sorted(set(gates) - set(masters_here))
            wrong_mix.append(f"{cluster} ({len(masters_here)} gates, {len(ties)} ties"
                             + (f", lacks {', '.join(missing)}" if missing else "") + ")")
    results.check("spares", not wrong_mix, f"{len(clusters)} clusters of {len(gates)} gates and a tie each"
                  + (f"; not: {', '.join(wrong_mix[:3])}" if wrong_mix else ""))

    # Area: the gates against the other standard cells, taps and fill left out.
    def area(name):
        master = masters[components[name]["master"]]
        return master["width"] * master["height"]
    spare_area = sum(area(name) for names in clusters.values() for name in names
                     if components[name]["master"] in gates)
    cell_area = sum(area(name) for name, component in components.items()
                    if not SPARE_NAME.match(name) and masters[component["master"]]["class"] == "CORE")
    share = 100 * spare_area / cell_area
    target = 100 * float(spares["area_share"])
    results.check("spares", 0.8 * target <= share <= 1.25 * target,
                  f"spare gates {spare_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of other cells "
                  f"(about {target:.0f}%)")

    # Ties: an unused spare has every input on its own cluster's tie; a spare whose output
    # has loads has been taken by a change.
    def loaded(name):
        for pin, info in masters[components[name]["master"]]["pins"].items():
            if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL" and pin != "QN":
                net = net_of.get((name, pin))
                if net and len(nets[net]) > 1:
                    return True
        return False
    untied, used = [], []
    for cluster, names in sorted(clusters.items()):
        tie_net = f"spare_{cluster}_low"
        for name in names:
            master = masters[components[name]["master"]]
            if components[name]["master"] == spares["tie"]:
                continue
            if components[name]["master"] == spares["flop"]:
                inputs = ["D"]
            else:
                inputs = [pin for pin, info in master["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if loaded(name) or (components[name]["master"] == spares["flop"] and net_of.get((name, "D")) != tie_net):
                used.append(name)
                continue
            if any(net_of.get((name, pin)) != tie_net for pin in inputs):
                untied.append(name)
    results.check("spares", not untied, f"unused spares tied by their cluster's tie cell"
                  + (f"; not: {untied[:3]}" if untied else ""))
    if used:
        results.note("spares", f"{len(used)} spares taken by a change: {', '.join(sorted(used))}")

    # Flops by clock: gated core clocks or ring_clk, never the free-running core tree,
    # and in the chains.
    by_clock = defaultdict(int)
    free, unchained = [], []
    for name in flops:
        source, gated = clock_of(name)
        kind = f"{source}, gated" if gated else str(source)
        by_clock[kind] += 1
        if source != spares["ring_clock"] and not gated:
            free.append(name)
        if name not in in_chain:
            unchained.append(name)
    low, high = (int(value) for value in split(settings["check"]["spare_flops"]))
    ring = by_clock.get(spares["ring_clock"], 0)
    results.check("spares", low <= len(flops) <= high and ring >= int(spares["ring_flops"]) and not free,
                  f"{len(flops)} spare flops ({', '.join(f'{count} on {kind}' for kind, count in sorted(by_clock.items()))}),"
                  f" {low} to {high} wanted, at least {spares['ring_flops']} on {spares['ring_clock']}"
                  + (f"; on the free-running tree: {free[:3]}" if free else ""))
    results.check("spares", not unchained, f"spare flops in the scan chains"
                  + (f"; not: {unchained[:3]}" if unchained else ""))

    # Reach: the largest distance, along x and y, from a register to a cluster's centre.
    centres = []
    for names in clusters.values():
        points = [(components[n]["x"] + masters[components[n]["master"]]["width"] / 2,
                   components[n]["y"] + masters[components[n]["master"]]["height"] / 2) for n in names]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst, where = 0.0, None
    for name, component in components.items():
        if SPARE_NAME.match(name) or not re.match(r"(SDF|DFF)", component["master"]):
            continue
        x = component["x"] + masters[component["master"]]["width"] / 2
        y = component["y"] + masters[component["master"]]["height"] / 2
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst:
            worst, where = nearest, name
    reach = float(settings["check"]["spare_reach"])
    results.check("spares", worst <= reach, f"every register within {worst:.1f} um of a cluster (at most {reach:.0f})"
                  + (f"; farthest: {where}" if worst > reach else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the layout settings to the floorplan and scan plan.",
        epilog="Exits 0 when every rule holds, 1 when one fails and 2 when an input cannot be read.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "fbc.limits.toml")
    args = parser.parse_args()
    results = Results()
    try:
        settings = read_settings(args.settings)
        try:
            limits = tomllib.loads(args.limits.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"{args.limits}: {error}") from None
        masters, sites = read_lef(settings["lefs"])
        if settings["site"] not in sites:
            raise Unreadable(f"no LEF defines the site {settings['site']}")
        settings["site_size"] = sites[settings["site"]]
        design = read_def(args.def_file)
        check_outline(design, masters, settings, results)
        check_macros(design, masters, settings, results)
        check_pins(design, masters, settings, results, limits)
        check_layers(design, settings, results, limits)
        clock_of, in_chain = check_scan(design, masters, settings, results)
        check_spares(design, masters, settings, results, clock_of, in_chain)
    except Unreadable as error:
        print(f"FAIL  input      cannot read: {error}")
        return 2
    print(f"{'floorplan check passed' if not results.failures else f'{results.failures} floorplan rules failed'}")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
