#!/usr/bin/env python3
"""Standard-cell power of the workload's idle window against its sustained window."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

WINDOWS = {'busy': ('busy_start_ns', 'busy_end_ns'), 'idle': ('idle_start_ns', 'idle_end_ns')}
CELL_GROUPS = ('Sequential', 'Combinational', 'Clock')
MIN_ANNOTATED_PCT = 95.0


def fail(message):
    sys.exit(f'idle_power: {message}')


def run(template, log, timeout, **fields):
    command = shlex.split(template.format(**fields))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f'{command[0]} not found')
    except subprocess.TimeoutExpired:
        fail(f'no result after {timeout} s: {" ".join(command[:3])} ..., see {log}')
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def read_figures(text):
    figures = {}
    for match in re.finditer(r'^FIGURE\s+(\w+)\s+(\S+)\s*$', text, re.M):
        try:
            figures[match.group(1)] = float(match.group(2))
        except ValueError:
            fail(f'FIGURE {match.group(1)} is not a number: {match.group(2)}')
    return figures


def saif_duration_ns(path):
    """Length of the window that a SAIF file covers."""
    if not path.is_file():
        return None
    head = path.read_text(errors='replace')[:2000]
    scale = re.search(r'\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)', head)
    duration = re.search(r'\(DURATION\s+([\d.eE+]+)\s*\)', head)
    if not scale or not duration:
        fail(f'cannot read TIMESCALE and DURATION in {path}')
    unit_ns = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}[scale.group(2)]
    return float(duration.group(1)) * int(scale.group(1)) * unit_ns


def write_net_activity(saif, scope, target):
    """Annotation script with the toggle density (per ps) and duty of each net in the scope."""
    scale = None
    duration = None
    path = []
    rows = []
    wanted = scope.split('/')
    entry = re.compile(r'^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)')
    with open(saif) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('(TIMESCALE'):
                number, unit = re.match(r'\(TIMESCALE\s+(\d+)\s*(\w+)', line).groups()
                scale = int(number) * {'s': 1e12, 'ms': 1e9, 'us': 1e6, 'ns': 1e3, 'ps': 1.0, 'fs': 1e-3}[unit]
            elif line.startswith('(DURATION'):
                duration = float(line.split()[1].rstrip(')'))
            elif line.startswith('(INSTANCE'):
                path.append(line.split(None, 1)[1].replace('\\', ''))
            elif line.startswith('(NET'):
                path.append(None)
            elif line == ')':
                if path:
                    path.pop()
            elif path and path[-1] is None and path[:-1] == wanted:
                match = entry.match(line)
                if not match:
                    fail(f'cannot read the line "{line}" in {saif}')
                name = match.group(1).replace('\\', '')
                high, unknown, toggles = (int(match.group(index)) for index in (3, 4, 5))
                rows.append((name, high, unknown, toggles))
    if scale is None or not duration:
        fail(f'no TIMESCALE or DURATION in {saif}')
    if not rows:
        fail(f'no nets under {scope} in {saif}')
    span_ps = duration * scale
    unknown = sum(1 for _, _, time, _ in rows if time > 0.5 * duration)
    with open(target, 'w') as handle:
        for name, high, _, toggles in rows:
            handle.write(f'set {{net_activity({name})}} {{{toggles / span_ps:.6g} {high / duration:.6g}}}\n')
    return len(rows), unknown


def read_power(text, log):
    """Total power by group, in watts, from a power report."""
    groups = {}
    for name in CELL_GROUPS + ('Macro', 'Pad', 'Total'):
        match = re.search(rf'^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
        if not match:
            fail(f'no {name} row in the power report, see {log}')
        try:
            groups[name] = float(match.group(4))
        except ValueError:
            fail(f'cannot read the {name} row of the power report, see {log}')
    # Pin counts by the source of their activity come just ahead of the power table
    table = text.find('\nGroup ')
    sources = {name: int(count) for name, count in re.findall(r'^(\w+)\s+(\d+)\s*$', text[:table], re.M)}
    if 'unannotated' not in sources or sum(sources.values()) == 0:
        fail(f'no activity annotation counts, see {log}')
    pins = sum(sources.values())
    return groups, 100.0 * (pins - sources['unannotated']) / pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='workload on the final netlist')
    parser.add_argument('--window', required=True, help='the same with {activity}, {start} and {end} in ticks')
    parser.add_argument('--power', required=True, help='power report for {activity}')
    parser.add_argument('--scope', required=True, help='the netlist in the activity record, such as fbc_tb/dut')
    parser.add_argument('--busy-activity', help="activity of the sustained window, such as sign-off's")
    parser.add_argument('--tick-ps', type=float, default=1.0, help="the simulator's tick, the bench's precision")
    parser.add_argument('--limit', type=float, required=True, help='idle power limit, percent of sustained')
    parser.add_argument('--folder', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    # WORKLOAD
    log = folder / 'workload.log'
    status, text = run(args.run, log, args.timeout)
    if status != 0 or not re.search(r'^BENCH PASS\s*$', text, re.M) or re.search(r'^BENCH FAIL', text, re.M):
        fail(f'the workload does not pass on the netlist (exit {status}), see {log}')
    figures = read_figures(text)
    windows = {}
    for window, names in WINDOWS.items():
        missing = [name for name in names if name not in figures]
        if missing:
            fail(f'the workload prints no FIGURE {", ".join(missing)}')
        start, end = (figures[name] for name in names)
        if not 0 <= start < end:
            fail(f'the {window} window runs from {start} to {end} ns')
        windows[window] = (start, end)

    # ACTIVITY
    activities = {}
    for window, (start, end) in windows.items():
        if window == 'busy' and args.busy_activity:
            activities[window] = Path(args.busy_activity)
            if not activities[window].is_file():
                fail(f'no activity file {args.busy_activity}')
            continue
        activity = folder / f'{window}.saif'
        activity.unlink(missing_ok=True)
        ticks = 1000.0 / args.tick_ps
        run(args.window, folder / f'{window}_run.log', args.timeout, activity=activity,
            start=round(start * ticks), end=round(end * ticks))
        # The run is cut at the window's end, so only the length of its record counts.
        covered = saif_duration_ns(activity)
        if covered is None:
            fail(f'the {window} run wrote no activity, see {folder / f"{window}_run.log"}')
        if abs(covered - (end - start)) > 0.01 * (end - start):
            fail(f'the {window} activity covers {covered:.1f} ns of a {end - start:.1f} ns window')
        activities[window] = folder / f'{window}_activity.tcl'
        nets, unknown = write_net_activity(activity, args.scope, activities[window])
        if unknown:
            print(f'note: {unknown} of {nets} nets are unknown for most of the {window} window')

    # POWER
    power = {}
    for window, activity in activities.items():
        log = folder / f'{window}_power.log'
        status, text = run(args.power, log, args.timeout, activity=activity)
        if status != 0:
            fail(f'the power report for the {window} window failed (exit {status}), see {log}')
        groups, annotated = read_power(text, log)
        if annotated < MIN_ANNOTATED_PCT:
            fail(f'activity annotates {annotated:.1f}% of the {window} window\'s pins, see {log}')
        power[window] = groups

    print(f'{"window":8} {"from_ns":>10} {"to_ns":>10} {"cells_mw":>10} {"clock_mw":>10} {"macro_mw":>10}')
    cells = {}
    for window, (start, end) in windows.items():
        groups = power[window]
        cells[window] = sum(groups[name] for name in CELL_GROUPS) * 1e3
        print(f'{window:8} {start:10.1f} {end:10.1f} {cells[window]:10.3f} '
              f'{groups["Clock"] * 1e3:10.3f} {groups["Macro"] * 1e3:10.3f}')
    if cells['busy'] <= 0:
        fail('the sustained window shows no standard-cell power')
    ratio = 100.0 * cells['idle'] / cells['busy']
    verdict = 'PASS' if ratio <= args.limit else 'FAIL'
    print(f'IDLE POWER {verdict}: {ratio:.1f}% of the sustained figure, limit {args.limit:g}%')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
