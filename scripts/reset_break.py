#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

# The result port's slot count loses its reset, so res_valid starts unknown
# and stays so, as the count moves only when a record arrives or leaves.
TARGET = "result_port.v"
LINE = re.compile(r"^\s*count_q\s*<=\s*2'd0;\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

os.makedirs(args.output, exist_ok=True)
copies = []
removed = 0
for path in args.sources:
    copy = os.path.join(args.output, os.path.basename(path))
    if os.path.basename(path) == TARGET:
        with open(path) as handle:
            lines = handle.readlines()
        kept = []
        for line in lines:
            if LINE.match(line) and not removed:
                removed += 1
                continue
            kept.append(line)
        with open(copy, "w") as handle:
            handle.writelines(kept)
    else:
        shutil.copyfile(path, copy)
    copies.append(copy)

if removed != 1:
    sys.exit(f"reset_break: the reset of count_q was not found in {TARGET}")
print(" ".join(copies))
