#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
COLUMNS = ["RVT", "LVT", "SLVT", "SRAM"]
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar"}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
ESCAPED_OR_COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\b(?:macro)?module\s+(" + NAME + r")(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"(" + NAME + r")\s*(?:#\s*\(.*?\)\s*)?(" + NAME + r")\s*\(.*\)\s*$", re.S)
ASAP7_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")


class NetlistError(Exception):
    pass


def strip_comments(text):
    # Keep escaped names, but hide any semicolon inside them from the statement split.
    def keep(match):
        if match.group(1):
            return match.group(1).replace(";", "\x00")
        return re.sub(r"[^\n]", " ", match.group(0))
    return ESCAPED_OR_COMMENT.sub(keep, text)


def read_netlist(path):
    try:
        text = strip_comments(Path(path).read_text())
    except OSError as error:
        raise NetlistError(f"{path}: cannot read ({error.strerror})")

    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        body = match.group(2)
        body_start = match.start(2)
        statements = body.split(";")
        instances = []
        position = body_start + len(statements[0]) + 1
        for statement in statements[1:]:
            start = position
            position += len(statement) + 1
            stripped = statement.strip()
            if not stripped:
                continue
            keyword = stripped.split(None, 1)[0].split("(", 1)[0].split("[", 1)[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.match(stripped)
            if not instance:
                line = text.count("\n", 0, start + len(statement) - len(statement.lstrip())) + 1
                raise NetlistError(f"{path}:{line}: cannot parse '{stripped[:60]}'")
            instances.append((instance.group(1), start))
        if name in modules:
            raise NetlistError(f"{path}: module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return text, modules


def classify(cell_type, known_modules, macro_patterns):
    match = ASAP7_CELL.match(cell_type)
    if match:
        base, suffix = match.groups()
        if suffix not in FLAVORS:
            return None
        if base.startswith(PHYSICAL_PREFIXES):
            return "physical"
        return FLAVORS[suffix]
    if cell_type in known_modules:
        return "module"
    if any(fnmatch.fnmatchcase(cell_type, pattern) for pattern in macro_patterns):
        return "macro"
    return None


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level and in all.")
    parser.add_argument("netlists", nargs="+", help="one netlist a level")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    parser.add_argument("--macro", action="append", default=None,
                        help="name pattern of a macro, counted apart (default fakeram_*, fakeregfile_*)")
    args = parser.parse_args()
    macro_patterns = args.macro or ["fakeram_*", "fakeregfile_*"]

    # PARSE
    levels = []
    definitions = {}
    try:
        for path in args.netlists:
            text, modules = read_netlist(path)
            for name in modules:
                if name in definitions:
                    raise NetlistError(f"{path}: module {name} is also defined in {definitions[name][0]}")
                definitions[name] = (path, text, modules[name])
            levels.append((path, modules))

        # CLASSIFY
        own = {}
        children = {}
        for name, (path, text, instances) in definitions.items():
            cells = Counter()
            submodules = Counter()
            for cell_type, start in instances:
                kind = classify(cell_type, definitions, macro_patterns)
                if kind is None:
                    line = text.count("\n", 0, start) + 1
                    raise NetlistError(f"{path}:{line}: unknown cell type {cell_type}")
                if kind == "module":
                    submodules[cell_type] += 1
                else:
                    cells[kind] += 1
            own[name] = cells
            children[name] = submodules
    except NetlistError as error:
        print(f"vt_share: {error}")
        print("vt_share: 0 passed, 1 failed")
        return 1

    # HIERARCHY
    # A level is the module of its netlist that nothing in the same netlist instantiates.
    def total(name, scope, stack=()):
        if name in stack:
            raise NetlistError(f"module {name} instantiates itself")
        cells = Counter(own[name])
        for child, copies in children[name].items():
            if scope is not None and child not in scope:
                continue
            for kind, count in total(child, scope, stack + (name,)).items():
                cells[kind] += count * copies
        return cells

    rows = []
    try:
        for path, modules in levels:
            instantiated = {child for name in modules for child in children[name]}
            roots = [name for name in modules if name not in instantiated]
            if len(roots) != 1:
                raise NetlistError(f"{path}: {len(roots)} top modules ({', '.join(roots)})")
            rows.append((roots[0], path, total(roots[0], set(modules))))

        instantiated = {child for name in definitions for child in children[name]}
        roots = [name for name in definitions if name not in instantiated]
        if len(roots) != 1:
            raise NetlistError(f"the netlists form {len(roots)} hierarchies ({', '.join(roots)})")
        blocks = ", ".join(f"{copies} x {child}" for child, copies in sorted(children[roots[0]].items()))
        rows.append(("all", f"{roots[0]}" + (f" with {blocks}" if blocks else ""), total(roots[0], None)))
    except NetlistError as error:
        print(f"vt_share: {error}")
        print("vt_share: 0 passed, 1 failed")
        return 1

    # REPORT
    # Macros and physical-only cells (taps, fillers, decaps) have no threshold flavor of
    # their own and stay out of the share.
    passed = failed = 0
    print(f"{'level':<14} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SRAM':>6} {'macros':>7} {'physical':>9} "
          f"{'SLVT share':>11}  result  netlist")
    for level, source, cells in rows:
        logic_cells = sum(cells[column] for column in COLUMNS)
        if logic_cells == 0:
            share = 0.0
        else:
            share = 100.0 * cells["SLVT"] / logic_cells
        ok = logic_cells > 0 and share <= args.limit
        passed += ok
        failed += not ok
        print(f"{level:<14} {cells['RVT']:>8} {cells['LVT']:>8} {cells['SLVT']:>8} {cells['SRAM']:>6} "
              f"{cells['macro']:>7} {cells['physical']:>9} {share:>10.2f}%  {'pass' if ok else 'FAIL':<6}  {source}")
    print(f"vt_share: limit {args.limit:g}%, {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
