#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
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


class NotGiven:
    text = "not given"
    number = None
    source = "no channel file given"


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


# BUILD FOLDER

class Build:
    def __init__(self, folder, product):
        self.folder = os.path.abspath(folder)
        self.product = product
        self.flow = os.path.join(self.folder, "flow")
        self.signoff = {}
        self.signoff_root = os.path.join(self.folder, "signoff")
        # A product built in a subfolder (build/compact) has its sign-off outputs
        # beside the other product's, under the parent's signoff folder.
        for root in (self.signoff_root, os.path.join(os.path.dirname(self.folder), "signoff")):
            found = {}
            for path in sorted(glob.glob(os.path.join(root, "*"))):
                base, _, revision = os.path.basename(path).partition("-")
                if os.path.isdir(path):
                    found.setdefault(base, {})[revision or "base"] = path
            if product in found or len(found) == 1 and root == self.signoff_root:
                self.signoff = found.get(product) or next(iter(found.values()))
                self.signoff_root = root
                break
        self.reports = {}

    def relative(self, path):
        return os.path.relpath(path, self.folder)

    def signoff_folder(self, revision="base"):
        if revision not in self.signoff:
            pattern = self.product if revision == "base" else f"{self.product}-{revision}"
            raise Missing(os.path.join(self.signoff_root, pattern))
        return self.signoff[revision]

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
        return Found(f"{value:.1f} %", value, f"{build.relative(path)} utilization_pct")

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


def congestion_report(path):
    text = read_text(path)
    edges = re.findall(r"capacity:(\d+) usage:(\d+)", text)
    if text.strip() and not edges:
        raise Missing(f"{path} (no 'capacity: usage:' entries)")
    over = sum(max(0, int(usage) - int(capacity)) for capacity, usage in edges)
    return len(edges), over


def overflow(build):
    route_log = os.path.join(build.flow, "8_route.log")
    text = read_text(route_log)
    if "STAGE DONE: route" not in text:
        raise Missing(f"{route_log} (no 'STAGE DONE: route')")
    result = {}
    for label, name in (("global-route overflow, first route", "congestion.rpt"),
                        ("global-route overflow, after repair", "congestion_repaired.rpt")):
        path = os.path.join(build.flow, "reports", name)
        if os.path.exists(path):
            edges, over = congestion_report(path)
            result[label] = Found(f"{over} tracks on {edges} gcell edges", over, build.relative(path))
        elif "allow_congestion" in text:
            result[label] = Missing(f"{path} (absent, and the route allowed congestion)")
        else:
            # The router writes its congestion report only when overflow is left, and
            # without -allow_congestion a route with overflow stops the stage.
            result[label] = Found("0 (no congestion report)", 0, f"{build.relative(path)} not written, {build.relative(route_log)} done")
    return result


def channel_budget(path):
    if path is None:
        return NotGiven()
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.startswith("channel_budget:") and "worst" in line]
    if not lines:
        raise Missing(f"{path} (no 'channel_budget:' line naming the worst)")
    summary = lines[-1]
    match = re.search(r"worst ratio (\d+(?:\.\d+)?|inf)\b", summary)
    if not match:
        raise Missing(f"{path} (no ratio in '{summary}')")
    value = float(match.group(1))
    return Found(f"{value:g} ({literal(summary[len('channel_budget:'):].strip())})", value, path)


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
    source = f"hold_cells.py {build.relative(path)}"
    delay = sum(pair[0] for pair in places.values())
    buffers = sum(pair[1] for pair in places.values())
    sram = sum(places["sram"])
    return {
        "delay cells (sg13g2_dlygate)": Found(grouped(delay), delay, source),
        "hold buffers": Found(grouped(buffers), buffers, source),
        "hold and delay cells at SRAM inputs": Found(grouped(sram), sram, source),
    }


