#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
SRAM_LEF = os.path.join(PLATFORM, "lef", MACRO + ".lef")
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
ADJUSTMENTS = "Metal2=0.65,Metal3=0.5,Metal4=0.15,Metal5=0.15"
SIGNAL_PINS = ("A_ADDR", "A_DIN", "A_BM", "A_DOUT", "A_CLK", "A_MEN", "A_WEN", "A_REN")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                "STYLES", "BEGINEXT")


class CheckError(Exception):
    pass


# TECHNOLOGY
def read_tech(path):
    layers = {}
    layer = None
    skip = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if skip:
                if words[0] == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                    layers[layer] = {"direction": None, "width": 0.0, "spacing": 0.0, "table": []}
                    in_table = False
                elif words[0] in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    skip = words[1]
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    skip = words[0]
                continue
            record = layers[layer]
            if words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "DIRECTION":
                record["direction"] = words[1]
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[1:] if word != ";"]
                record["table"].append((values[0], max(values[1:])))
                if ";" in words:
                    in_table = False
            elif in_table and words[0] == "PARALLELRUNLENGTH":
                continue
            elif words[0] == "WIDTH":
                record["width"] = float(words[1])
                in_table = False
            elif words[0] == "SPACING" and len(words) > 1:
                record["spacing"] = max(record["spacing"], float(words[1]))
    return layers


def spacing_for(record, width):
    # A strap runs beside the whole channel, so the longest parallel run of the table applies.
    spacing = record["spacing"]
    for row_width, value in record["table"]:
        if width >= row_width:
            spacing = value
    return spacing


# SRAM PINS
def read_macro_pins(path, master):
    size = None
    pins = {}
    pin = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "MACRO" and len(words) > 1 and words[1] == master
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == master:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["rects"].append([float(word) for word in words[1:5]])
    if size is None:
        raise CheckError(f"{path}: no macro {master} with a SIZE")
    centres = {}
    for name, record in pins.items():
        if record["use"] in ("POWER", "GROUND") or not record["rects"]:
            continue
        x_values = [value for rect in record["rects"] for value in (rect[0], rect[2])]
        y_values = [value for rect in record["rects"] for value in (rect[1], rect[3])]
        centres[name] = ((min(x_values) + max(x_values)) / 2, (min(y_values) + max(y_values)) / 2)
    return size, centres


