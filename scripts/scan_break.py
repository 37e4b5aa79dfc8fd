#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=["swap", "cross", "cut"], default="swap")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
outputs = scan_shift.read_cell_pins([os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")])
netlist = scan_shift.Netlist(args.netlist, outputs)
chains, problems, _ = scan_shift.trace_chains(netlist)
if problems or not chains[args.chain]:
    sys.exit(f"scan_break: the netlist is not clean to start with: {problems[:2]}")
flops = chains[args.chain]["flops"]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def scan_pin(text, flop):
    start = text.index(f" {escaped(flop)} (")
    end = text.index(";", start)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1)


with open(args.netlist) as handle:
    text = handle.read()

# FAULTS
# swap: two flops of one chain trade scan inputs, which drops the flops
# between them into a loop. cross: flops at one position of two neighbouring
# chains trade scan inputs, which keeps every length but crosses the chains.
# cut: one scan input is tied low.
if args.fault in ("swap", "cross"):
    first = flops[args.position]
    if args.fault == "swap":
        second = flops[args.position + len(flops) // 2]
    else:
        second = chains[args.chain + 1]["flops"][args.position]
    (a_start, a_end), (b_start, b_end) = scan_pin(text, first), scan_pin(text, second)
    a_net, b_net = text[a_start:a_end], text[b_start:b_end]
    if a_start > b_start:
        (a_start, a_end, a_net), (b_start, b_end, b_net) = (b_start, b_end, b_net), (a_start, a_end, a_net)
    text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
    print(f"scan_break: scan inputs of {first} and {second} swapped")
else:
    flop = flops[args.position]
    start, end = scan_pin(text, flop)
    text = text[:start] + "1'b0" + text[end:]
    print(f"scan_break: chain {args.chain}, scan input of {flop} tied low")

with open(args.output, "w") as handle:
    handle.write(text)
