#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path


def drops(folder, net, level):
    """Worst drop at each instance of one supply net, over its supply pins, in V."""
    path = Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"error: {path} is missing")
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            worst[name] = max(worst.get(name, 0.0), abs(float(row["Voltage"]) - level))
    if not worst:
        sys.exit(f"error: {path} holds no voltages")
    return worst


def instances_of(def_file, master):
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(master)} ")
    with open(def_file) as text:
        names = [found.group(1).replace("\\", "") for found in map(pattern.match, text) if found]
    if not names:
        sys.exit(f"error: no instance of {master} in {def_file}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--partition-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partitions", nargs="+", default=[f"u_partition{index}" for index in range(4)])
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysed corner, in V")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # A cell's drop is the top's drop at its partition's supply pins plus the partition's own drop at
    # the cell. It is summed over the SRAM rows, where the current is densest.
    srams = instances_of(args.partition_def, args.sram)
    lines = [f"{'net':<5} {'partition':<14} {'sram':<56} {'top_mv':>7} {'own_mv':>7} {'sum_pct':>8}"]
    worst = {}
    for net, level in (("VDD", args.supply), ("VSS", 0.0)):
        top = drops(args.top_ir, net, level)
        own = drops(args.partition_ir, net, level)
        for partition in args.partitions:
            if partition not in top:
                sys.exit(f"error: {partition} has no {net} voltage at the top")
            top_drop = top[partition]
            for sram in srams:
                if sram not in own:
                    sys.exit(f"error: {sram} has no {net} voltage in the partition")
                own_drop = own[sram]
                share = 100 * (top_drop + own_drop) / args.supply
                lines.append(f"{net:<5} {partition:<14} {sram:<56} {1e3 * top_drop:7.2f} {1e3 * own_drop:7.2f} "
                             f"{share:8.3f}")
                worst[net] = max(worst.get(net, 0.0), share)

    failed = [net for net, share in worst.items() if share > args.limit_pct]
    lines.append("")
    for net, share in worst.items():
        lines.append(f"{net}: worst summed drop {share:.3f}% against {args.limit_pct}%")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(worst):]))
    if failed:
        sys.exit(f"error: summed drop over {args.limit_pct}% on {', '.join(failed)}")


if __name__ == "__main__":
    main()
