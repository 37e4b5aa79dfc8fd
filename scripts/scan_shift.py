#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["hclk"]
MARGIN = 16
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return text


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text.split(";")


# CELL MODELS
# Pin directions come from the kit's own simulation models.
def read_cell_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;]*);",
                                           module.group(2)):
                if declaration.group(1) == "output":
                    names = [name.strip() for name in declaration.group(2).split(",") if name.strip()]
                    outputs[module.group(1)].update(names)
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, cell_outputs):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.aliases = []
        module_seen = False
        for statement in statements(path):
            body = statement.strip()
            if not body:
                continue
            keyword = body.split()[0]
            if keyword == "module":
                if module_seen:
                    fail(f"{path} holds more than one module; a flat netlist is expected")
                module_seen = True
                continue
            if keyword.startswith("endmodule"):
                continue
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)", body, re.S)
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = plain_name(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|\S+)\s*$", body + " ")
                if not match:
                    fail(f"unparsed statement: {body[:120]}")
                self.aliases.append((plain_name(match.group(2)), plain_name(match.group(1))))
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                fail(f"unparsed statement: {body[:120]}")
            cell, name, connections = match.group(1), plain_name(match.group(2)), match.group(3)
            pins = {}
            rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)",
                          lambda found: pins.__setitem__(found.group(1), found.group(2)) or "", connections)
            if rest.replace(",", "").strip():
                fail(f"unparsed connections of {name}: {rest.strip()[:120]}")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in pins.items():
                net = net.strip()
                if not net or net.startswith("{"):
                    continue
                net = plain_name(net)
                self.pins[name][pin] = net
                if pin in cell_outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not module_seen:
            fail(f"{path} holds no module")
        for source, target in self.aliases:
            self.loads[source].append((None, target))
            self.driver[target] = (None, source)


# TRACING
def pass_through(cell):
    if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
        return "A", "X", 0
    if re.match(r"sg13g2_inv", cell):
        return "A", "Y", 1
    return None


def scan_loads(netlist, net, parity):
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for inst, pin in netlist.loads.get(net, ()):
            if inst is None:
                stack.append((pin, parity))
                continue
            cell = netlist.cells[inst]
            route = pass_through(cell)
            if pin == "SCD":
                found.append(("flop", inst, parity))
            elif route and pin == route[0] and route[1] in netlist.pins[inst]:
                stack.append((netlist.pins[inst][route[1]], parity ^ route[2]))
    return found


def clock_root(netlist, net, cache):
    start = net
    parity = 0
    for _ in range(256):
        if net in cache:
            root, more = cache[net]
            cache[start] = (root, (more + parity) % 2 if root else 0)
            return cache[start]
        if netlist.ports.get(net) == "input":
            cache[start] = (net, parity)
            return cache[start]
        inst, pin = netlist.driver.get(net, (None, None))
        if pin is None:
            break
        if inst is None:
            net = pin
            continue
        cell = netlist.cells[inst]
        route = pass_through(cell)
        if route:
            net = netlist.pins[inst].get(route[0])
            parity ^= route[2]
        elif re.match(r"sg13g2_(slgcp|lgcp)", cell):
            net = netlist.pins[inst].get("CLK")
        else:
            break
        if net is None:
            break
    cache[start] = (None, 0)
    return cache[start]


