#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHECKOUT = os.path.dirname(SCRIPTS)
REVISIONS = ("glint", "bias", "closure")


class Missing(Exception):
    def __init__(self, *tried):
        super().__init__("; ".join(tried))
        self.tried = tried


class Found:
    def __init__(self, text, number, source):
        self.text = text
        self.number = number
        self.source = source


def grouped(value):
    return f"{value:,.0f}"


def literal(text):
    return f"``{text}``" if text else ""


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        raise Missing(path) from None


def last_match(pattern, text, path):
    matches = re.findall(pattern, text, re.M)
    if not matches:
        raise Missing(f"{path} (no line matching '{pattern}')")
    return matches[-1]


def made_by(target, path, build):
    return f"make {target} ({build.relative(path)})"


# BUILD FOLDER

class Build:
    def __init__(self, folder, product):
        self.folder = os.path.abspath(folder)
        self.product = product
        self.flow = os.path.join(self.folder, "flow")
        self.reports_folder = os.path.join(self.flow, "reports")
        self.signoff = {}
        self.signoff_root = os.path.join(self.folder, "signoff")
        # A product built in a subfolder (build/compact) has its sign-off outputs
        # beside the other products', under the parent's signoff folder. Only
        # outputs under the product's own name count.
        for root in (self.signoff_root, os.path.join(os.path.dirname(self.folder), "signoff")):
            found = {}
            for path in sorted(glob.glob(os.path.join(root, "*"))):
                base, _, revision = os.path.basename(path).partition("-")
                if base == product and os.path.isdir(path):
                    found[revision or "base"] = path
            if found:
                self.signoff = found
                self.signoff_root = root
                break
        self.reports = {}
        self.cache = {}

    def relative(self, path):
        return os.path.relpath(path, self.folder)

    def shown(self, text):
        # Paths in a message, relative to the build folder as in the sources.
        text = text.replace(self.folder + os.sep, "")
        return text.replace(os.path.dirname(self.folder) + os.sep, ".." + os.sep)

    def once(self, key, read):
        if key not in self.cache:
            try:
                self.cache[key] = read()
            except Missing as missing:
                self.cache[key] = missing
        if isinstance(self.cache[key], Missing):
            raise self.cache[key]
        return self.cache[key]

    def signoff_folder(self, revision="base"):
        if revision not in self.signoff:
            pattern = self.product if revision == "base" else f"{self.product}-{revision}"
            raise Missing(os.path.join(self.signoff_root, pattern))
        folder = self.signoff[revision]
        self.once(("layout", revision), lambda: self.same_layout(folder))
        return folder

    def same_layout(self, folder):
        # The build cache is shared, and a layout can be built again after its
        # sign-off. Sign-off outputs count only where every DEF that the
        # sign-off read is the one in this build folder now.
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                inputs = json.load(handle).get("inputs", {})
        except (OSError, ValueError) as error:
            raise Missing(f"{path} ({error.__class__.__name__})") from None
        layouts = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
        if not layouts:
            raise Missing(f"{path} (no DEF among its inputs)")
        for name, digest in layouts.items():
            parts = name.split("/")
            local = next((os.path.join(self.folder, *parts[start:]) for start in range(len(parts))
                          if os.path.isfile(os.path.join(self.folder, *parts[start:]))), None)
            if local is None:
                raise Missing(f"{path} (its input {name} is not in this build)")
            with open(local, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    raise Missing(f"{path} (signed off another {name} than the build's {self.relative(local)})")
        return True

    def report(self, revision="base"):
        if revision not in self.reports:
            path = os.path.join(self.signoff_folder(revision), "report.json")
            try:
                with open(path) as handle:
                    self.reports[revision] = (json.load(handle), path)
            except (OSError, ValueError) as error:
                raise Missing(f"{path} ({error.__class__.__name__})") from None
        return self.reports[revision]

    def figure(self, name, revision="base"):
        report, path = self.report(revision)
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise Missing(f"{path} figures.{name}")
        return value, f"{self.relative(path)} figures.{name}"

    def corner(self, mode, role):
        folder = self.signoff_folder()
        found = sorted(glob.glob(os.path.join(folder, "timing", mode, f"{role}_*")))
        if not found:
            raise Missing(os.path.join(folder, "timing", mode, f"{role}_*"))
        return found[0]


def first_of(*attempts):
    tried = []
    for attempt in attempts:
        try:
            return attempt()
        except Missing as missing:
            tried.extend(path for path in missing.tried if path not in tried)
    raise Missing(*tried)


# AREA AND UTILISATION

def def_outline(build):
    path = os.path.join(build.flow, "1_floorplan.def")
    units = None
    die = None
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    break
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x, y, x + count * step))
    except OSError:
        raise Missing(path) from None
    if units is None or die is None or not rows:
        raise Missing(f"{path} (UNITS, DIEAREA or ROW lines)")
    heights = sorted(set(y for _, y, _ in rows))
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else None
    if pitch is None:
        raise Missing(f"{path} (a single row gives no row height)")
    core = (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + pitch)
    return [(right - left) * (top - bottom) / units ** 2 for left, bottom, right, top in (die, core)], build.relative(path)


