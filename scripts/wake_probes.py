#!/usr/bin/env python3
"""Write probes on the wake logic of a flat netlist for the own benches."""
import argparse
import re
import sys

GATES = ["u_input_gate.u_icg", "u_decide_gate.u_icg", "u_output_gate.u_icg"]
AWAKE = re.compile(r"^\s*(\w+)\s+\\(u_wake\.awake(?:\$\S*)?)\s+\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read().splitlines()
    awake = None
    for number, line in enumerate(text):
        match = AWAKE.match(line)
        if match:
            body = " ".join(text[number:number + 12])
            pin = "QN" if ".QN(" in body else "Q" if ".Q(" in body else None
            if pin is None:
                sys.exit(f"wake_probes: {match.group(2)} has no Q or QN pin in {args.netlist}")
            if awake is not None:
                sys.exit(f"wake_probes: two registers named u_wake.awake in {args.netlist}")
            awake = (match.group(2), pin)
    if awake is None:
        sys.exit(f"wake_probes: no register u_wake.awake in {args.netlist}")
    for gate in GATES:
        if not any(f"\\{gate} " in line for line in text):
            sys.exit(f"wake_probes: no clock gate {gate} in {args.netlist}")

    name, pin = awake
    invert = "~" if pin == "QN" else ""
    enables = ", ".join(f"dut.\\{gate} .ENA" for gate in GATES)
    with open(args.output, "w") as out:
        out.write("// Written by scripts/wake_probes.py from the netlist under test.\n")
        out.write(f"wire awake_probe = {invert}dut.\\{name} .{pin};\n")
        out.write(f"wire [2:0] core_gate_enables = {{{enables}}};\n")


if __name__ == "__main__":
    main()