def trace_chains(netlist):
    problems = []
    chains = []
    on_chain = {}
    clock_cache = {}
    for index in range(CHAINS):
        port_in = f"scan_in[{index}]"
        if netlist.ports.get(port_in) != "input" or netlist.ports.get(f"scan_out[{index}]") != "output":
            problems.append(f"chain {index}: no scan_in/scan_out port")
            chains.append(None)
            continue
        flops = []
        roots = set()
        net, parity = port_in, 0
        while True:
            found = scan_loads(netlist, net, parity)
            if not found:
                problems.append(f"chain {index}: cut after {len(flops)} flops, net {net} reaches no scan input")
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:3])
                problems.append(f"chain {index}: forks after {len(flops)} flops, net {net} feeds {names}")
                break
            kind, target, parity = found[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    problems.append(f"chain {index}: scan_in[{index}] reaches {target}")
                break
            if target in on_chain:
                problems.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            clock_net = netlist.pins[target].get("CLK")
            roots.add(clock_root(netlist, clock_net, clock_cache) if clock_net else (None, 0))
            pins = netlist.pins[target]
            outputs = [(pins[name], parity ^ (name == "Q_N")) for name in ("Q", "Q_N") if name in pins]
            if len(outputs) != 1:
                problems.append(f"chain {index}: {target} drives {len(outputs)} outputs")
                break
            net, parity = outputs[0]
        if len(roots) > 1 or (roots and next(iter(roots)) != (CHAIN_CLOCKS[index], 0)):
            described = ", ".join(f"{root or 'unknown'}{' inverted' if edge else ''}" for root, edge in sorted(roots, key=str))
            problems.append(f"chain {index}: clocked by {described}, expected {CHAIN_CLOCKS[index]}")
        chains.append({"flops": flops, "parity": parity})
    scan_flops = [name for name, pins in netlist.pins.items() if "SCD" in pins]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {missing[0]}")
    sequential = [name for name, cell in netlist.cells.items()
                  if re.match(r"sg13g2_(dfrbp|dfrbpq|dlh|dll)", cell)]
    if sequential:
        problems.append(f"{len(sequential)} flops or latches have no scan input, such as {sequential[0]}")
    return chains, problems, len(scan_flops)


def read_report(path):
    report = {}
    pattern = re.compile(r"chain (\d+) on (\w+), (\d+) flops, from (\S+) to (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                index = int(match.group(1))
                report[index] = {
                    "clock": match.group(2),
                    "length": int(match.group(3)),
                    "first": match.group(4).replace("\\", ""),
                    "last": match.group(5).replace("\\", ""),
                }
    if sorted(report) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(report)}, not 0 to {CHAINS - 1}")
    return report


# SIMULATION
def run_simulation(netlist_path, work, lengths, parities, models, defines):
    os.makedirs(work, exist_ok=True)
    arguments = os.path.join(work, "scan_shift.f")
    with open(arguments, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        handle.write(f"{TESTBENCH}\n{netlist_path}\n")
        for model in models:
            handle.write(f"-v {model}\n")
        for index in range(CHAINS):
            handle.write(f"+chain_length_{index}={lengths[index]}\n")
            handle.write(f"+chain_invert_{index}={parities[index]}\n")
        handle.write(f"+margin={MARGIN}\n")
    command = shlex.split(os.environ.get("SIM", "")) + ["-f", arguments]
    if len(command) < 3:
        fail("no simulator command: set SIM")
    log = os.path.join(work, "scan_shift.log")
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=float(os.environ.get("SCAN_SHIFT_TIMEOUT", "1800"))).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran out of time, see {log}")
    seconds = time.time() - started
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("scan_shift_tb:")]
    for line in results:
        print(line.replace("scan_shift_tb:", "scan_shift: sim"))
    chain_lines = [line for line in results if re.match(r"scan_shift_tb: chain \d+ ", line)]
    passed = status == 0 and "scan_shift_tb: PASS" in results and len(chain_lines) == CHAINS \
        and all(" PASS" in line for line in chain_lines)
    print(f"scan_shift: simulation {'passed' if passed else 'failed'} in {seconds:.0f} s (exit {status}), log {log}")
    if not passed and not results:
        print("\n".join(lines[-15:]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--chains", help="chain report of the stitch step")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cell_models = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", name)
                   for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in [args.netlist] + cell_models + sram_models:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    outputs = read_cell_pins(cell_models + sram_models)
    netlist = Netlist(args.netlist, outputs)
    chains, problems, flop_count = trace_chains(netlist)
    for index, chain in enumerate(chains):
        if chain is not None:
            print(f"scan_shift: trace chain {index} on {CHAIN_CLOCKS[index]}, {len(chain['flops'])} flops"
                  f"{', inverting' if chain['parity'] else ''}")
    print(f"scan_shift: trace {flop_count} scan flops in the netlist")

    lengths = [len(chain["flops"]) if chain else 0 for chain in chains]
    parities = [chain["parity"] if chain else 0 for chain in chains]
    if args.chains:
        if not os.path.isfile(args.chains):
            fail(f"missing chain report {args.chains}")
        report = read_report(args.chains)
        for index in range(CHAINS):
            entry = report[index]
            traced = chains[index]["flops"] if chains[index] else []
            if entry["clock"] != CHAIN_CLOCKS[index]:
                problems.append(f"chain {index}: the report puts it on {entry['clock']}")
            if entry["length"] != len(traced):
                problems.append(f"chain {index}: {len(traced)} flops traced, {entry['length']} in the report")
            elif traced and (traced[0] != entry["first"] or traced[-1] != entry["last"]):
                problems.append(f"chain {index}: traced from {traced[0]} to {traced[-1]}, "
                                f"the report has {entry['first']} to {entry['last']}")
        lengths = [report[index]["length"] for index in range(CHAINS)]
    for problem in problems:
        print(f"scan_shift: trace {problem}")

    # The simulation runs even when the trace found faults, so that each fault is seen in the shift too.
    passed = run_simulation(os.path.abspath(args.netlist), os.path.abspath(args.work), lengths, parities,
                            cell_models + sram_models, ["FUNCTIONAL"])
    if problems or not passed:
        fail(f"{len(problems)} trace faults, simulation {'passed' if passed else 'failed'}")
    print(f"scan_shift: PASS {CHAINS} chains, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
