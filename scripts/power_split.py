#!/usr/bin/env python3
"""Power of one sign-off run, split as the sign-off report splits it and by unit.

Reads report.json and power/instances.tsv of a sign-off output folder. A
register counts as clocked when it takes more than 1 uW, which separates a
register whose clock runs (about 5 uW at the workload run) from one behind a
stopped gate (under 0.1 uW).
"""
import argparse
import collections
import csv
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off output folder of one revision")
parser.add_argument("--units", type=int, default=40, help="units to list")
args = parser.parse_args()

report_path = os.path.join(args.folder, "report.json")
table_path = os.path.join(args.folder, "power", "instances.tsv")
for path in (report_path, table_path):
    if not os.path.isfile(path):
        sys.exit(f"power_split: FAIL missing {path}")
with open(report_path) as handle:
    figures = json.load(handle).get("figures", {})
names = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw",
         "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"power_split: FAIL report.json lacks {', '.join(missing)}")


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if "lgcp" in cell:
        return "gate"
    if cell.startswith(("sg13g2_dfr", "sg13g2_sdfr", "sg13g2_dll", "sg13g2_dlh")):
        return "register"
    if cell.startswith("sg13g2_dlygate"):
        return "delay"
    if cell.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "buffer"
    return "logic"


CLOCK_PREFIXES = ("clock_", "clkbuf", "clknet", "sram_clock", "cts")
units = collections.defaultdict(lambda: collections.defaultdict(float))
counts = collections.defaultdict(collections.Counter)
total = 0.0
rows = 0
with open(table_path) as handle:
    reader = csv.reader(handle, delimiter="\t")
    head = next(reader, None)
    if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_split: FAIL unexpected head {head}")
    for row in reader:
        if len(row) != 6:
            sys.exit(f"power_split: FAIL unparsed line {row}")
        instance, cell = row[0], row[1]
        try:
            watts = float(row[5])
        except ValueError:
            sys.exit(f"power_split: FAIL unparsed power in {row}")
        rows += 1
        total += watts
        what = kind(cell)
        if instance.startswith(CLOCK_PREFIXES) or what == "gate" and instance.startswith("u_cg_"):
            unit = "(clock tree)"
        elif "." in instance:
            unit = instance.split(".")[0]
        elif what == "delay":
            unit = "(hold delay cells)"
        else:
            unit = "(top-level logic and repair)"
        units[unit][what] += watts * 1e3
        counts[unit][what] += 1
        if what == "register" and watts > 1e-6:
            counts[unit]["clocked"] += 1

if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit(f"power_split: FAIL instances add to {total * 1e3:.3f} mW, report says {figures['power_mw']:.3f}")

print(f"power_split: {args.folder}")
print("  " + ", ".join(f"{name[:-9] if name != 'power_mw' else 'total'} {figures[name]:.2f}" for name in names) + " mW")
print(f"  {rows} instances, adding to {total * 1e3:.2f} mW")
print(f"  {'unit':30s} {'mW':>7s} {'registers':>9s} {'clocked':>7s} {'reg mW':>7s} {'gates':>5s} {'buffers':>7s} {'buf mW':>7s} {'logic mW':>8s}")
ordered = sorted(units.items(), key=lambda item: -sum(item[1].values()))
for unit, parts in ordered[:args.units]:
    print(f"  {unit:30s} {sum(parts.values()):7.3f} {counts[unit]['register']:9d} {counts[unit]['clocked']:7d} "
          f"{parts['register']:7.3f} {counts[unit]['gate']:5d} {counts[unit]['buffer'] + counts[unit]['delay']:7d} "
          f"{parts['buffer'] + parts['delay']:7.3f} {parts['logic'] + parts['macro']:8.3f}")
clocked = sum(counts[unit]["clocked"] for unit in counts)
registers = sum(counts[unit]["register"] for unit in counts)
print(f"  registers {registers}, of them clocked {clocked}")
