#!/usr/bin/env python3
"""Copy the ECO netlist for the equivalence proof, with each spare flop that the
ECO took renamed to the register that it implements in the patched synthesis.

The layout keeps the spare's own name (a rename would count as a cell removed
and added), so the proof could only pair that register by behaviour, and with
the new register unpaired it found no relation at all. The copy is for the
proof alone; the netlist itself is not changed.

usage: pair_registers.py SPARES_JSON SYNTH_NETLIST ECO_NETLIST OUTPUT
"""

import json
import re
import sys


def instance_name(synth_text, register):
    """The synthesized instance of a register: its name, or its name with the
    synthesis suffix ($_...), escaped or not."""
    pattern = re.compile(r'^\s*\S+\s+(\\?' + re.escape(register) + r'(?:\$\S*)?)\s+\(', re.M)
    found = sorted(set(match.group(1) for match in pattern.finditer(synth_text)))
    if len(found) != 1:
        sys.exit(f'pair_registers: register {register} found {len(found)} times in the patched synthesis')
    return found[0]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    spares_json, synth_netlist, eco_netlist, output = sys.argv[1:]
    with open(spares_json) as handle:
        flops = json.load(handle)['flops']
    if not flops:
        sys.exit('pair_registers: the ECO took no spare flop')
    with open(synth_netlist) as handle:
        synth_text = handle.read()
    with open(eco_netlist) as handle:
        text = handle.read()
    for flop in flops:
        new = instance_name(synth_text, flop['register'])
        pattern = re.compile(r'^(\s*\S+\s+)' + re.escape(flop['spare']) + r'(\s*\()', re.M)
        text, count = pattern.subn(lambda match: match.group(1) + new + ' ' + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"pair_registers: spare {flop['spare']} found {count} times in {eco_netlist}")
        print(f"pair_registers: {flop['spare']} as {new}")
    with open(output, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
