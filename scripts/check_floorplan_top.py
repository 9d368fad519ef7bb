#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
import tomllib

# The specification's limit for a channel between partitions, held here also for each gap to a die edge
# (Plan, Floorplan). No setting of the flow carries it.
CHANNEL_MAX = 12.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TCL_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_STAGE = re.compile(r"^(BUF|HB|INV|CKINV)")


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


# PROJECT SETTINGS
def read_floorplan(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set (\w+) (-?[\d.]+)\s*$", text, re.M):
        values[name] = float(value)
    for name, value in re.findall(r"^set (\w+) \{([-\d. ]+)\}\s*$", text, re.M):
        values[name] = [float(word) for word in value.split()]
    for source, names in re.findall(r"^lassign \$(\w+) ([\w ]+)$", text, re.M):
        if isinstance(values.get(source), list):
            values.update(zip(names.split(), values[source]))

    places = {}
    block = re.search(r"set partition_places \[dict create \\\n(.*?\])\]\n", text, re.S)
    need(block, f"{path}: no partition_places")
    for name, x, y, orient in re.findall(r"(\w+) \[list (\S+) (\S+) (\w+)\]", block.group(1)):
        places[name] = (x, y, orient)

    bands = []
    block = re.search(r"set pin_bands \[list \\\n(.*?)\]\n", text, re.S)
    need(block, f"{path}: no pin_bands")
    for patterns, side, low, high in re.findall(r"\{([^}]*)\} (\w+) (\S+) (\S+)", block.group(1)):
        bands.append((patterns.split(), side, low, high))

    aliases = {}
    for name, source, expression in re.findall(r"^set (\w+) (?:\$(\w+)|\[expr \{\$(\w+)\}\])\s*$", text, re.M):
        aliases[name] = source or expression
    layers = re.search(r"place_pins -hor_layers \{([^}]*)\} -ver_layers \{([^}]*)\}", text)
    need(layers, f"{path}: no place_pins layers")
    supplies = dict(re.findall(r"add_global_connection -net (\w+) .*-(power|ground)", text))
    blocked = re.search(r"foreach layer \{([^}]*)\} \{\n\s*odb::dbObstruction_create", text)
    need(blocked, f"{path}: no keep-out routing blockages")
    for name in ("die_width", "die_height", "spine_bottom", "spine_top", "m5_pitch", "keepout_left",
                 "keepout_bottom", "keepout_right", "keepout_top"):
        need(name in values, f"{path}: no value for {name}")
    return {"values": values, "places": places, "bands": bands, "aliases": aliases,
            "edge_layers": {"left": layers.group(1).split(), "right": layers.group(1).split(),
                            "top": layers.group(2).split(), "bottom": layers.group(2).split()},
            "supplies": supplies, "blocked_layers": blocked.group(1).split()}


def read_make_settings(path):
    settings = {}
    for name, value in re.findall(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", open(path).read(), re.M):
        settings[name] = value
    return settings


def read_scan_clocks(path):
    text = open(path).read()
    start = text.find("# SCAN PORTS")
    need(start >= 0, f"{path}: no SCAN PORTS section")
    end = re.compile(r"\n# [A-Z ]+\n").search(text, start + 1)
    scan = text[start:end.start() if end else len(text)]
    clocks = dict(re.findall(r"^set (\w+) \[at_mean_arrival (\w+)\]", text, re.M))
    lists = {name: ports.split() for name, ports in re.findall(r"^set (\w+) \[get_ports \{([^}]*)\}\]", scan, re.M)}
    chains = {}
    for variable, arguments in re.findall(r"^\s*set_input_delay \{\*\}\$(\w+) (.*)$", scan, re.M):
        need(variable in clocks, f"{path}: {variable} is no clock")
        listed = re.search(r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]$", arguments)
        if listed:
            ports = (listed.group(1) or listed.group(2)).split()
        else:
            ports = lists.get(arguments.split()[-1].lstrip("$"))
            need(ports is not None, f"{path}: no port list in '{arguments}'")
        for port in ports:
            found = re.fullmatch(r"scan_in\[(\d+)\]", port)
            if found:
                chains[int(found.group(1))] = clocks[variable]
    need(chains, f"{path}: no scan_in port has an input delay")
    return chains


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        found = re.fullmatch(r"(\d+) (\w+) (\d+)", line.strip())
        need(found, f"{path}:{number}: unparsed line '{line.strip()}'")
        chains[int(found.group(1))] = (found.group(2), int(found.group(3)))
    need(chains, f"{path}: no chains")
    return chains


# LEF
def read_lefs(paths):
    lef = {"sizes": {}, "outputs": {}, "sites": {}, "widths": {}, "vias": {}}
    for path in paths:
        kind = name = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not line[0].isspace():
                if words[0] == "END":
                    kind = name = pin = layer = None
                elif words[-1] != ";":
                    kind, name = words[0], words[1] if len(words) > 1 else None
                    if kind == "VIA":
                        lef["vias"][name] = {}
                continue
            if kind in ("MACRO", "SITE") and words[0] == "SIZE" and pin is None:
                table = lef["sizes"] if kind == "MACRO" else lef["sites"]
                table[name] = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "PIN":
                pin = words[1]
            elif kind == "MACRO" and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                lef["outputs"].setdefault(name, set()).add(pin)
            elif kind == "MACRO" and pin and words == ["END", pin]:
                pin = None
            elif kind == "LAYER" and words[0] == "WIDTH" and name not in lef["widths"]:
                lef["widths"][name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif kind == "VIA" and words[0] == "RECT" and layer:
                box = [round(float(word) * 1000) for word in words[1:5]]
                lef["vias"][name][layer] = merge(lef["vias"][name].get(layer), box)
    return lef


def merge(box, other):
    if box is None:
        return list(other)
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def gap(box, other):
    return max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])


def transform(box, orient, x, y):
    x0, y0, x1, y1 = box
    corners = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)], "W": [(-y0, x0), (-y1, x1)],
               "E": [(y0, -x0), (y1, -x1)], "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
               "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)]}[orient]
    xs = [point[0] + x for point in corners]
    ys = [point[1] + y for point in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


# DEF
def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    need(not words, "DEF section ends inside a statement")


def rule_via(words):
    fields = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    need("PATTERN" not in fields, "via pattern is not read")
    bottom, _, top = fields["LAYERS"]
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = {}
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
        shapes[layer] = [origin_x + offset_x - half_x - enclose_x, origin_y + offset_y - half_y - enclose_y,
                         origin_x + offset_x + half_x + enclose_x, origin_y + offset_y + half_y + enclose_y]
    return shapes


def read_via_section(words, vias):
    name = words[1]
    if "VIARULE" in words:
        vias[name] = rule_via(words)
        return
    shapes = {}
    for index, word in enumerate(words):
        if word == "RECT":
            layer = words[index + 1]
            box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            shapes[layer] = merge(shapes.get(layer), box)
        elif word == "POLYGON":
            raise Unreadable(f"via {name} has a polygon")
    vias[name] = shapes


def metal_layers(via):
    return [layer for layer in via if layer in LAYER_ORDER]


def wire_shapes(words, start, widths, vias, special, net):
    """Yields (layer, box) for one ROUTED or NEW path starting at words[start] (the layer)."""
    layer = words[start]
    index = start + 1
    width = None
    if special:
        width = int(words[index])
        index += 1
    else:
        width = widths.get(layer)
    last = None
    while index < len(words) and words[index] not in ("NEW", ";") and not (
            words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "STYLE")):
        word = words[index]
        if word == "+":
            index += 3
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            index += 2
        elif word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            extension = None
            if words[index + 3] != ")":
                extension = int(words[index + 3])
                index += 1
            index += 4
            if last is not None:
                half = width / 2
                end = half if not special else 0
                if extension is not None:
                    end = extension
                if x == last[0]:
                    box = [x - half, min(y, last[1]) - end, x + half, max(y, last[1]) + end]
                elif y == last[1]:
                    box = [min(x, last[0]) - end, y - half, max(x, last[0]) + end, y + half]
                else:
                    raise Unreadable(f"net {net} has a diagonal wire on {layer}")
                yield layer, box
            last = (x, y)
        elif word == "RECT":
            need(last is not None, f"net {net}: RECT without a point")
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            yield layer, [last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1]
            index += 7
        elif word == "VIRTUAL":
            raise Unreadable(f"net {net} has a virtual point")
        else:
            via = vias.get(word)
            need(via is not None and last is not None, f"net {net}: unknown word '{word}' on {layer}")
            for via_layer, box in via.items():
                yield via_layer, [last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]]
            metals = metal_layers(via)
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1