def place_point(x, y, width, height, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise CheckError(f"macro orientation {orient} is not handled (only N, S, FN, FS)")


# DEF
def points_of(tokens, start):
    values = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        values.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return values, index


def wiring(tokens, start, special):
    shapes = []
    layer = None
    width = 0
    previous = None
    active = False
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < count else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            if keyword == "SHIELD":
                active = True
                layer = tokens[index + 3]
                previous = None
                width = int(tokens[index + 4]) if special else 0
                index += 5 if special else 4
                continue
            if active and keyword in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            if special and keyword in ("RECT", "POLYGON"):
                shape_layer = tokens[index + 2]
                corners, index = points_of(tokens, index + 3)
                x_values = [int(x) for x, y in corners]
                y_values = [int(y) for x, y in corners]
                shapes.append((shape_layer, min(x_values), min(y_values), max(x_values), max(y_values)))
                active = False
                continue
            active = False
            index += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and (token == "NEW" or tokens[index - 1] == "+"):
            active = True
            layer = tokens[index + 1]
            previous = None
            index += 2
            if special:
                width = int(tokens[index])
                index += 1
            continue
        if not active:
            index += 1
            continue
        if token == "(":
            end = index + 3 if tokens[index + 3] == ")" else index + 4
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                half = width // 2
                shapes.append((layer, min(previous[0], x) - half, min(previous[1], y) - half,
                               max(previous[0], x) + half, max(previous[1], y) + half))
            previous = (x, y)
            index = end + 1
            continue
        if token == "RECT" and previous is not None:
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index += 7
            continue
        if token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "VIRTUAL":
            previous = None
        index += 1
    return shapes


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = {}
        self.macros = []
        self.tie_cells = set()
        self.special = []
        self.pin_nets = {}
        self.net_pins = {}
        self.net_use = {}
        self.wires = []


def read_def(path, master, tie_pattern, want_wiring):
    design = Design()
    section = None
    statement = []
    macro_names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "UNITS":
                    design.units = int(words[3])
                elif key == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in points_of(words, 1)[0]]
                    x_values = [x for x, y in corners]
                    y_values = [y for x, y in corners]
                    design.die = (min(x_values), min(y_values), max(x_values), max(y_values))
                elif key == "ROW":
                    step = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                    design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9])) + step)
                elif key == "TRACKS":
                    layer_at = words.index("LAYER")
                    for layer in words[layer_at + 1:]:
                        if layer == ";":
                            break
                        design.tracks.setdefault(layer, {})[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
                elif key in DEF_SECTIONS:
                    section = key
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "SPECIALNETS", "NETS"):
                continue
            if words[0] == "-" and statement:
                raise CheckError(f"{path}: statement without ';' before {' '.join(words[:2])}")
            statement.extend(words)
            if words[-1] != ";":
                continue
            tokens = statement
            statement = []

            if section == "COMPONENTS":
                name, cell = tokens[1], tokens[2]
                if cell == master:
                    for status in ("FIXED", "PLACED"):
                        if status in tokens:
                            at = tokens.index(status)
                            design.macros.append({"name": name, "x": int(tokens[at + 2]), "y": int(tokens[at + 3]),
                                                  "orient": tokens[at + 5]})
                            macro_names.add(name)
                            break
                    else:
                        raise CheckError(f"{path}: macro {name} is not placed")
                elif tie_pattern.search(cell):
                    design.tie_cells.add(name)
                continue

            if section == "SPECIALNETS":
                for shape in wiring(tokens, 2, True):
                    if shape[2] != shape[4] or shape[1] != shape[3]:
                        design.special.append(shape)
                continue

            name = tokens[1]
            index = 2
            connections = []
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                connections.append((tokens[index + 1], tokens[index + 2]))
                index = close + 1
            if "USE" in tokens[index:]:
                design.net_use[name] = tokens[tokens.index("USE", index) + 1]
            if any(component in macro_names for component, pin in connections):
                design.net_pins[name] = connections
                for component, pin in connections:
                    if component in macro_names:
                        design.pin_nets[(component, pin)] = name
            if want_wiring and design.net_use.get(name, "SIGNAL") not in ("POWER", "GROUND"):
                for shape in wiring(tokens, index, False):
                    design.wires.append((name,) + shape)
    if statement:
        raise CheckError(f"{path}: file ends inside a statement")
    return design


# CHANNELS
def um(value, units):
    return value / units


def core_of(design, path):
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    if not design.rows:
        raise CheckError(f"{path}: no ROW")
    row_ys = sorted({row[1] for row in design.rows})
    steps = [upper - lower for lower, upper in zip(row_ys, row_ys[1:]) if upper > lower]
    row_height = min(steps) if steps else 0
    x_low = min(row[0] for row in design.rows)
    x_high = max(row[0] + row[2] * row[4] for row in design.rows)
    y_low = row_ys[0]
    y_high = max(row[1] + max(row[3] - 1, 0) * row[5] for row in design.rows) + row_height
    return x_low, y_low, x_high, y_high


