#!/usr/bin/env python3
"""Compare the supply nets' wires and vias on the lower layers of two DEFs: a metal-only change keeps them."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)((?: \+ \w+ \w+)*) ((?:\( [^)]* \) ?)+)(\S+)?")


def supply_shapes(path, layers):
    text = Path(path).read_text()
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS section")
    shapes = {}
    for net in re.finditer(r"^\s+- (\S+) (.*?);\s*$", section[1], re.M | re.S):
        found = Counter()
        for segment in SEGMENT.finditer(net[2]):
            layer = segment[1]
            via = segment[5] or ""
            if layer in layers or (via and any(via.upper().startswith(f"VIA{n}") for n in layers_numbers(layers))):
                found[(layer, segment[2], segment[3].strip(), segment[4].strip(), via)] += 1
        shapes[net[1]] = found
    if not shapes:
        raise ValueError(f"{path}: no supply nets")
    return shapes


def layers_numbers(layers):
    return [layer[1:] for layer in layers if layer.startswith("M")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers whose supply wires, and vias whose bottom layer, must stay")
    args = parser.parse_args()
    layers = args.layers.split()
    try:
        base = supply_shapes(args.base, layers)
        changed = supply_shapes(args.changed, layers)
    except (OSError, ValueError) as error:
        print(f"SUPPLY COMPARE FAIL: cannot read: {error}")
        return 2
    failures = 0
    for net in sorted(set(base) | set(changed)):
        before, after = base.get(net, Counter()), changed.get(net, Counter())
        lost, gained = before - after, after - before
        print(f"{net}: {sum(before.values())} shapes on {', '.join(layers)} in the base, "
              f"{sum(after.values())} after the change, {sum(lost.values())} lost, {sum(gained.values())} gained")
        for shape in list(lost)[:3]:
            print(f"  lost   {' '.join(part for part in shape if part)}")
        for shape in list(gained)[:3]:
            print(f"  gained {' '.join(part for part in shape if part)}")
        if not before or lost or gained:
            failures += 1
    print("SUPPLY COMPARE PASS" if not failures else f"SUPPLY COMPARE FAIL: {failures} supply nets differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