def floorplan_log(build):
    path = os.path.join(build.flow, "1_floorplan.log")
    return read_text(path), path


def log_outline(build):
    text, path = floorplan_log(build)
    line = last_match(r"^floorplan: die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um", text, path)
    sizes = [float(value) for value in line]
    return [sizes[0] * sizes[1], sizes[2] * sizes[3]], f"{build.relative(path)} 'floorplan: die'"


def outline_figures(build):
    result = {}
    for index, (label, key) in enumerate((("die area (um2)", "die_area_um2"), ("core area (um2)", "core_area_um2"))):
        def from_report():
            value, source = build.figure(key)
            return Found(grouped(value), value, source)

        def from_def():
            areas, source = def_outline(build)
            what = "DIEAREA" if index == 0 else "ROW extent"
            return Found(grouped(areas[index]), areas[index], f"{source} {what}")

        def from_log():
            areas, source = log_outline(build)
            return Found(grouped(areas[index]), areas[index], source)

        result[label] = first_of(from_report, from_def, from_log)
    return result


def starting_utilisation(build):
    text, path = floorplan_log(build)
    value = float(last_match(r"^floorplan: .*utilisation ([\d.]+)%", text, path))
    return Found(f"{value:.1f} %", value, f"{build.relative(path)} 'utilisation'")


def routed_utilisation(build):
    def from_report():
        value, source = build.figure("utilisation_pct")
        return Found(f"{value:.1f} %", value, source)

    def from_log():
        path = os.path.join(build.flow, "reports", "utilization.log")
        value = float(last_match(r"^utilization_pct ([\d.]+)", read_text(path), path))
        return Found(f"{value:.1f} %", value, made_by("utilization", path, build) + " utilization_pct")

    return first_of(from_report, from_log)


# ROUTING

def def_wire_length(path):
    text = read_text(path)
    units = float(last_match(r"^UNITS DISTANCE MICRONS (\d+)", text, path))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Missing(f"{path} (NETS section)")
    total = 0.0
    previous = None
    routing = False
    tokens = iter(text[start:end].split())
    for token in tokens:
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routing = True
            previous = None
        elif token in ("+", ";"):
            routing = False
        elif not routing:
            continue
        elif token == "NEW":
            previous = None
        elif token == "(":
            x, y = next(tokens), next(tokens)
            closing = next(tokens)
            if closing != ")":
                next(tokens)
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif token == "RECT":
            for _ in range(6):
                next(tokens)
        elif token == "VIRTUAL":
            next(tokens)
            x, y = next(tokens), next(tokens)
            next(tokens)
            previous = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
    return total / units


def wire_length(build):
    def from_report():
        value, source = build.figure("wire_length_um")
        return Found(grouped(value), value, f"{source} (sign-off routing check)")

    def from_log():
        path = os.path.join(build.flow, "8_route.log")
        value = float(last_match(r"^Total wire length = ([\d.]+) um", read_text(path), path))
        return Found(grouped(value), value, f"{build.relative(path)} 'Total wire length' (router)")

    def from_def():
        path = os.path.join(build.flow, "9_finish.def")
        value = def_wire_length(path)
        return Found(grouped(value), value, f"{build.relative(path)} sum of routed segments")

    return first_of(from_report, from_log, from_def)


def route_segments(build):
    # The route stage's log: the first global route runs up to the router's
    # run-time line, and the incremental route after repair lies between the
    # last repair and the start of detailed routing.
    path = os.path.join(build.flow, "8_route.log")
    lines = read_text(path).splitlines()
    if "STAGE DONE: route" not in lines:
        raise Missing(f"{path} (no 'STAGE DONE: route')")

    def find(pattern, last=False):
        found = [index for index, line in enumerate(lines) if re.match(pattern, line)]
        if not found:
            raise Missing(f"{path} (no line matching '{pattern}')")
        return found[-1] if last else found[0]

    first_end = find(r"\[INFO LPN-0001\] global_route:")
    repair_end = find(r"\[INFO LPN-0001\] repair_timing:", last=True)
    detail_start = find(r"\[INFO DRT-0194\] Start detail routing")
    if not first_end < repair_end < detail_start:
        raise Missing(f"{path} (global route, repair and detailed route out of order)")
    return path, {"first route": lines[:first_end + 1], "after repair": lines[repair_end + 1:detail_start]}


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


OVERFLOW_PROGRESS = ("GRT-9038", "GRT-0101", "GRT-0102")


