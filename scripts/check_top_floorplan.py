#!/usr/bin/env python3
"""Hold the placed top to its floorplan and scan targets.

Usage: check_top_floorplan.py FACTS_JSON SETTINGS_TCL

FACTS_JSON is written by flow/kemi_fre/floorplan_facts.tcl from the placed
top, SETTINGS_TCL is the top's flow settings. Each rule prints its measured
figure. Exits 1 on any failed rule, or when either input is missing or
cannot be read.
"""

import fnmatch
import json
import re
import sys

from check_floorplan import read_settings

DESIGN = "kemi_fre"
WAYS = 8
CHANNEL_LIMIT = 12.0
TOP_LAYER_LIMIT = "M7"
WAY_LAYER_LIMIT = "M5"
EPSILON = 1e-3

# Way origins are moved east onto the 48 nm grid of M4 and M5, and
# place_macro may lift a way by one M4 track, so a way may sit up to one
# track past its nominal place.
TRACK = 0.048

# rst_n reaches s_axis_tready through one gate, so both stay next to clk
BESIDE_CLOCK = 2.0

# Port groups: patterns, edge, whether they must lie in its middle third,
# and pin count from the port table (WAYS = 8)
PIN_GROUPS = [
    ("packet pins", ["s_axis_*"], "north", True, 512 + 64 + 3),
    ("frame pins", ["m_axis_*"], "south", True, 512 + 64 + 2 + 3),
    ("clock and reset pins", ["clk", "rst_n"], "north", True, 2),
    ("scan inputs", ["scan_en", "scan_in*"], "north", False, 1 + 2 * WAYS + 2),
    ("scan outputs", ["scan_out*"], "south", False, 2 * WAYS + 2),
]
VERTICAL_EDGES = {"north", "south"}
HELD = {"FIRM", "LOCKED"}
WAY_NAME = re.compile(r"g_way\\?\[(\d+)\\?\]")
CHAIN_NAME = re.compile(r"scan_(?:in|out)\[(\d+)\]$")


class FactError(Exception):
    pass


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def centre_x(box):
    return (box[0] + box[2]) / 2


def level(facts, layer):
    entry = facts["layers"].get(layer)
    if entry is None:
        raise FactError(f"layer {layer} is not in the technology")
    return entry["level"] if entry["type"] in ("ROUTING", "CUT") else 0


def pins_by_name(facts):
    pins = {}
    for pin in facts["pins"]:
        pins.setdefault(pin["name"], []).append(pin)
    return pins


def matching(pins, patterns):
    return sorted(name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))


def ways(facts):
    found = {}
    for block in facts["blocks"]:
        match = WAY_NAME.search(block["name"])
        if block["master"] != "kemi_way" or not match:
            raise FactError(f"block {block['name']} of {block['master']} is not a way")
        index = int(match.group(1))
        if index in found:
            raise FactError(f"two ways numbered {index}")
        found[index] = block
    if sorted(found) != list(range(WAYS)):
        raise FactError(f"ways {sorted(found)} found, expected 0 to {WAYS - 1}")
    return [found[index] for index in range(WAYS)]


