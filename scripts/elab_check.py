#!/usr/bin/env python3
"""Elaborate the top at each engine count with every front end, and hold the outcome to the supported range."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        log.write_text(f'not found: {command[0]}\n')
        return None, f'{command[0]} not found'
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or '')
        return None, f'no result after {timeout} s'
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--front', action='append', required=True, metavar='NAME=COMMAND',
                        help='command with {engines} and {folder} in it')
    parser.add_argument('--accept', type=int, nargs='+', required=True)
    parser.add_argument('--reject', type=int, nargs='+', required=True)
    parser.add_argument('--guard', required=True, help='text that a refusal must show, the range check')
    parser.add_argument('--folder', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    fronts = []
    for entry in args.front:
        name, _, command = entry.partition('=')
        if not name or not command.strip():
            sys.exit(f'elab_check: --front wants NAME=COMMAND, not "{entry}"')
        fronts.append((name, command))

    failures = 0
    print(f'{"front":12} {"engines":>7}  {"wanted":9} outcome')
    for name, template in fronts:
        for engines in sorted(args.accept + args.reject):
            wanted = 'elaborate' if engines in args.accept else 'refuse'
            command = shlex.split(template.format(engines=engines, folder=folder))
            log = folder / f'{name}_{engines}.log'
            status, text = run(command, log, args.timeout)
            if status is None:
                outcome, good = f'could not run: {text}', False
            elif status == 0:
                outcome, good = 'elaborated', wanted == 'elaborate'
            elif re.search(re.escape(args.guard), text):
                outcome, good = 'refused by the range check', wanted == 'refuse'
            else:
                outcome, good = f'failed for another reason (exit {status}), see {log}', False
            print(f'{name:12} {engines:7d}  {wanted:9} {outcome}{"" if good else "  <- wrong"}')
            failures += not good

    total = len(fronts) * len(args.accept + args.reject)
    print(f'{total - failures} passed, {failures} failed')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
