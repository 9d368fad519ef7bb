#!/usr/bin/env python3
"""Splice the routed nets of the ECO's routing session into the patched DEF, and list the layers
that each spliced net's wiring uses before and after."""
import argparse
import collections
import re
import sys

LAYER = re.compile(r'(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)')
VIA = re.compile(r'\)\s+(\S+)\s*(?:\(|$|;)')


def net_entries(path):
    """Each net of the NETS section as name -> (first line, last line) and the file's lines."""
    lines = open(path).read().split('\n')
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith('- ') and start is None:
            start = number
            name = stripped.split()[1].replace('\\', '')
        if start is not None and stripped.endswith(';'):
            entries[name] = (start, number)
            start = None
    return lines, entries


def routing(entry):
    """The wiring lines of a net's entry, without its closing semicolon."""
    lines = []
    for line in entry:
        if '+ ROUTED' in line or (lines and line.strip().startswith('NEW ')):
            lines.append(line.rstrip().rstrip(';').rstrip())
    return lines


FIRST_VIA = re.compile(r'(?i)via12|via1_')
VIA_END = re.compile(r'\)\s+(\w+)\s*$')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def statement_points(statement):
    points = []
    x = y = None
    for match in POINT.finditer(statement.split('RECT')[0]):
        x = x if match.group(1) == '*' else int(match.group(1))
        y = y if match.group(2) == '*' else int(match.group(2))
        points.append((x, y))
    return points


def without_pins(entry, boxes, margin, held):
    """A net's entry without its M1 wiring and first vias inside the given pin boxes. Its M2
    wires there stay, so that the rest of the net keeps its shape and area."""
    if not boxes:
        return entry
    head = [line for line in entry if '+ ROUTED' not in line and not line.strip().startswith('NEW ')]
    statements = routing(entry)
    kept = []
    for statement in statements:
        inside = False
        layer = LAYER.search(statement)
        ending = VIA_END.search(statement)
        lowest = (layer and layer.group(1) == 'M1') or (ending and FIRST_VIA.match(ending.group(1)))
        for x, y in statement_points(statement):
            for x0, y0, x1, y1 in boxes:
                if lowest and x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                    inside = True
        if not inside:
            kept.append(re.sub(r'^(\s*)(\+ ROUTED|NEW)', r'\1NEW', statement))
    if kept:
        kept[0] = re.sub(r'^(\s*)NEW', r'\1+ ROUTED', kept[0])
    head = [line.rstrip().rstrip(';').rstrip() for line in head]
    lines = [line for line in head if line.strip()] + kept
    lines[-1] = lines[-1].rstrip().rstrip(';').rstrip() + ' ;'
    return lines


def layers(text):
    used = collections.Counter()
    for match in LAYER.finditer(text):
        used[match.group(1)] += 1
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='nets of the patch, one "NAME KIND" a line')
    parser.add_argument('--held', nargs='+', required=True, help='layers whose wires must not change')
    parser.add_argument('--margin', type=int, default=50, help='around a removed pin, in DEF units')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    changed = {}
    free = {}
    for line in open(args.nets):
        fields = line.split()
        if not fields:
            continue
        changed[fields[0]] = fields[1]
        free[fields[0]] = [tuple(int(value) for value in field.rsplit(':', 1)[1].split(','))
                           for field in fields[2:] if field.startswith('-')]
    patched, patched_entries = net_entries(args.patched)
    routed, routed_entries = net_entries(args.routed)

    # SPLICE
    replacement = {}
    rows = []
    faults = []
    for name, kind in sorted(changed.items()):
        plain = name.replace('\\', '')
        if plain not in patched_entries or plain not in routed_entries:
            faults.append(f'{name}: missing from the {"patched" if plain not in patched_entries else "routed"} DEF')
            continue
        first, last = routed_entries[plain]
        wiring = routing(routed[first:last + 1])
        pins = len(re.findall(r'\(\s*\S+\s+\S+\s*\)', patched[patched_entries[plain][0]].split('+')[0]))
        if not wiring and kind != 'lost' and pins > 1:
            faults.append(f'{name}: not routed')
        kept = patched[patched_entries[plain][0]:patched_entries[plain][1] + 1]
        before = '\n'.join(kept)
        kept = without_pins(kept, free[name], args.margin, args.held)
        # The routing session's wires are added to those the net keeps, after its pins. Where the
        # branch reaches the old pin, a via that lands on the old one is left to the old wiring.
        if routing(kept):
            wiring = [line.replace('+ ROUTED', 'NEW') for line in wiring]
            old_vias = [(statement_points(line)[-1], line.split()[-1]) for line in routing(kept)
                        if statement_points(line) and VIA_END.search(line)]
            merged_wiring = []
            for line in wiring:
                points = statement_points(line)
                ending = VIA_END.search(line)
                if points and ending and any(via == ending.group(1) and abs(point[0] - points[-1][0]) <= args.margin
                                             and abs(point[1] - points[-1][1]) <= args.margin
                                             for point, via in old_vias):
                    if len(points) == 1:
                        continue
                    line = line[:ending.start()].rstrip()
                merged_wiring.append(line)
            wiring = merged_wiring
        merged = kept[:-1] + [kept[-1].rstrip().rstrip(';').rstrip()] + wiring
        merged[-1] = merged[-1].rstrip() + ' ;'
        text = '\n'.join(merged)
        old = layers(before)
        new = layers(text)
        for layer in args.held:
            if old[layer] != new[layer]:
                faults.append(f'{name}: {old[layer]} segments on {layer} before, {new[layer]} after')
        replacement[patched_entries[plain][0]] = (patched_entries[plain][1], merged)
        rows.append((name, kind, sum(new.values()) - sum(old.values()),
                     ' '.join(f'{layer}:{count}' for layer, count in sorted(new.items()))))

    output = []
    number = 0
    while number < len(patched):
        if number in replacement:
            last, lines = replacement[number]
            output.extend(lines)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    with open(args.out, 'w') as result:
        result.write('\n'.join(output))

    # REPORT
    with open(args.report, 'w') as report:
        report.write(f'nets spliced: {len(rows)}\n\n')
        report.write(f'{"net":50s} {"kind":7s} {"added":>6s}  segments by layer after\n')
        for name, kind, added, used in rows:
            report.write(f'{name:50s} {kind:7s} {added:6d}  {used}\n')
        report.write('\n' + ('\n'.join(faults) if faults else 'no wire of the held layers changed') + '\n')
    print(f'nets spliced: {len(rows)}, faults: {len(faults)}')
    for fault in faults[:20]:
        print('  ' + fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