def find_cuts(design, core, macro_size, street_min, channel_min):
    width, height = macro_size
    for macro in design.macros:
        if macro["orient"] in ("N", "S", "FN", "FS"):
            macro["box"] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        else:
            macro["box"] = (macro["x"], macro["y"], macro["x"] + height, macro["y"] + width)
    rows = {}
    for macro in design.macros:
        rows.setdefault(macro["box"][1], []).append(macro)
    rows = [sorted(rows[y], key=lambda macro: macro["box"][0]) for y in sorted(rows)]

    # Streets between macro rows and along the core edges
    x_low, y_low, x_high, y_high = core
    bottoms = [row[0]["box"][1] for row in rows]
    tops = [max(macro["box"][3] for macro in row) for row in rows]
    streets = [(y_low, bottoms[0], None, rows[0])]
    for index in range(len(rows) - 1):
        streets.append((tops[index], bottoms[index + 1], rows[index], rows[index + 1]))
    streets.append((tops[-1], y_high, rows[-1], None))
    cuts = []
    for bottom, top, below, above in streets:
        if top - bottom < street_min * design.units:
            continue
        bounding = (below or []) + (above or [])
        positions = sorted({edge for macro in bounding for edge in (macro["box"][0], macro["box"][2])
                            if x_low < edge < x_high})
        for position in positions:
            name = (f"street {um(bottom, design.units):.1f}-{um(top, design.units):.1f}"
                    f" at x {um(position, design.units):.1f}")
            cuts.append({"name": name, "axis": "x", "at": position, "low": bottom, "high": top,
                         "below": below or [], "above": above or [], "kind": "street"})

    # Channels between the macros of a row. The outer ones reach the die's
    # edge, because the router also takes the tracks of the die's margin.
    die_low, die_high = design.die[0], design.die[2]
    for row in rows:
        middle = (row[0]["box"][1] + max(macro["box"][3] for macro in row)) // 2
        edges = [die_low] + [edge for macro in row for edge in (macro["box"][0], macro["box"][2])] + [die_high]
        for left, right in zip(edges[0::2], edges[1::2]):
            if right - left < channel_min * design.units:
                continue
            name = (f"channel {um(left, design.units):.1f}-{um(right, design.units):.1f}"
                    f" at y {um(middle, design.units):.1f}")
            cuts.append({"name": name, "axis": "y", "at": middle, "low": left, "high": right, "kind": "channel"})
    return cuts


# CAPACITY
def crosses(cut, x_low, y_low, x_high, y_high):
    if cut["axis"] == "x":
        spans, low, high = (x_low < cut["at"] < x_high), y_low, y_high
    else:
        spans, low, high = (y_low < cut["at"] < y_high), x_low, x_high
    return spans and low <= cut["high"] and high >= cut["low"]


def crossing_layers(cut, tech):
    wanted = "HORIZONTAL" if cut["axis"] == "x" else "VERTICAL"
    return [layer for layer in LAYERS if tech[layer]["direction"] == wanted]


