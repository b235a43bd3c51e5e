#!/usr/bin/env python3
"""Where each engine's named cells lie outside its own slot, and the placed density
of every slot and band, from a placed or routed DEF and the layout settings.

A report for reading the floorplan rule's figures, not a check: it exits 0 once
it has read its inputs and 2 when it cannot.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ROOT, Unreadable, read_def, read_lef, read_settings  # noqa: E402


def regions(design, masters, settings):
    """Engine slots and the bands east of them by name: (name, x0, y0, x1, y1)."""
    macro = settings["macros"]
    split = settings["split"]
    core = design["core"]
    slots = [tuple(float(value) for value in split(slot)) for slot in split(macro["engine_slots"])]
    out = [(f"slot {index}", core[0] + x0, core[1] + y0, core[0] + x1, core[1] + y1)
           for index, (x0, y0, x1, y1) in enumerate(slots)]
    slots_east = core[0] + max(slot[2] for slot in slots)
    stores_east = core[2] - float(macro["output_channel"])
    out.append(("packer band", slots_east, core[1], stores_east - 33.25, core[3]))
    out.append(("stores", stores_east - 33.25, core[1], stores_east, core[3]))
    out.append(("output channel", stores_east, core[1], core[2], core[3]))
    return out


def where(regions_, x, y):
    for name, x0, y0, x1, y1 in regions_:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "outside the core"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "settings.tcl")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters, sites = read_lef(settings["lefs"])
        masters_sites = sites[settings["site"]]
        design = read_def(args.def_file)
        rows = design["rows"]
        design["core"] = (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows),
                          max(r[2] for r in rows) + masters_sites[1])
    except (Unreadable, KeyError, ValueError) as error:
        print(f"engine spill: cannot read: {error}")
        return 2
    pattern = settings["macros"]["engine_pattern"]
    parts = regions(design, masters, settings)
    engine_cells = defaultdict(Counter)
    area = Counter()
    free = Counter()
    for name, x0, y0, x1, y1 in parts:
        free[name] = (x1 - x0) * (y1 - y0)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["x"] is None:
            continue
        cx = component["x"] + master["width"] / 2
        cy = component["y"] + master["height"] / 2
        place = where(parts, cx, cy)
        if master["class"].startswith("BLOCK"):
            continue
        if master["class"] != "CORE SPACER":
            area[place] += master["width"] * master["height"]
        match = re.search(pattern, name)
        if match and master["class"] != "CORE SPACER":
            index = re.search(r"(\d+)", match[1])
            engine_cells[int(index[1])][place] += 1
    # Free area: each region less the macros inside it, with their halo.
    halo = float(settings["macros"]["halo"])
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        w, h = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (component["x"] - halo, component["y"] - halo, component["x"] + w + halo, component["y"] + h + halo)
        for part, x0, y0, x1, y1 in parts:
            dx = min(box[2], x1) - max(box[0], x0)
            dy = min(box[3], y1) - max(box[1], y0)
            if dx > 0 and dy > 0:
                free[part] -= dx * dy
    print(f"engine spill of {args.def_file}")
    print("placed cell area over free area by region:")
    for name, *_ in parts:
        print(f"  {name:<16} {100 * area[name] / max(free[name], 1e-9):5.1f}%  ({area[name]:7.1f} of {free[name]:7.1f} um2)")
    for engine in sorted(engine_cells):
        counts = engine_cells[engine]
        total = sum(counts.values())
        print(f"engine {engine}: {total} named cells: "
              + ", ".join(f"{name} {counts[name]} ({100 * counts[name] / total:.0f}%)"
                          for name, _ in counts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
