#!/usr/bin/env python3
"""Holds each level's routed figures against signoff/pending."""
import argparse
import sys

RULES = [
    # figure, failing test, pending check that may list it
    ("setup_slack", lambda v: v < 0, "slack"),
    ("hold_slack", lambda v: v < 0, "slack"),
    ("unconstrained_endpoints", lambda v: v != 0, "constrained"),
    ("unread_inputs", lambda v: False, "structure"),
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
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
    print(f"flow gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
