#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a layout or netlist, against its limit."""

import argparse
import re
import sys
from collections import Counter

THRESHOLDS = (('_ASAP7_75t_SL', 'SLVT'), ('_ASAP7_75t_SRAM', 'SRAM'), ('_ASAP7_75t_L', 'LVT'), ('_ASAP7_75t_R', 'RVT'))
PHYSICAL = ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL', 'ENDCAP')


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            kind = re.search(r'^\s*CLASS\s+([^;]+);', match.group(2), re.M)
            classes[match.group(1)] = ' '.join(kind.group(1).split()) if kind else ''
    return classes


def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        sys.exit(f'slvt_share: no COMPONENTS section in {path}')
    masters = re.findall(r'^\s*-\s+\S+\s+(\S+)', section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f'slvt_share: {path} declares {section.group(1)} components and lists {len(masters)}')
    return masters


def netlist_masters(path, known):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/|//[^\n]*', ' ', text, flags=re.S)
    return [match.group(1) for match in re.finditer(r'^\s*(\S+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(', text, re.M)
            if match.group(1) in known]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='DEF, or a Verilog netlist')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEF files')
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share in percent')
    args = parser.parse_args()

    classes = read_lef_classes(args.lef)
    if args.design.endswith('.def'):
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design, classes)
    if not masters:
        sys.exit(f'slvt_share: no cells in {args.design}')
    unknown = sorted({master for master in masters if master not in classes})
    if unknown:
        sys.exit(f'slvt_share: no LEF for {", ".join(unknown[:8])}')

    mix = Counter()
    skipped = Counter()
    for master in masters:
        kind = classes[master]
        if kind.startswith('BLOCK') or kind in PHYSICAL:
            skipped[kind.split()[0] if kind.startswith('BLOCK') else kind] += 1
            continue
        threshold = next((name for suffix, name in THRESHOLDS if master.endswith(suffix)), None)
        if threshold is None:
            sys.exit(f'slvt_share: cannot tell the threshold of {master}')
        mix[threshold] += 1

    cells = sum(mix.values())
    for name in ('LVT', 'RVT', 'SLVT', 'SRAM'):
        if mix[name]:
            print(f'{name:5} {mix[name]:8d}  {100.0 * mix[name] / cells:5.1f}%')
    print(f'cells {cells:8d}  (left out: {", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none"})')
    share = 100.0 * mix['SLVT'] / cells
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'SLVT SHARE {verdict}: {share:.1f}% of {cells} cells, limit {args.limit:g}%')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
