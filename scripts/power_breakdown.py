#!/usr/bin/env python3
"""Splits a level's per-instance power table into SRAMs, clock network, registers, logic and repair cells."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
REGISTER = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_netlist(path):
    """Returns the instances (name -> cell, pin -> nets) and the module's ports by direction."""
    text = Path(path).read_text()
    ports = {"input": set(), "output": set()}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = match.group(5).lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[word].add(f"{name}[{index}]")
            else:
                ports[word].add(name)
            continue
        if word in ("module", "endmodule", "wire", "assign", "inout"):
            continue
        if word.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body, re.S):
            nets = nets.strip().strip("{}")
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def unit_of(name, level):
    """First level of hierarchy, with array indices folded, or the register's own name at the level."""
    if "." in name:
        head = name.split(".", 1)[0]
        return re.sub(r"\[\d+\]", "[*]", head)
    base = re.split(r"[\[$]", name, 1)[0]
    return f"{level} ({base})"


class Netlist:
    def __init__(self, path, level):
        self.instances, self.ports = read_netlist(path)
        self.level = level
        self.sinks = collections.defaultdict(list)     # net -> (instance, pin) of inputs
        self.outputs = {}                              # instance -> output nets
        for name, (cell, pins) in self.instances.items():
            driven = []
            for pin, nets in pins.items():
                macro_like = cell in MACROS or cell == "srb_partition"
                if pin in OUTPUT_PINS and not macro_like:
                    driven.extend(nets)
                else:
                    for net in nets:
                        self.sinks[net].append((name, pin))
            self.outputs[name] = driven

    def cell(self, name):
        return self.instances[name][0]

    def clock_network(self, roots):
        """Cells of the clock trees from the clock ports down to the register clock pins."""
        found = {}
        queue = collections.deque(root for root in roots if root in self.ports["input"])
        seen = set(queue)
        while queue:
            net = queue.popleft()
            for name, pin in self.sinks.get(net, ()):
                cell = self.cell(name)
                if REGISTER.match(cell) or LATCH.match(cell) or cell in MACROS or cell == "srb_partition":
                    continue
                if GATE.match(cell):
                    if pin != "CLK":
                        continue
                    found[name] = "clock gates"
                elif BUFFER.match(cell):
                    found[name] = "clock buffers and inverters"
                else:
                    found[name] = "other clock logic"
                for out in self.outputs[name]:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    def scan_enable_tree(self):
        found = set()
        queue = collections.deque(["scan_en"])
        seen = {"scan_en"}
        while queue:
            net = queue.popleft()
            for name, _pin in self.sinks.get(net, ()):
                if BUFFER.match(self.cell(name)) and name not in found:
                    found.add(name)
                    for out in self.outputs[name]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return found

    def endpoints(self, skip):
        """For every cell outside `skip`, the units whose register or macro inputs it reaches."""
        memo = {}

        def net_units(net, stack):
            units = set()
            if net in self.ports["output"]:
                units.add(("port", "output ports"))
            for name, pin in self.sinks.get(net, ()):
                cell = self.cell(name)
                if REGISTER.match(cell) or LATCH.match(cell):
                    if pin == "SI" or LATCH.match(cell):
                        units.add(("scan", "scan in"))
                    elif pin == "SE":
                        units.add(("scan", "scan enable"))
                    else:
                        units.add(("unit", unit_of(name, self.level)))
                elif cell == "srb_partition":
                    units.add(("unit", "u_partition[*] inputs"))
                elif cell in MACROS:
                    units.add(("unit", unit_of(name, self.level)))
                elif GATE.match(cell):
                    units.add(("unit", unit_of(name, self.level)))
                elif name in skip:
                    continue
                else:
                    units |= cell_units(name, stack)
            return units

        def cell_units(name, stack):
            if name in memo:
                return memo[name]
            if name in stack:
                return set()
            stack.add(name)
            units = set()
            for net in self.outputs[name]:
                units |= net_units(net, stack)
            stack.discard(name)
            memo[name] = frozenset(units)
            return memo[name]

        sys.setrecursionlimit(1_000_000)
        for name in self.instances:
            if name not in skip:
                cell_units(name, set())
        return memo


