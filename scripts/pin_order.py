#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the routed DEF")
parser.add_argument("output", help="CSV of port, edge, layer, x and y in um")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
section = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
if not units or not die or not section:
    fail(f"{args.def_file} has no units, die area or pins")
dbu = int(units.group(1))
die_lx, die_ly, die_ux, die_uy = (int(value) for value in die.groups())

# SIGNAL PINS
# The supply pins are the TopMetal1 straps, described in the integration notes.
rows = []
for entry in re.split(r"\n\s*-\s+", section.group(2))[1:]:
    if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    name = entry.split()[0].replace("\\", "")
    layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if not layer or not place:
        fail(f"pin {name} has no layer or location")
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
    edge = min(distances, key=distances.get)
    rows.append((name, edge, layer.group(1), x / dbu, y / dbu))
if not rows:
    fail(f"no signal pins in {args.def_file}")

order = {"north": 0, "east": 1, "south": 2, "west": 3}
rows.sort(key=lambda row: (order[row[1]], -row[3] if row[1] in ("south",) else row[3],
                           -row[4] if row[1] == "east" else row[4]))
with open(args.output, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["port", "edge", "layer", "x_um", "y_um"])
    for name, edge, layer, x, y in rows:
        writer.writerow([name, edge, layer, f"{x:.3f}", f"{y:.3f}"])
counts = {edge: sum(1 for row in rows if row[1] == edge) for edge in order}
print(f"pin_order: {len(rows)} pins, " + ", ".join(f"{count} {edge}" for edge, count in counts.items())
      + f", wrote {args.output}")