def read_def(path, lef, keepout_box, blocked_layers):
    design = {"components": {}, "unplaced": [], "rows": [], "pins": {}, "connections": {}, "net_of": {},
              "keepout": [], "signal_layers": {}, "supply_layers": {}, "clearance": {}, "m3_near": [],
              "nets": 0, "special_nets": []}
    vias = {name: dict(shapes) for name, shapes in lef["vias"].items()}
    ndr_widths = {}
    section = None
    body = []
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                    section = words[0]
                    body = []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    design["complete"] = True
                continue
            if words[0] == "END" and words[1:] == [section]:
                handle_section(section, body, design, lef, vias, ndr_widths, keepout_box, blocked_layers)
                design.setdefault("sections", set()).add(section)
                section = None
                continue
            body.append(line)
    need(units == 1000, f"{path}: DEF units are {units}, not 1000")
    need(design.get("complete"), f"{path}: no END DESIGN")
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        need(name in design.get("sections", ()), f"{path}: no {name} section")
    return design


def note_shape(design, kind, owner, layer, box, keepout_box, blocked_layers):
    if layer not in blocked_layers:
        return
    if overlaps(box, keepout_box):
        design["keepout"].append(f"{kind} {owner} on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) "
                                 f"({box[2] / 1000:.3f}, {box[3] / 1000:.3f})")
    key = (kind, layer)
    distance = gap(box, keepout_box)
    if key not in design["clearance"] or distance < design["clearance"][key][0]:
        design["clearance"][key] = (distance, owner, box)
    if layer == "M3" and kind == "supply" and box[0] < keepout_box[2] and box[2] > keepout_box[0]:
        design["m3_near"].append(box)