# CLASSIFICATION
def classify(table, netlist, clock_pins, macro_mw, partition_figure):
    level = netlist.level
    clock = netlist.clock_network(["clk", "pclk"])
    scan_enable = netlist.scan_enable_tree()
    skip = set(clock) | scan_enable
    skip |= {name for name, (cell, _pins) in netlist.instances.items()
             if REGISTER.match(cell) or LATCH.match(cell) or cell in MACROS or cell == "srb_partition"}
    reach = netlist.endpoints(skip)

    groups = collections.defaultdict(float)          # (category, detail) -> W
    counts = collections.Counter()
    leakage = collections.defaultdict(float)
    registers = collections.defaultdict(float)
    logic = collections.defaultdict(float)
    scan_hold = [0, 0.0]
    sram = 0.0
    table_total = 0.0
    missing = 0

    def add(category, detail, watts, name=None):
        groups[(category, detail)] += watts
        counts[(category, detail)] += 1

    for row in table:
        name, cell = row["instance"], row["cell"]
        total = float(row["total_w"])
        internal = float(row["internal_w"])
        table_total += total
        suffix = cell.rsplit("_", 1)[-1] if "_ASAP7_75t_" in cell else None
        if suffix in FLAVOURS:
            leakage[FLAVOURS[suffix]] += float(row["leakage_w"])
        elif cell in MACROS:
            leakage["SRAM macros"] += float(row["leakage_w"])
        if name not in netlist.instances and not FILL.match(cell):
            missing += 1
        if cell in MACROS:
            watts = total + macro_mw[cell] / 1000.0
            sram += watts
            add("SRAMs", cell, watts)
        elif cell == "srb_partition":
            if partition_figure is not None:
                add("partitions", "srb_partition", partition_figure / 1000.0)
        elif FILL.match(cell):
            if total:
                add("other", "fill and tap cells", total)
        elif name in clock:
            add("clock network", clock[name], total)
        elif REGISTER.match(cell):
            pin = clock_pins.get(name)
            if pin is None:
                add("registers", "data and output (clock pin not estimated)", total)
            else:
                pin = min(pin, internal)
                add("clock network", "register clock pins (estimate)", pin)
                add("registers", "data, output and leakage", total - pin)
            registers[unit_of(name, level)] += total
        elif LATCH.match(cell):
            add("scan wiring", "lockup latches", total)
        elif name.startswith("hold"):
            add("hold cells", "hold*", total)
            kinds = {kind for kind, _unit in reach.get(name, ())}
            if kinds == {"scan"}:
                scan_hold[0] += 1
                scan_hold[1] += total
        elif name in scan_enable:
            add("scan wiring", "scan_en buffer tree", total)
        elif re.match(r"^(input|output)\d+$", name):
            add("port buffers", "input*, output*", total)
        elif re.match(r"^(rebuffer|load_slew|remap)", name):
            kinds = {kind for kind, _unit in reach.get(name, ())}
            if kinds == {"scan"}:
                add("scan wiring", "scan-only buffers", total)
            else:
                add("repair buffers", re.match(r"^(rebuffer|load_slew|remap)", name).group(1) + "*", total)
        else:
            targets = reach.get(name, frozenset())
            kinds = {kind for kind, _unit in targets}
            if kinds == {"scan"}:
                add("scan wiring", "scan-only buffers", total)
                continue
            units = sorted(unit for kind, unit in targets if kind in ("unit", "port"))
            if not units:
                units = ["(no register or port reached)"]
            add("combinational logic", "", total)
            for unit in units:
                logic[unit] += total / len(units)
    return {
        "groups": groups, "counts": counts, "leakage": leakage, "registers": registers, "logic": logic,
        "sram_w": sram, "table_w": table_total, "missing": missing, "scan_hold": scan_hold,
    }


