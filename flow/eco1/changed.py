#!/usr/bin/env python3
"""Registers changed by eco1"""

import os
import random
import re
import subprocess
import sys
import tempfile

base_path = os.environ["BASE_NETLIST"]
new_path = os.environ["NEW_NETLIST"]
changed_path = os.environ["CHANGED"]
cell_lib = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# Exhaustive simulation up to this many cone inputs, SAT above it
exhaustive_inputs = 16

# Output pins of cells without a function in the cell library (pads, SRAMs, clock gates)
leaf_pins = r"(p2c|GCLK|A_DOUT|A_BIST_DOUT)(\[\d+\])?$"


def fail(message):
    print(f"changed: FAIL, {message}")
    sys.exit(1)


# Read each cell's output functions, and which cells hold state
def read_liberty(path):
    functions = {}
    sequential = set()
    cell = pin = None
    direction = {}
    for line in open(path):
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell = match.group(1)
            functions[cell] = {}
            direction = {}
        elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
            pin = match.group(1)
        elif match := re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line):
            direction[pin] = match.group(1)
        elif re.match(r"\s*(ff|latch)\s*\(", line):
            sequential.add(cell)
        elif match := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line):
            if direction.get(pin) == "output":
                functions[cell][pin] = match.group(1)
    return functions, sequential


