"""Compare the port slacks of a timing view with those of the netlist it was written from."""
import argparse
import fnmatch
import sys


def read_slacks(path):
    ports = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, direction, setup, hold = fields
            slacks = []
            for value in (setup, hold):
                try:
                    slacks.append(None if value == "none" else float(value))
                except ValueError:
                    sys.exit(f"{path}:{number}: slack is not a number: {value}")
            ports[name] = (direction, *slacks)
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PATTERN,...",
                        help="port group; every port must fall in one group or in --untimed")
    parser.add_argument("--untimed", default="", help="ports left out, by name")
    parser.add_argument("--optimism", type=float, required=True, help="ps the view may read above the netlist")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the view may read below the netlist")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    netlist = read_slacks(args.netlist)
    view = read_slacks(args.view)
    failures = []
    if set(netlist) != set(view):
        failures.append(f"ports differ: {sorted(set(netlist) ^ set(view))[:5]}")

    groups = []
    for entry in args.group:
        name, _, patterns = entry.partition("=")
        groups.append((name, patterns.split(",")))
    untimed = args.untimed.split()
    members = {name: [] for name, _ in groups}
    for port in sorted(set(netlist) & set(view)):
        if port in untimed:
            continue
        found = [name for name, patterns in groups if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if len(found) != 1:
            failures.append(f"{port} is in {len(found)} groups")
            continue
        members[found[0]].append(port)

    print(f"{args.label}: view within +{args.optimism} and -{args.pessimism} ps of the netlist")
    print(f"{'group':<18} {'check':<6} {'ports':>5} {'netlist':>9} {'view':>9} {'difference':>10} {'largest':>8}  worst port")
    for name, _ in groups:
        ports = members[name]
        if not ports:
            failures.append(f"group {name} has no port")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            pairs = []
            for port in ports:
                ours, theirs = netlist[port][index], view[port][index]
                if (ours is None) != (theirs is None):
                    failures.append(f"{port} {check}: timed in only one of netlist ({ours}) and view ({theirs})")
                elif ours is not None:
                    pairs.append((ours, theirs, port))
            if not pairs:
                failures.append(f"group {name} has no {check} path")
                continue
            worst = min(pairs)
            worst_view = min(theirs for _, theirs, _ in pairs)
            largest = max(pairs, key=lambda pair: abs(pair[1] - pair[0]))
            print(f"{name:<18} {check:<6} {len(pairs):>5} {worst[0]:>9.2f} {worst_view:>9.2f}"
                  f" {worst_view - worst[0]:>+10.2f} {largest[1] - largest[0]:>+8.2f}  {worst[2]}")
            for ours, theirs, port in pairs:
                if theirs - ours > args.optimism:
                    failures.append(f"{port} {check}: view optimistic, netlist {ours:.2f} ps, view {theirs:.2f}")
                elif ours - theirs > args.pessimism:
                    failures.append(f"{port} {check}: view pessimistic, netlist {ours:.2f} ps, view {theirs:.2f}")

    for failure in failures[:40]:
        print("FAIL", failure)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