# REPORT
def mw(watts):
    return f"{watts * 1000.0:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder that holds LEVEL/6_final.v")
    parser.add_argument("--level", required=True, choices=["srb_partition", "srb_top"])
    parser.add_argument("--table", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--clock-pins", help="registers' clock-pin internal power (TSV)")
    parser.add_argument("--limits", default="signoff/srb_partition.limits.toml")
    parser.add_argument("--partition", help="summary JSON of the partition's run of the same kind")
    parser.add_argument("--own-only", action="store_true",
                        help="top only: leave the partitions out where their run of the same kind is missing")
    parser.add_argument("--label", default="")
    parser.add_argument("--reference-mw", type=float, help="total to compare with")
    parser.add_argument("--tolerance", type=float, default=2.0, help="per cent allowed from --reference-mw")
    parser.add_argument("--out", required=True, help="output stem: STEM.rst, STEM.csv, STEM.json")
    args = parser.parse_args()

    for path in (args.table, args.limits):
        if not Path(path).is_file():
            fail(f"no file {path}")
    macro_mw = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
    netlist_path = Path(args.build) / args.level / "6_final.v"
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    netlist = Netlist(netlist_path, args.level)

    with open(args.table) as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    if not table:
        fail(f"{args.table} has no rows")
    for row in table:
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            if not math.isfinite(float(row[column])):
                fail(f"{args.table}: {row['instance']} has {column} {row[column]}")

    clock_pins = {}
    if args.clock_pins:
        with open(args.clock_pins) as handle:
            clock_pins = {row["instance"]: float(row["clock_pin_internal_w"])
                          for row in csv.DictReader(handle, delimiter="\t")}
        if not clock_pins:
            fail(f"{args.clock_pins} has no rows")

    partition_mw = partition_sram_mw = 0.0
    if args.level == "srb_top" and not args.own_only:
        if not args.partition:
            fail("the top needs --partition, the summary of the partition's run, or --own-only")
        summary = json.loads(Path(args.partition).read_text())
        partition_mw, partition_sram_mw = summary["total_mw"], summary["sram_mw"]

    result = classify(table, netlist, clock_pins, macro_mw, None if args.own_only else partition_mw)
    if result["missing"]:
        fail(f"{result['missing']} instances of the table are not in {netlist_path}")

    groups = result["groups"]
    partitions = 0 if args.own_only else sum(1 for row in table if row["cell"] == "srb_partition")
    total_w = result["table_w"] + (result["sram_w"] - sum(float(row["total_w"]) for row in table
                                                         if row["cell"] in MACROS))
    total_w += partitions * partition_mw / 1000.0
    classified = sum(groups.values())
    if abs(classified - total_w) > 1e-9 * max(1.0, total_w) + 1e-12:
        fail(f"the groups add up to {classified * 1e3:.6f} mW, the level to {total_w * 1e3:.6f} mW")
    sram_w = result["sram_w"] + partitions * partition_sram_mw / 1000.0
    logic_w = total_w - sram_w

    # TABLES
    label = f" ({args.label})" if args.label else ""
    order = ["partitions", "SRAMs", "clock network", "registers", "combinational logic", "hold cells",
             "scan wiring", "port buffers", "repair buffers", "other"]
    rows = []
    for category in order:
        for (group, detail), watts in sorted(groups.items()):
            if group == category:
                share = 100.0 * watts / total_w
                rows.append([category, detail, result["counts"][(group, detail)], mw(watts), f"{share:.1f}"])
    rows.append(["total", "", "", mw(total_w), "100.0"])
    rows.append(["logic power", "total less the SRAMs as counted", "", mw(logic_w),
                 f"{100.0 * logic_w / total_w:.1f}"])
    lines = [f"{args.level}{label}", "-" * len(f"{args.level}{label}"), "",
             rst_table(["Group", "Detail", "Cells", "mW", "%"], rows), ""]

    registers = sorted(result["registers"].items(), key=lambda item: -item[1])
    lines += [rst_table(["Register unit", "mW"], [[unit, mw(watts)] for unit, watts in registers]), ""]
    logic = sorted(result["logic"].items(), key=lambda item: -item[1])
    lines += [rst_table(["Logic unit (cone)", "mW"], [[unit, mw(watts)] for unit, watts in logic]), ""]
    leakage = sorted(result["leakage"].items())
    lines += [rst_table(["Leakage class", "mW"], [[flavour, mw(watts)] for flavour, watts in leakage]), ""]
    count, watts = result["scan_hold"]
    lines.append(f"Hold cells that reach scan inputs only: {count}, {mw(watts)} mW.")

    verdict = 0
    if args.reference_mw is not None:
        deviation = 100.0 * (total_w * 1000.0 - args.reference_mw) / args.reference_mw
        within = abs(deviation) <= args.tolerance
        lines.append(f"Total {total_w * 1000.0:.3f} mW against {args.reference_mw:.3f} mW: "
                     f"{deviation:+.2f} % ({'within' if within else 'outside'} {args.tolerance} %).")
        verdict = 0 if within else 1
    text = "\n".join(lines) + "\n"
    Path(f"{args.out}.rst").write_text(text)

    with open(f"{args.out}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["section", "group", "detail", "cells", "mw"])
        for (group, detail), watts in sorted(groups.items()):
            writer.writerow(["group", group, detail, result["counts"][(group, detail)], mw(watts)])
        for unit, watts in registers:
            writer.writerow(["registers", unit, "", "", mw(watts)])
        for unit, watts in logic:
            writer.writerow(["logic", unit, "", "", mw(watts)])
        for flavour, watts in leakage:
            writer.writerow(["leakage", flavour, "", "", mw(watts)])

    summary = {"level": args.level, "label": args.label, "total_mw": total_w * 1e3, "sram_mw": sram_w * 1e3,
               "logic_mw": logic_w * 1e3,
               "groups": {f"{group}/{detail}": watts * 1e3 for (group, detail), watts in groups.items()},
               "registers": {unit: watts * 1e3 for unit, watts in registers},
               "logic": {unit: watts * 1e3 for unit, watts in logic},
               "leakage": {flavour: watts * 1e3 for flavour, watts in leakage},
               "scan_hold": {"cells": count, "mw": watts * 1e3}}
    Path(f"{args.out}.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