def handle_section(section, body, design, lef, vias, ndr_widths, keepout_box, blocked_layers):
    if section == "VIAS":
        for words in statements(body):
            read_via_section(words, vias)
    elif section == "NONDEFAULTRULES":
        for words in statements(body):
            rule = words[1]
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    ndr_widths.setdefault(rule, {})[words[index + 1]] = int(words[index + 3])
    elif section == "COMPONENTS":
        for words in statements(body):
            need(words[0] == "-", f"unparsed component '{' '.join(words[:4])}'")
            name, master = words[1], words[2]
            place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            if not place:
                design["unplaced"].append(name)
                continue
            index = place[0]
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            design["components"][name] = (master, x, y, orient, words[index])
            size = lef["sizes"].get(master)
            need(size is not None, f"no LEF size for {master}")
            width, height = round(size[0] * 1000), round(size[1] * 1000)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = [x, y, x + width, y + height]
            if overlaps(box, keepout_box):
                design["keepout"].append(f"instance {name} ({master}) at ({x / 1000:.3f}, {y / 1000:.3f})")
    elif section == "PINS":
        for words in statements(body):
            need(words[0] == "-", f"unparsed pin '{' '.join(words[:4])}'")
            read_pin(words, design, keepout_box, blocked_layers)
    elif section == "SPECIALNETS":
        for words in statements(body):
            need(words[0] == "-", f"unparsed special net '{' '.join(words[:4])}'")
            net = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else None
            design["special_nets"].append((net, use))
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index > 0 and \
                        (words[index - 1] == "+" or word == "NEW"):
                    if word == "SHIELD":
                        raise Unreadable(f"special net {net} has shield wiring")
                    for layer, box in wire_shapes(words, index + 1, lef["widths"], vias, True, net):
                        design["supply_layers"].setdefault(net, set()).add(layer)
                        note_shape(design, "supply", net, layer, box, keepout_box, blocked_layers)
                elif word in ("POLYGON", "RECT", "VIA") and words[index - 1] == "+":
                    raise Unreadable(f"special net {net} has a {word} outside a path")
    elif section == "NETS":
        widths_default = {layer: round(width * 1000) for layer, width in lef["widths"].items()}
        for words in statements(body):
            need(words[0] == "-", f"unparsed net '{' '.join(words[:4])}'")
            net = words[1]
            design["nets"] += 1
            index = 2
            members = []
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                design["net_of"][(words[index + 1], words[index + 2])] = net
                index += 4
            design["connections"][net] = members
            widths = dict(widths_default)
            if "NONDEFAULTRULE" in words:
                rule = ndr_widths.get(words[words.index("NONDEFAULTRULE") + 1])
                need(rule is not None, f"net {net}: unknown rule")
                for layer, width in rule.items():
                    widths[layer] = max(widths.get(layer, 0), width)
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and (words[index - 1] == "+" or word == "NEW"):
                    for layer, box in wire_shapes(words, index + 1, widths, vias, False, net):
                        design["signal_layers"].setdefault(layer, set()).add(net)
                        note_shape(design, "signal", net, layer, box, keepout_box, blocked_layers)
    body.clear()


