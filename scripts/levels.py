#!/usr/bin/env python3
"""The sign-off levels' clk_core periods and design descriptions. The chip clock's description is
written from the grade's, differing in clk_core alone."""

import argparse
import json
import re
import sys
import tomllib

CLOCK = "clk_core"
PERIOD_VARIABLE = "CLK_CORE_PERIOD_PS"


class LevelError(Exception):
    pass


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LevelError(f"{path}: {error}")


def substitute(text, variables):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)


def mode_periods(config_path):
    """clk_core's period in ps that each mode of a level's configuration gives its constraints."""
    config = load_toml(config_path)
    variables = config.get("vars", {})
    periods = {}
    for mode in config.get("mode", []):
        value = mode.get("vars", {}).get(PERIOD_VARIABLE)
        if value is None:
            raise LevelError(f"{config_path}: mode {mode.get('name')} gives no {PERIOD_VARIABLE}")
        value = substitute(value, variables)
        try:
            periods[mode["name"]] = float(value)
        except ValueError:
            raise LevelError(f"{config_path}: mode {mode['name']} gives {PERIOD_VARIABLE} = {value!r}")
    if "func" not in periods:
        raise LevelError(f"{config_path}: no func mode")
    return config, periods


def limit_period_ns(limits_path):
    """The functional clk_core period of a limits file."""
    for clock in load_toml(limits_path).get("timing", {}).get("clock", []):
        if CLOCK in clock.get("name", []) and "func" in clock.get("modes", []):
            return clock["period_ns"]
    raise LevelError(f"{limits_path}: no functional {CLOCK} period")


def description_at(base, period_ns):
    description = json.loads(json.dumps(base))
    clocks = [clock for clock in description["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise LevelError(f"the base description has {len(clocks)} entries for {CLOCK}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return description


def as_text(description):
    return json.dumps(description, indent=2) + "\n"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LevelError(str(error))


def describe(args):
    base = json.loads(read_text(args.base))
    text = as_text(description_at(base, limit_period_ns(args.limits)))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")


def check(args):
    base = json.loads(read_text(args.base))
    passed = True
    for config_path in args.configs:
        config, periods = mode_periods(config_path)
        name = config_path.rsplit("/", 1)[-1].removesuffix(".toml")
        func = periods["func"]
        failures = [f"mode {mode} reads {period:g} ps, func {func:g} ps" for mode, period in periods.items() if period != func]
        path = substitute(config.get("design", ""), config.get("vars", {}))
        if not path:
            failures.append("no design description")
        else:
            text = read_text(path)
            expected = as_text(description_at(base, round(func / 1000.0, 6)))
            described = json.loads(text)
            if described != json.loads(expected):
                keys = sorted(key for key in set(described) | set(base) if described.get(key) != json.loads(expected).get(key))
                failures.append(f"{path} is not {args.base} with {CLOCK} at {func:g} ps (differs in {', '.join(keys)})")
            elif path != args.base and text != expected:
                failures.append(f"{path} is not as written from {args.base}")
        for failure in failures:
            print(f"LEVELS FAIL {name}: {failure}")
        if not failures:
            print(f"LEVELS PASS {name}: {CLOCK} at {func:g} ps in every mode and in {path}")
        passed = passed and not failures
    return passed


def period(args):
    _, periods = mode_periods(args.config)
    print(f"{periods['func']:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("describe", help="write a level's description from the base one")
    command.add_argument("--base", default="design.json")
    command.add_argument("--limits", required=True, help="limits file that gives the level's clk_core period")
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="each level's modes and description against the base description")
    command.add_argument("--base", default="design.json")
    command.add_argument("configs", nargs="+")
    command = commands.add_parser("period", help="clk_core's period in ps at a level")
    command.add_argument("config")
    args = parser.parse_args()

    try:
        if args.command == "describe":
            describe(args)
        elif args.command == "period":
            period(args)
        elif not check(args):
            sys.exit(1)
    except (LevelError, json.JSONDecodeError) as error:
        print(f"LEVELS FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
