#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck_tb.sv")


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("sources", nargs="+", help="the RTL files in order, or one netlist")
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
models = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
models += [os.path.join(kit, "sg13g2_sram", "verilog", name)
           for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
for path in args.sources + models:
    if not os.path.isfile(path):
        fail(f"missing {path}")

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
arguments = os.path.join(work, "reset_xcheck.f")
with open(arguments, "w") as handle:
    handle.write("+define+FUNCTIONAL\n")
    handle.write(f"{TESTBENCH}\n")
    for path in args.sources:
        handle.write(f"{os.path.abspath(path)}\n")
    for path in models:
        handle.write(f"-v {path}\n")

command = shlex.split(os.environ.get("SIM", "")) + ["-f", arguments]
if len(command) < 3:
    fail("no simulator command: set SIM")
log = os.path.join(work, "reset_xcheck.log")
started = time.time()
with open(log, "w") as handle:
    try:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                timeout=float(os.environ.get("RESET_XCHECK_TIMEOUT", "900"))).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran out of time, see {log}")
seconds = time.time() - started

with open(log) as handle:
    lines = handle.read().splitlines()
results = [line for line in lines if line.startswith("reset_xcheck_tb:")]
for line in results:
    print(line.replace("reset_xcheck_tb:", "reset_xcheck: sim"))
if not results:
    print("\n".join(lines[-15:]))
if status != 0 or "reset_xcheck_tb: PASS" not in results:
    fail(f"after {seconds:.0f} s (exit {status}), log {log}")
print(f"reset_xcheck: PASS in {seconds:.0f} s, {len(args.sources)} source files")
