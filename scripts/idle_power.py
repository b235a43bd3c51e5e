#!/usr/bin/env python3
"""Standard-cell power of the workload's idle window against its sustained window."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

WINDOWS = {'busy': ('busy_start_ns', 'busy_end_ns'), 'idle': ('idle_start_ns', 'idle_end_ns')}
WINDOW_NAMES = {'busy': 'Sustained', 'idle': 'Idle'}
CELL_GROUPS = ('Sequential', 'Combinational', 'Clock')
POWER_COLUMNS = ('internal', 'switching', 'leakage', 'total')
MIN_ANNOTATED_PCT = 95.0
GROUP_TABLE = re.compile(r'^Standard-cell power by group.*\n^Group\s+Cells.*\n((?:.*\n)*?)^All groups\s+(.*)$', re.M)
GROUP_ROW = re.compile(r'^(\S+)\s+(\d+)' + r'\s+(\S+)' * 5 + r'\s*$')
GROUP_COLUMNS = POWER_COLUMNS + ('clock_pins',)
GROUP_LABELS = {
    'clock_tree': 'Clock tree and clock gates',
    'g_engine[*]': 'Engines (``g_engine[*]``)',
    'u_ring/ring_clk': '``u_ring``, ``ring_clk`` side',
    'u_ring/clk': '``u_ring``, ``clk`` side',
    'reset_synchronizers': 'Reset synchronizers',
    'spare_cells': 'Spare cells (those an ECO took included)',
    'shared_logic': 'Logic feeding several units',
    'rest': 'Other cells',
}
SCALE_PS = {'s': 1e12, 'ms': 1e9, 'us': 1e6, 'ns': 1e3, 'ps': 1.0, 'fs': 1e-3}
NET_STATES = re.compile(r'\((T0|T1|TX|TZ|TC|IG)\s+(\d+)\)')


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


def read_windows(text, log):
    """Busy and idle windows in ns from the FIGURE lines of a passing workload run."""
    figures = {}
    for match in re.finditer(r'^FIGURE\s+(\w+)\s+(\S+)\s*$', text, re.M):
        try:
            figures[match.group(1)] = float(match.group(2))
        except ValueError:
            fail(f'FIGURE {match.group(1)} is not a number: {match.group(2)}, see {log}')
    windows = {}
    for window, names in WINDOWS.items():
        missing = [name for name in names if name not in figures]
        if missing:
            fail(f'the workload prints no FIGURE {", ".join(missing)}, see {log}')
        start, end = (figures[name] for name in names)
        if not 0 <= start < end:
            fail(f'the {window} window runs from {start} to {end} ns, see {log}')
        windows[window] = (start, end)
    return windows


def read_activity(path, scope):
    """Time in each state and toggle count of every net directly in the scope, and the record's length in ps."""
    if not path.is_file():
        return None
    scale = None
    duration = None
    wanted = scope.split('/')
    instances = []
    nets = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('(TIMESCALE'):
                match = re.match(r'\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)', line)
                if not match:
                    fail(f'cannot read the line "{line}" in {path}')
                scale = int(match.group(1)) * SCALE_PS[match.group(2)]
            elif line.startswith('(DURATION'):
                duration = float(line.split()[1].rstrip(')'))
            elif line.startswith('(INSTANCE'):
                instances.append(line.split(None, 1)[1].replace('\\', ''))
            elif line.startswith('(NET'):
                instances.append(None)
            elif line == ')':
                if instances:
                    instances.pop()
            elif instances and instances[-1] is None and instances[:-1] == wanted:
                name = line[1:].split(None, 1)[0].replace('\\', '') if line.startswith('(') else ''
                states = dict((key, int(value)) for key, value in NET_STATES.findall(line))
                if not name or not {'T0', 'T1', 'TC'} <= states.keys():
                    fail(f'cannot read the line "{line}" in {path}')
                nets[name] = states
    if scale is None or not duration:
        fail(f'no TIMESCALE or DURATION in {path}')
    if not nets:
        fail(f'no nets under {scope} in {path}')
    return nets, duration, duration * scale


def unknown_nets(nets, duration):
    """Nets that are X or Z, or in no known state, for any part of the record."""
    return sorted(name for name, states in nets.items()
                  if states.get('TX', 0) or states.get('TZ', 0) or states['T0'] + states['T1'] != duration)