def clock_tree(build):
    path = os.path.join(build.flow, "reports", "clock_tree.rpt")
    text = read_text(path)
    insertion = float(last_match(r"^clock_tree_report: insertion delay ([\d.]+) ns", text, path))
    skew = float(last_match(r"^clock_tree_report: skew ([\d.]+) ns", text, path))
    source = build.relative(path)
    return {
        "clk_core insertion delay, slow (ns)": Found(f"{insertion:.3f}", insertion, source),
        "clk_core skew over every sink, slow (ns)": Found(f"{skew:.3f}", skew, source),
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
        result[label] = Found(f"{value:.3f} ({100 * value / total:.1f} %)", value,
                              f"power_split.py {build.relative(folder)}")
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
    source = build.relative(path)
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

def compare(full, compact, kind):
    if isinstance(full, Missing) or isinstance(compact, Missing):
        return "missing"
    if isinstance(full, NotGiven) or isinstance(compact, NotGiven):
        return "not given"
    if full.number is None or compact.number is None:
        return "same" if full.text == compact.text else "differs"
    if kind == "ratio":
        return f"{compact.number / full.number:.3f}" if full.number else "n/a"
    difference = compact.number - full.number
    digits = 0 if float(full.number).is_integer() and float(compact.number).is_integer() else 4 if kind == "slack" else 2
    return f"{difference:+,.{digits}f}"


def cell(result):
    return "missing" if isinstance(result, Missing) else result.text


def source_text(full, compact):
    sources = []
    for name, result in zip(("full", "compact"), (full, compact)):
        if isinstance(result, Missing):
            sources.append(f"{name}: tried {literal('; '.join(result.tried))}")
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
    except (ValueError, IndexError, KeyError, StopIteration) as error:
        return Missing(f"unparsed input under {build.folder if build else 'the channel file'} ({error!r})")
    return result if isinstance(result, dict) else {None: result}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full", help="build folder of the full-size block")
    parser.add_argument("compact", help="build folder of the compact derivative")
    parser.add_argument("--full-run", help="run that made the full-size build, for the headings")
    parser.add_argument("--compact-run", help="run that made the compact build, for the headings")
    parser.add_argument("--full-product", default="dms_eye", help="sign-off name of the full size")
    parser.add_argument("--compact-product", default="dms_eye_compact", help="sign-off name of the compact")
    parser.add_argument("--channels-full", help="output of channel_budget.py on the full size")
    parser.add_argument("--channels-compact", help="output of channel_budget.py on the compact")
    args = parser.parse_args()

    builds = []
    for folder, product in ((args.full, args.full_product), (args.compact, args.compact_product)):
        if not os.path.isdir(folder):
            sys.exit(f"product_compare: FAIL no build folder {folder}")
        builds.append(Build(folder, product))

    groups = [
        ("area", outline_figures, "ratio"),
        ("starting utilisation (%)", starting_utilisation, "diff"),
        ("routed utilisation (%)", routed_utilisation, "diff"),
        ("routed wire length (um)", wire_length, "ratio"),
        ("global-route overflow", overflow, "diff"),
        ("worst channel track use", None, "diff"),
        ("setup", setup_figures, "slack"),
        ("hold WNS, func fast (ns)", hold_fast, "slack"),
        ("hold cells", hold_cells, "diff"),
        ("clock tree", clock_tree, "slack"),
        ("power", power, "diff"),
        ("IR drop", ir_drop, "diff"),
        ("sea", sea_reach, "diff"),
    ] + [(f"{revision} ECO", lambda build, revision=revision: eco_figures(build, revision), "diff")
         for revision in REVISIONS]

    rows = []
    for title, group, kind in groups:
        if group is None:
            results = [gather(None, lambda _, path=path: channel_budget(path))
                       for path in (args.channels_full, args.channels_compact)]
        else:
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
            rows.append((label or title, pair[0], pair[1], kind))

    full_run = args.full_run or builds[0].folder
    compact_run = args.compact_run or builds[1].folder
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    heading = ["figure", f"full size ({full_run})", f"compact ({compact_run})", "compact against full", "source"]
    table = [heading] + [[label, cell(full), cell(compact), compare(full, compact, kind), source_text(full, compact)]
                         for label, full, compact, kind in rows]
    for entries in table:
        for index, entry in enumerate(entries):
            print(f"   {'*' if index == 0 else ' '} - {entry}")
    print()

    figures = sum(1 for _, full, compact, _ in rows for result in (full, compact) if not isinstance(result, NotGiven))
    missing = sum(1 for _, full, compact, _ in rows for result in (full, compact) if isinstance(result, Missing))
    print(f"product_compare: {figures} figures, {missing} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