def capacity(cut, layer, design, tech, adjustment):
    # Horizontal layers run on the Y tracks, vertical layers on the X tracks.
    axis = "Y" if cut["axis"] == "x" else "X"
    if axis not in design.tracks.get(layer, {}):
        raise CheckError(f"DEF has no TRACKS {axis} on {layer}")
    start, number, step = design.tracks[layer][axis]
    first = max(0, (cut["low"] - start) // step)
    tracks = [start + index * step for index in range(first, number)
              if cut["low"] < start + index * step < cut["high"]]
    record = tech[layer]
    half_wire = record["width"] * design.units / 2
    blocked = set()
    for shape_layer, x_low, y_low, x_high, y_high in design.special:
        if shape_layer != layer or not crosses(cut, x_low, y_low, x_high, y_high):
            continue
        low, high = (y_low, y_high) if cut["axis"] == "x" else (x_low, x_high)
        reach = spacing_for(record, min(x_high - x_low, y_high - y_low) / design.units) * design.units + half_wire
        blocked.update(track for track in tracks if low - reach < track < high + reach)
    free = len(tracks) - len(blocked)
    return len(tracks), free, int(math.floor(free * (1 - adjustment) + 1e-9))


# DEMAND
def budget_pins(design, pins, macro_size, use_nets):
    width, height = macro_size
    scale = design.units
    for macro in design.macros:
        macro["pins"] = []
        for name, (x, y) in pins.items():
            if name.split("[")[0] not in SIGNAL_PINS:
                continue
            placed_x, placed_y = place_point(x * scale, y * scale, width, height, macro["orient"])
            edge = "top" if placed_y > height / 2 else "bottom"
            key = (macro["name"], name)
            if use_nets:
                net = design.pin_nets.get(key)
                if net is None or not counts(design, net, macro["name"]):
                    continue
                key = net
            macro["pins"].append((macro["x"] + placed_x, edge, key))


def counts(design, net, macro):
    if design.net_use.get(net) in ("POWER", "GROUND", "TIEOFF"):
        return False
    others = [component for component, pin in design.net_pins[net] if component != macro]
    if any(component in design.tie_cells for component in others):
        return False
    return bool(others)


def budget_demand(cut, middle):
    nets = set()
    facing = [(macro, "top") for macro in cut["below"]] + [(macro, "bottom") for macro in cut["above"]]
    for macro, edge in facing:
        for x, pin_edge, key in macro["pins"]:
            if pin_edge != edge:
                continue
            if (cut["at"] <= middle and x < cut["at"]) or (cut["at"] > middle and x > cut["at"]):
                nets.add(key)
    return len(nets)


def read_guides(path):
    boxes = []
    net = None
    state = "name"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
                state = "open"
            elif state == "open" and words == ["("]:
                state = "box"
            elif state == "box" and words == [")"]:
                state = "name"
            elif state == "box" and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                boxes.append((net, words[4], int(words[0]), int(words[1]), int(words[2]), int(words[3])))
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if state != "name":
        raise CheckError(f"{path}: ends inside the guides of {net}")
    if not boxes:
        raise CheckError(f"{path}: no route guides")
    return boxes


def count_use(cuts, shapes, tech):
    for cut in cuts:
        cut["use"] = {layer: set() for layer in crossing_layers(cut, tech)}
    for net, layer, x_low, y_low, x_high, y_high in shapes:
        for cut in cuts:
            if layer in cut["use"] and crosses(cut, x_low, y_low, x_high, y_high):
                cut["use"][layer].add(net)


# REPORT
def ratio_text(value):
    return "inf" if value == math.inf else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Routing channel budget of a macro floor plan.")
    parser.add_argument("mode", choices=("budget", "router", "routed"))
    parser.add_argument("def_file")
    parser.add_argument("guides", nargs="?")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--sram-lef", default=SRAM_LEF)
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--adjustments", default=ADJUSTMENTS, help="LAYER=FRACTION,... as in route_adjustments")
    parser.add_argument("--street-min", type=float, default=100.0, help="um")
    parser.add_argument("--channel-min", type=float, default=20.0, help="um")
    parser.add_argument("--tie-cells", default=r"tie(lo|hi)", help="regular expression on the cell name")
    options = parser.parse_args()

    try:
        if options.mode == "router" and not options.guides:
            raise CheckError("router mode needs a route-guide file")
        if options.mode != "router" and options.guides:
            raise CheckError(f"{options.mode} mode takes no route-guide file")
        adjustments = {}
        for item in options.adjustments.split(","):
            layer, value = item.split("=")
            adjustments[layer.strip()] = float(value)
        for layer in LAYERS:
            if layer not in adjustments:
                raise CheckError(f"no adjustment for {layer}")
        for path in (options.def_file, options.tech_lef, options.sram_lef, options.guides):
            if path and not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")

        tech = read_tech(options.tech_lef)
        for layer in LAYERS:
            if tech.get(layer, {}).get("direction") not in ("HORIZONTAL", "VERTICAL"):
                raise CheckError(f"{options.tech_lef}: no preferred direction for {layer}")
        size, pins = read_macro_pins(options.sram_lef, options.macro)
        design = read_def(options.def_file, options.macro, re.compile(options.tie_cells), options.mode == "routed")
        if not design.macros:
            raise CheckError(f"{options.def_file}: no {options.macro} component")
        if not design.tracks:
            raise CheckError(f"{options.def_file}: no TRACKS")
        units = design.units
        macro_size = (round(size[0] * units), round(size[1] * units))
        core = core_of(design, options.def_file)
        cuts = find_cuts(design, core, macro_size, options.street_min, options.channel_min)
        if not cuts:
            raise CheckError("no street or channel found")
        for cut in cuts:
            cut["capacity"] = {}
            for layer in crossing_layers(cut, tech):
                cut["capacity"][layer] = capacity(cut, layer, design, tech, adjustments[layer])
            cut["total"] = sum(value[2] for value in cut["capacity"].values())

        print(f"{options.mode} of {options.def_file}: {len(design.macros)} macros {options.macro}, "
              f"core {um(core[0], units):.2f} {um(core[1], units):.2f} {um(core[2], units):.2f} "
              f"{um(core[3], units):.2f} um")
        print("adjustments: " + " ".join(f"{layer} {adjustments[layer]:.2f}" for layer in LAYERS)
              + "; capacity = (tracks across the cut - tracks under power wires) x (1 - adjustment)")

        # Demand or use per cut
        if options.mode == "budget":
            functional = [(macro["name"], name) for macro in design.macros for name in pins
                          if name.split("[")[0] in SIGNAL_PINS]
            connected = sum(1 for key in functional if key in design.pin_nets)
            use_nets = connected > 0
            budget_pins(design, pins, macro_size, use_nets)
            if use_nets:
                kept = sum(len(macro["pins"]) for macro in design.macros)
                print(f"demand: {kept} of {len(functional)} functional pins have a load outside their macro "
                      f"that is not a tie cell; each cut counts their distinct nets")
            else:
                print(f"demand: the DEF connects no macro pin, so all {len(functional)} functional pins count")
            print("channels: capacity only, since the nets that cross a macro row are known after placement")
            middle = (core[0] + core[2]) / 2
            for cut in cuts:
                cut["demand"] = budget_demand(cut, middle) if cut["kind"] == "street" else None
        else:
            if options.mode == "router":
                shapes = read_guides(options.guides)
                source = options.guides
            else:
                shapes = design.wires
                source = options.def_file + " NETS"
                if not shapes:
                    raise CheckError(f"{options.def_file}: no routed wiring in NETS")
            count_use(cuts, shapes, tech)
            for cut in cuts:
                cut["demand"] = sum(len(nets) for nets in cut["use"].values())
            print(f"use: distinct nets with a {'guide box' if options.mode == 'router' else 'wire'} "
                  f"across the cut on the layer, from {source}")

        # Table
        print()
        header = f"{'cut':44} {'span':>7}"
        if options.mode == "budget":
            header += f" {'demand':>7}" + "".join(f" {layer:>7}" for layer in LAYERS) + f" {'capacity':>9} {'ratio':>6}"
        else:
            header += "".join(f" {layer:>11}" for layer in LAYERS) + f" {'use/capacity':>13} {'ratio':>6}"
        print(header)
        worst = None
        failed = []
        for cut in cuts:
            span = um(cut["high"] - cut["low"], units)
            line = f"{cut['name']:44} {span:7.1f}"
            demand = cut["demand"]
            if demand is None:
                ratio = None
            elif cut["total"]:
                ratio = demand / cut["total"]
            else:
                ratio = math.inf if demand else 0.0
            if options.mode == "budget":
                line += f" {'-' if demand is None else demand:>7}"
                for layer in LAYERS:
                    line += f" {cut['capacity'][layer][2] if layer in cut['capacity'] else '-':>7}"
                line += f" {cut['total']:>9} {'-' if ratio is None else ratio_text(ratio):>6}"
            else:
                for layer in LAYERS:
                    if layer in cut["capacity"]:
                        used, limit = len(cut["use"][layer]), cut["capacity"][layer][2]
                        mark = "!" if used > limit else " "
                        share = f"{used}/{limit}"
                        line += f" {share:>10}{mark}"
                    else:
                        line += f" {'-':>10} "
                total = f"{demand}/{cut['total']}"
                line += f" {total:>13} {ratio_text(ratio):>6}"
            if ratio is not None and ratio > 1.0:
                line += "  over"
                failed.append(cut)
            print(line)
            if ratio is not None and (worst is None or ratio > worst[0]):
                worst = (ratio, cut)
        if worst is None:
            raise CheckError("no cut has a demand")

        # Summary
        ratio, cut = worst
        print()
        if options.mode != "budget":
            layers = ", ".join(f"{layer} {len(cut['use'][layer])} nets / {cut['capacity'][layer][2]} tracks "
                               f"({cut['capacity'][layer][1]} free before adjustment)" for layer in cut["capacity"])
            print(f"worst channel: {cut['name']} uses {cut['demand']} of {cut['total']} tracks ({layers})")
        verdict = "FAIL" if failed else "PASS"
        detail = f"{len(failed)} cuts over capacity, " if failed else ""
        print(f"channel_budget: {verdict} {options.mode}, {detail}worst ratio {ratio_text(ratio)} at {cut['name']} "
              f"({cut['demand']} of {cut['total']} tracks)")
        return 1 if failed else 0
    except CheckError as error:
        print(f"channel_budget: FAIL {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"channel_budget: FAIL input not understood ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