def router_overflow(lines, path, where):
    # The router's own figure: GRT-9010 names the gcell edges over their
    # adjusted capacity, and the final congestion report (GRT-0096, printed
    # with -verbose) gives the total. Without overflow and without -verbose
    # the router prints neither, and then there is no figure.
    figure = None
    in_final = False
    for line in lines:
        match = re.match(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
        if match:
            edges, tracks = int(match.group(1)), int(match.group(2))
            figure = (tracks, f"{plural(tracks, 'track')} over the adjusted capacity on {plural(edges, 'gcell edge')}",
                      "GRT-9010")
            continue
        if line.startswith("[INFO GRT-0096] Final congestion report"):
            in_final = True
            continue
        match = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)$", line)
        if in_final and match:
            in_final = False
            if figure is None or figure[2] != "GRT-9010":
                tracks = int(match.group(3))
                figure = (tracks, f"{plural(tracks, 'track')} in all", "GRT-0096 total")
            continue
        mentions = re.search(r"GRT-(\d+)\].*(?i:overflow|congestion|capacity)", line)
        if mentions and f"GRT-{mentions.group(1)}" not in OVERFLOW_PROGRESS:
            raise Missing(f"{path} (unparsed router line, {where}: '{line.strip()}')")
    if figure is None:
        raise Missing(f"{path} (no overflow figure of the router, {where})")
    return figure


def overflow(build):
    path, segments = route_segments(build)
    result = {}
    for where, lines in segments.items():
        label = f"global-route overflow, {where} (tracks)"
        try:
            tracks, text, line = router_overflow(lines, path, where)
            result[label] = Found(text, tracks, f"{build.relative(path)} {line}, {where}")
        except Missing as missing:
            result[label] = missing
    return result


def channel_use(build):
    path = os.path.join(build.reports_folder, "channel_use.rpt")
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.startswith("channel_budget:")]
    if not lines:
        raise Missing(f"{path} (no 'channel_budget:' line)")
    match = re.match(r"channel_budget: (PASS|FAIL) router, (?:.*, )?worst ratio (\d+(?:\.\d+)?|inf) at (.+) "
                     r"\((\d+) of (\d+) tracks\)$", lines[-1])
    if not match:
        raise Missing(f"{path} (unparsed '{lines[-1]}')")
    verdict, ratio, cut, used, tracks = match.groups()
    value = float(ratio)
    return Found(f"{ratio} {verdict}, {cut} ({used} of {tracks} tracks)", value, made_by("channel-use", path, build))


# TIMING

def report_paths(path):
    groups = {}
    group = None
    for line in read_text(path).splitlines():
        heading = re.match(r"^Path Group: (.+)", line)
        if heading:
            group = heading.group(1).strip()
            continue
        slack = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if slack and group is not None:
            groups[group] = min(groups.get(group, float("inf")), float(slack.group(1)))
            group = None
    if not groups:
        raise Missing(f"{path} (no paths)")
    return groups


def facts(path):
    text = read_text(path)
    clocks = [line.split("\t")[1] for line in text.splitlines() if line.startswith("clock\t")]
    ends = []
    for line in text.splitlines():
        if line.startswith("slack\tmax\t"):
            words = line.split("\t")
            if words[2] in ("setup", "output setup"):
                ends.append((float(words[4]), words[5]))
    return clocks, sorted(ends)


def setup_figures(build):
    corner = build.corner("func", "slow")
    where = os.path.basename(corner)
    report = os.path.join(corner, "setup.rpt")
    table = os.path.join(corner, "sta.tsv")
    groups = report_paths(report)
    clocks, ends = facts(table)
    if not clocks or not ends:
        raise Missing(f"{table} (clock or setup slack rows)")
    result = {}
    for clock in clocks:
        label = f"setup WNS {clock}, func {where} (ns)"
        if clock in groups:
            result[label] = Found(f"{groups[clock]:.4f}", groups[clock], f"{build.relative(report)} path group {clock}")
        else:
            result[label] = Missing(f"{report} (path group {clock})")
    seen = []
    for slack, end in ends:
        if end not in seen:
            seen.append(end)
            result[f"setup endpoint {len(seen)}, func {where} (ns)"] = \
                Found(f"{slack:.4f} {literal(end)}", slack, build.relative(table))
        if len(seen) == 3:
            break
    return result


def hold_fast(build):
    def from_report():
        report, path = build.report()
        keys = sorted(key for key in report.get("figures", {}) if re.match(r"hold_slack_func_fast_.*_ns$", key))
        if not keys:
            raise Missing(f"{path} figures.hold_slack_func_fast_*_ns")
        value, source = build.figure(keys[0])
        return Found(f"{value:.4f}", value, source)

    def from_table():
        table = os.path.join(build.corner("func", "fast"), "sta.tsv")
        value = float(last_match(r"^worst\tmin\t(-?[\d.]+)", read_text(table), table))
        return Found(f"{value:.4f}", value, f"{build.relative(table)} worst min")

    return first_of(from_report, from_table)


