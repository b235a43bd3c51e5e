#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path


class Unreadable(Exception):
    pass


# LEF

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return text.replace(";", " ; ").split()


def routing_layers(tech_lef):
    tokens = lef_tokens(tech_lef)
    layers = []
    for index, token in enumerate(tokens[:-3]):
        if token == "LAYER" and tokens[index + 2] != ";" and tokens[index + 2:index + 4] == ["TYPE", "ROUTING"]:
            layers.append(tokens[index + 1])
    if not layers:
        raise Unreadable(f"{tech_lef} has no routing layer")
    return layers


def read_abstract(path, units):
    tokens = lef_tokens(path)
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None}
    blocks = []
    pin = None
    layer = None
    index = 0

    def statement():
        end = tokens.index(";", index)
        return tokens[index:end], end + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS"):
            blocks.append(token)
            if token == "MACRO":
                macro["name"] = tokens[index + 1]
            elif token == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                macro["pins"][tokens[index + 1]] = pin
            index += 1 if token in ("UNITS", "PROPERTYDEFINITIONS") else 2
        elif token in ("PORT", "OBS"):
            blocks.append(token)
            index += 1
        elif token == "END":
            if not blocks:
                index += 2
                continue
            closed = blocks.pop()
            index += 1 if closed in ("PORT", "OBS") else 2
        else:
            words, index = statement()
            section = blocks[-1] if blocks else None
            if words[0] == "SIZE" and section == "MACRO":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "CLASS" and section == "MACRO":
                macro["class"] = words[1]
            elif words[0] == "DIRECTION" and section == "PIN":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "PIN":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value) * units) for value in words[1:5])
                if section == "PORT":
                    pin["shapes"].add((layer, box))
                elif section == "OBS":
                    macro["obstructions"].setdefault(layer, set()).add(box)
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path} has no macro size or no pins")
    return macro


# DEF

def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)],
        "S": [(-x0, -y0), (-x1, -y1)],
        "FN": [(-x0, y0), (-x1, y1)],
        "FS": [(x0, -y0), (x1, -y1)],
    }
    if orientation not in corners:
        raise Unreadable(f"pin orientation {orientation} is not handled")
    (ax, ay), (bx, by) = corners[orientation]
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and pins_section):
        raise Unreadable(f"{path} lacks units, die area or pins")
    pins = {}
    for entry in pins_section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: unexpected pin entry {' '.join(words[:4])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        rects = []
        origin = None
        orientation = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 11] if re.fullmatch(r"-?\d+", value)]
                rects.append((words[index + 1], tuple(numbers[:4])))
            elif word in ("FIXED", "PLACED"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
            index += 1
        if origin is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        pin["shapes"] = {(layer, transform(box, origin, orientation)) for layer, box in rects}
        pins[name] = pin
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return int(units.group(1)), (x0, y0, x1, y1), pins


# CHECKS

def check(lef_path, def_path, tech_lef, supply_layer):
    units, die, layout_pins = read_layout(def_path)
    abstract = read_abstract(lef_path, units)
    layers = routing_layers(tech_lef)
    if supply_layer not in layers:
        raise Unreadable(f"{supply_layer} is no routing layer of {tech_lef}")
    faults = []

    # Size and class
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0):
        faults.append(f"die starts at {die[:2]}, not at the origin")
    if abstract["size"] != (width, height):
        faults.append(f"abstract size {abstract['size']} differs from the die {width} x {height}")
    if abstract["class"] != "BLOCK":
        faults.append(f"abstract class is {abstract['class']}, not BLOCK")

    # Pins against the layout
    lef_names = set(abstract["pins"])
    def_names = set(layout_pins)
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name} is in the abstract but not in the layout")
    for name in sorted(lef_names & def_names):
        lef_pin = abstract["pins"][name]
        def_pin = layout_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"pin {name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the layout")
        if lef_pin["shapes"] != def_pin["shapes"]:
            faults.append(f"pin {name}: shapes {sorted(lef_pin['shapes'])[:2]} in the abstract, "
                          f"{sorted(def_pin['shapes'])[:2]} in the layout")

    # Signal pins on an edge, supply pins on the supply layer
    for name, pin in sorted(abstract["pins"].items()):
        pin_layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if pin_layers != {supply_layer}:
                faults.append(f"supply pin {name} is on {sorted(pin_layers)}, not on {supply_layer} alone")
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if layers.index(layer) >= layers.index(supply_layer):
                faults.append(f"signal pin {name} is on {layer}")
            if not (x0 == 0 or y0 == 0 or x1 == width or y1 == height):
                faults.append(f"signal pin {name} does not reach the boundary on {layer}")
    supply_pins = [name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(abstract["pins"][name]["use"] for name in supply_pins) != ["GROUND", "POWER"]:
        faults.append(f"expected one power and one ground pin, found {sorted(supply_pins)}")

    # Blockages: every layer below the supply layer closed over the die, none above
    whole = (0, 0, width, height)
    for layer in layers:
        boxes = abstract["obstructions"].get(layer, set())
        if layers.index(layer) < layers.index(supply_layer):
            if whole not in boxes:
                faults.append(f"{layer} is not blocked over the whole block")
        elif boxes:
            faults.append(f"{layer} carries {len(boxes)} blockages, which would keep the SoC off it")

    signal_pins = len(abstract["pins"]) - len(supply_pins)
    return faults, signal_pins, len(supply_pins), (width / units, height / units)


# SETTINGS

def read_settings(path):
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
        return tcl.getvar("tech_lef"), tcl.eval("set grid(pin_layer)")
    except tkinter.TclError as error:
        raise Unreadable(f"{path}: {error}") from None


def main():
    parser = argparse.ArgumentParser(description="Holds a LEF abstract to the layout it was written from.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the layout flow's settings.tcl")
    args = parser.parse_args()
    try:
        tech_lef, supply_layer = read_settings(args.settings)
        faults, signal_pins, supply_pins, size = check(args.lef, args.def_file, tech_lef, supply_layer)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"LEF CHECK FAIL: cannot check: {error}")
        return 1
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... {len(faults) - 40} more")
    print(f"{args.lef}: {size[0]:.3f} x {size[1]:.3f} um, {signal_pins} signal pins, {supply_pins} supply pins")
    if faults:
        print(f"LEF CHECK FAIL: {len(faults)} differences from {args.def_file}")
        return 1
    print(f"LEF CHECK PASS: size, pins, layers and blockages agree with {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
