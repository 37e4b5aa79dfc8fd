#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CHECKED_PINS = ("A_ADDR", "A_DIN", "A_BM")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIE_CELLS = re.compile(r"^sg13g2_tie(hi|lo)$")


def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{\s*([^{}]*?direction\s*:\s*\"?(\w+))", body):
            pins[pin.group(1)] = pin.group(3)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
            pins[bus.group(1)] = bus.group(2)
        controls = set()
        for group in re.finditer(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^{}]*)\}", body):
            for key in ("clear", "preset"):
                found = re.search(key + r"\s*:\s*\"([^\"]+)\"", group.group(2))
                if found:
                    controls.update(re.findall(r"[A-Za-z_]\w*", found.group(1)))
        cells[name] = {"pins": pins, "controls": controls, "sequential": bool(re.search(r"\b(ff|latch)\s*\(", body))}


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(net_names(part))
        return bits
    constant = re.fullmatch(r"(\d+)'([bdhBDH])([0-9a-fA-F_]+)", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
        return ["1'b" + bit for bit in format(value, "b").rjust(width, "0")[-width:]]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    return [expression.replace(" ", "")]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    instances, assigns = [], {}
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b\s*", "", statement)
        if not statement or statement.startswith(("module", "input", "output", "inout", "wire", "reg")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(net_names(left), net_names(right)):
                assigns[target] = source
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"check_sram_inputs: cannot read the statement: {statement[:120]}")
        cell, name, body = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connections[pin.group(1)] = net_names(pin.group(2)) if pin.group(2).strip() else []
        instances.append((cell, name.lstrip("\\").strip(), connections))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description="SRAM address, data and mask pins must come from flops without reset.")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--srams", type=int, default=10, help="SRAM instances the netlist must hold")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
    libraries = arguments.lib or [os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib"),
                                  os.path.join(platform, MACRO + "_slow_1p08V_125C.lib")]
    cells = {}
    for library in libraries:
        read_liberty(library, cells)

    instances, assigns = read_netlist(arguments.netlist)
    driver = {}
    for cell, name, connections in instances:
        if cell not in cells:
            raise SystemExit(f"check_sram_inputs: {name} is a {cell}, which no library describes")
        for pin, nets in connections.items():
            if cells[cell]["pins"].get(pin) == "output":
                for net in nets:
                    driver[net] = (cell, name, connections)

    def is_constant(net, depth=0):
        net = assigns.get(net, net)
        if net.startswith("1'b"):
            return True
        if net not in driver or depth > 32:
            return False
        cell, name, connections = driver[net]
        if TIE_CELLS.match(cell):
            return True
        if PASS_THROUGH.match(cell):
            return is_constant(connections["A"][0], depth + 1)
        return False

    srams = [(name, connections) for cell, name, connections in instances if cell == MACRO]
    if len(srams) != arguments.srams:
        raise SystemExit(f"check_sram_inputs: FAIL, expected {arguments.srams} {MACRO}, found {len(srams)}")

    # A reset that clears one of these flops can move the pin inside the
    # macro's hold window. The trace goes back through buffers, inverters and
    # delay cells to the first other cell.
    faults, checked, registered = [], 0, 0
    for sram, connections in srams:
        for pin in CHECKED_PINS:
            if pin not in connections:
                faults.append(f"{sram}/{pin} is not connected")
                continue
            for index, net in enumerate(reversed(connections[pin])):
                checked += 1
                place = f"{sram}/{pin}[{index}]"
                for _ in range(64):
                    net = assigns.get(net, net)
                    if net.startswith("1'b") or net not in driver:
                        break
                    cell, name, pins = driver[net]
                    if not PASS_THROUGH.match(cell):
                        break
                    net = pins["A"][0]
                if is_constant(net):
                    continue
                if net not in driver:
                    faults.append(f"{place} is driven from the port or undriven net {net}")
                    continue
                cell, name, pins = driver[net]
                if not cells[cell]["sequential"]:
                    faults.append(f"{place} is driven by the {cell} {name}, not by a register")
                    continue
                registered += 1
                for control in sorted(cells[cell]["controls"]):
                    for control_net in pins.get(control, []):
                        if not is_constant(control_net):
                            faults.append(f"{place} is driven by {name} ({cell}), whose {control} is on {control_net}")

    for fault in faults[:20]:
        print(f"check_sram_inputs: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_sram_inputs: {verdict}, {checked} pins of {len(srams)} SRAMs, {registered} from registers, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
