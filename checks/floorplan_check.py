#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION_PCT = 53.0
# Taps take about 0.7 points and placement repair and the scan_en tree up to 2 more, on top of the netlist's
# cells that size the core.
UTILIZATION_TOLERANCE_PCT = 3.0
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.01
MACRO_COUNTS = {"fakeram7_256x34": 8, "fakeram_256x128": 4}
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY
PIN_CHANNEL_UM = 8.0
PIN_CHANNEL_TOLERANCE_UM = 0.1
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 1090
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}
SOUTH_PORTS = ["clk", "rst_n", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out"]


class CheckError(Exception):
    pass


def tokens(text):
    return re.findall(r'"[^"]*"|[^\s;()]+|;|\(|\)', text)


def statements(items):
    # END lines close a section and carry no semicolon.
    statement = []
    closing = False
    for item in items:
        if closing:
            yield ["END", item]
            closing = False
        elif not statement and item == "END":
            closing = True
        elif item == ";":
            yield statement
            statement = []
        else:
            statement.append(item)
    if statement:
        raise CheckError(f"DEF ends inside a statement: {' '.join(statement[:8])}")


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "STYLES", "SCANCHAINS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
                      "HISTORY", "NAMESCASESENSITIVE"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "net_layers": defaultdict(set)}
    section = None
    for statement in statements(tokens(text)):
        head = statement[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = int(statement[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in statement[1:] if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append((int(statement[3]), int(statement[4]), statement[2],
                                       int(statement[7]), int(statement[9]), int(statement[11]), int(statement[12])))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
            elif head in SKIPPED_SECTIONS:
                section = "skip:" + head
            elif head in SKIPPED_STATEMENTS:
                pass
            elif head == "END" and statement[1:] == ["DESIGN"]:
                break
            else:
                raise CheckError(f"unread DEF statement: {' '.join(statement[:6])}")
            continue
        if head == "END":
            section = None
            continue
        if section.startswith("skip:"):
            continue
        if head != "-":
            raise CheckError(f"unread line in {section}: {' '.join(statement[:6])}")
        if section == "COMPONENTS":
            read_component(design, statement)
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "NETS":
            read_net(design, statement, design["net_layers"])
        elif section == "SPECIALNETS":
            read_net(design, statement, design["special_layers"])
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key}")
    return design


def read_component(design, statement):
    name, master = statement[1], statement[2]
    component = {"master": master, "status": None}
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["x"], component["y"] = int(statement[index + 2]), int(statement[index + 3])
            component["orient"] = statement[index + 5]
    design["components"][name] = component


def read_pin(design, statement):
    pin = {"name": statement[1], "layers": set()}
    for index, word in enumerate(statement):
        if word == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif word == "LAYER":
            pin["layers"].add(statement[index + 1])
        elif word in ("PLACED", "FIXED"):
            pin["x"], pin["y"] = int(statement[index + 2]), int(statement[index + 3])
    design["pins"][pin["name"]] = pin


def read_net(design, statement, layers):
    name = statement[1]
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        connections.append((statement[index + 1], statement[index + 2]))
        index += 4
    if layers is design["net_layers"]:
        design["nets"][name] = connections
    for position, word in enumerate(statement):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(statement):
            layers[name].add(statement[position + 1])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_range(text):
    low, high = text.split("-")
    return SIGNAL_LAYERS.index(low) if low in SIGNAL_LAYERS else None, \
        SIGNAL_LAYERS.index(high) if high in SIGNAL_LAYERS else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    failures = []
    results = []

    def judge(name, faults):
        results.append((name, faults))
        failures.extend(f"{name}: {fault}" for fault in faults)

    settings = read_settings(args.setup)
    design = read_def(args.def_file)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if name.startswith("asap7sc7p5t_28_") or name.split(".")[0] in MACRO_COUNTS]
    sizes = read_lef_sizes(lefs)
    dbu = design["dbu"]
    components = design["components"]

    def box(name):
        component = components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"] / dbu, component["y"] / dbu
        return (x, y, x + width, y + height)

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise CheckError(f"masters without a LEF size: {', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if c["status"] not in ("PLACED", "FIXED")]
    judge("placed", [f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}"] if unplaced else [])
    if unplaced:
        return report(results, failures)

    # OUTLINE AND UTILIZATION
    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    row_height = 0.27
    macros = {name: c for name, c in components.items() if c["master"] in MACRO_COUNTS}
    core_boxes = [(row[0] / dbu, row[1] / dbu, row[0] / dbu + row[3] * row[5] / dbu, row[1] / dbu + row_height)
                  for row in design["rows"]] + [box(name) for name in macros]
    core = (min(b[0] for b in core_boxes), min(b[1] for b in core_boxes),
            max(b[2] for b in core_boxes), max(b[3] for b in core_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    utilization = 100 * used / core_area
    faults = []
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        faults.append(f"{utilization:.1f}% of the core, not {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT}")
    if abs(float(settings.get("utilization", "nan")) - UTILIZATION_PCT / 100) > 1e-9:
        faults.append(f"the flow sizes the core for {settings.get('utilization')}, not {UTILIZATION_PCT / 100}")
    judge(f"utilization {utilization:.1f}%", faults)
    aspect = die_height / die_width
    judge(f"aspect {aspect:.3f}", [f"die is {die_width:.2f} x {die_height:.2f} um, not {ASPECT_RATIO} tall to 1 wide"]
          if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE else [])

    # MACROS
    faults = []
    counts = defaultdict(int)
    for name, component in macros.items():
        counts[component["master"]] += 1
        if component["orient"] not in MACRO_ORIENTATIONS:
            faults.append(f"{name} has orientation {component['orient']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is not fixed")
        b = box(name)
        if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
    for master, expected in MACRO_COUNTS.items():
        if counts[master] != expected:
            faults.append(f"{counts[master]} instances of {master}, not {expected}")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box(first), box(second)
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"{first} overlaps {second}")
    judge("macro placement", faults)

    # Each row of one master alternates MY and R0 from the west, and facing pin edges are 8 um apart.
    faults = []
    rows = {}
    for master in MACRO_COUNTS:
        row = sorted((box(name)[0], name) for name in macros if macros[name]["master"] == master)
        rows[master] = [name for _, name in row]
        if len({round(box(name)[1], 3) for name in rows[master]}) > 1:
            faults.append(f"{master} macros are not in one row")
        for index, name in enumerate(rows[master]):
            expected = "FN" if index % 2 == 0 else "N"
            if macros[name]["orient"] != expected:
                faults.append(f"{name} is {macros[name]['orient']}, but position {index} of its row faces "
                              f"{'east' if expected == 'FN' else 'west'}")
            if index % 2 == 1:
                gap = box(name)[0] - box(rows[master][index - 1])[2]
                if abs(gap - PIN_CHANNEL_UM) > PIN_CHANNEL_TOLERANCE_UM:
                    faults.append(f"channel west of {name} is {gap:.3f} um, not {PIN_CHANNEL_UM}")
    if rows["fakeram7_256x34"] and abs(box(rows["fakeram7_256x34"][0])[1] - core[1]) > 1e-6:
        faults.append("map banks do not stand on the south edge of the core")
    if rows["fakeram_256x128"] and abs(box(rows["fakeram_256x128"][0])[3] - core[3]) > 1e-6:
        faults.append("tail stores do not stand on the north edge of the core")
    judge("facing pairs", faults)

    # Keep-outs: no standard cell but the row-end taps inside a macro's halo.
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    faults = []
    if halo_x <= 0 or halo_y <= 0:
        faults.append(f"halo {halo_x} x {halo_y} um is not positive")
    halos = [(name, (box(name)[0] - halo_x, box(name)[1] - halo_y, box(name)[2] + halo_x, box(name)[3] + halo_y))
             for name in macros]
    for name, component in components.items():
        if name in macros:
            continue
        b = box(name)
        for macro, h in halos:
            if b[0] < h[2] - 1e-6 and h[0] < b[2] - 1e-6 and b[1] < h[3] - 1e-6 and h[1] < b[3] - 1e-6:
                faults.append(f"{name} ({component['master']}) lies in the keep-out of {macro}")
                break
        if len(faults) > 20:
            break
    judge(f"keep-outs {halo_x} x {halo_y} um", faults)

    # PINS
    faults = []
    tolerance = 0.5

    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        if abs(x - die[0]) < tolerance:
            return "west"
        if abs(x - die[2]) < tolerance:
            return "east"
        if abs(y - die[1]) < tolerance:
            return "south"
        if abs(y - die[3]) < tolerance:
            return "north"
        return "inside"

    groups = {"left": [], "right": [], "out": [], "exc": [], "south": []}
    for name, pin in design["pins"].items():
        if name in SUPPLY_NETS or name.split(".")[0] in SUPPLY_NETS:
            continue
        if "x" not in pin:
            faults.append(f"{name} is not placed")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SOUTH_PORTS:
            groups["south"].append(pin)
        elif base.split("_")[0] in groups:
            groups[base.split("_")[0]].append(pin)
        else:
            faults.append(f"{name} belongs to no interface")
        bad_layers = pin["layers"] - set(SIGNAL_LAYERS)
        if bad_layers:
            faults.append(f"{name} is on {', '.join(sorted(bad_layers))}")
    half = (die[1] + die[3]) / 2
    for pin in groups["left"]:
        if side(pin) != "west" or pin["y"] / dbu < half:
            faults.append(f"{pin['name']} is not on the upper half of the west edge")
    for pin in groups["right"]:
        if side(pin) != "west" or pin["y"] / dbu > half:
            faults.append(f"{pin['name']} is not on the lower half of the west edge")
    middle = (die[1] + 0.25 * die_height, die[1] + 0.75 * die_height)
    for pin in groups["out"]:
        if side(pin) != "east" or not middle[0] <= pin["y"] / dbu <= middle[1]:
            faults.append(f"{pin['name']} is not in the middle half of the east edge")
    highest_out = max((pin["y"] for pin in groups["out"]), default=0)
    for pin in groups["exc"]:
        if side(pin) != "east" or pin["y"] <= highest_out:
            faults.append(f"{pin['name']} is not on the east edge above the pair stream")
    map_east = max((box(name)[2] for name in rows["fakeram7_256x34"]), default=die[2])
    for pin in groups["south"]:
        if side(pin) != "south" or pin["x"] / dbu < map_east:
            faults.append(f"{pin['name']} is not on the south edge east of the map row")
    for group, pins in groups.items():
        if not pins:
            faults.append(f"no {group} pins")
    judge(f"pin sides ({sum(len(p) for p in groups.values())} pins)", faults[:20])

    # SCAN CHAINS
    faults = []
    by_pin = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            by_pin[(component, pin)].append(net)
    loads = {net: connections for net, connections in design["nets"].items()}
    port_net = {pin: net for net, connections in design["nets"].items()
                for component, pin in connections if component == "PIN"}
    scan_flops = {name for name, c in components.items() if re.match(r"SDF[HL]x", c["master"])}
    first_stage = settings.get("sync_first_stage_pattern", "").replace("*", ".*")
    seen = set()
    lengths = []

    def reached(net):
        # SI pins and nets reached from a net, also through buffers and inverters that repair put in
        flops, nets, front = [], {net}, [net]
        for _ in range(8):
            following = []
            for current in front:
                for component, pin in loads.get(current, []):
                    if pin == "SI" and component in scan_flops:
                        flops.append(component)
                    elif component in components and pin == "A" and \
                            re.match(r"(BUF|INV|HB)", components[component]["master"]):
                        for output in by_pin.get((component, "Y"), []):
                            if output not in nets:
                                nets.add(output)
                                following.append(output)
            front = following
        return flops, nets

    for index in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        if net is None or end is None:
            faults.append(f"scan_in[{index}] or scan_out[{index}] is not connected")
            continue
        length = 0
        last = None
        while True:
            following, nets = reached(net)
            if end in nets and length > 0:
                break
            if len(following) != 1:
                faults.append(f"chain {index} breaks after {length} flops: net {net} feeds {len(following)} SI pins")
                break
            last = following[0]
            if last in seen:
                faults.append(f"chain {index} runs through {last} a second time")
                break
            seen.add(last)
            length += 1
            outputs = by_pin.get((last, "QN"), [])
            if len(outputs) != 1:
                faults.append(f"chain {index}: {last} has no QN net")
                break
            net = outputs[0]
        lengths.append(length)
        if length > SCAN_CHAIN_LIMIT:
            faults.append(f"chain {index} holds {length} flops, over {SCAN_CHAIN_LIMIT}")
        if last and first_stage and re.fullmatch(first_stage, last):
            faults.append(f"chain {index} ends on synchronizer stage {last}")
    outside = scan_flops - seen
    if outside:
        faults.append(f"{len(outside)} scan flops are in no chain, e.g. {sorted(outside)[0]}")
    if settings.get("scan_chains") != str(SCAN_CHAINS):
        faults.append(f"the flow makes {settings.get('scan_chains')} chains, not {SCAN_CHAINS}")
    if int(settings.get("scan_chain_limit", SCAN_CHAIN_LIMIT + 1)) > SCAN_CHAIN_LIMIT:
        faults.append(f"the flow allows chains of {settings.get('scan_chain_limit')}")
    judge(f"scan chains ({len(seen)} flops, {min(lengths, default=0)} to {max(lengths, default=0)} a chain)", faults)

    # ROUTING LAYERS
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings.get(key, "-"))
        if low is None or high is None:
            faults.append(f"{key} {settings.get(key)} is not within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
    for net, layers in design["net_layers"].items():
        if layers - set(SIGNAL_LAYERS):
            faults.append(f"signal net {net} is routed on {', '.join(sorted(layers))}")
    for net, layers in design["special_layers"].items():
        if net not in SUPPLY_NETS and layers & set(POWER_ONLY_LAYERS):
            faults.append(f"special net {net} uses {', '.join(sorted(layers & set(POWER_ONLY_LAYERS)))}")
    for layer in POWER_ONLY_LAYERS:
        for net in SUPPLY_NETS:
            if layer not in design["special_layers"].get(net, set()):
                faults.append(f"{net} has no straps on {layer}")
    judge("routing layers", faults[:20])

    return report(results, failures)


def report(results, failures):
    for name, faults in results:
        print(f"{'FAIL' if faults else 'PASS'}  {name}")
        for fault in faults:
            print(f"      {fault}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FLOORPLAN CHECK FAIL: {error!r}")
        sys.exit(1)