def spine_rows(facts, placed):
    west = placed[WAYS // 2 - 1]["box"][2]
    east = placed[WAYS // 2]["box"][0]
    spans = [row["x"] for row in facts["row_spans"] if row["x"][0] >= west and row["x"][1] <= east]
    if not spans:
        raise FactError("no rows between W3 and W4")
    return min(span[0] for span in spans), max(span[1] for span in spans)


# Pins

def check_pin_placement(facts, settings):
    die = facts["die"]
    pins = pins_by_name(facts)
    grouped = set()
    for _, patterns, *_ in PIN_GROUPS:
        grouped.update(matching(pins, patterns))
    faults = [f"{name} has no side in the plan" for name in sorted(set(pins) - grouped)]
    layers = {}
    for name, shapes in sorted(pins.items()):
        for pin in shapes:
            if pin["box"] is None or pin["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                faults.append(f"{name} is not placed")
                continue
            x0, y0, x1, y1 = pin["box"]
            if x0 < die[0] - EPSILON or y0 < die[1] - EPSILON or x1 > die[2] + EPSILON or y1 > die[3] + EPSILON:
                faults.append(f"{name} sticks out of the die")
            side, distance = side_of(pin["box"], die)
            if distance > EPSILON:
                faults.append(f"{name} is {distance:.3f} um inside the {side} edge")
            direction = facts["layers"][pin["layer"]]["direction"]
            if side in VERTICAL_EDGES and direction != "VERTICAL":
                faults.append(f"{name} on {pin['layer']} at the {side} edge")
            layers[pin["layer"]] = layers.get(pin["layer"], 0) + 1
    figure = f"{len(pins)} signal ports, pins on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))
    return faults, figure


def check_pin_group(patterns, side, middle, count):
    def rule(facts, settings):
        die = facts["die"]
        pins = pins_by_name(facts)
        names = matching(pins, patterns)
        width = die[2] - die[0]
        low = die[0] + width / 3
        high = die[0] + 2 * width / 3
        faults = []
        if len(names) != count:
            faults.append(f"{len(names)} pins, expected {count}")
        boxes = []
        on_side = 0
        in_middle = 0
        for name in names:
            sides = {side_of(pin["box"], die)[0] for pin in pins[name]}
            if sides == {side}:
                on_side += 1
            else:
                faults.append(f"{name} on the {'/'.join(sorted(sides))} edge")
            outside = [pin for pin in pins[name] if pin["box"][0] < low - EPSILON or pin["box"][2] > high + EPSILON]
            if middle and outside:
                faults.append(f"{name} at x = {centre_x(outside[0]['box']):.3f} um")
            elif not outside:
                in_middle += 1
            boxes += [pin["box"] for pin in pins[name]]
        if not boxes:
            return faults or ["no pins"], "no pins"
        figure = (f"{on_side} of {len(names)} pins on the {side} edge, x = {min(box[0] for box in boxes):.3f} "
                  f"to {max(box[2] for box in boxes):.3f} um")
        if middle:
            figure += f", {in_middle} inside the middle third ({low:.3f} to {high:.3f} um)"
        return faults, figure
    return rule


def check_clock_middle(facts, settings):
    die = facts["die"]
    shapes = pins_by_name(facts).get("clk")
    if not shapes:
        return ["no clk pin"], "no clk pin"
    pin = shapes[0]
    middle = (die[0] + die[2]) / 2
    offset = abs(centre_x(pin["box"]) - middle)
    pitch = facts["layers"][pin["layer"]]["pitch"]
    if pitch <= 0:
        raise FactError(f"clk on {pin['layer']}, which has no pitch")
    faults = []
    side, _ = side_of(pin["box"], die)
    if side != "north" or len(shapes) != 1:
        faults.append(f"{len(shapes)} clk shapes, on the {side} edge")
    if offset > pitch + EPSILON:
        faults.append("off the middle")
    figure = (f"clk on {pin['layer']} at x = {centre_x(pin['box']):.3f} um, {offset:.3f} um from the middle "
              f"of the north edge (limit one {pin['layer']} pitch, {pitch:.3f} um)")
    return faults, figure


def check_beside_clock(facts, settings):
    die = facts["die"]
    pins = pins_by_name(facts)
    if "clk" not in pins:
        raise FactError("no clk pin")
    clock = centre_x(pins["clk"][0]["box"])
    faults = []
    distances = []
    for name in ("rst_n", "s_axis_tready"):
        if name not in pins:
            faults.append(f"no {name} pin")
            continue
        box = pins[name][0]["box"]
        distance = abs(centre_x(box) - clock)
        distances.append(f"{name} {distance:.3f} um")
        if side_of(box, die)[0] != "north" or distance > BESIDE_CLOCK:
            faults.append(f"{name} is not beside clk")
    return faults, f"{', '.join(distances)} from clk (limit {BESIDE_CLOCK} um)"


# Ways

def check_way_order(facts, settings):
    placed = ways(facts)
    core = facts["core"]
    faults = []
    for index, way in enumerate(placed):
        expected = "R0" if index < WAYS // 2 else "MY"
        if way["orient"] != expected:
            faults.append(f"W{index} is {way['orient']}, not {expected}")
        if way["status"] not in HELD:
            faults.append(f"W{index} is {way['status']}")
        lift = way["box"][1] - core[1]
        if lift < -EPSILON or lift > TRACK + EPSILON:
            faults.append(f"W{index} sits {lift:.3f} um above the core's bottom")
        if index and way["box"][0] < placed[index - 1]["box"][2] - EPSILON:
            faults.append(f"W{index} is not east of W{index - 1}")
    orients = " ".join(f"W{index} {way['orient']}" for index, way in enumerate(placed))
    return faults, f"west to east: {orients}"


def check_way_positions(facts, settings):
    placed = ways(facts)
    core = facts["core"]
    site = facts["site"][0]
    end_column = float(settings["end_column_width"])
    channel = float(settings["channel_width"])
    spine = float(settings["spine_width"])
    halo = float(settings["way_halo"])
    spine_gap = spine + 2 * halo

    # gap name, measured, nominal, allowed excess
    gaps = [("west end column", placed[0]["box"][0] - core[0], end_column, TRACK)]
    for index in range(1, WAYS):
        nominal = spine_gap if index == WAYS // 2 else channel
        gaps.append((f"W{index - 1} to W{index}", placed[index]["box"][0] - placed[index - 1]["box"][2], nominal, TRACK))
    gaps.append(("east end column", core[2] - placed[-1]["box"][2], end_column, site))
    faults = [f"{name} {measured:.3f} um, expected {nominal:.3f} to {nominal + excess:.3f} um"
              for name, measured, nominal, excess in gaps
              if measured < nominal - EPSILON or measured >= nominal + excess - EPSILON]

    # Rows are cut at the halo and start on whole sites, so the spine's rows
    # may be up to a site short at each side.
    left, right = spine_rows(facts, placed)
    rows = right - left
    if rows < spine - 2 * site - EPSILON or rows > spine + TRACK + EPSILON:
        faults.append(f"spine rows {rows:.3f} um wide, spine_width {spine:.3f} um")
    figure = ", ".join(f"{name} {measured:.3f}" for name, measured, _, _ in gaps)
    return faults, f"{figure} um, spine rows {rows:.3f} um (spine_width {spine:.3f} um)"


def check_channels(facts, settings):
    placed = ways(facts)
    widths = {}
    for index in range(1, WAYS):
        if index != WAYS // 2:
            widths[f"W{index - 1}-W{index}"] = placed[index]["box"][0] - placed[index - 1]["box"][2]
    left, right = spine_rows(facts, placed)
    widths["W3-spine"] = left - placed[WAYS // 2 - 1]["box"][2]
    widths["spine-W4"] = placed[WAYS // 2]["box"][0] - right
    faults = [f"{name} {width:.3f} um" for name, width in widths.items()
              if width > CHANNEL_LIMIT + EPSILON or width <= 0]
    figure = ", ".join(f"{name} {width:.3f}" for name, width in widths.items())
    return faults, f"{figure} um (limit {CHANNEL_LIMIT} um)"


# Routing layers

def check_top_layers(facts, settings):
    limit = level(facts, TOP_LAYER_LIMIT)
    faults = []
    if settings["max_routing_layer"] != TOP_LAYER_LIMIT:
        faults.append(f"max_routing_layer is {settings['max_routing_layer']}")
    for name in ("min_routing_layer", "min_clock_layer"):
        if not 0 < level(facts, settings[name]) <= limit:
            faults.append(f"{name} is {settings[name]}")
    used = sorted({pin["layer"] for pin in facts["pins"] if pin["layer"] is not None}, key=lambda layer: level(facts, layer))
    faults += [f"pins on {layer}" for layer in used if level(facts, layer) > limit]
    figure = (f"max_routing_layer {settings['max_routing_layer']}, clock from {settings['min_clock_layer']}, "
              f"signal pins on {', '.join(used)} (limit {TOP_LAYER_LIMIT})")
    return faults, figure


def check_way_layers(facts, settings):
    master = facts["way_master"]
    if master is None:
        raise FactError("no kemi_way master in the database")
    limit = level(facts, WAY_LAYER_LIMIT)
    faults = []
    figures = []
    for kind in ("pin_layers", "obstruction_layers"):
        layers = [layer for layer in master[kind] if level(facts, layer) > 0]
        if not layers:
            raise FactError(f"the way has no {kind.replace('_', ' ')}")
        highest = max(layers, key=lambda layer: level(facts, layer))
        faults += [f"{kind.split('_')[0]} on {layer}" for layer in layers if level(facts, layer) > limit]
        figures.append(f"{kind.split('_')[0]}s up to {highest}")
    return faults, f"way {' and '.join(figures)} (limit {WAY_LAYER_LIMIT})"


# Scan

def check_scan_chains(facts, settings):
    chains = {}
    for chain in facts["scan_chains"]:
        chains[int(CHAIN_NAME.match(chain["scan_in"]).group(1))] = chain
    outputs = matching(pins_by_name(facts), ["scan_out*"])
    expected = 2 * WAYS + 2
    faults = []
    if sorted(chains) != list(range(expected)) or len(outputs) != expected:
        faults.append(f"{len(chains)} scan_in and {len(outputs)} scan_out ports, expected {expected} of each")
    through_ways = 0
    spine = []
    for index, chain in sorted(chains.items()):
        if chain["fault"] or chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at '{chain['scan_out']}' {chain['fault']}".rstrip())
            continue
        names = [(int(WAY_NAME.search(way["name"]).group(1)), way["in"], way["out"]) for way in chain["ways"]]
        if index < 2 * WAYS:
            part = index % 2
            if names != [(index // 2, f"scan_in[{part}]", f"scan_out[{part}]")] or chain["flops"]:
                faults.append(f"chain {index} runs through ways {names} and {chain['flops']} spine flops")
            else:
                through_ways += 1
        else:
            if names or not chain["flops"]:
                faults.append(f"chain {index} runs through ways {names} and {chain['flops']} spine flops")
            spine.append(chain["flops"])
    stitched = sum(spine)
    if stitched != facts["scan_flops"]:
        faults.append(f"{stitched} of {facts['scan_flops']} spine scan flops are on a chain")
    if facts["plain_flops"]:
        faults.append(f"{facts['plain_flops']} spine flops without scan")
    figure = (f"{len(chains)} chains, {through_ways} through their ways, spine chains of "
              f"{' and '.join(str(length) for length in spine) or 'no'} flops, "
              f"{stitched} of {facts['scan_flops']} scan flops stitched, {facts['plain_flops']} flops without scan")
    return faults, figure


def check_scan_enable(facts, settings):
    enable = facts["scan_enable"]
    names = [way["name"] for way in ways(facts)]
    missing = [name for name in names if name not in enable["ways"]]
    faults = []
    if enable["flops"] != facts["scan_flops"]:
        faults.append(f"{facts['scan_flops'] - enable['flops']} scan flops not reached")
    if missing:
        faults.append(f"{len(missing)} ways not reached")
    figure = (f"scan_en reaches {enable['flops']} of {facts['scan_flops']} scan flops, "
              f"{enable['clock_gates']} clock gates and {len(names) - len(missing)} of {len(names)} ways")
    return faults, figure


RULES = [
    ("pin placement", check_pin_placement),
    *[(group[0], check_pin_group(*group[1:])) for group in PIN_GROUPS],
    ("clock at middle", check_clock_middle),
    ("beside clock", check_beside_clock),
    ("way order and orientation", check_way_order),
    ("way positions", check_way_positions),
    ("channels", check_channels),
    ("top routing layers", check_top_layers),
    ("way layers", check_way_layers),
    ("scan chains", check_scan_chains),
    ("scan enable", check_scan_enable),
]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip())
        return 1
    try:
        with open(argv[1]) as handle:
            facts = json.load(handle)
        settings = read_settings(argv[2])
        if facts["design"] != DESIGN:
            raise ValueError(f"facts of {facts['design']}, not {DESIGN}")
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL inputs: {error!r}")
        return 1

    passed = 0
    failed = 0
    for name, rule in RULES:
        try:
            faults, figure = rule(facts, settings)
        except FactError as error:
            faults, figure = [str(error)], "no figure"
        except (AttributeError, KeyError, IndexError, TypeError, ValueError) as error:
            faults, figure = [f"unreadable facts or settings ({error!r})"], "no figure"
        if faults:
            shown = "; ".join(faults[:5]) + (f"; {len(faults) - 5} more" if len(faults) > 5 else "")
            print(f"FAIL {name}: {figure}\n     {shown}")
            failed += 1
        else:
            print(f"PASS {name}: {figure}")
            passed += 1
    print(f"top floorplan: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
