#!/usr/bin/env python3
"""Cells, area and threshold mix of a mapped netlist, by unit of the top module.

A flat netlist gives one unit for the top. A netlist that keeps the units'
hierarchy gives a row for each instance under the top, counted through every
level below it. Physical cells (taps, fill) are only counted.
"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign',
            'supply0', 'supply1', 'tri', 'parameter', 'localparam', 'defparam'}
THRESHOLDS = (('_SL', 'SLVT'), ('_SRAM', 'SRAM'), ('_L', 'LVT'), ('_R', 'RVT'))
PLAIN_BUFFERS = re.compile(r'^(BUF|HB|TIE)')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def read_liberty(paths):
    areas = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            area = re.search(r'\barea\s*:\s*([\d.eE+-]+)', text[match.end():match.end() + 4000])
            areas[name] = float(area.group(1)) if area else 0.0
        if 'ASAP7' not in path.upper() or 'fake' in path:
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
                macros.add(match.group(1))
    return areas, macros


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b', text, re.S):
        instances = []
        body = match.group(2)
        for statement in body.split(';'):
            words = statement.strip()
            head = re.match(r'(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(', words, re.S)
            if head and head.group(1) not in KEYWORDS:
                instances.append((head.group(1), head.group(2).lstrip('\\')))
        modules[match.group(1).lstrip('\\')] = instances
    return modules


def unit_of(instance):
    return re.split(r'[./]', instance, maxsplit=1)[0]


def expand(modules, name, counts):
    for kind, _ in modules[name]:
        if kind in modules:
            expand(modules, kind, counts)
        else:
            counts[kind] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--top', default='fbc')
    args = parser.parse_args()

    areas, macros = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f'cell_report: no module {args.top} in {args.netlist}')

    units = defaultdict(Counter)
    for kind, instance in modules[args.top]:
        unit = unit_of(instance) if kind in modules or '.' in instance else args.top
        if kind in modules:
            expand(modules, kind, units[unit])
        else:
            units[unit][kind] += 1

    physical = Counter()
    for counts in units.values():
        for kind in [kind for kind in counts if PHYSICAL.match(kind)]:
            physical[kind] += counts.pop(kind)
    unknown = sorted({kind for counts in units.values() for kind in counts if kind not in areas})
    if unknown:
        sys.exit('cell_report: cells without Liberty: ' + ' '.join(unknown[:10]))

    print(f'{"unit":28} {"cells":>8} {"logic":>8} {"flops":>7} {"area_um2":>10}')
    total = Counter()
    for unit in sorted(units):
        counts = units[unit]
        cells = sum(count for kind, count in counts.items() if kind not in macros)
        logic = sum(count for kind, count in counts.items()
                    if kind not in macros and not PLAIN_BUFFERS.match(kind))
        flops = sum(count for kind, count in counts.items() if re.match(r'(S?DF|DFF)', kind))
        area = sum(areas[kind] * count for kind, count in counts.items() if kind not in macros)
        total.update(counts)
        print(f'{unit:28} {cells:8d} {logic:8d} {flops:7d} {area:10.1f}')

    cells = sum(count for kind, count in total.items() if kind not in macros)
    logic = sum(count for kind, count in total.items() if kind not in macros and not PLAIN_BUFFERS.match(kind))
    flops = sum(count for kind, count in total.items() if re.match(r'(S?DF|DFF)', kind))
    cell_area = sum(areas[kind] * count for kind, count in total.items() if kind not in macros)
    macro_area = sum(areas[kind] * count for kind, count in total.items() if kind in macros)
    print(f'{"total":28} {cells:8d} {logic:8d} {flops:7d} {cell_area:10.1f}')
    print(f'macros {sum(total[kind] for kind in macros)}, {macro_area:.1f} um2 by Liberty')

    mix = Counter()
    for kind, count in total.items():
        if kind in macros:
            continue
        for suffix, threshold in THRESHOLDS:
            if kind.endswith('ASAP7_75t' + suffix):
                mix[threshold] += count
                break
        else:
            mix['other'] += count
    print('threshold mix: ' + ', '.join(f'{name} {mix[name]} ({100.0 * mix[name] / cells:.1f}%)'
                                         for name in ('LVT', 'RVT', 'SLVT', 'SRAM', 'other') if mix[name]))
    if physical:
        print('physical cells: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(physical.items())))


if __name__ == '__main__':
    main()
