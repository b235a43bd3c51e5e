#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

PLANES = ["u_plane0", "u_plane1"]
FIGURES = ["setup_slack", "hold_slack", "late", "early"]


class Unreadable(Exception):
    pass


def read_ports(path):
    """The ports' figures, and the period in ps at which each clock was timed."""
    rows = {}
    periods = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# period "):
            words = line.split()
            try:
                periods[words[2]] = float(words[3])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable period in '{line}'") from None
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 8:
            raise Unreadable(f"{path}:{number}: expected 8 fields, found {len(words)}")
        design, port, direction, clock = words[:4]
        try:
            values = [None if word == "-" else float(word) for word in words[4:]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: unreadable figure in '{line}'") from None
        rows[(design, port)] = {"direction": direction, "clock": clock, **dict(zip(FIGURES, values))}
    if not rows:
        raise Unreadable(f"{path} lists no port")
    if not periods:
        raise Unreadable(f"{path} states no clock period")
    return rows, periods


def group_of(port, direction):
    bus = port.split("_")[0] if port.startswith("ring") else "_".join(port.split("_")[:2])
    return f"{bus}_* {direction}s"


def compare(block, soc, tolerance):
    faults = []
    groups = {}
    block_ports = {port for design, port in block}
    for plane in PLANES:
        plane_ports = {port for design, port in soc if design == plane}
        if plane_ports != block_ports:
            missing = sorted(block_ports - plane_ports)[:3]
            extra = sorted(plane_ports - block_ports)[:3]
            faults.append(f"{plane}: ports differ from the block (missing {missing}, extra {extra})")
            continue
        for port in sorted(block_ports):
            flat = block[("block", port)]
            model = soc[(plane, port)]
            group = groups.setdefault(group_of(port, flat["direction"]),
                                      {"direction": flat["direction"], "ports": set(), "worst": {}, "differences": {}})
            for figure in FIGURES:
                flat_value, model_value = flat[figure], model[figure]
                if (flat_value is None) != (model_value is None):
                    faults.append(f"{plane}/{port} {figure}: timed on one side only "
                                  f"(flat {flat_value}, model {model_value})")
                    continue
                if flat_value is None:
                    continue
                group["ports"].add(port)
                difference = model_value - flat_value
                if abs(difference) > tolerance:
                    faults.append(f"{plane}/{port} {figure}: flat {flat_value:.2f}, model {model_value:.2f} ps")
                largest = group["differences"].get(figure)
                if largest is None or abs(difference) > abs(largest[0]):
                    group["differences"][figure] = (difference, port)
                # The binding value of a group: the largest setup and hold time or clock-to-output,
                # and the smallest early clock-to-output.
                binding = min if (figure == "early" and flat["direction"] == "output") or "slack" in figure else max
                worst = group["worst"].get(figure)
                if worst is None or binding(flat_value, worst[0]) != worst[0]:
                    group["worst"][figure] = (flat_value, model_value, port)
    return faults, groups


# The neighbours' registers may be clocked later than the block's clock pin. A shift
# of L takes L off an input's setup slack and adds it to its hold slack, and the
# other way round at an output, so every budget holds for L in this window.
def clock_window(rows, design):
    windows = {}
    for (name, port), row in rows.items():
        if name != design or row["setup_slack"] is None:
            continue
        low, high = windows.get(row["clock"], (float("-inf"), float("inf")))
        if row["direction"] == "input":
            low, high = max(low, -row["hold_slack"]), min(high, row["setup_slack"])
        else:
            low, high = max(low, -row["setup_slack"]), min(high, row["hold_slack"])
        windows[row["clock"]] = (low, high)
    return windows


def summary(groups, corner, periods, block, soc):
    names = {
        ("input", "late"): "setup time",
        ("input", "early"): "hold time",
        ("output", "late"): "clock-to-output, latest",
        ("output", "early"): "clock-to-output, earliest",
    }
    clocks = ", ".join(f"{clock} {period:g}" for clock, period in sorted(periods.items()))
    lines = [f"corner {corner}, periods {clocks}, in ps: the binding port of each group, and the largest difference "
             f"in the group",
             f"{'ports':<18} {'figure':<26} {'port':<18} {'flat':>9} {'model':>9} {'difference':>11}  at"]
    for name, group in sorted(groups.items()):
        if not group["ports"]:
            lines.append(f"{name:<18} untimed")
            continue
        for figure in ["late", "early"]:
            flat_value, model_value, port = group["worst"][figure]
            difference, at = group["differences"][figure]
            lines.append(f"{name:<18} {names[(group['direction'], figure)]:<26} {port:<18} {flat_value:9.2f} "
                         f"{model_value:9.2f} {difference:+11.2f}  {at}")
    lines.append("clock arrival at the neighbours, after the block's clock pin, that meets every budget:")
    flat_windows = clock_window(block, "block")
    for plane in PLANES:
        for clock, (low, high) in sorted(clock_window(soc, plane).items()):
            flat_low, flat_high = flat_windows[clock]
            lines.append(f"  {plane} {clock:<9} {low:8.2f} to {high:8.2f} (flat {flat_low:8.2f} to {flat_high:8.2f})")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compares the timing models in an SoC top with the block's flat timing.")
    parser.add_argument("block")
    parser.add_argument("soc")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    try:
        block, block_periods = read_ports(args.block)
        soc, soc_periods = read_ports(args.soc)
    except (Unreadable, OSError) as error:
        print(f"PORT TIMING FAIL: cannot compare: {error}")
        return 1
    # Flat timing and the models are compared at one period of each clock, or the
    # difference in period shows up in every setup figure.
    if block_periods != soc_periods:
        print(f"PORT TIMING FAIL at {args.corner}: the block is timed at periods {block_periods} ps, "
              f"the SoC top at {soc_periods} ps")
        return 1
    faults, groups = compare(block, soc, args.tolerance)
    text = summary(groups, args.corner, block_periods, block, soc)
    Path(args.summary).write_text(text + "\n")
    print(text)
    timed = sum(len(group["ports"]) for group in groups.values())
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"PORT TIMING FAIL at {args.corner}: {len(faults)} figures differ by more than {args.tolerance} ps")
        return 1
    if timed == 0:
        print(f"PORT TIMING FAIL at {args.corner}: no port is timed")
        return 1
    largest = max(abs(difference) for group in groups.values() for difference, _ in group["differences"].values())
    print(f"PORT TIMING PASS at {args.corner} with clk at {block_periods.get('clk', 0):g} ps: {timed} timed ports "
          f"of both planes within {args.tolerance} ps (largest difference {largest:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