# PATH CLASSES
# The worst setup path of each class at the slow corner and the worst SRAM
# read stage by stage, from the report of make path-classes.
CLASSES = (("sram_read", "SRAM read"), ("sram_write", "SRAM write"), ("logic", "register to register"),
           ("ports", "port at either end"), ("crossings", "clk_core and hclk crossing"))
READ_STAGES = (("launch_clock", "launch clock at the SRAM clock pin"),
               ("clock_to_dout", "SRAM clock to A_DOUT"),
               ("dout_to_register", "A_DOUT to the register"),
               ("capture_clock", "capture clock at the register"),
               ("setup_time", "register setup time"),
               ("uncertainty", "setup uncertainty"),
               ("reconvergence_credit", "reconvergence pessimism credit"))


def path_classes_report(build):
    def read():
        path = os.path.join(build.reports_folder, "path_classes.rpt")
        text = read_text(path)
        if not re.search(r"^path_classes: \d+ classes at the slow corner$", text, re.M):
            raise Missing(f"{path} (no closing 'path_classes:' line)")
        classes, stages = {}, {}
        for line in text.splitlines():
            words = line.split("\t")
            try:
                if words[0] == "path_class" and len(words) == 7:
                    classes[words[1]] = (float(words[2]), words[3], words[4], words[5], words[6])
                elif words[0] == "read_stage" and len(words) == 3:
                    stages[words[1]] = float(words[2])
                elif words[0] in ("path_class", "read_stage"):
                    raise ValueError(line)
            except ValueError:
                raise Missing(f"{path} (unparsed '{line}')") from None
        for key, _ in CLASSES:
            if key not in classes:
                raise Missing(f"{path} (no path of class {key})")
        for key, _ in READ_STAGES:
            if key not in stages:
                raise Missing(f"{path} (no read stage {key})")
        return classes, stages, made_by("path-classes", path, build)

    return build.once("path_classes", read)


def path_classes(build):
    classes, _, source = path_classes_report(build)
    result = {}
    for key, what in CLASSES:
        slack, start, end, launch, capture = classes[key]
        clocks = f" ({launch} to {capture})" if key == "crossings" else ""
        result[f"worst setup path, {what}, slow (ns)"] = \
            Found(f"{slack:.4f} {literal(start)} to {literal(end)}{clocks}", slack, source)
    return result


def read_stages(build):
    _, stages, source = path_classes_report(build)
    result = {}
    for key, what in READ_STAGES:
        result[f"worst SRAM read: {what} (ns)"] = Found(f"{stages[key]:.4f}", stages[key], source)
    return result


# HOLD AND CLOCK TREE

def hold_cells(build):
    tried = []
    for path in (os.path.join(build.flow, "9_finish.def"),
                 os.path.join(build.signoff.get("base", os.path.join(build.folder, "signoff", "*")), "layout", "final.def")):
        if os.path.isfile(path):
            break
        tried.append(path)
    else:
        raise Missing(*tried)
    run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "hold_cells.py"), path],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    places = dict((place, (int(delay), int(buffers))) for place, delay, buffers in
                  re.findall(r"^hold_cells: (sram|registers)\s+(\d+) delay cells,\s+(\d+) hold buffers", output, re.M))
    if run.returncode != 0 or set(places) != {"sram", "registers"}:
        raise Missing(f"hold_cells.py {path} (exit {run.returncode}: {output.strip()[-200:]})")
    source = f"{build.relative(path)}, counted by scripts/hold_cells.py"
    delay = sum(pair[0] for pair in places.values())
    buffers = sum(pair[1] for pair in places.values())
    sram = sum(places["sram"])
    return {
        "delay cells (sg13g2_dlygate)": Found(grouped(delay), delay, source),
        "hold buffers": Found(grouped(buffers), buffers, source),
        "hold and delay cells at SRAM inputs": Found(grouped(sram), sram, source),
    }


def clock_report(build):
    def read():
        path = os.path.join(build.reports_folder, "clock_tree.rpt")
        return read_text(path), path, made_by("clock-report", path, build)

    return build.once("clock_report", read)


def clock_tree(build):
    text, path, source = clock_report(build)
    insertion = float(last_match(r"^clock_tree_report: insertion delay ([\d.]+) ns", text, path))
    skew = float(last_match(r"^clock_tree_report: skew ([\d.]+) ns over every sink", text, path))
    return {
        "clk_core insertion delay, slow (ns)": Found(f"{insertion:.3f}", insertion, source),
        "clk_core skew over every sink, slow (ns)": Found(f"{skew:.3f}", skew, source),
    }


# USEFUL SKEW
# The planned offset of the SRAM clock pins is the product's setting, and the
# routed offsets are those of the clock report on the extracted layout.

PLANNED = {}


def planned_offset(product):
    if product not in PLANNED:
        try:
            PLANNED[product] = product_setting(product)
        except Missing as missing:
            PLANNED[product] = missing
    if isinstance(PLANNED[product], Missing):
        raise PLANNED[product]
    return PLANNED[product]


