#!/usr/bin/env python3
"""Counts, for each routing and via layer, the wire and via shapes of the NETS section that
one DEF has and the other lacks."""
import argparse
import collections
import re
import sys


def shapes(path):
    found = collections.defaultdict(collections.Counter)
    in_nets = False
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not in_nets:
            continue
        if words[0] == "-":
            net = words[1]
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^+;]*?)(?=\s+NEW\s|\s*;|\s*\+|$)", line):
            layer, rest = segment
            points = re.findall(r"\(([^)]*)\)", rest)
            vias = [word for word in rest.replace("(", " ( ").replace(")", " ) ").split()
                    if not re.fullmatch(r"[-\d*()]+|RECT|MASK|\d+", word)]
            found[layer][(net, tuple(points), tuple(vias))] += 1
            for via in vias:
                found[via][(net, tuple(points))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before = shapes(args.before)
    after = shapes(args.after)
    if not before or not after:
        sys.exit("def_layer_diff: no routed nets found")
    print(f"{'layer':<24} {'removed':>8} {'added':>8}")
    for layer in sorted(set(before) | set(after)):
        removed = sum((before[layer] - after[layer]).values())
        added = sum((after[layer] - before[layer]).values())
        if removed or added:
            print(f"{layer:<24} {removed:>8} {added:>8}")


if __name__ == "__main__":
    main()
