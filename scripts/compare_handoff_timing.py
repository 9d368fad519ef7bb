"""Compare endpoint slacks under the written constraints with those under the original ones."""
import argparse
import re
import sys

HELPER_NAMES = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|sdc\.tcl")


FLAGGED = ("unclocked", "unconstrained")


def read_slacks(path):
    slacks = {}
    flagged = {kind: set() for kind in FLAGGED}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            side, group, endpoint, value = fields
            if side in FLAGGED:
                flagged[side].add(endpoint)
                continue
            try:
                slacks[(side, group, endpoint)] = float(value)
            except ValueError:
                sys.exit(f"{path}:{number}: slack is not a number: {value}")
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks, flagged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--original", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--sdc", required=True, help="the written constraints")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    failures = []
    with open(args.sdc) as sdc:
        for number, line in enumerate(sdc, 1):
            if HELPER_NAMES.search(line):
                failures.append(f"{args.sdc}:{number} names the budget helper: {line.strip()[:100]}")

    original, original_flagged = read_slacks(args.original)
    written, written_flagged = read_slacks(args.written)
    for kind in FLAGGED:
        names = sorted(written_flagged[kind])
        listed = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
        print(f"{kind} pins: {len(original_flagged[kind])} under the original, {len(names)} written {listed}".rstrip())
    if original_flagged["unclocked"] or written_flagged["unclocked"]:
        failures.append("registers are unclocked")
    if original_flagged["unconstrained"] != written_flagged["unconstrained"]:
        gap = original_flagged["unconstrained"] ^ written_flagged["unconstrained"]
        failures.append(f"unconstrained pins differ: {len(gap)} in only one session, such as {sorted(gap)[0]}")
    if set(original) != set(written):
        failures.append(f"endpoints differ: {len(set(original) ^ set(written))} in only one report")
    worst = 0.0
    for key in sorted(set(original) & set(written)):
        gap = written[key] - original[key]
        worst = max(worst, abs(gap))
        if abs(gap) > args.tolerance:
            failures.append(f"{' '.join(key)}: {original[key]:.2f} ps under the original, {written[key]:.2f} written")

    for side in ("max", "min"):
        keys = [key for key in original if key[0] == side]
        if keys:
            key = min(keys, key=original.get)
            print(f"worst {side}: {key[2]} ({key[1]}) {original[key]:.2f} ps, written {written.get(key, float('nan')):.2f}")
    print(f"{len(original)} endpoints, largest difference {worst:.3f} ps (tolerance {args.tolerance} ps)")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