def read_pin(words, design, keepout_box, blocked_layers):
    name = words[1]
    special = "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"))
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    shapes = []
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER" and words[index - 1] == "+":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            box = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            pending.append((layer, box))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, box in pending:
                shapes.append((layer, transform(box, orient, x, y)))
            pending = []
            index += 6
        elif word in ("POLYGON", "VIA") and words[index - 1] == "+":
            raise Unreadable(f"pin {name} has a {word}")
        else:
            index += 1
    need(not pending, f"pin {name} has shapes without a placement")
    design["pins"][name] = (shapes, special, direction)
    for layer, box in shapes:
        note_shape(design, "supply pin" if special else "pin", name, layer, box, keepout_box, blocked_layers)


# SCAN TRACE
def driver(design, lef, net):
    found = []
    for inst, pin in design["connections"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, (None, None, None))[2] == "INPUT":
                found.append(("PIN", pin))
            continue
        master = design["components"].get(inst, (None,))[0]
        if pin in lef["outputs"].get(master, ()):
            found.append((inst, pin))
    return found


def trace_clock(design, lef, net, cache):
    path = []
    for _ in range(64):
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        drivers = driver(design, lef, net)
        if len(drivers) != 1:
            root = f"<{len(drivers)} drivers on {net}>"
            break
        inst, pin = drivers[0]
        if inst == "PIN":
            root = pin
            break
        master = design["components"][inst][0]
        if master.startswith("ICG"):
            net = design["net_of"].get((inst, "CLK"))
        elif CLOCK_STAGE.match(master):
            net = design["net_of"].get((inst, "A"))
        else:
            root = f"<{master} {inst}>"
            break
        if net is None:
            root = f"<open input at {inst}>"
            break
    else:
        root = "<clock path too deep>"
    for visited in path:
        cache[visited] = root
    return root


