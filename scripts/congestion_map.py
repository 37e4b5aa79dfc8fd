#!/usr/bin/env python3
import argparse
import collections
import math
import os
import struct
import sys
import zlib

MAP_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
DIRECTIONS = {"Metal2": "X", "Metal3": "Y", "Metal4": "X", "Metal5": "Y"}
ADJUSTMENTS = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_SIZE = "784.48x191.34"
SRAM_BLOCKED = "Metal1,Metal2,Metal3,Metal4"


class InputError(Exception):
    pass


# DEF READER

def def_statements(path):
    # Only the header and COMPONENTS are needed, and both come before the nets.
    pending = []
    start = 0
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not pending:
                if not text or text.startswith("#"):
                    continue
                words = text.split()
                if words[0] == "END":
                    if section is not None and words[1:2] == [section]:
                        if section == "COMPONENTS":
                            return
                        section = None
                    continue
                if section is None and words[0] in ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES",
                                                    "PROPERTYDEFINITIONS", "SPECIALNETS", "NETS",
                                                    "BLOCKAGES", "REGIONS", "GROUPS", "FILLS"):
                    section = words[0]
                    continue
                if section not in (None, "COMPONENTS"):
                    continue
                if section == "COMPONENTS" and words[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed line in COMPONENTS: {text[:60]}")
                start = number
            pending.append(text)
            if text.endswith(";"):
                yield start, section, " ".join(pending).split()
                pending = []
    if pending:
        raise InputError(f"{path}:{start}: statement without ';'")


def read_def(path, master, macro_um):
    die = None
    rows = []
    tracks = {}
    macros = []
    units = None
    for number, section, words in def_statements(path):
        where = f"{path}:{number}"
        try:
            if section == "COMPONENTS":
                if len(words) < 3 or words[2] != master:
                    continue
                if "FIXED" in words:
                    at = words.index("FIXED")
                elif "PLACED" in words:
                    at = words.index("PLACED")
                else:
                    raise InputError(f"{where}: macro {words[1]} is not placed")
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ValueError
                x, y = int(words[at + 2]), int(words[at + 3])
                orient = words[at + 5]
                if units is None:
                    raise InputError(f"{where}: COMPONENTS before UNITS")
                width, height = round(macro_um[0] * units), round(macro_um[1] * units)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[1], x, y, x + width, y + height))
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(words[i + 1]), int(words[i + 2]))
                          for i, word in enumerate(words) if word == "("]
                if len(points) < 2:
                    raise ValueError
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise ValueError
                rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
            elif words[0] == "TRACKS":
                axis, first, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                if words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER" or axis not in "XY":
                    raise ValueError
                for layer in words[8:-1]:
                    tracks[(layer, axis)] = (first, count, step)
        except (ValueError, IndexError):
            raise InputError(f"{where}: unparsed {words[0]} statement: {' '.join(words)[:80]}")
    if units is None:
        raise InputError(f"{path}: no UNITS")
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    if not rows:
        raise InputError(f"{path}: no ROW")
    for layer in MAP_LAYERS:
        if (layer, DIRECTIONS[layer]) not in tracks:
            raise InputError(f"{path}: no TRACKS {DIRECTIONS[layer]} for {layer}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    return units, die, core, tracks, macros


# ROUTE GUIDES

def read_guides(path, layers_known):
    # Yields one list of (layer, xl, yl, xh, yh) per net.
    state = "name"
    boxes = []
    name = None
    number = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1 or words[0] in ("(", ")"):
                    raise InputError(f"{path}:{number}: expected a net name: {line.strip()[:60]}")
                name = words[0]
                state = "open"
            elif state == "open":
                if words != ["("]:
                    raise InputError(f"{path}:{number}: expected '(' after {name}")
                state = "box"
            elif words == [")"]:
                yield name, boxes
                boxes = []
                state = "name"
            else:
                try:
                    if len(words) != 5:
                        raise ValueError
                    xl, yl, xh, yh = (int(word) for word in words[:4])
                    if xh <= xl or yh <= yl:
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed guide line: {line.strip()[:60]}")
                if words[4] not in layers_known:
                    raise InputError(f"{path}:{number}: unknown layer {words[4]}")
                boxes.append((words[4], xl, yl, xh, yh))
    if number == 0:
        raise InputError(f"{path}: empty")
    if state != "name":
        raise InputError(f"{path}: ends inside net {name}")


# GCELL GRID

class Grid:
    def __init__(self, die, size):
        self.x0, self.y0 = die[0], die[1]
        self.size = size
        # The router's last column and row take the remainder of the die.
        self.columns = max(1, (die[2] - die[0]) // size)
        self.rows = max(1, (die[3] - die[1]) // size)
        self.x_edges = [self.x0 + i * size for i in range(self.columns)] + [die[2]]
        self.y_edges = [self.y0 + j * size for j in range(self.rows)] + [die[3]]

    def column(self, x):
        return min(max((x - self.x0) // self.size, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.y0) // self.size, 0), self.rows - 1)

    def centre(self, i, j):
        return ((self.x_edges[i] + self.x_edges[i + 1]) / 2, (self.y_edges[j] + self.y_edges[j + 1]) / 2)


def infer_gcell(path):
    sizes = collections.Counter()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                try:
                    xl, yl, xh, yh = (int(word) for word in words[:4])
                except ValueError:
                    continue
                sizes[min(xh - xl, yh - yl)] += 1
            if sum(sizes.values()) >= 200000:
                break
    if not sizes:
        raise InputError(f"{path}: no guide boxes")
    return sizes.most_common(1)[0][0]


def tracks_between(track, low, high):
    first, count, step = track
    start = max(0, -((first - low) // step))
    stop = min(count, -((first - high) // step))
    return max(0, stop - start)


def overlap(a_low, a_high, b_low, b_high):
    return max(0, min(a_high, b_high) - max(a_low, b_low))


def capacities(grid, tracks, adjustments, macros, blocked, mode):
    # In "wires" mode an entry is the capacity of the boundary from the gcell
    # to its next one in the preferred direction, so only a macro that spans
    # that boundary takes tracks from it. In "guides" mode it is the gcell's,
    # less the share of its area under macros.
    result = {}
    for layer in MAP_LAYERS:
        axis = DIRECTIONS[layer]
        track = tracks[(layer, axis)]
        keep = 1.0 - adjustments[layer]
        table = [[0] * grid.columns for _ in range(grid.rows)]
        for j in range(grid.rows):
            y_low, y_high = grid.y_edges[j], grid.y_edges[j + 1]
            for i in range(grid.columns):
                x_low, x_high = grid.x_edges[i], grid.x_edges[i + 1]
                if axis == "X":
                    count = tracks_between(track, x_low, x_high)
                else:
                    count = tracks_between(track, y_low, y_high)
                free = 1.0
                if layer in blocked and mode == "guides":
                    covered = sum(overlap(x_low, x_high, m[1], m[3]) * overlap(y_low, y_high, m[2], m[4])
                                  for m in macros)
                    free = 1.0 - covered / ((x_high - x_low) * (y_high - y_low))
                elif layer in blocked and axis == "X":
                    covered = sum(overlap(x_low, x_high, m[1], m[3]) for m in macros if m[2] < y_high < m[4])
                    free = 1.0 - covered / (x_high - x_low)
                elif layer in blocked:
                    covered = sum(overlap(y_low, y_high, m[2], m[4]) for m in macros if m[1] < x_high < m[3])
                    free = 1.0 - covered / (y_high - y_low)
                # The router rounds each layer's adjusted capacity down to whole tracks.
                table[j][i] = math.floor(count * keep * max(0.0, free) + 1e-9)
        result[layer] = table
    return result


def macro_edge_gcells(grid, macros):
    # Gcells that a macro outline passes through, and their neighbours
    result = set()
    for _, xl, yl, xh, yh in macros:
        i_low, i_high = grid.column(xl), grid.column(xh - 1)
        j_low, j_high = grid.row(yl), grid.row(yh - 1)
        for j in range(j_low - 1, j_high + 2):
            for i in range(i_low - 1, i_high + 2):
                if i_low < i < i_high and j_low < j < j_high:
                    continue
                result.add((i, j))
    return result


def count_use(path, grid, layers_known, mode):
    # In "wires" mode a net counts on the gcell boundaries that its guide
    # crosses in the layer's preferred direction, as the router counts edge
    # usage. Pin access and via stacks leave one-gcell guides on Metal2 and
    # Metal3 under nearly every cell, and "guides" mode counts those too.
    use = {layer: [[0] * grid.columns for _ in range(grid.rows)] for layer in MAP_LAYERS}
    nets = 0
    boxes_seen = 0
    for _, boxes in read_guides(path, layers_known):
        nets += 1
        covered = set()
        for layer, xl, yl, xh, yh in boxes:
            if layer not in use:
                continue
            boxes_seen += 1
            i_low, i_high = grid.column(xl), grid.column(xh - 1)
            j_low, j_high = grid.row(yl), grid.row(yh - 1)
            if mode == "wires":
                if DIRECTIONS[layer] == "X":
                    j_high -= 1
                else:
                    i_high -= 1
            for j in range(j_low, j_high + 1):
                for i in range(i_low, i_high + 1):
                    covered.add((layer, i, j))
        for layer, i, j in covered:
            use[layer][j][i] += 1
    if nets == 0:
        raise InputError(f"{path}: no nets")
    if boxes_seen == 0:
        raise InputError(f"{path}: no guide boxes on {', '.join(MAP_LAYERS)}")
    return use, nets


def ratio(used, capacity):
    if capacity > 0:
        return used / capacity
    return math.inf if used else 0.0


def gcell_ratios(layer, grid, use, capacity, mode):
    # Each entry is (use/capacity, use, capacity) of the gcell's worst edge.
    table = []
    for j in range(grid.rows):
        line = []
        for i in range(grid.columns):
            if mode == "guides":
                used, cap = use[j][i], capacity[j][i]
                line.append((ratio(used, cap), used, cap))
                continue
            if DIRECTIONS[layer] == "X":
                edges = [(i, j - 1, i, j), (i, j, i, j + 1)]
            else:
                edges = [(i - 1, j, i, j), (i, j, i + 1, j)]
            best = (0.0, 0, capacity[j][i])
            for i_from, j_from, i_to, j_to in edges:
                if i_from < 0 or j_from < 0 or i_to >= grid.columns or j_to >= grid.rows:
                    continue
                used, cap = use[j_from][i_from], capacity[j_from][i_from]
                best = max(best, (ratio(used, cap), used, cap))
            line.append(best)
        table.append(line)
    return table


# PICTURE

COLOUR_STOPS = [(0.0, (10, 20, 100)), (0.25, (20, 90, 210)), (0.5, (30, 170, 70)),
                (0.75, (240, 220, 30)), (1.0, (220, 20, 20))]

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "011100100100011", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111", "J": "001001001101010",
    "K": "101101110101101", "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "010101101101010", "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "W": "101101111111101", "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
    " ": "000000000000000", ".": "000000000000010", "-": "000000111000000", "_": "000000000000111",
    "/": "001001010100100", ":": "000010000010000", "(": "010100100100010", ")": "010001001001010",
    ",": "000000000010100", "=": "000111000111000", "+": "000010111010000",
}


def colour(value):
    if value >= COLOUR_STOPS[-1][0]:
        return COLOUR_STOPS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(width * height * 3)

    def fill(self, x_low, y_low, x_high, y_high, rgb):
        x_low, x_high = max(0, x_low), min(self.width, x_high)
        if x_high <= x_low:
            return
        span = bytes(rgb) * (x_high - x_low)
        for y in range(max(0, y_low), min(self.height, y_high)):
            start = (y * self.width + x_low) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, x_low, y_low, x_high, y_high, rgb, thickness):
        self.fill(x_low, y_low, x_high, y_low + thickness, rgb)
        self.fill(x_low, y_high - thickness, x_high, y_high, rgb)
        self.fill(x_low, y_low, x_low + thickness, y_high, rgb)
        self.fill(x_high - thickness, y_low, x_high, y_high, rgb)

    def text(self, x, y, message, rgb, scale=2):
        for character in message.upper():
            glyph = GLYPHS.get(character, GLYPHS["-"])
            for k, bit in enumerate(glyph):
                if bit == "1":
                    column, line = k % 3, k // 3
                    self.fill(x + column * scale, y + line * scale,
                              x + (column + 1) * scale, y + (line + 1) * scale, rgb)
            x += 4 * scale

    def write_png(self, path, notes):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
                        for key, value in notes)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                         + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw(path, grid, die, core, macros, values, width, caption, notes):
    scale = width / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    footer = 48
    canvas = Canvas(width, map_height + footer)

    def px(x):
        return round((x - die[0]) * scale)

    def py(y):
        return map_height - round((y - die[1]) * scale)

    for j in range(grid.rows):
        for i in range(grid.columns):
            canvas.fill(px(grid.x_edges[i]), py(grid.y_edges[j + 1]), px(grid.x_edges[i + 1]), py(grid.y_edges[j]),
                        colour(values[j][i]))
    for _, xl, yl, xh, yh in macros:
        canvas.outline(px(xl), py(yh), px(xh), py(yl), (170, 170, 170), 2)
    canvas.outline(px(core[0]), py(core[3]), px(core[2]), py(core[1]), (255, 255, 255), 2)

    # LEGEND
    bar_x, bar_y, bar_width = 12, map_height + 10, 300
    for k in range(bar_width):
        canvas.fill(bar_x + k, bar_y, bar_x + k + 1, bar_y + 12, colour(1.0 * k / (bar_width - 1)))
    for mark, label in ((0.0, "0"), (0.5, "0.5"), (1.0, "1.0")):
        x = bar_x + round(mark * (bar_width - 1))
        canvas.fill(x, bar_y + 12, x + 1, bar_y + 18, (255, 255, 255))
        canvas.text(x - len(label) * 4 + 4, bar_y + 22, label, (255, 255, 255))
    canvas.text(bar_x + bar_width + 24, bar_y + 2, caption, (255, 255, 255))
    canvas.write_png(path, notes)


# MAIN

def parse_adjustments(items):
    result = dict(ADJUSTMENTS)
    for item in items:
        layer, _, value = item.partition("=")
        if layer not in result:
            raise SystemExit(f"congestion_map: --adjustment layer must be one of {', '.join(MAP_LAYERS)}")
        result[layer] = float(value)
    return result


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion map from a DEF and its route guides.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("guides", metavar="GUIDES")
    parser.add_argument("png", metavar="OUT.png")
    parser.add_argument("--layer", choices=MAP_LAYERS, help="draw one layer instead of the largest of all four")
    parser.add_argument("--gcell", type=float, help="gcell size in um (default: from the guide boxes)")
    parser.add_argument("--adjustment", action="append", default=[], metavar="LAYER=VALUE",
                        help="capacity adjustment (defaults Metal2=0.65 Metal3=0.5 Metal4=0.15 Metal5=0.15)")
    parser.add_argument("--macro-master", default=SRAM_MASTER)
    parser.add_argument("--macro-size", default=SRAM_SIZE, help="macro width x height in um")
    parser.add_argument("--macro-blocks", default=SRAM_BLOCKED, help="layers the macros block, comma separated")
    parser.add_argument("--count", choices=["wires", "guides"], default="wires",
                        help="count nets on the gcell edges they cross (wires) or on every gcell a guide covers")
    parser.add_argument("--width", type=int, default=1500, help="picture width in pixels")
    parser.add_argument("--run", help="run name printed on the picture (default: the guide file's path)")
    args = parser.parse_args()
    adjustments = parse_adjustments(args.adjustment)

    try:
        for path in (args.def_file, args.guides):
            if not os.path.isfile(path):
                raise InputError(f"{path}: missing")
            if os.path.getsize(path) == 0:
                raise InputError(f"{path}: empty")
        width_um, _, height_um = args.macro_size.partition("x")
        macro_um = (float(width_um), float(height_um))

        units, die, core, tracks, macros = read_def(args.def_file, args.macro_master, macro_um)
        if args.gcell:
            gcell = round(args.gcell * units)
        else:
            gcell = infer_gcell(args.guides)
        grid = Grid(die, gcell)
        layers_known = {layer for layer, _ in tracks}
        use, nets = count_use(args.guides, grid, layers_known, args.count)
    except (InputError, OSError) as error:
        print(f"congestion_map: FAIL {error}")
        return 1

    blocked = set(args.macro_blocks.split(",")) if args.macro_blocks else set()
    capacity = capacities(grid, tracks, adjustments, macros, blocked, args.count)

    def um(value):
        return value / units

    # SUMMARY
    print(f"congestion_map: {args.def_file}, {args.guides}")
    print(f"congestion_map: gcell {um(gcell):.2f} um, {grid.columns} x {grid.rows} gcells, {nets} nets, "
          f"{len(macros)} macros of {args.macro_master}")
    print(f"{'layer':8} {'dir':3} {'pitch':>6} {'adj':>5} {'cap':>4} {'worst':>6} {'use/cap':>8}  "
          f"{'at (um)':20} {'>0.9':>6} {'>1.0':>6} {'at macro':>8}")
    beside_macro = macro_edge_gcells(grid, macros)
    ratios = {}
    worst = {}
    for layer in MAP_LAYERS:
        table = gcell_ratios(layer, grid, use[layer], capacity[layer], args.count)
        ratios[layer] = [[item[0] for item in line] for line in table]
        (value, used, cap), i, j = max((table[j][i], i, j) for j in range(grid.rows) for i in range(grid.columns))
        worst[layer] = (value, i, j)
        over_09 = sum(1 for line in table for item in line if item[0] > 0.9)
        over_10 = sum(1 for line in table for item in line if item[0] > 1.0)
        over_at_macro = sum(1 for j in range(grid.rows) for i in range(grid.columns)
                            if table[j][i][0] > 1.0 and (i, j) in beside_macro)
        x, y = grid.centre(i, j)
        pitch = tracks[(layer, DIRECTIONS[layer])][2]
        full = max(max(line) for line in capacity[layer])
        print(f"{layer:8} {'V' if DIRECTIONS[layer] == 'X' else 'H':3} {um(pitch):6.2f} {adjustments[layer]:5.2f} "
              f"{full:4d} {value:6.2f} {used:>3}/{cap:<4} "
              f"({um(x):8.1f}, {um(y):7.1f})  {over_09:6d} {over_10:6d} {over_at_macro:8d}")

    shown = [args.layer] if args.layer else MAP_LAYERS
    values = [[max(ratios[layer][j][i] for layer in shown) for i in range(grid.columns)] for j in range(grid.rows)]
    over = sum(1 for line in values for item in line if item > 1.0)
    value, layer, i, j = max((worst[layer][0], layer, worst[layer][1], worst[layer][2]) for layer in shown)
    x, y = grid.centre(i, j)

    run = args.run or os.path.abspath(args.guides)
    what = args.layer if args.layer else "max of Metal2-Metal5"
    caption = f"{run}  {what}  worst {value:.2f} {layer}"
    notes = [("Title", f"congestion map, {what}"), ("Source", f"{os.path.abspath(args.def_file)} "
                                                               f"{os.path.abspath(args.guides)}")]
    try:
        draw(args.png, grid, die, core, macros, values, args.width, caption, notes)
    except OSError as error:
        print(f"congestion_map: FAIL {args.png}: {error}")
        return 1
    print(f"congestion_map: wrote {args.png}")

    # The map is a picture: the router judges overflow with its own model,
    # which leaves out the pin access beside the macros that this one counts.
    print(f"congestion_map: worst {value:.2f} on {layer} at ({um(x):.1f}, {um(y):.1f}) um, "
          f"{over} gcells over capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
