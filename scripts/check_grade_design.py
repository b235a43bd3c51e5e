#!/usr/bin/env python3
"""A speed grade's design file against the base one, and against its period and configuration.

The grade's design file must equal the base file in everything but the period
and target of clk, which must be the grade's period. If a sign-off configuration
is given, it must name that design file and set the grade's period in its func
mode.
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

CORE_CLOCK = "clk"
PERIOD_KEYS = ("period_ns", "target_ns")


class Broken(Exception):
    pass


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise Broken(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise Broken(f"{path} is no JSON: {error}") from None


def core_clock(design, path):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(clocks) != 1:
        raise Broken(f"{path} lists {len(clocks)} clocks on port {CORE_CLOCK}, not one")
    return clocks[0]


def differences(base, grade, where=""):
    """Paths at which two JSON values differ."""
    if isinstance(base, dict) and isinstance(grade, dict):
        found = []
        for key in sorted(set(base) | set(grade), key=str):
            if key not in grade:
                found.append(f"{where}.{key} (only in the base)")
            elif key not in base:
                found.append(f"{where}.{key} (only in the grade's)")
            else:
                found += differences(base[key], grade[key], f"{where}.{key}")
        return found
    if isinstance(base, list) and isinstance(grade, list):
        if len(base) != len(grade):
            return [f"{where} ({len(base)} entries against {len(grade)})"]
        return [path for index, (one, other) in enumerate(zip(base, grade))
                for path in differences(one, other, f"{where}[{index}]")]
    if type(base) is not type(grade) or base != grade:
        return [f"{where} ({json.dumps(base)} against {json.dumps(grade)})"]
    return []


def check(base_path, grade_path, period_ps, config_path):
    base = read_json(base_path)
    grade = read_json(grade_path)

    # Everything but the core clock's period and target is the base's.
    base_clock = core_clock(base, base_path)
    grade_clock = core_clock(grade, grade_path)
    for key in PERIOD_KEYS:
        if key not in grade_clock:
            raise Broken(f"{grade_path}: the {CORE_CLOCK} clock has no {key}")
        value = grade_clock[key]
        if not isinstance(value, (int, float)) or abs(value * 1000.0 - period_ps) > 1e-6:
            raise Broken(f"{grade_path}: {CORE_CLOCK} {key} is {value}, not the grade's {period_ps:g} ps")
    masked = json.loads(json.dumps(grade))
    for key in PERIOD_KEYS:
        core_clock(masked, grade_path)[key] = base_clock.get(key)
    found = differences(base, masked)
    if found:
        listed = "; ".join(path.lstrip(".") for path in found[:5])
        raise Broken(f"{grade_path} differs from {base_path} beyond the {CORE_CLOCK} period in {len(found)} "
                     f"place{'s' if len(found) != 1 else ''}: {listed}")

    # The configuration names the file and sets the period of the func mode.
    if config_path:
        try:
            config = tomllib.loads(Path(config_path).read_text())
        except OSError as error:
            raise Broken(f"cannot read {config_path}: {error.strerror}") from None
        except tomllib.TOMLDecodeError as error:
            raise Broken(f"{config_path} is no TOML: {error}") from None
        if config.get("design") != str(grade_path):
            raise Broken(f"{config_path} names the design file {config.get('design')!r}, not {grade_path}")
        func = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
        if len(func) != 1:
            raise Broken(f"{config_path} has {len(func)} func modes, not one")
        stated = func[0].get("vars", {}).get("CLK_PERIOD_PS")
        try:
            stated_ps = float(stated)
        except (TypeError, ValueError):
            raise Broken(f"{config_path}: the func mode sets no CLK_PERIOD_PS in ps ({stated!r})") from None
        if abs(stated_ps - period_ps) > 1e-6:
            raise Broken(f"{config_path}: the func mode sets CLK_PERIOD_PS {stated}, not the grade's {period_ps:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="the base design file, design.json")
    parser.add_argument("grade", type=Path, help="the grade's design file")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core period in ps")
    parser.add_argument("--config", type=Path, help="the grade's sign-off configuration")
    args = parser.parse_args()
    try:
        check(args.base, args.grade, args.period_ps, args.config)
    except Broken as error:
        print(f"GRADE DESIGN FAIL: {error}")
        return 1
    named = f", named by {args.config}" if args.config else ""
    print(f"GRADE DESIGN PASS: {args.grade} equals {args.base} but for {CORE_CLOCK} at {args.period_ps:g} ps{named}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
