#!/usr/bin/env python3
"""Copy a flat Verilog netlist, turning the named top-level ports into plain wires."""

import re
import sys


def drop_ports(text, names):
    for name in names:
        pattern = re.compile(r'\b(output|input)\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)\\?' + re.escape(name) + r'\s*;')
        text, count = pattern.subn(lambda match: 'wire' + match.group(2) + name + ';', text)
        if count != 1:
            sys.exit(f'drop_ports: port {name} declared {count} times')
        header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
        ports = [port.strip() for port in header.group(1).split(',')]
        kept = [port for port in ports if port.lstrip('\\').strip() != name]
        if len(kept) != len(ports) - 1:
            sys.exit(f'drop_ports: port {name} missing from the module header')
        text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: drop_ports.py NETLIST OUTPUT [PORT..]')
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, 'w') as handle:
        handle.write(drop_ports(text, names))


if __name__ == '__main__':
    main()
