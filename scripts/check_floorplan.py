#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

INGRESS = re.compile(r"^(in_|credit_return)")
EGRESS = re.compile(r"^(done_valid|select_|out_)")
MIDDLE = re.compile(r"^(rst_n|scan_|test_mode|event_)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for key, value in settings.items():
        settings[key] = value.replace("$(FLOW_HOME)", flow_home)
    return settings


def numbers(text):
    return [float(word) for word in text.split()]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find("\n" + name + " ")
    end = text.find("\nEND " + name, start)
    if start < 0 or end < 0:
        return ""
    return text[start:end]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    unplaced = 0
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            components[words[1]] = (words[2], float(place.group(1)) / units, float(place.group(2)) / units,
                                    place.group(3))
        else:
            components[words[1]] = (words[2], 0.0, 0.0, None)
            unplaced += 1

    pins = {}
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
        special = "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block)
        pins[name] = (layer.group(1) if layer else None,
                      float(place.group(1)) / units if place else None,
                      float(place.group(2)) / units if place else None,
                      bool(special))

    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", section(text, "NETS")))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", section(text, "SPECIALNETS")))

    scan_pins = {"SE": set(), "SI": set()}
    for block in section(text, "NETS").split(";"):
        for inst, pin in re.findall(r"\( (\S+) (SE|SI) \)", block):
            scan_pins[pin].add(inst)
    return die, components, unplaced, pins, routed_layers, supply_layers, scan_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    platform = settings["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["VT_FLAVORS"].split()]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in settings["MACRO_MASTERS"].split()]
    sizes = read_sizes(lefs)
    die, components, unplaced, pins, routed_layers, supply_layers, scan_pins = read_def(args.def_file)

    failures = []
    notes = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # DIE AND UTILIZATION
    check(die == numbers(settings["DIE_AREA"]), f"die {die} is not {settings['DIE_AREA']}")
    check(unplaced == 0, f"{unplaced} instances are unplaced")
    core = numbers(settings["CORE_AREA"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    check(not missing, f"no LEF size for {missing[:5]}")
    used = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes)
    utilization = 100.0 * used / core_area
    limit = float(settings["PLACE_UTIL_MAX"])
    check(utilization <= limit, f"utilization {utilization:.1f}% is over {limit}%")
    notes.append(f"utilization {utilization:.1f}% (floorplan target {settings['CORE_UTILIZATION']}%, limit {limit}%)")

    # PINS
    pin_layer = settings["PIN_LAYER"]
    ingress = numbers(settings["INGRESS_SPAN"])
    middle = numbers(settings["MIDDLE_SPAN"])
    egress = numbers(settings["EGRESS_SPAN"])
    signal_pins = {name: pin for name, pin in pins.items() if not pin[3]}
    check(signal_pins, "the DEF has no signal pins")
    for name, (layer, x, y, _) in sorted(signal_pins.items()):
        if x is None:
            failures.append(f"pin {name} is not placed")
            continue
        check(layer == pin_layer, f"pin {name} is on {layer}, not {pin_layer}")
        check(abs(y - die[3]) < 0.5, f"pin {name} is not on the north edge (y = {y})")
        base = name.split("[")[0]
        if base == "clk":
            centre = (middle[0] + middle[1]) / 2
            check(abs(x - centre) <= 1.0, f"clk is at x = {x}, not at the middle ({centre})")
        elif INGRESS.match(base):
            check(ingress[0] <= x <= ingress[1], f"ingress pin {name} at x = {x} is outside {ingress}")
        elif EGRESS.match(base):
            check(egress[0] <= x <= egress[1], f"egress pin {name} at x = {x} is outside {egress}")
        elif MIDDLE.match(base):
            check(middle[0] <= x <= middle[1], f"pin {name} at x = {x} is outside the middle {middle}")
        else:
            failures.append(f"pin {name} belongs to no pin group")

    notes.append(f"signal pins {len(signal_pins)}")

    # MACROS
    srams = sorted((x, name, orient, y) for name, (master, x, y, orient) in components.items()
                   if master == "fakeram_256x128")
    check(len(srams) == 8, f"{len(srams)} bank SRAMs instead of 8")
    width, height = sizes.get("fakeram_256x128", (0, 0))
    for slot, (x, name, orient, y) in enumerate(srams):
        plain = name.replace("\\", "")
        expected = "FN" if slot % 2 == 0 else "N"
        check(orient == expected, f"SRAM {plain} is {orient}, expected {expected} (MY, R0 pairs)")
        check(abs(y) < 1e-3, f"SRAM {plain} is not on the south edge (y = {y})")
        found = re.search(r"gen_bank\[(\d+)\]\S*u_sram(\d+)", plain)
        check(found and int(found.group(1)) * 4 + int(found.group(2)) == slot,
              f"SRAM {plain} is in slot {slot} from the west")
        if slot % 2 == 1:
            channel = x - (srams[slot - 1][0] + width)
            check(abs(channel - float(settings["SRAM_LANE_CHANNEL"])) < 1e-3,
                  f"lane channel west of {plain} is {channel:.3f} um")
    tables = [(name, x, y, orient) for name, (master, x, y, orient) in components.items()
              if master == "fakeregfile_128x64"]
    check(len(tables) == 1, f"{len(tables)} count tables instead of 1")
    for name, x, y, orient in tables:
        table_height = sizes["fakeregfile_128x64"][1]
        check(y >= height and y + table_height <= die[3], f"count table is outside the band (y = {y})")
        check(ingress[0] - 2 <= x <= ingress[1], f"count table at x = {x} is not under the ingress pins")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    check(settings["MAX_ROUTING_LAYER"] == top_layer,
          f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} is not the specification's {top_layer}")
    above = [layer for layer in routed_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    check(not above, f"signal wires on {sorted(above)}, above {top_layer}")
    above = [layer for layer in supply_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply)]
    check(not above, f"supply wires on {sorted(above)}, above {top_supply}")
    pin_above = LAYER_ORDER.index(pin_layer) > LAYER_ORDER.index(top_layer)
    check(not pin_above, f"pin layer {pin_layer} is above {top_layer}")

    # SCAN
    flops = {name: master for name, (master, *_) in components.items() if re.match(r"(DFF|SDF|ASYNC)", master)}
    scan = [name for name, master in flops.items() if master.startswith("SDF")]
    plain = [name for name, master in flops.items() if not master.startswith("SDF")]
    check(scan, "no scan flops")
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    open_enable = [name for name in scan if name not in scan_pins["SE"]]
    check(not open_enable, f"{len(open_enable)} scan flops have no scan enable")
    open_input = [name for name in scan if name not in scan_pins["SI"]]
    if args.chains:
        check(not open_input, f"{len(open_input)} scan inputs are not stitched")
    notes.append(f"scan flops {len(scan)}, stitched scan inputs {len(scan) - len(open_input)}")
    gates = [name for name, (master, *_) in components.items() if master.startswith("ICG")]
    check(gates, "no clock gates")
    untested = [name for name in gates if name not in scan_pins["SE"]]
    check(not untested, f"{len(untested)} clock gates have no test enable")
    notes.append(f"clock gates {len(gates)}")

    for note in notes:
        print("note:", note)
    for failure in failures:
        print("FAIL:", failure)
    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
