#!/usr/bin/env python3
"""Turns a net-level VCD of a flat netlist into a pin-level VCD that OpenSTA's read_vcd annotates."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import read_netlist  # noqa: E402


def sta_name(verilog_name):
    """OpenSTA escapes brackets, dividers and backslashes inside an escaped Verilog name."""
    return re.sub(r"([\[\]/\\])", r"\\\1", verilog_name)


def expand(net):
    """A net bit list for one connection token, part-selects included."""
    match = re.match(r"^(\S+)\[(\d+):(\d+)\]$", net)
    if not match:
        return [net]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_pins(netlist_path):
    """Pins by net bit, and pins by instance and port, in OpenSTA's names."""
    instances, ports = read_netlist(netlist_path)
    pins = {}
    cell_pins = {}
    for name, (_cell, connections) in instances.items():
        instance = sta_name(name)
        for pin, nets in connections.items():
            bits = [bit for net in nets for bit in expand(net)]
            if len(bits) == 1:
                names = [f"{instance}/{pin}"]
            else:
                names = [f"{instance}/{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
            cell_pins[(name, pin)] = names
            for bit, pin_name in zip(bits, names):
                pins.setdefault(bit, []).append(pin_name)
    for port in ports["input"] | ports["output"]:
        pins.setdefault(port, []).append(port)
    return pins, cell_pins


def identifier(number):
    chars = []
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        chars.append(chr(33 + digit))
    return "".join(chars)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the netlist, dot separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--held", help="list of the pins that hold one value through the dump")
    args = parser.parse_args()

    pins, cell_pins = net_pins(args.netlist)
    target = args.scope.split(".")
    scope = []
    bits_of = {}              # VCD id -> list of (bit offset from the left, new id)
    widths = {}
    new_ids = {}              # net bit -> new id
    declared = []
    unmatched = 0

    with open(args.vcd) as source, open(args.out, "w") as sink:
        # HEADER
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                # Icarus puts the unit on a line of its own.
                block = line
                while "$end" not in block:
                    block += next(source)
                sink.write(" ".join(block.split()) + "\n")
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope[:len(target)] == target and len(scope) <= len(target) + 8:
                width, code, name = int(words[2]), words[3], words[4]
                if len(words) > 6 and words[5].startswith("["):
                    match = re.match(r"\[(\d+)(:(\d+))?\]", words[5])
                    high = int(match.group(1))
                    low = int(match.group(3)) if match.group(3) else high
                else:
                    high = low = None
                if scope == target:
                    # A net of the netlist, seen from the netlist's own scope.
                    if high is None:
                        bits = [name]
                    else:
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    keys = [("net", bit) for bit in bits]
                else:
                    # A port of a cell, whose instance name the dump may split at its dots.
                    instance = ".".join(scope[len(target):])
                    names = cell_pins.get((instance, name))
                    if names is None or len(names) != width:
                        continue
                    keys = [("pin", pin) for pin in names]
                widths[code] = width
                for offset, key in enumerate(keys):
                    if key[0] == "net" and key[1] not in pins:
                        unmatched += 1
                        continue
                    if key not in new_ids:
                        new_ids[key] = identifier(len(new_ids))
                        declared.append(key)
                    bits_of.setdefault(code, []).append((offset, new_ids[key]))
            elif words[0] == "$enddefinitions":
                break
        if not new_ids:
            sys.exit(f"vcd_pins: no net of {args.netlist} found under {args.scope} in {args.vcd}")
        # A pin that a cell's port gives is not named again through its net.
        from_cells = {key[1] for key in declared if key[0] == "pin"}
        written = 0
        pins_of = {}          # new id -> pin names
        sink.write("$scope module power $end\n")
        for key in declared:
            for pin in ([key[1]] if key[0] == "pin" else pins[key[1]]):
                if key[0] == "net" and pin in from_cells:
                    continue
                sink.write(f"$var wire 1 {new_ids[key]} {pin} $end\n")
                pins_of.setdefault(new_ids[key], []).append(pin)
                written += 1
        sink.write("$upscope $end\n$enddefinitions $end\n")

        # VALUE CHANGES
        last = {}
        changed = set()
        for line in source:
            if not line.strip() or line.startswith("$"):
                continue
            first = line[0]
            if first == "#":
                sink.write(line)
            elif first in "bB":
                value, code = line[1:].split()
                if code not in bits_of:
                    continue
                # Leading zeros are left out of a vector's value.
                value = value.rjust(widths[code], "0" if value[0] == "1" else value[0])
                for offset, new in bits_of[code]:
                    bit = value[offset]
                    if last.get(new) != bit:
                        if new in last:
                            changed.add(new)
                        last[new] = bit
                        sink.write(f"{bit}{new}\n")
            elif first in "01xXzZ":
                code = line[1:].strip()
                for _offset, new in bits_of.get(code, ()):
                    if last.get(new) != first:
                        if new in last:
                            changed.add(new)
                        last[new] = first
                        sink.write(f"{first}{new}\n")
    print(f"vcd_pins: {written} pins from {len(declared)} dumped bits, {unmatched} dumped bits not in the netlist")

    # HELD PINS
    # A bit counts as held when its first value is 0 or 1 and never changes in the window.
    if args.held:
        held = 0
        with open(args.held, "w") as sink:
            for new, names in pins_of.items():
                if new in changed or last.get(new) not in ("0", "1"):
                    continue
                for pin in names:
                    sink.write(f"{pin}\t{last[new]}\n")
                    held += 1
        print(f"vcd_pins: {held} pins held at one value")


if __name__ == "__main__":
    main()
