#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+[0-9]*)_(\d+)$")
CELL_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def mix_types(mix):
    types = set()
    for entry in mix.split():
        base = entry.split(":")[0]
        match = re.match(r"^([A-Z]+[0-9]*)x", base)
        if not match:
            raise SystemExit(f"spare mix: cannot name the type of {base}")
        types.add(match.group(1).lower())
    return types


def statements(text):
    statement = []
    for word in text.split():
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not units or not start or end < 0:
        raise SystemExit(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for words in statements(text[start.end():end]):
        if len(words) < 3 or words[0] != "-":
            raise SystemExit(f"{path}: unparsed component: {' '.join(words)[:120]}")
        name = words[1].replace("\\", "")
        master = words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        if location is None:
            raise SystemExit(f"{path}: {name} is not placed")
        components.append((name, master, location))
    if len(components) != int(start.group(1)):
        raise SystemExit(f"{path}: {len(components)} components read, {start.group(1)} declared")
    return components


def main():
    parser = argparse.ArgumentParser(description="spare cell reach of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mix", required=True, help="the level's spare mix, MASTER:COUNT entries")
    parser.add_argument("--reach", type=float, required=True, help="bar in um")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    required = mix_types(args.mix)
    groups = defaultdict(list)
    types = Counter()
    cells = []
    for name, master, location in read_components(args.def_file):
        spare = SPARE_NAME.match(name)
        if spare:
            groups[int(spare.group(1))].append((spare.group(2), location))
            types[spare.group(2)] += 1
        elif CELL_MASTER.search(master) and not NOT_LOGIC.match(master):
            cells.append((name, location))

    # COMPLETE GROUPS
    centres = []
    incomplete = []
    listing = ["group        x        y  cells"]
    for index in sorted(groups):
        members = groups[index]
        centre = (sum(x for _, (x, _) in members) / len(members), sum(y for _, (_, y) in members) / len(members))
        listing.append(f"{index:5d} {centre[0]:8.1f} {centre[1]:8.1f} {len(members):6d}")
        missing = required - {kind for kind, _ in members}
        if missing:
            incomplete.append(f"{index} (no {', '.join(sorted(missing))})")
        else:
            centres.append(centre)

    # DISTANCE TO THE NEAREST GROUP
    # Distances run between placement origins, and a group's centre is the mean of its members'.
    distances = []
    for name, (x, y) in cells:
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        distances.append((nearest, name, x, y))
    distances.sort()
    beyond = [entry for entry in distances if entry[0] > args.reach]

    lines = [f"level {args.level}",
             f"spare cells {sum(types.values())}",
             "spares by type " + " ".join(f"{kind} {types[kind]}" for kind in sorted(types)),
             f"groups {len(groups)}, complete {len(centres)}"]
    if incomplete:
        lines.append("incomplete groups " + "; ".join(incomplete))
    lines.append(f"standard cells {len(cells)}")
    if distances and centres:
        middle = distances[len(distances) // 2][0]
        worst = distances[-1]
        lines.append(f"distance to the nearest complete group: median {middle:.1f} um, "
                     f"most {worst[0]:.1f} um ({worst[1]} at {worst[2]:.1f} {worst[3]:.1f})")
    lines.append(f"cells beyond {args.reach:.1f} um: {len(beyond)}")
    for distance, name, x, y in beyond[-10:]:
        lines.append(f"  {distance:7.1f} um  {name} at {x:.1f} {y:.1f}")
    passed = bool(cells) and bool(centres) and not beyond
    lines.append(f"spare reach {args.level}: {'PASS' if passed else 'FAIL'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [""] + listing) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