def python_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Parse a flat netlist as Yosys writes it: instances with named pins, and assigns
def read_netlist(path):
    cells = {}
    assigns = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if net.strip().startswith("{"):
                bits = [bit for bit in net.strip()[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = normal_net(bit)
            else:
                pins[pin] = normal_net(net)
        cells[name.lstrip("\\")] = (master, pins)
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
        assigns[normal_net(left)] = normal_net(right)
    return cells, assigns


def normal_net(net):
    net = net.strip()
    if re.fullmatch(r"1'h?b?([01])", net):
        return "1'" + net[-1]
    return re.sub(r"\s+", "", net.lstrip("\\"))


class Netlist:
    def __init__(self, path, functions, sequential):
        print(f"changed: reading {path}")
        self.cells, self.assigns = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            if master in sequential:
                self.registers[name] = pins.get("D")
            for pin, net in pins.items():
                if pin in outputs and master not in sequential and outputs[pin] == "A" and "A" in pins:
                    # buffers and delay cells of the layout pass their input on
                    self.assigns[net] = pins["A"]
                elif pin in outputs and master not in sequential:
                    self.driver[net] = ("gate", name, pin)
                elif pin in outputs or master not in functions and re.match(leaf_pins, pin):
                    # a register, macro, pad or clock gate output ends the cone
                    self.driver[net] = ("leaf", f"{name}/{pin}")
        print(f"changed: {len(self.cells)} cells, {len(self.registers)} registers")

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net


# Give every distinct cone structure one number, shared by both netlists
structure_ids = {}


def cone_id(netlist, net, memo):
    net = netlist.resolve(net)
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current in ("1'0", "1'1"):
            key = ("const", current)
        elif driver is None:
            key = ("leaf", current)
        elif driver[0] == "leaf":
            key = ("leaf", driver[1])
        else:
            master, pins = netlist.cells[driver[1]]
            function = netlist.functions[master][driver[2]]
            inputs = sorted(pin for pin in pins if pin not in netlist.functions[master])
            pending = [netlist.resolve(pins[pin]) for pin in inputs if netlist.resolve(pins[pin]) not in memo]
            if pending:
                stack.extend(pending)
                continue
            key = (function, tuple((pin, memo[netlist.resolve(pins[pin])]) for pin in inputs))
        memo[current] = structure_ids.setdefault(key, len(structure_ids))
        stack.pop()
    return memo[net]


# Evaluate a cone on packed patterns, one bit per pattern
def evaluate(netlist, net, values, mask, memo):
    net = netlist.resolve(net)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current == "1'0":
            memo[current] = 0
        elif current == "1'1":
            memo[current] = mask
        elif driver is None or driver[0] == "leaf":
            memo[current] = values[leaf_name(netlist, current)]
        else:
            master, pins = netlist.cells[driver[1]]
            inputs = [pin for pin in pins if pin not in netlist.functions[master]]
            pending = [netlist.resolve(pins[pin]) for pin in inputs if netlist.resolve(pins[pin]) not in memo]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: memo[netlist.resolve(pins[pin])] for pin in inputs}
            function = netlist.functions[master][driver[2]]
            # a tie cell's function is a bare 1, which must cover every pattern
            memo[current] = eval(python_expression(function), {}, scope) * (mask if function == "1" else 1) & mask
        stack.pop()
    return memo[net]


def leaf_name(netlist, net):
    driver = netlist.driver.get(net)
    return driver[1] if driver else net


def leaves(netlist, net, cells=None):
    found = set()
    stack = [netlist.resolve(net)]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if current in ("1'0", "1'1"):
            continue
        if driver is None or driver[0] == "leaf":
            found.add(leaf_name(netlist, current))
            continue
        if cells is not None:
            cells.add(driver[1])
        master, pins = netlist.cells[driver[1]]
        stack.extend(netlist.resolve(pins[pin]) for pin in pins if pin not in netlist.functions[master])
    return found


# Prove a cone pair with Yosys when it has too many inputs to enumerate
def prove_with_yosys(base, new, base_net, new_net, inputs):
    with tempfile.TemporaryDirectory(dir=os.path.dirname(changed_path) or ".") as folder:
        ports = {leaf: f"leaf_{index}" for index, leaf in enumerate(sorted(inputs))}
        for label, netlist, net in (("gold", base, base_net), ("gate", new, new_net)):
            write_cone(f"{folder}/{label}.v", label, netlist, net, ports)
        script = (f"read_liberty -ignore_miss_func {cell_lib}; read_verilog {folder}/gold.v {folder}/gate.v; "
                  "flatten; equiv_make gold gate equiv; equiv_simple equiv; equiv_status -assert equiv")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 and "unproven $equiv cells" not in result.stdout + result.stderr:
            fail(f"yosys did not run on a cone: {(result.stdout + result.stderr).strip()[-300:]}")
        return result.returncode == 0


def write_cone(path, module, netlist, net, ports):
    lines = []
    wires = {}

    def wire(current):
        current = netlist.resolve(current)
        if current == "1'0" or current == "1'1":
            return current.replace("'", "'b")
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "leaf":
            return ports[leaf_name(netlist, current)]
        if current not in wires:
            wires[current] = f"{module}_{len(wires)}"
            master, pins = netlist.cells[driver[1]]
            connections = [f".{pin}({wire(pins[pin])})" for pin in pins if pin not in netlist.functions[master]]
            connections.append(f".{driver[2]}({wires[current]})")
            lines.append(f"  {master} {module}_cell{len(lines)} ({', '.join(connections)});")
        return wires[current]

    sys.setrecursionlimit(100000)
    output = wire(net)
    names = sorted(ports.values())
    text = [f"module {module}({', '.join(names + ['out'])});"]
    text += [f"  input {port};" for port in names]
    text += ["  output out;"] + [f"  wire {name};" for name in wires.values()] + lines
    text += [f"  assign out = {output};", "endmodule"]
    open(path, "w").write("\n".join(text) + "\n")


for path in (cell_lib, base_path, new_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
functions, sequential = read_liberty(cell_lib)
if not functions or not sequential:
    fail(f"no cell functions read from {cell_lib}")
base = Netlist(base_path, functions, sequential)
new = Netlist(new_path, functions, sequential)
if not base.registers or not new.registers:
    fail("a netlist holds no register")

# Match registers by instance name
only_base = sorted(set(base.registers) - set(new.registers))
only_new = sorted(set(new.registers) - set(base.registers))
common = sorted(set(base.registers) & set(new.registers))
print(f"changed: {len(common)} registers in both, {len(only_base)} only in the base, {len(only_new)} only in the new")

# Compare structure first, then function where the structure differs
base_memo, new_memo = {}, {}
changed = []
rewired = []
proved = {"structure": 0, "simulation": 0, "sat": 0}
random.seed(1)
for name in common:
    base_net, new_net = base.registers[name], new.registers[name]
    if base_net is None or new_net is None:
        fail(f"{name} has no D connection")
    if cone_id(base, base_net, base_memo) == cone_id(new, new_net, new_memo):
        proved["structure"] += 1
        continue
    new_cells = set()
    inputs = leaves(base, base_net) | leaves(new, new_net, new_cells)
    if len(inputs) <= exhaustive_inputs:
        patterns = 1 << len(inputs)
        mask = (1 << patterns) - 1
        values = {}
        for index, leaf in enumerate(sorted(inputs)):
            block = (1 << (1 << index)) - 1
            word = 0
            for start in range(1 << index, patterns, 2 << index):
                word |= block << start
            values[leaf] = word
    else:
        patterns = 4096
        mask = (1 << patterns) - 1
        values = {leaf: random.getrandbits(patterns) for leaf in inputs}
    base_value = evaluate(base, base_net, values, mask, {})
    new_value = evaluate(new, new_net, values, mask, {})
    if base_value != new_value:
        print(f"changed: {name} differs ({len(inputs)} cone inputs)")
        changed.append(name)
        continue
    if len(inputs) <= exhaustive_inputs:
        proved["simulation"] += 1
    elif prove_with_yosys(base, new, base_net, new_net, inputs):
        proved["sat"] += 1
    else:
        print(f"changed: {name} differs ({len(inputs)} cone inputs, found by SAT)")
        changed.append(name)
        continue

    # Take an equal register too when its new cone reads a named cell that the base lacks, such as a revision tie,
    # since otherwise that cell would drive nothing in the layout and could not be used by a later metal change
    added = sorted(cell for cell in new_cells if cell not in base.cells and not re.search(r"(^|\.)_\d+_$", cell))
    if added:
        print(f"changed: {name} keeps its function but reads new cells {' '.join(added)}")
        rewired.append(name)

print(f"changed: equal by structure {proved['structure']}, by exhaustive simulation {proved['simulation']}, "
      f"by SAT {proved['sat']}")
for name in only_base + only_new:
    print(f"changed: {name} exists in one netlist only")

with open(changed_path, "w") as stream:
    for name in changed + rewired + only_new:
        stream.write(name + "\n")
print(f"changed: {len(changed)} registers with a new next state, {len(rewired)} rewired to new cells, "
      f"{len(only_new)} new registers, list in {changed_path}")