def product_setting(product):
    make = subprocess.run(["make", "-s", "--no-print-directory", "-C", CHECKOUT, f"PRODUCT={product}",
                           "--eval", "product-settings: ; @echo $(FLOW_SETTINGS_EXTRA)", "product-settings"],
                          capture_output=True, text=True)
    if make.returncode != 0:
        raise Missing(f"make PRODUCT={product} (exit {make.returncode}: {make.stderr.strip()[-200:]})")
    extra = make.stdout.strip()
    environment = dict(os.environ, FLOW_SETTINGS_EXTRA=extra)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings = os.path.join(CHECKOUT, "flow", "settings.tcl")
    tcl = subprocess.run(["tclsh"], input=f"source {{{settings}}}\nputs $sram_clock_early_target\n",
                         capture_output=True, text=True, env=environment)
    try:
        target = float(tcl.stdout.strip())
    except ValueError:
        raise Missing(f"{settings} sram_clock_early_target (tclsh: {(tcl.stdout + tcl.stderr).strip()[-200:]})") from None
    setter = settings
    if extra and re.search(r"^\s*set\s+sram_clock_early_target\s", read_text(extra), re.M):
        setter = extra
    return -target, f"{os.path.relpath(setter, CHECKOUT)} sram_clock_early_target"


def planned_skew(build):
    planned, source = planned_offset(build.product)
    return Found(f"{planned:+.3f}", planned, source)


def routed_skew(build):
    text, path, source = clock_report(build)
    pins = re.findall(r"^clock_tree_report: (\S+/A_CLK)\s+[\d.]+ ns \(([-+][\d.]+) from the register mean"
                      r"(?:, planned ([-+][\d.]+))?\)$", text, re.M)
    count = re.search(r"^clock_tree_report: \d+ register and (\d+) SRAM clock pins", text, re.M)
    if not count or not pins or int(count.group(1)) != len(pins):
        raise Missing(f"{path} (SRAM clock pin lines and their count)")
    try:
        planned, _ = planned_offset(build.product)
    except Missing:
        planned = None
    result = {}
    for pin, offset, reported in sorted(pins):
        value = float(offset)
        # A report written under other settings than the checkout's says so.
        note = ""
        if reported and planned is not None and abs(float(reported) - planned) > 0.0005:
            note = f" (report planned {reported})"
        result[f"{pin} offset from the register mean, routed (ns)"] = Found(f"{value:+.3f}{note}", value, source)
    early = float(last_match(r"^clock_tree_report: SRAM clock pins at most (-?[\d.]+) ns early", text, path))
    result["SRAM clock pins, earliest before the register mean, routed (ns)"] = Found(f"{early:.3f}", early, source)
    return result


# SIZING AND BUFFERING
# Cells and area that repair and the tree add in each layout stage, from the
# stage logs. Every repair table must end in its final row, whose totals
# count. A repair with nothing to do prints no table.
TABLES = {
    "design": (r"^Iteration \|\s+Area\s+\| Resized \| Buffers \| Nets repaired", 6),
    "setup": (r"^\s+Iter\s+\| Removed \| Resized \| Inserted \| Cloned", 11),
    "hold": (r"^Iteration \| Resized \| Buffers \| Cloned Gates", 8),
}


def repair_totals(text, path):
    totals = dict.fromkeys(("design buffers", "removed", "inserted", "cloned", "hold buffers", "resized"), 0)
    finals = dict.fromkeys(TABLES, 0)
    for line in text.splitlines():
        if not re.match(r"^\s+final \|", line):
            continue
        fields = [field.strip() for field in line.split("|")]
        kind = next((name for name, (_, width) in TABLES.items() if width == len(fields)), None)
        if kind is None:
            raise Missing(f"{path} (unparsed repair row '{line.strip()}')")
        try:
            if kind == "design":
                totals["resized"] += int(fields[2])
                totals["design buffers"] += int(fields[3])
            elif kind == "setup":
                totals["removed"] += int(fields[1])
                totals["resized"] += int(fields[2])
                totals["inserted"] += int(fields[3])
                totals["cloned"] += int(fields[4])
            else:
                totals["resized"] += int(fields[1])
                totals["hold buffers"] += int(fields[2])
                totals["cloned"] += int(fields[3])
        except ValueError:
            raise Missing(f"{path} (unparsed repair row '{line.strip()}')") from None
        finals[kind] += 1
    for kind, (header, _) in TABLES.items():
        opened = len(re.findall(header, text, re.M))
        if opened != finals[kind]:
            raise Missing(f"{path} ({plural(opened, kind + ' repair table')}, {plural(finals[kind], 'final row')})")
    totals["added"] = (totals["design buffers"] + totals["inserted"] - totals["removed"] + totals["cloned"]
                       + totals["hold buffers"])
    return totals


