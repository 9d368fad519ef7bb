#!/usr/bin/env python3
"""Holds each level's routed figures against signoff/pending."""
import argparse
import sys
import tomllib

RULES = [
    # figure, failing test, pending check that may list it
    ("setup_slack", lambda v: v < 0, "slack"),
    ("hold_slack", lambda v: v < 0, "slack"),
    ("unconstrained_endpoints", lambda v: v != 0, "constrained"),
    ("unrouted_nets", lambda v: v != 0, "routing"),
    ("router_violations", lambda v: v != 0, "routing"),
    ("illegal_placement", lambda v: v != 0, "placement"),
    ("broken_supply_VDD", lambda v: v != 0, "grid"),
    ("broken_supply_VSS", lambda v: v != 0, "grid"),
]


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check, figure):
    # A sign-off key names the check that will judge the item; a key without a colon is the
    # project's own, for a figure that no sign-off check judges the same way.
    if f"{level}_{figure}" in keys:
        return True
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def allowed_unread(config):
    # The input ports that the level's sign-off configuration allows to go unread
    with open(config, "rb") as file:
        entries = tomllib.load(file).get("allow", [])
    return sorted(name for entry in entries if entry.get("what") == "unread_input"
                  for name in entry.get("names", []))


def check_unread(level, figures, config, keys, pending):
    # The unread inputs must be exactly those the structure check allows, since CI does not run it.
    if "unread_input_names" not in figures:
        print(f"{level}: unread_input_names missing")
        return False
    value = figures["unread_input_names"].strip()
    unread = [] if value == "none" else sorted(value.split(","))
    try:
        allowed = allowed_unread(config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"{level}: cannot read the allowed unread inputs from {config}: {error}")
        return False
    extra = [name for name in unread if name not in allowed]
    missing = [name for name in allowed if name not in unread]
    if not extra and not missing:
        print(f"{level}: unread_inputs {len(unread)}, as {config} allows")
        return True
    text = []
    if extra:
        text.append(f"{len(extra)} unread but not allowed ({', '.join(extra[:8])}{' ...' if len(extra) > 8 else ''})")
    if missing:
        text.append(f"{len(missing)} allowed but read ({', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''})")
    if listed(keys, level, "structure", "unread_inputs"):
        print(f"{level}: unread_inputs {'; '.join(text)} (listed)")
        return True
    print(f"{level}: unread_inputs {'; '.join(text)}, not listed in {pending}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--configs", default="signoff", help="folder of each level's LEVEL.toml")
    parser.add_argument("reports", nargs="+", help="LEVEL=PATH of a gate report")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    passed = failed = 0
    for entry in args.reports:
        level, _, path = entry.partition("=")
        try:
            with open(path) as report:
                figures = dict(line.split(None, 1) for line in report if line.strip())
        except OSError as error:
            print(f"{level}: cannot read {path}: {error}")
            failed += 1
            continue
        for figure, fails, check in RULES:
            if figure not in figures:
                print(f"{level}: {figure} missing from {path}")
                failed += 1
                continue
            try:
                value = float(figures[figure])
            except ValueError:
                print(f"{level}: cannot parse {figure} '{figures[figure].strip()}'")
                failed += 1
                continue
            bad = fails(value) or (figure == "router_violations" and value < 0)
            if bad and not listed(keys, level, check, figure):
                print(f"{level}: {figure} {value:g} is not listed in {args.pending}")
                failed += 1
            else:
                note = " (listed)" if bad else ""
                print(f"{level}: {figure} {value:g}{note}")
                passed += 1
        if check_unread(level, figures, f"{args.configs}/{level}.toml", keys, args.pending):
            passed += 1
        else:
            failed += 1
    print(f"flow gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
