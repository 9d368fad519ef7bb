#!/usr/bin/env python3
"""Patch for the routed top: the mapped cone's cells with their connections to signals of the
base, and the register inputs that they drive."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import read_directions, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mapped', required=True, help='cone netlist on spare types')
    parser.add_argument('--cuts', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    ports, instances, assigns = read_netlist(args.mapped)

    # SIGNALS
    # A cone input is a pin of the base (INSTANCE/PIN) or a port; a cell's output takes the
    # cell's name.
    signal = {}
    registers = []
    drives = []
    ties = []
    for line in open(args.cuts):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'cut':
            _, net, kind, where = fields
            signal[net] = f'port:{where}' if kind == 'port' else where
        elif fields[0] == 'register':
            _, port, reason, name, master, output = fields
            registers.append((port, reason, name, master, output))
        elif fields[0] == 'tie':
            ties.append((fields[1], fields[2]))
        elif fields[0] == 'drive':
            _, port, name, pin = fields
            drives.append((port, name, pin))
    for port, reason, name, master, output in registers:
        if reason == 'new' and output != '-':
            signal[output] = f'{name}/QN'

    names = {}
    for number, instance in enumerate(sorted(instances)):
        names[instance] = f'eco_{number}'
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                signal[net] = names[instance]

    def resolve(net):
        seen = 0
        while net in assigns and seen < 100:
            net = assigns[net]
            seen += 1
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f'constant {net} in the mapped cone; tie cells must be mapped')
        if net not in signal:
            raise SystemExit(f'net {net} of the mapped cone has no source')
        return signal[net]

    # PATCH
    lines = ['# cell NAME TYPE OUTPUT_PIN INPUT_PIN=SIGNAL ...',
             '# register NAME new D=SIGNAL (a spare flop takes its place)',
             '# drive INSTANCE/PIN SIGNAL (a pin of the base moves to SIGNAL)',
             '# tie OLD NEW (the loads of tie cell OLD move to tie cell NEW)',
             '# SIGNAL: a patch cell, INSTANCE/PIN of the base, or port:NAME', '']
    count = collections.Counter()
    for instance in sorted(instances, key=lambda name: int(names[name].split('_')[1])):
        master, pins = instances[instance]
        output = [pin for pin in pins if pin in outputs[master]]
        if len(output) != 1:
            raise SystemExit(f'{instance}: {len(output)} outputs')
        inputs = ' '.join(f'{pin}={resolve(net)}' for pin, net in sorted(pins.items()) if pin not in output)
        lines.append(f'cell {names[instance]} {master} {output[0]} {inputs}')
        count[master] += 1
    lines.append('')
    for port, reason, name, master, output in registers:
        lines.append(f'register {name} {reason} D={resolve(port)}')
    for port, name, pin in drives:
        lines.append(f'drive {name}/{pin} {resolve(port)}')
    for old, moved in ties:
        lines.append(f'tie {old} {moved}')
    with open(args.out, 'w') as patch:
        patch.write('\n'.join(lines) + '\n')

    print(f'patch: {sum(count.values())} cells, {len(registers)} new registers, {len(drives)} pins driven anew, {len(ties)} tie moves')
    for master, number in sorted(count.items()):
        print(f'  {number:4d} {master}')


if __name__ == '__main__':
    main()