def stage_log(build, name):
    path = os.path.join(build.flow, f"{name}.log")
    text = read_text(path)
    if not re.search(r"^STAGE DONE: ", text, re.M):
        raise Missing(f"{path} (no 'STAGE DONE')")
    return text, path


def area_line(pattern, text, path):
    return float(last_match(pattern, text, path))


MOVABLE_AREA = r"^\[INFO DPL-0007\] Movable instances area: ([\d.]+) um\^2"
DESIGN_AREA = r"^Design area ([\d.]+) um\^2"


def repair_text(totals):
    parts = []
    if totals["design buffers"]:
        parts.append(f"design rules {grouped(totals['design buffers'])}")
    parts.append(f"setup +{grouped(totals['inserted'])} -{grouped(totals['removed'])}")
    if totals["cloned"]:
        parts.append(f"cloned {grouped(totals['cloned'])}")
    parts.append(f"hold {grouped(totals['hold buffers'])}")
    return ", ".join(parts)


def placement_repair(build):
    text, path = stage_log(build, "6_place_detail")
    global_text, global_path = stage_log(build, "4_place_global")
    totals = repair_totals(text, path)
    ports = re.findall(r"^\[INFO RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers", text, re.M)
    if len(ports) != 2:
        raise Missing(f"{path} (RSZ-0027 and RSZ-0028 port buffer lines)")
    ports = sum(int(count) for count in ports)
    added = ports + totals["added"]
    before = area_line(r"^\[INFO GPL-1014\] Final placement area: ([\d.]+)", global_text, global_path)
    after = area_line(MOVABLE_AREA, text, path)
    added_area = round(after - before)
    source = f"{build.relative(path)} repair tables"
    return {
        "placement repair: cells added": Found(f"{grouped(added)} (ports {ports}, {repair_text(totals)})", added, source),
        "placement repair: cells resized": Found(grouped(totals["resized"]), totals["resized"], source),
        "placement repair: movable cell area added (um2)": Found(
            grouped(added_area), added_area,
            f"{build.relative(global_path)} GPL-1014 to {build.relative(path)} DPL-0007"),
    }


def tree_stage(build):
    text, path = stage_log(build, "7_cts")
    placed_text, placed_path = stage_log(build, "6_place_detail")
    totals = repair_totals(text, path)
    builder = [int(count) for count in re.findall(r"^\[INFO CTS-0018\]\s+Created (\d+) clock buffers", text, re.M)]
    trunk = len(re.findall(r"^cts: trunk \S+\s+at ", text, re.M))
    pads = int(last_match(r"^cts: (\d+) pads in front of taps and gates", text, path))
    sram = int(last_match(r"^cts: (\d+) buffers in front of SRAM clock pins", text, path))
    if not builder or not trunk:
        raise Missing(f"{path} (CTS-0018 and 'cts: trunk' lines)")
    tree = sum(builder) + trunk + pads + sram
    before = area_line(DESIGN_AREA, placed_text, placed_path)
    after = area_line(DESIGN_AREA, text, path)
    added_area = round(after - before)
    source = f"{build.relative(path)} CTS-0018, 'cts:' lines"
    repair_source = f"{build.relative(path)} repair tables"
    return {
        "tree stage: clock tree cells added": Found(
            f"{grouped(tree)} (tree builder {grouped(sum(builder))}, trunk {trunk}, pads {pads}, SRAM clock {sram})",
            tree, source),
        "tree stage: repair cells added": Found(f"{grouped(totals['added'])} ({repair_text(totals)})",
                                                totals["added"], repair_source),
        "tree stage: cells resized": Found(grouped(totals["resized"]), totals["resized"], repair_source),
        "tree stage: cell area added (um2)": Found(
            grouped(added_area), added_area,
            f"{build.relative(placed_path)} to {build.relative(path)} 'Design area'"),
    }


def route_stage(build):
    text, path = stage_log(build, "8_route")
    tree_text, tree_path = stage_log(build, "7_cts")
    totals = repair_totals(text, path)
    before = area_line(MOVABLE_AREA, tree_text, tree_path)
    after = area_line(MOVABLE_AREA, text, path)
    added_area = round(after - before)
    source = f"{build.relative(path)} repair tables"
    return {
        "route stage: repair cells added": Found(f"{grouped(totals['added'])} ({repair_text(totals)})",
                                                 totals["added"], source),
        "route stage: cells resized": Found(grouped(totals["resized"]), totals["resized"], source),
        "route stage: movable cell area added (um2)": Found(
            grouped(added_area), added_area,
            f"{build.relative(tree_path)} to {build.relative(path)} DPL-0007"),
    }


# POWER AND IR DROP

