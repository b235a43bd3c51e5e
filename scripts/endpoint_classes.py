#!/usr/bin/env python3
"""Sort the worst setup endpoints of a layout into the classes of the speed-grade plan."""
import argparse
import re
import sys

# CLASSES
# The first rule that matches a path decides its class.
ENGINE = r"g_engine\[\d+\]\.u_engine\."
RULES = [
    ("s_axis_tvalid to the core gates",
     lambda start, end: start == "s_axis_tvalid" and re.match(r"u_(input|decide|output)_gate\.", end)),
    ("port paths", lambda start, end: "." not in start.split("/")[0] and "/" not in start
     or "." not in end and "/" not in end),
    ("engine: SRAM to registers", lambda start, end: re.match(ENGINE + r"u_regfile\.", start)),
    ("stores' macro pins", lambda start, end: re.match(r"u_(raw_store|candidates)\..*u_macro/", start)
     or re.match(r"u_(raw_store|candidates)\..*u_macro/", end)),
    ("engine: SRAM inputs", lambda start, end: re.match(ENGINE + r"u_regfile\..*u_macro/", end)),
    ("engine: centroid to distance",
     lambda start, end: re.match(ENGINE + r"distance_a\[", end)),
    ("engine: distance to argmin",
     lambda start, end: re.match(ENGINE + r"distance_a\[", start) and re.match(ENGINE + r"(index_s|select_s)\[", end)),
    ("engine: divider", lambda start, end: re.match(ENGINE + r"g_divider\[", end)),
    ("engine: other", lambda start, end: re.match(ENGINE, end)),
    ("DPCM coder", lambda start, end: end.startswith("u_dpcm.")),
    ("decision and packer", lambda start, end: re.match(r"u_(decide|packer)\.", end)),
]


def register(name):
    """The register or pin name without the cell's own suffix and pin."""
    return re.sub(r"\$_[A-Za-z0-9_]+/\w+$|/(D|QN|Q|CLK|ENA)$", "", name)


def classify(start, end):
    start, end = register(start), register(end)
    for name, rule in RULES:
        if rule(start, end):
            return name
    return "other"


def read(path):
    header = []
    paths = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            if line.startswith("slack_ps"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: unreadable line: {line}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{path}:{number}: slack is no number: {fields[0]}")
            paths.append((slack, fields[3], fields[4]))
    if not paths:
        sys.exit(f"{path}: no endpoints")
    return header, paths


def pattern(start, end):
    short = lambda name: re.sub(r"\[\d+\]", "[]", register(name))
    return f"{short(start)} -> {short(end)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="endpoint list written by scripts/endpoint_report.tcl")
    parser.add_argument("--examples", type=int, default=2, help="commonest start and end pairs shown for each class")
    args = parser.parse_args()

    header, paths = read(args.report)
    classes = {}
    for slack, start, end in paths:
        classes.setdefault(classify(start, end), []).append((slack, start, end))

    for line in header:
        print(line)
    print(f"{len(paths)} worst endpoints, by class:\n")
    rows = [("class", "endpoints", "failing", "worst ps", "TNS ps", "commonest paths")]
    for name, members in sorted(classes.items(), key=lambda item: min(s for s, _, _ in item[1])):
        counts = {}
        for slack, start, end in members:
            counts[pattern(start, end)] = counts.get(pattern(start, end), 0) + 1
        common = sorted(counts.items(), key=lambda item: -item[1])[:args.examples]
        rows.append((name, str(len(members)), str(sum(1 for s, _, _ in members if s < 0)),
                     f"{min(s for s, _, _ in members):.1f}", f"{sum(min(s, 0.0) for s, _, _ in members):.1f}",
                     "; ".join(f"{text} ({count})" for text, count in common)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
