#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"power_sources: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the routed DEF")
parser.add_argument("output", help="TOML file with the [power] sources")
parser.add_argument("--pitch", type=float, default=100.0, help="um between the chip's TopMetal2 straps of one net")
parser.add_argument("--first", type=float, default=50.0, help="um from the die's south edge to the first VDD strap")
parser.add_argument("--offset", type=float, default=50.0, help="um from a VDD strap to the VSS strap above it")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")

units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
section = re.search(r"\nSPECIALNETS\s+\d+\s*;(.*?)\nEND SPECIALNETS", text, re.S)
if not units or not die or not section:
    fail(f"{args.def_file} has no units, die area or special nets")
dbu = int(units.group(1))
die_top = int(die.group(4)) / dbu

# TOPMETAL1 STRAPS
# Each upright TopMetal1 wire of a supply net, as its centre line and extent.
straps = {net: [] for net in NETS}
for entry in re.split(r"\n\s*-\s+", section.group(1)):
    name = entry.split()[0] if entry.split() else ""
    if name not in straps:
        continue
    for segment in re.finditer(r"(?:ROUTED|NEW)\s+" + LAYER + r"\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?"
                               r"\s*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", entry):
        x1, y1 = int(segment.group(2)), int(segment.group(3))
        x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
        y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
        if x1 == x2 and y1 != y2:
            straps[name].append((x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu))
for net in NETS:
    if not straps[net]:
        fail(f"no upright {LAYER} straps of {net} in {args.def_file}")

# FEED POINTS
# The chip's TopMetal2 straps are assumed horizontal at the pitch given, VDD
# first and VSS the offset above; each crossing with a strap is a source.
sources = {}
for index, net in enumerate(NETS):
    start = args.first + index * args.offset
    rows = []
    y = start
    while y <= die_top:
        rows.append(y)
        y += args.pitch
    points = []
    for x, low, high in sorted(set(straps[net])):
        points.extend((x, y) for y in rows if low <= y <= high)
    if not points:
        fail(f"no crossing of the assumed TopMetal2 straps with the {net} straps")
    sources[net] = points
    print(f"power_sources: {net}, {len(set(s[0] for s in straps[net]))} straps, {len(points)} feed points")

with open(args.output, "w") as handle:
    handle.write("[power]\n")
    for net in NETS:
        body = ",\n  ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        handle.write(f"sources.{net} = [\n  {body},\n]\n")
print(f"power_sources: wrote {args.output}")