def power(build):
    total, source = build.figure("power_mw")
    clock, clock_source = build.figure("clock_power_mw")
    share = 100 * clock / total
    result = {
        "power, workload at typical (mW)": Found(f"{total:.3f}", total, source),
        "clock network power (mW)": Found(f"{clock:.3f}", clock, clock_source),
        "clock network share (%)": Found(f"{share:.1f}", share, f"{clock_source} / power_mw"),
    }
    folder = build.signoff_folder()
    run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "power_split.py"), folder],
                         capture_output=True, text=True)
    match = re.search(r"^\s+\(clock tree\)\s+([\d.]+)", run.stdout, re.M)
    label = "clock tree cells' power (mW)"
    if run.returncode == 0 and match:
        value = float(match.group(1))
        table = os.path.join(folder, "power", "instances.tsv")
        result[label] = Found(f"{value:.3f} ({100 * value / total:.1f} %)", value,
                              f"{build.relative(table)}, split by scripts/power_split.py")
    else:
        result[label] = Missing(f"power_split.py {folder} (exit {run.returncode}: {(run.stdout + run.stderr).strip()[-200:]})")
    return result


def ir_drop(build):
    report, path = build.report()
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    result = {}
    for item in items:
        rail = re.match(r"drop/(\S+)", item.get("name", ""))
        match = re.match(r"([\d.]+) %.*?, ([\d.]+) mV", item.get("text", ""))
        if rail and match:
            percent, millivolts = float(match.group(1)), float(match.group(2))
            result[f"IR drop {rail.group(1)} (% of supply)"] = \
                Found(f"{percent:.3f} ({millivolts:.3f} mV)", percent, f"{build.relative(path)} checks.ir {item['name']}")
    if result:
        return result
    for log in sorted(glob.glob(os.path.join(build.signoff_folder(), "ir", "*.log"))):
        text = read_text(log)
        rail = re.search(r"^Net\s+:\s+(\S+)", text, re.M)
        percent = re.search(r"^Percentage drop\s+:\s+([\d.]+)", text, re.M)
        worst = re.search(r"^Worstcase IR drop:\s+([\d.eE+-]+)", text, re.M)
        if rail and percent and worst:
            value = float(percent.group(1))
            result[f"IR drop {rail.group(1)} (% of supply)"] = \
                Found(f"{value:.2f} ({float(worst.group(1)) * 1e3:.3f} mV)", value, build.relative(log))
    if not result:
        raise Missing(f"{path} checks.ir drop/*", os.path.join(build.signoff_folder(), "ir", "*.log"))
    return result


# SPARE CELLS

def sea_reach(build):
    path = os.path.join(build.flow, "reports", "sea_reach.log")
    text = read_text(path)
    clusters, cells, share, area = last_match(
        r"^sea_reach: (\d+) clusters, (\d+) cells \(([\d.]+)% of \d+ placed cells\), (\d+) um2", text, path)
    distance, register = last_match(r"^sea_reach: \d+ registers, farthest ([\d.]+) um from a cluster \((\S+)\)", text, path)
    source = made_by("sea-reach", path, build)
    return {
        "spare-cell sea, share of placed cells (%)": Found(f"{float(share):.2f} ({cells} cells, {area} um2, {clusters} clusters)",
                                                           float(share), source),
        "farthest register from the sea (um)": Found(f"{float(distance):.1f} {literal(register.replace(chr(92), ''))}",
                                                     float(distance), source),
    }


# ECOS

def eco_figures(build, revision):
    result = {}
    for key, what in (("cells_added", "cells added"), ("cells_moved", "cells moved"), ("nets_rerouted", "nets rerouted")):
        label = f"{revision}: {what} (sign-off)"
        try:
            value, source = build.figure(key, revision)
            result[label] = Found(grouped(value), value, f"{source} (frozen)")
        except Missing as missing:
            result[label] = missing

    label = f"{revision}: frozen check"
    try:
        report, path = build.report(revision)
        frozen = report.get("checks", {}).get("frozen")
        if not frozen or "status" not in frozen:
            raise Missing(f"{path} checks.frozen")
        items = frozen.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        result[label] = Found(f"{frozen['status']}, {passed} of {len(items)} items pass", None,
                              f"{build.relative(path)} checks.frozen")
    except Missing as missing:
        result[label] = missing

    path = os.path.join(build.folder, f"eco_{revision}", "flow", f"eco_{revision}.log")
    try:
        text = read_text(path)
    except Missing as missing:
        text = missing
    lines = "" if isinstance(text, Missing) else \
        "\n".join(line for line in text.splitlines() if line.startswith(f"eco_{revision}:"))
    for what, patterns in (("cells added or reconnected", (r"(\d+) cells added", r"(\d+) spare cells reconnected")),
                           ("nets routed", (r"(\d+) nets routed again", r"def_splice: (\d+) nets routed"))):
        label = f"{revision}: {what} (ECO log)"
        found = [match for pattern in patterns for match in re.findall(pattern, lines)]
        if isinstance(text, Missing):
            result[label] = text
        elif found:
            value = int(found[-1])
            result[label] = Found(grouped(value), value, f"{build.relative(path)} 'eco_{revision}:'")
        else:
            result[label] = Missing(f"{path} ('eco_{revision}:' line with {what})")
    return result