def record_window(template, folder, name, span, timeout, tick_ps, **fields):
    start, end = span
    activity = folder / f'{name}.saif'
    activity.unlink(missing_ok=True)
    ticks = 1000.0 / tick_ps
    log = folder / f'{name}_run.log'
    run(template, log, timeout, activity=activity, start=round(start * ticks), end=round(end * ticks), **fields)
    # The run is cut at the window's end, so only the length of its record counts.
    record = read_activity(activity, fields['scope'])
    if record is None:
        fail(f'the {name} run wrote no activity, see {log}')
    covered_ns = record[2] / 1000.0
    if abs(covered_ns - (end - start)) > 0.01 * (end - start):
        fail(f'the {name} activity covers {covered_ns:.1f} ns of a {end - start:.1f} ns window, see {log}')
    return record


def write_annotation(nets, duration, span_ps, target):
    """Annotation script with the toggle density (per ps) and duty of each net."""
    with open(target, 'w') as handle:
        for name, states in nets.items():
            handle.write(f'set {{net_activity({name})}} {{{states["TC"] / span_ps:.6g} {states["T1"] / duration:.6g}}}\n')


def read_power(text, log):
    """Power by group and column, in watts, and the share of pins annotated, from a power report."""
    groups = {}
    for name in CELL_GROUPS + ('Macro', 'Pad', 'Total'):
        match = re.search(rf'^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
        if not match:
            fail(f'no {name} row in the power report, see {log}')
        try:
            groups[name] = dict(zip(POWER_COLUMNS, (float(value) for value in match.groups())))
        except ValueError:
            fail(f'cannot read the {name} row of the power report, see {log}')
    # Pin counts by the source of their activity come just ahead of the power table
    table = text.find('\nGroup ')
    sources = {name: int(count) for name, count in re.findall(r'^(\w+)\s+(\d+)\s*$', text[:table], re.M)}
    if 'unannotated' not in sources or sum(sources.values()) == 0:
        fail(f'no activity annotation counts, see {log}')
    pins = sum(sources.values())
    return groups, 100.0 * (pins - sources['unannotated']) / pins


def cell_power(groups, column='total'):
    return sum(groups[name][column] for name in CELL_GROUPS)


def read_breakdown(text, log, total):
    """Cell count and power in watts of each group of cells, which must add up to the standard-cell total."""
    match = GROUP_TABLE.search(text)
    if not match:
        fail(f'no standard-cell power by group in the power report, see {log}')
    rows = {}
    for line in match.group(1).splitlines() + ['All ' + match.group(2)]:
        row = GROUP_ROW.match(line)
        try:
            name, cells, values = row.group(1), int(row.group(2)), [float(value) for value in row.groups()[2:]]
        except (AttributeError, ValueError):
            fail(f'cannot read the line "{line}" of the power by group, see {log}')
        if name in rows:
            fail(f'group {name} comes twice in the power by group, see {log}')
        rows[name] = dict(zip(GROUP_COLUMNS, values), cells=cells)
    sums = rows.pop('All')
    if not rows:
        fail(f'the power by group has no groups, see {log}')
    # Each row is printed to seven digits
    added = sum(row['total'] for row in rows.values())
    if abs(added - sums['total']) > 1e-5 * abs(sums['total']):
        fail(f'the groups add up to {added * 1e3:.6f} mW against the {sums["total"] * 1e3:.6f} mW that the report '
             f'prints as their sum, see {log}')
    if abs(added - total) > 1e-5 * abs(total):
        fail(f'the groups add up to {added * 1e3:.6f} mW against {total * 1e3:.6f} mW of standard cells, see {log}')
    return rows


def write_figures(target, windows, power, breakdown, seeds, worst, limit):
    """Tables of the figures in reStructuredText, for the run record."""
    def table(header, widths, rows):
        lines = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(width) for width in widths)}', '']
        for row in [header] + rows:
            lines.append(f'   * - {row[0]}')
            lines.extend(f'     - {cell}' for cell in row[1:])
        return lines + ['']

    def milliwatts(value):
        return f'{value * 1e3:.3f}'

    rows = []
    for seed in seeds:
        busy, idle = (cell_power(power[seed][window]) for window in WINDOWS)
        rows.append([str(seed), milliwatts(busy), milliwatts(idle), f'{100.0 * idle / busy:.3f}%'])
    lines = table(['Seed', 'Sustained (mW)', 'Idle (mW)', 'Idle ratio'], [16, 28, 28, 28], rows)

    groups = power[worst]
    figures = [
        ('Window (ns)', lambda window: f'{windows[window][0]:.1f} to {windows[window][1]:.1f}'),
        ('Standard cells (mW)', lambda window: milliwatts(cell_power(groups[window]))),
        ('Clock tree (mW)', lambda window: milliwatts(groups[window]['Clock']['total'])),
        ('Clock tree share', lambda window: f'{100.0 * groups[window]["Clock"]["total"] / cell_power(groups[window]):.1f}%'),
        ('Registers (mW)', lambda window: milliwatts(groups[window]['Sequential']['total'])),
        ('Combinational (mW)', lambda window: milliwatts(groups[window]['Combinational']['total'])),
        ('Standard-cell leakage (mW)', lambda window: milliwatts(cell_power(groups[window], 'leakage'))),
        ('SRAM macros, Liberty (mW, estimate)', lambda window: milliwatts(groups[window]['Macro']['total'])),
        ('SRAM macro leakage (mW, estimate)', lambda window: milliwatts(groups[window]['Macro']['leakage'])),
    ]
    rows = [[label] + [value(window) for window in WINDOWS] for label, value in figures]
    busy, idle = (cell_power(groups[window]) for window in WINDOWS)
    rows.append(['Idle ratio (limit)', '', f'{100.0 * idle / busy:.3f}% ({limit:g}%)'])
    lines += table([f'Seed {worst}'] + [WINDOW_NAMES[window] for window in WINDOWS], [40, 30, 30], rows)

    # The idle shares add up to the idle ratio
    rows = []
    for name, busy_row in breakdown[worst]['busy'].items():
        idle_row = breakdown[worst]['idle'][name]
        rows.append([GROUP_LABELS.get(name, f'``{name}``'), str(busy_row['cells']), milliwatts(busy_row['total']),
                     milliwatts(busy_row['clock_pins']), milliwatts(idle_row['total']),
                     milliwatts(idle_row['clock_pins']), f'{100.0 * idle_row["total"] / busy:.3f}%'])
    rows.append(['Standard cells', str(sum(row['cells'] for row in breakdown[worst]['busy'].values())),
                 milliwatts(busy), '', milliwatts(idle), '', f'{100.0 * idle / busy:.3f}%'])
    header = [f'Seed {worst} by group', 'Cells', 'Sustained (mW)', 'Sustained, register clock pins (mW)',
              'Idle (mW)', 'Idle, register clock pins (mW)', 'Idle share of sustained']
    lines += table(header, [28, 8, 12, 14, 12, 14, 12], rows)
    target.write_text('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--run', required=True, help='workload on the final netlist from the start state {seed}')
    parser.add_argument('--window', required=True,
                        help='the same, recording {activity} of the {window} from {start} to {end} in ticks')
    parser.add_argument('--reference', help='four-state run recording {activity} from {start} to {end}')
    parser.add_argument('--seeds', type=int, nargs='+', required=True, help='start states, at least two')
    parser.add_argument('--power', required=True, help='power report for {activity}')
    parser.add_argument('--scope', required=True, help='the netlist in the activity record, such as fbc_tb/dut')
    parser.add_argument('--tick-ps', type=float, default=1.0, help="the simulator's tick, the bench's precision")
    parser.add_argument('--limit', type=float, required=True, help='idle power limit, percent of sustained')
    parser.add_argument('--sustained-max', type=float,
                        help='bound on the sustained standard-cell power of every start state, mW')
    parser.add_argument('--folder', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    if len(set(args.seeds)) < 2:
        fail('the ratio needs at least two start states')
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / 'figures.rst'
    figures.unlink(missing_ok=True)

    # WORKLOAD
    # Every start state must pass the bench and give the same windows, since
    # reset must make the run independent of the start.
    windows = None
    for seed in args.seeds:
        log = folder / f'seed{seed}_workload.log'
        status, text = run(args.run, log, args.timeout, seed=seed)
        if status != 0 or not re.search(r'^BENCH PASS\s*$', text, re.M) or re.search(r'^BENCH FAIL', text, re.M):
            fail(f'the workload does not pass on the netlist from start state {seed} (exit {status}), see {log}')
        seed_windows = read_windows(text, log)
        if windows is None:
            windows = seed_windows
        elif seed_windows != windows:
            fail(f'start state {seed} moves the windows to {seed_windows}, against {windows}')

    # FOUR-STATE REFERENCE
    # Nets that the four-state run knows throughout a window must have the same
    # record from every start state.
    reference = {}
    if args.reference:
        for window in WINDOWS:
            nets, duration, _ = record_window(args.reference, folder, f'four_state_{window}', windows[window],
                                              args.timeout, args.tick_ps, window=window, scope=args.scope)
            unknown = set(unknown_nets(nets, duration))
            print(f'four-state run: {len(unknown)} of {len(nets)} nets unknown for part of the {window} window')
            reference[window] = {name: states for name, states in nets.items() if name not in unknown}

    # ACTIVITY
    activities = {}
    for seed in args.seeds:
        for window in WINDOWS:
            name = f'seed{seed}_{window}'
            nets, duration, span_ps = record_window(args.window, folder, name, windows[window], args.timeout,
                                                    args.tick_ps, window=window, seed=seed, scope=args.scope)
            unknown = unknown_nets(nets, duration)
            if unknown:
                fail(f'start state {seed}: {len(unknown)} of {len(nets)} nets are unknown for part of the '
                     f'{window} window ({", ".join(unknown[:3])}), see {folder / (name + ".saif")}')
            if window in reference:
                differ = sorted(net for net, states in reference[window].items() if nets.get(net) != states)
                if differ:
                    fail(f'start state {seed}: the {window} window differs from the four-state run on {len(differ)} '
                         f'of the nets that it knows throughout ({", ".join(differ[:3])})')
            activities[seed, window] = folder / f'{name}_activity.tcl'
            write_annotation(nets, duration, span_ps, activities[seed, window])

    # POWER
    power = {seed: {} for seed in args.seeds}
    breakdown = {seed: {} for seed in args.seeds}
    for (seed, window), activity in activities.items():
        log = folder / f'seed{seed}_{window}_power.log'
        status, text = run(args.power, log, args.timeout, activity=activity)
        if status != 0:
            fail(f'the power report for start state {seed} and the {window} window failed (exit {status}), see {log}')
        groups, annotated = read_power(text, log)
        if annotated < MIN_ANNOTATED_PCT:
            fail(f'activity annotates {annotated:.1f}% of the pins for start state {seed} and the {window} window, '
                 f'see {log}')
        power[seed][window] = groups
        breakdown[seed][window] = read_breakdown(text, log, cell_power(groups))

    # RESULTS
    print(f'{"seed":>6} {"window":8} {"from_ns":>10} {"to_ns":>10} {"cells_mw":>10} {"clock_mw":>10} {"macro_mw":>10}')
    for seed in args.seeds:
        for window, (start, end) in windows.items():
            groups = power[seed][window]
            print(f'{seed:6} {window:8} {start:10.1f} {end:10.1f} {cell_power(groups) * 1e3:10.3f} '
                  f'{groups["Clock"]["total"] * 1e3:10.3f} {groups["Macro"]["total"] * 1e3:10.3f}')
    ratios = {}
    for seed in args.seeds:
        busy, idle = (cell_power(power[seed][window]) for window in WINDOWS)
        if busy <= 0:
            fail(f'the sustained window shows no standard-cell power from start state {seed}')
        ratios[seed] = 100.0 * idle / busy
    worst = max(args.seeds, key=lambda seed: ratios[seed])
    busy_groups, idle_groups = ([(name, row['cells']) for name, row in breakdown[worst][window].items()]
                                for window in WINDOWS)
    if busy_groups != idle_groups:
        fail(f'the groups of start state {worst} differ between the windows')
    spread = max(ratios.values()) - min(ratios.values())
    print(f'ratio by start state: {", ".join(f"{seed}: {ratios[seed]:.3f}%" for seed in args.seeds)}, '
          f'spread {spread:.3f} points')
    write_figures(figures, windows, power, breakdown, args.seeds, worst, args.limit)
    print(f'figures: {figures}')
    verdict = 'PASS' if ratios[worst] <= args.limit else 'FAIL'
    highest = max(args.seeds, key=lambda seed: cell_power(power[seed]['busy']))
    sustained = cell_power(power[highest]['busy']) * 1e3
    if args.sustained_max is not None:
        bound = 'PASS' if sustained <= args.sustained_max else 'FAIL'
        print(f'SUSTAINED POWER {bound}: {sustained:.3f} mW at start state {highest}, the highest of '
              f'{len(args.seeds)}, bound {args.sustained_max:g} mW')
        if bound == 'FAIL':
            verdict = 'FAIL'
    else:
        print(f'SUSTAINED POWER: {sustained:.3f} mW at start state {highest}, the highest of '
              f'{len(args.seeds)}, no bound')
    print(f'IDLE POWER {verdict}: {ratios[worst]:.1f}% of the sustained figure at start state {worst}, '
          f'the worst of {len(args.seeds)}, limit {args.limit:g}%')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
