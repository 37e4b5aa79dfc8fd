#!/usr/bin/env python3
"""Runs scripts/ingest_rules_tb.sv, the directed bench of core_ctrl's ingest rules, on the given RTL files."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ingest_rules_tb.sv")
CASES = 11


def fail(message):
    print(f"ingest_rules: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("sources", nargs="+", help="core_ctrl.v and the modules that it instantiates")
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
models = [os.path.join(kit, name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
for path in [TESTBENCH] + args.sources + models:
    if not os.path.isfile(path):
        fail(f"missing {path}")

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
arguments = os.path.join(work, "ingest_rules.f")
with open(arguments, "w") as handle:
    handle.write(f"{TESTBENCH}\n")
    handle.write("+define+FUNCTIONAL\n")
    for path in args.sources:
        handle.write(f"{os.path.abspath(path)}\n")
    for path in models:
        handle.write(f"-v {path}\n")

command = shlex.split(os.environ.get("SIM", "")) + ["-f", arguments]
if len(command) < 3:
    fail("no simulator command: set SIM")
log = os.path.join(work, "ingest_rules.log")
started = time.time()
with open(log, "w") as handle:
    try:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=600).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran out of time, see {log}")
seconds = time.time() - started

with open(log) as handle:
    lines = [line for line in handle.read().splitlines() if line.startswith("ingest_rules_tb:")]
for line in lines:
    print(line.replace("ingest_rules_tb:", "ingest_rules: sim"))
ran = sum(1 for line in lines if line.startswith("ingest_rules_tb: case "))
passed = [line for line in lines if re.fullmatch(r"ingest_rules_tb: PASS (\d+) cases", line)]
if status != 0 or len(passed) != 1 or ran != CASES or any("FAIL" in line for line in lines):
    fail(f"{ran} of {CASES} cases ran, exit {status}, log {log}")
print(f"ingest_rules: PASS {ran} cases in {seconds:.0f} s")