# TABLE

def compare(first, second, kind):
    if isinstance(first, Missing) or isinstance(second, Missing):
        return "missing"
    if first.number is None or second.number is None:
        return "same" if first.text == second.text else "differs"
    if kind == "ratio":
        return f"{second.number / first.number:.3f}" if first.number else "n/a"
    difference = second.number - first.number
    digits = 0 if float(first.number).is_integer() and float(second.number).is_integer() else 4 if kind == "slack" else 2
    return f"{difference:+,.{digits}f}"


def cell(result):
    return "missing" if isinstance(result, Missing) else result.text


def source_text(names, builds, results):
    sources = []
    for name, build, result in zip(names, builds, results):
        if isinstance(result, Missing):
            sources.append(f"{name}: tried {literal(build.shown('; '.join(result.tried)))}")
        else:
            sources.append((name, result.source))
    plain = [entry for entry in sources if isinstance(entry, tuple)]
    if len(plain) == 2 and plain[0][1] == plain[1][1]:
        return literal(plain[0][1])
    return ", ".join(entry if isinstance(entry, str) else f"{entry[0]}: {literal(entry[1])}" for entry in sources)


def gather(build, group):
    try:
        result = group(build)
    except Missing as missing:
        return missing
    except (ValueError, IndexError, KeyError, StopIteration, OSError) as error:
        return Missing(f"unparsed input under {build.folder} ({error!r})")
    return result if isinstance(result, dict) else {None: result}


GROUPS = [
    ("area", outline_figures, "ratio"),
    ("starting utilisation (%)", starting_utilisation, "diff"),
    ("routed utilisation (%)", routed_utilisation, "diff"),
    ("routed wire length (um)", wire_length, "ratio"),
    ("global-route overflow", overflow, "diff"),
    ("worst channel track use", channel_use, "diff"),
    ("setup", setup_figures, "slack"),
    ("path classes", path_classes, "slack"),
    ("SRAM read stages", read_stages, "slack"),
    ("SRAM clock pins, planned offset from the register mean (ns)", planned_skew, "slack"),
    ("SRAM clock pins, routed offsets from the register mean (ns)", routed_skew, "slack"),
    ("placement repair", placement_repair, "diff"),
    ("tree stage", tree_stage, "diff"),
    ("route stage", route_stage, "diff"),
    ("hold WNS, func fast (ns)", hold_fast, "slack"),
    ("hold cells", hold_cells, "diff"),
    ("clock tree", clock_tree, "slack"),
    ("power", power, "diff"),
    ("IR drop", ir_drop, "diff"),
    ("sea", sea_reach, "diff"),
] + [(f"{revision} ECO", lambda build, revision=revision: eco_figures(build, revision), "diff")
     for revision in REVISIONS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("builds", nargs=2, metavar="BUILD", help="build folders of products A and B")
    parser.add_argument("--products", nargs=2, required=True, metavar=("A", "B"),
                        help="product names, as make's PRODUCT and the sign-off outputs give them")
    parser.add_argument("--runs", nargs=2, metavar=("RUN_A", "RUN_B"), help="runs that made the builds, for the headings")
    args = parser.parse_args()

    builds = []
    for folder, product in zip(args.builds, args.products):
        if not os.path.isdir(folder):
            sys.exit(f"product_compare: FAIL no build folder {folder}")
        builds.append(Build(folder, product))
    runs = args.runs or [build.folder for build in builds]
    names = list(args.products) if args.products[0] != args.products[1] else [f"{product} ({run})"
                                                                            for product, run in zip(args.products, runs)]

    rows = []
    for title, group, kind in GROUPS:
        results = [gather(build, group) for build in builds]
        labels = []
        for result in results:
            if isinstance(result, dict):
                labels += [label for label in result if label not in labels]
        if not labels:
            labels = [None]
        for label in labels:
            pair = [result if isinstance(result, Missing) else
                    result.get(label, Missing(f"no '{label}' in this build")) for result in results]
            rows.append((label or title, pair, kind))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    heading = ["figure", f"{args.products[0]} ({runs[0]})", f"{args.products[1]} ({runs[1]})",
               f"{args.products[1]} against {args.products[0]}", "source"]
    table = [heading] + [[label, cell(pair[0]), cell(pair[1]), compare(pair[0], pair[1], kind),
                          source_text(names, builds, pair)] for label, pair, kind in rows]
    for entries in table:
        for index, entry in enumerate(entries):
            print(f"   {'*' if index == 0 else ' '} - {entry}")
    print()

    figures = 2 * len(rows)
    missing = sum(1 for _, pair, _ in rows for result in pair if isinstance(result, Missing))
    print(f"product_compare: {figures} figures, {missing} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