def scan_source(design, lef, net, flops):
    """Follows a scan input back through buffers to a scan flop or to a block or port pin."""
    for _ in range(32):
        drivers = driver(design, lef, net)
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if inst == "PIN" or inst not in flops and not BUFFER.match(design["components"][inst][0]):
            return (inst, pin)
        if inst in flops:
            return (inst, pin) if pin == "QN" else None
        net = design["net_of"].get((inst, "A"))
        if net is None:
            return None
    return None


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    try:
        plan = read_floorplan(args.floorplan)
        settings = read_make_settings(args.settings)
        limits = tomllib.load(open(args.limits, "rb"))
        scan_clocks = read_scan_clocks(args.sdc)
        chain_file = read_chain_file(args.chains)
        lef = read_lefs(args.lef)
        values = plan["values"]
        keepout = [round(values[name] * 1000) for name in ("keepout_left", "keepout_bottom", "keepout_right",
                                                            "keepout_top")]
        design = read_def(args.def_file, lef, keepout, plan["blocked_layers"])
        need("srb_partition" in lef["sizes"], "no LEF size for srb_partition")
        need("TOP_SCAN_CORE_CHAINS" in settings and "TOP_SCAN_LAST_PARTITION" in settings,
             f"{args.settings}: no TOP_SCAN_CORE_CHAINS or TOP_SCAN_LAST_PARTITION")
        top_layer = limits["routing"]["top_layer"]
        top_supply = limits["routing"]["top_supply_layer"]
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        print("check_floorplan_top: 1 failed")
        return 1

    # DIE
    die_width, die_height = values["die_width"], values["die_height"]
    die = [value / 1000 for value in design["die"]]
    check(die == [0.0, 0.0, die_width, die_height], f"die {die} is not 0 0 {die_width} {die_height}")
    check(not design["unplaced"], f"{len(design['unplaced'])} instances are unplaced, such as {design['unplaced'][:3]}")

    # PLL KEEP-OUT
    for words in design["rows"]:
        site = lef["sites"].get(words[2])
        if site is None:
            failures.append(f"row {words[1]}: no LEF size for site {words[2]}")
            continue
        site_width, site_height = (round(value * 1000) for value in site)
        x, y, count_x, count_y, step_x, step_y = (int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                                  int(words[11]), int(words[12]))
        width = (count_x - 1) * step_x + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
        if overlaps([x, y, x + width, y + height], keepout):
            design["keepout"].append(f"row {words[1]} at ({x / 1000:.3f}, {y / 1000:.3f}), {width / 1000:.3f} um wide")
    check(plan["blocked_layers"] == LAYER_ORDER[:LAYER_ORDER.index(top_layer) + 1],
          f"keep-out blockages on {plan['blocked_layers']}, not M1 to {top_layer}")
    for entry in design["keepout"][:20]:
        failures.append(f"in the keep-out: {entry}")
    check(len(design["keepout"]) <= 20, f"{len(design['keepout'])} objects in the keep-out in all")
    notes.append(f"keep-out x {values['keepout_left']:g} to {values['keepout_right']:g}, y {values['keepout_bottom']:g} "
                 f"to {values['keepout_top']:g} um: {len(design['keepout'])} instances, rows or shapes on "
                 f"{plan['blocked_layers'][0]} to {plan['blocked_layers'][-1]} inside, rows {len(design['rows'])}")
    for kind in ("signal", "supply", "pin", "supply pin"):
        nearest = [(distance, layer, owner, box) for (shape_kind, layer), (distance, owner, box)
                   in design["clearance"].items() if shape_kind == kind]
        if nearest:
            distance, layer, owner, box = min(nearest)
            notes.append(f"nearest {kind} shape to the keep-out: {owner} on {layer} at ({box[0] / 1000:.3f}, "
                         f"{box[1] / 1000:.3f}) ({box[2] / 1000:.3f}, {box[3] / 1000:.3f}), {distance / 1000:.3f} um away")
    below = [box[3] for box in design["m3_near"] if box[3] <= keepout[1]]
    above = [box[1] for box in design["m3_near"] if box[1] >= keepout[3]]
    inside = [box for box in design["m3_near"] if overlaps(box, keepout)]
    check(below and above, "no M3 supply shapes found beside the keep-out")
    if below and above:
        notes.append(f"M3 supply shapes over x {values['keepout_left']:g} to {values['keepout_right']:g} stop at y "
                     f"{max(below) / 1000:.3f} and restart at {min(above) / 1000:.3f}, {len(inside)} reach inside")

    # PIN SIDES
    die_box = design["die"]
    resolved = {}
    for name, value in values.items():
        if isinstance(value, float):
            resolved[name] = value
    partition_width, partition_height = lef["sizes"]["srb_partition"]
    pitch = values["m5_pitch"]

    def on_grid(microns):
        return math.floor(microns / pitch + 1e-6) * pitch

    resolved["partition_width"] = partition_width
    resolved["partition_height"] = partition_height
    resolved["east_x"] = on_grid(die_width - partition_width)
    resolved["north_y"] = on_grid(die_height - partition_height)
    for name, source in plan["aliases"].items():
        if source in resolved:
            resolved[name] = resolved[source]

    def resolve(word):
        if word.startswith("$"):
            need(word[1:] in resolved, f"{args.floorplan}: cannot resolve {word}")
            return resolved[word[1:]]
        return float(word)

    try:
        bands = [(patterns, side, resolve(low), resolve(high)) for patterns, side, low, high in plan["bands"]]
        places = {name: (resolve(x), resolve(y), orient) for name, (x, y, orient) in plan["places"].items()}
    except (Unreadable, ValueError) as error:
        print(f"FAIL: cannot read the inputs: {type(error).__name__}: {error}")
        print("check_floorplan_top: 1 failed")
        return 1
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin[1]}
    check(signal_pins, "the DEF has no signal pins")
    counts = {}
    for name, (shapes, _, _) in sorted(signal_pins.items()):
        if not shapes:
            failures.append(f"pin {name} has no placed shape")
            continue
        box = [min(s[1][0] for s in shapes), min(s[1][1] for s in shapes), max(s[1][2] for s in shapes),
               max(s[1][3] for s in shapes)]
        layers = sorted({s[0] for s in shapes})
        if box[0] == die_box[0]:
            edge = "left"
        elif box[2] == die_box[2]:
            edge = "right"
        elif box[3] == die_box[3]:
            edge = "top"
        elif box[1] == die_box[1]:
            edge = "bottom"
        else:
            edge = "none"
        rules = [band for band in bands if any(fnmatch.fnmatchcase(name, pattern) for pattern in band[0])]
        if len(rules) != 1:
            failures.append(f"pin {name} falls under {len(rules)} pin rules")
            continue
        patterns, side, low, high = rules[0]
        if edge in ("left", "right"):
            along = (box[1] / 1000, box[3] / 1000)
        else:
            along = (box[0] / 1000, box[2] / 1000)
        check(edge == side and low <= along[0] and along[1] <= high,
              f"pin {name} is on the {edge} edge at {along[0]:.3f} to {along[1]:.3f} um, wanted {side} {low:g} to {high:g}")
        check(all(layer in plan["edge_layers"][side] for layer in layers),
              f"pin {name} is on {layers}, not {plan['edge_layers'][side]}")
        key = (" ".join(patterns), side, low, high)
        extent = counts.setdefault(key, [0, math.inf, -math.inf])
        extent[0] += 1
        extent[1] = min(extent[1], along[0])
        extent[2] = max(extent[2], along[1])
    south = [name for name, (shapes, _, _) in signal_pins.items() if any(s[1][1] == die_box[1] for s in shapes)]
    check(not south, f"{len(south)} signal pins on the south edge, such as {south[:3]}")
    for (patterns, side, low, high), (count, first, last) in counts.items():
        notes.append(f"pins {patterns}: {count} on the {side} edge within {first:.3f} to {last:.3f} um "
                     f"(band {low:g} to {high:g})")
    supply_south = sorted({f"{name} on {layer}" for name, (shapes, special, _) in design["pins"].items() if special
                           for layer, box in shapes if box[1] == die_box[1]})
    notes.append(f"signal pins {len(signal_pins)}, south edge {len(south)}; supply pins with shapes on the south "
                 f"edge: {supply_south or 'none'}")
    # The block is fed from above, so its supply pins lie on the supply layers alone.
    supply_low = sorted({f"{name} on {layer}" for name, (shapes, special, _) in design["pins"].items() if special
                         for layer, box in shapes if LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer)})
    check(not supply_low, f"supply pins on signal layers: {supply_low}")

    # PARTITIONS
    partitions = {name: entry for name, entry in design["components"].items() if entry[0] == "srb_partition"}
    check(sorted(partitions) == sorted(places), f"partitions {sorted(partitions)} are not {sorted(places)}")
    width, height = round(partition_width * 1000), round(partition_height * 1000)
    boxes = {}
    grid = round(pitch * 1000)
    for name, (x, y, orient) in sorted(places.items()):
        if name not in partitions:
            continue
        _, found_x, found_y, found_orient, status = partitions[name]
        boxes[name] = [found_x, found_y, found_x + width, found_y + height]
        check(found_orient == TCL_ORIENT[orient], f"{name} is {found_orient}, the floorplan places it {orient}")
        check((found_x, found_y) == (round(x * 1000), round(y * 1000)),
              f"{name} is at ({found_x / 1000:.3f}, {found_y / 1000:.3f}), the floorplan places it at ({x:.3f}, {y:.3f})")
        check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
        check(found_x % grid == 0 and found_y % grid == 0, f"{name} origin is off the M5 grid")
        if found_y == die_box[1]:
            check(found_orient == "N", f"{name} at the south edge is {found_orient}, not R0")
        elif 0 <= die_box[3] - (found_y + height) < grid:
            check(found_orient == "FS", f"{name} at the north edge is {found_orient}, not MX")
        else:
            failures.append(f"{name} is neither at the south edge nor flush with the north edge")
        if found_x != die_box[0]:
            check(0 <= die_box[2] - (found_x + width) < grid, f"{name} is neither at x = 0 nor flush with the east edge")
        notes.append(f"{name} {orient} at ({found_x / 1000:.3f}, {found_y / 1000:.3f})")
    if len(boxes) == 4:
        west = sorted((box for box in boxes.values() if box[0] == die_box[0]), key=lambda box: box[1])
        east = sorted((box for box in boxes.values() if box[0] != die_box[0]), key=lambda box: box[1])
        check(len(west) == 2 and len(east) == 2, "the partitions are not two in each column")
        if len(west) == 2 and len(east) == 2:
            channels = {
                "channel between the south pair": east[0][0] - west[0][2],
                "channel between the north pair": east[1][0] - west[1][2],
                "west gap": min(west[0][0], west[1][0]) - die_box[0],
                "east gap": die_box[2] - max(east[0][2], east[1][2]),
                "south gap": min(west[0][1], east[0][1]) - die_box[1],
                "north gap": die_box[3] - max(west[1][3], east[1][3]),
            }
            for label, value in channels.items():
                check(0 <= value <= CHANNEL_MAX * 1000, f"{label} is {value / 1000:.3f} um, limit {CHANNEL_MAX:g}")
            notes.append("channels " + ", ".join(f"{label} {value / 1000:.3f}" for label, value in channels.items())
                         + f" um (limit {CHANNEL_MAX:g})")
            spine = (min(west[1][1], east[1][1]) - max(west[0][3], east[0][3])) / 1000
            check(abs(spine - (values["spine_top"] - values["spine_bottom"])) < 1e-6,
                  f"spine between the pairs is {spine:.3f} um, not {values['spine_bottom']:g} to {values['spine_top']:g}")

    # ROUTING LAYERS
    limit = LAYER_ORDER.index(top_layer)
    above = {layer: nets for layer, nets in design["signal_layers"].items()
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit}
    for layer, nets in sorted(above.items()):
        failures.append(f"{len(nets)} signal nets have wires or vias on {layer}, such as {sorted(nets)[:3]}")
    signal_metal = sorted((layer for layer in design["signal_layers"] if layer in LAYER_ORDER), key=LAYER_ORDER.index)
    check(signal_metal, "no signal wiring in the DEF")
    supplies = plan["supplies"]
    check(supplies, "no supply nets in the floorplan")
    for net, use in design["special_nets"]:
        layers = design["supply_layers"].get(net, set())
        high = sorted(layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
        if net not in supplies:
            check(not high, f"special net {net} has shapes on {high}, which carry supply only")
        else:
            check(use == {"power": "POWER", "ground": "GROUND"}[supplies[net]], f"special net {net} is {use}")
        beyond = [layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) >
                  LAYER_ORDER.index(top_supply)]
        check(not beyond, f"special net {net} has shapes on {beyond}, above {top_supply}")
        notes.append(f"special net {net} on {' '.join(sorted((l for l in layers if l in LAYER_ORDER), key=LAYER_ORDER.index))}")
    pin_high = sorted({name for name, (shapes, special, _) in signal_pins.items()
                       for layer, _ in shapes if LAYER_ORDER.index(layer) > limit})
    check(not pin_high, f"signal pins above {top_layer}: {pin_high[:3]}")
    notes.append(f"signal nets {design['nets']} on {signal_metal[0]} to {signal_metal[-1]}" if signal_metal else
                 "no signal wiring")

    # SCAN
    core_chains = int(settings["TOP_SCAN_CORE_CHAINS"])
    last_partition = settings["TOP_SCAN_LAST_PARTITION"]
    expected = sorted(scan_clocks)
    check(expected == list(range(len(expected))), f"scan_in ports with clocks are {expected}")
    check(sorted(chain_file) == expected, f"the chain file lists chains {sorted(chain_file)}, the SDC {expected}")
    ports = sorted(int(m.group(1)) for name in signal_pins for m in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if m)
    outputs = sorted(int(m.group(1)) for name in signal_pins for m in [re.fullmatch(r"scan_out\[(\d+)\]", name)] if m)
    check(ports == expected and outputs == expected, f"scan ports in the DEF: in {ports}, out {outputs}")
    behind = [index for index in expected if scan_clocks[index] == "clk"]
    check(len(behind) == core_chains, f"{len(behind)} chains on clk, TOP_SCAN_CORE_CHAINS is {core_chains}")
    flops = {name for name, entry in design["components"].items() if entry[0].startswith("SDF")}
    check(flops, "no scan flops in the DEF")
    source = {}
    for flop in flops:
        net = design["net_of"].get((flop, "SI"))
        found = scan_source(design, lef, net, flops) if net else None
        if found is None:
            failures.append(f"scan input of {flop} does not trace back to a flop or port")
            continue
        source.setdefault(found, []).append(flop)
    branched = [key for key, members in source.items() if len(members) > 1]
    check(not branched, f"{len(branched)} scan outputs feed more than one scan input, such as {branched[:2]}")
    clock_cache = {}
    walked = set()
    rows = []
    for index in expected:
        clock = scan_clocks[index]
        head = (last_partition, f"scan_out[{index}]") if index < core_chains else ("PIN", f"scan_in[{index}]")
        members = []
        current = head
        while current in source and len(members) <= len(flops):
            flop = source[current][0]
            members.append(flop)
            current = (flop, "QN")
        walked.update(members)
        wrong = [flop for flop in members
                 if trace_clock(design, lef, design["net_of"].get((flop, "CLK"), ""), clock_cache) != clock]
        listed_clock, listed_count = chain_file.get(index, (None, None))
        check(members, f"chain {index} has no flops behind {head[0]}/{head[1]}")
        check(listed_clock == clock, f"chain {index} is listed on {listed_clock}, the SDC shifts it on {clock}")
        check(listed_count == len(members), f"chain {index} traces {len(members)} flops, listed {listed_count}")
        check(not wrong, f"chain {index}: {len(wrong)} flops are not clocked by {clock}, such as {wrong[:2]}")
        rows.append(f"{index}:{clock}:{len(members)}")
    stray = sorted(flops - walked)
    check(not stray, f"{len(stray)} scan flops are on no chain, such as {stray[:3]}")
    notes.append(f"scan chains {len(expected)} (chain:clock:flops) " + " ".join(rows) +
                 f", scan flops {len(flops)}, on chains {len(walked)}")

    for note in notes:
        print("note:", note)
    for failure in failures:
        print("FAIL:", failure)
    print(f"check_floorplan_top: {len(failures)} failed" if failures else "check_floorplan_top: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
