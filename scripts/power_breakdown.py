# Full-load power breakdown by group, clock level and leaf
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

GROUPS = [
    ("clock", "clock network", "clock_power_mw"),
    ("sequential", "registers", "sequential_power_mw"),
    ("combinational", "logic", "combinational_power_mw"),
    ("macro", "SRAMs", "macro_power_mw"),
    ("pad", "pads", "pad_power_mw"),
]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["cell", "master", "role", "gate", "depth", "parent", "children", "sinks", "sram_sinks", "pin_cap_ff",
                "wire_cap_ff", "slew_ns", "sink_min_ns", "sink_mean_ns", "sink_max_ns", "sink_slew_ns"]
GATES = ["free", "array", "metric", "replay", "regs", "capture"]
UPPER_ROLES = ["upper", "repeater", "split", "root_drive", "trunk", "gate", "mux", "delay", "other"]
LEAF_ROLES = ["leaf", "spare_leaf", "sram_leaf"]
RESIZES = {"sg13g2_buf_16": "sg13g2_buf_4", "sg13g2_buf_8": "sg13g2_buf_4"}
ALTERNATIVE = "sg13g2_buf_2"
SUM_TOLERANCE = 0.005
MODEL_TOLERANCE = 0.10

# Clock tree synthesis names its dummy loads so, and the tree file does not list them
DUMMY_LOAD = re.compile(r"clkload\d+$")

# Clock slew limit of the sign-off at register clock pins, typical corner
CLOCK_SLEW_LIMIT_PS = 150.0


def fail(message):
    print(f"power_breakdown: FAIL, {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"no {what} at {path}")


def read_tsv(path, columns, what):
    need_file(path, what)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{what} {path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{what} {path} has no rows")
    return rows


def number(row, key, what):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        fail(f"{what}: unreadable {key} '{row.get(key)}' in row {row}")


# Liberty reader, enough for cells, pins, timing and power tables
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    need_file(path, "Liberty")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            close = tokens.index(")", position + 2)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attrs"][token] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"{path}: unparsed Liberty text near '{' '.join(tokens[position:position + 6])}'")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(stack) != 1 or len(libraries) != 1:
        fail(f"{path}: unbalanced groups or no library group")
    return libraries[0]


def children(group, kind):
    return [item for item in group["groups"] if item["kind"] == kind]


def floats(values):
    return [float(item) for text in values for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        variables = templates.get(group["args"][0] if group["args"] else "scalar", [])
        self.values = floats(group["attrs"]["values"])
        self.axes = [floats(group["attrs"][key]) for key in ("index_1", "index_2") if key in group["attrs"]]
        if not self.axes:
            self.order = []
            return
        if len(variables) < len(self.axes):
            fail(f"Liberty table {group['kind']} has {len(self.axes)} indices and template variables {variables}")
        slew_names = ("input_net_transition", "input_transition_time")
        self.order = ["slew" if name in slew_names else "load" if name == "total_output_net_capacitance" else name
                      for name in variables]
        if any(name not in ("slew", "load") for name in self.order):
            fail(f"Liberty table {group['kind']} has template variables {variables}")

    def lookup(self, slew, load):
        if not self.axes:
            return self.values[0]
        point = [slew if name == "slew" else load for name in self.order]
        spans = []
        for axis, value in zip(self.axes, point):
            if len(axis) == 1:
                spans.append((0, 0, 0.0))
                continue
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            spans.append((low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])))
        if len(spans) == 1:
            low, high, weight = spans[0]
            return self.values[low] + weight * (self.values[high] - self.values[low])
        (row_low, row_high, row_weight), (col_low, col_high, col_weight) = spans
        width = len(self.axes[1])

        def at(row, col):
            return self.values[row * width + col]

        low_row = at(row_low, col_low) + col_weight * (at(row_low, col_high) - at(row_low, col_low))
        high_row = at(row_high, col_low) + col_weight * (at(row_high, col_high) - at(row_high, col_low))
        return low_row + row_weight * (high_row - low_row)


class Cell:
    def __init__(self, group, templates):
        self.name = group["args"][0]
        self.sequential = any(item["kind"] in ("ff", "latch") for item in group["groups"])
        self.input_cap = {}
        self.passive_power = defaultdict(list)
        self.arcs = []
        self.power = defaultdict(list)
        self.max_cap = {}
        for pin in children(group, "pin"):
            name = pin["args"][0]
            direction = pin["attrs"].get("direction")
            if direction == "input":
                self.input_cap[name] = float(pin["attrs"].get("capacitance", 0.0))
                for power in children(pin, "internal_power"):
                    self.passive_power[name].append(self.power_pair(power, templates))
            if direction != "output":
                continue
            if "max_capacitance" in pin["attrs"]:
                self.max_cap[name] = float(pin["attrs"]["max_capacitance"])
            for timing in children(pin, "timing"):
                tables = {item["kind"]: Table(item, templates) for item in timing["groups"]}
                if "rise_transition" in tables and "fall_transition" in tables:
                    self.arcs.append((timing["attrs"].get("related_pin"), name, tables))
            for power in children(pin, "internal_power"):
                self.power[(power["attrs"].get("related_pin"), name)].append(self.power_pair(power, templates))

    @staticmethod
    def power_pair(group, templates):
        tables = {item["kind"]: Table(item, templates) for item in group["groups"]}
        return tables.get("rise_power"), tables.get("fall_power")

    def transition(self, slew, load):
        if not self.arcs:
            fail(f"Liberty cell {self.name} has no transition table")
        return max(0.5 * (tables["rise_transition"].lookup(slew, load) + tables["fall_transition"].lookup(slew, load))
                   for _, _, tables in self.arcs)

    @staticmethod
    def state_mean(pairs, slew, load):
        # Average over the when states, as the Liberty gives no state probability to weight them
        total = 0.0
        for rise, fall in pairs:
            total += (rise.lookup(slew, load) if rise else 0.0) + (fall.lookup(slew, load) if fall else 0.0)
        return total / len(pairs) if pairs else 0.0

    def cycle_energy(self, input_pin, output_pin, slew, load):
        pairs = self.power.get((input_pin, output_pin))
        if not pairs:
            fail(f"Liberty cell {self.name} has no internal power from {input_pin} to {output_pin}")
        return self.state_mean(pairs, slew, load) + self.pin_energy(input_pin, slew)

    def pin_energy(self, pin, slew):
        return self.state_mean(self.passive_power.get(pin, []), slew, 0.0)


def read_cells(path):
    library = read_liberty(path)
    units = (library["attrs"].get("capacitive_load_unit"), library["attrs"].get("voltage_unit"),
             library["attrs"].get("time_unit"))
    if units != (["1", "pf"], "1V", "1ns"):
        fail(f"{path}: units {units}, expected pF, V and ns")
    templates = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in children(library, kind):
            templates[group["args"][0]] = [group["attrs"][key] for key in ("variable_1", "variable_2")
                                           if key in group["attrs"]]
    cells = {group["args"][0]: Cell(group, templates) for group in children(library, "cell")}
    return cells, float(library["attrs"]["nom_voltage"])


def clock_input(cell):
    for pin in ("A", "CLK", "A0"):
        if pin in cell.input_cap:
            return pin
    fail(f"no clock input pin known for {cell.name}")


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def short(master):
    return master.replace("sg13g2_", "")


def sizes(masters):
    return " ".join(f"{short(name)}x{count}" for name, count in sorted(Counter(masters).items()))


parser = argparse.ArgumentParser(description="Full-load power breakdown from the sign-off's power step")
parser.add_argument("--instances", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--tree", required=True, help="clock tree at the slow corner")
parser.add_argument("--tree-typ", help="clock tree at the typical corner")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--setup", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                    "setup.tcl"))
parser.add_argument("--out")
parser.add_argument("--leaves")
args = parser.parse_args()

# Read the sign-off figures
need_file(args.report, "sign-off report")
try:
    report = json.load(open(args.report))
    figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()}
except (ValueError, KeyError, TypeError) as error:
    fail(f"{args.report} has no readable checks.power.figures ({error})")
for key in ["power_mw"] + [key for _, _, key in GROUPS]:
    if not isinstance(figures.get(key), (int, float)):
        fail(f"{args.report} has no figure {key}")
total_mw = figures["power_mw"]
report_sum = sum(figures[key] for _, _, key in GROUPS)
if abs(report_sum - total_mw) > SUM_TOLERANCE * total_mw:
    fail(f"the report's groups add up to {report_sum:.3f} mW against power_mw {total_mw:.3f} mW")
print(f"power_breakdown: {args.report}: {total_mw:.3f} mW, groups add up to {report_sum:.3f} mW")

# Read the per-instance power
instances = {}
for row in read_tsv(args.instances, INSTANCE_COLUMNS, "instance power"):
    watts = [number(row, key, args.instances) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    instances[row["instance"]] = (row["cell"], *watts)
print(f"power_breakdown: {args.instances}: {len(instances)} instances")

# Read the tree at both corners
tree = read_tsv(args.tree, TREE_COLUMNS, "slow clock tree")
tree_by_name = {row["cell"]: row for row in tree}
typical = None
if args.tree_typ:
    typical = {row["cell"]: row for row in read_tsv(args.tree_typ, TREE_COLUMNS, "typical clock tree")}
    if typical.keys() != tree_by_name.keys():
        fail(f"{args.tree_typ} and {args.tree} list different cells")
    for name, row in typical.items():
        if row["master"] != tree_by_name[name]["master"]:
            fail(f"tree cell {name} is {row['master']} in {args.tree_typ} and {tree_by_name[name]['master']} "
                 f"in {args.tree}")
for row in tree:
    if row["cell"] not in instances:
        fail(f"tree cell {row['cell']} of {args.tree} is absent from {args.instances}")
    if instances[row["cell"]][0] != row["master"]:
        fail(f"tree cell {row['cell']} is {row['master']} in {args.tree} and {instances[row['cell']][0]} "
             f"in {args.instances}")
    if row["parent"] != "pad" and row["parent"] not in tree_by_name:
        fail(f"tree cell {row['cell']} has parent {row['parent']}, which is not in {args.tree}")
roles = Counter(row["role"] for row in tree)
unknown_roles = set(roles) - set(UPPER_ROLES) - set(LEAF_ROLES)
if unknown_roles:
    fail(f"{args.tree} has unknown roles {sorted(unknown_roles)}")
print(f"power_breakdown: {args.tree}: {len(tree)} tree cells, all found in the instance power")

# Read the toggle rates, keeping only the tree's pins
need_file(args.activity, "activity")
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
rates = {}
clock_rate = None
activity_lines = 0
other_lines = 0
with open(args.activity) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if not line.startswith('set "::so::activity('):
            other_lines += 1
            continue
        match = pattern.match(line)
        if not match or other_lines:
            fail(f"{args.activity}: unparsed line '{line[:120]}'")
        activity_lines += 1
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if name == "core_clk":
            clock_rate = float(match.group(2))
        instance, _, _ = name.rpartition(".")
        if instance in tree_by_name:
            rates[name] = float(match.group(2))
if not clock_rate:
    fail(f"{args.activity} has no toggle rate for core_clk")
clock_hz = clock_rate / 2.0
print(f"power_breakdown: {args.activity}: {activity_lines} pins, core_clk at {clock_hz / 1e6:.1f} MHz, "
      f"{other_lines} lines of the closing loop not read")

# Read the typical Liberty and the unit prefixes
cells, supply = read_cells(args.liberty)
for master in list(RESIZES) + list(RESIZES.values()) + [ALTERNATIVE] + sorted({row["master"] for row in tree}):
    if master not in cells:
        fail(f"{args.liberty} has no cell {master}")
print(f"power_breakdown: {args.liberty}: {len(cells)} cells, {supply} V")
need_file(args.setup, "flow setup")
setup_text = open(args.setup).read()
block = re.search(r"^set units \{\n(.*?)^\}", setup_text, flags=re.S | re.M)
if not block:
    fail(f"{args.setup} has no units block")
unit_prefixes = []
for line in block.group(1).splitlines():
    match = re.match(r"\s*(\w+)\s+\{([^}]*)\}\s*$", line)
    if not match:
        fail(f"{args.setup}: unparsed units line '{line}'")
    unit_prefixes += [(prefix, match.group(1)) for prefix in match.group(2).split()]
unit_names = list(dict.fromkeys(name for _, name in unit_prefixes))

# Classify every instance
missing_cells = set()
group_mw = defaultdict(float)
group_count = Counter()
unit_mw = defaultdict(float)
sequential_masters = Counter()
dummy_loads = []
other_stems = defaultdict(float)
for instance, (master, internal, switching, leakage, total) in instances.items():
    if master.startswith("RM_IHPSG13_"):
        group = "macro"
    elif master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")):
        group = "pad"
    elif instance in tree_by_name or DUMMY_LOAD.match(instance):
        group = "clock"
    elif master not in cells:
        missing_cells.add(master)
        continue
    elif cells[master].sequential:
        group = "sequential"
        sequential_masters[master] += 1
    else:
        group = "combinational"
    group_mw[group] += total * 1e3
    group_count[group] += 1
    if group == "clock" and instance not in tree_by_name:
        dummy_loads.append(instance)
    if group in ("sequential", "combinational"):
        unit = next((name for prefix, name in unit_prefixes if instance.startswith(prefix)), "other")
        unit_mw[(unit, group)] += total * 1e3
        if unit == "other":
            other_stems[re.sub(r"\d+", "N", instance)] += total * 1e3
if missing_cells:
    fail(f"{args.liberty} has no cell {', '.join(sorted(missing_cells))}")
recomputed_sum = sum(group_mw.values())
if abs(recomputed_sum - total_mw) > SUM_TOLERANCE * total_mw:
    fail(f"the instances add up to {recomputed_sum:.3f} mW against power_mw {total_mw:.3f} mW")
print(f"power_breakdown: instances add up to {recomputed_sum:.3f} mW")

# Estimate typical slews down the tree from the Liberty
typical_slews = {}


def typical_slew(name):
    if typical:
        return number(typical[name], "slew_ns", args.tree_typ)
    if name not in typical_slews:
        row = tree_by_name[name]
        parent = row["parent"]
        input_slew = number(row, "slew_ns", args.tree) if parent == "pad" else typical_slew(parent)
        load = (number(row, "pin_cap_ff", args.tree) + number(row, "wire_cap_ff", args.tree)) * 1e-3
        typical_slews[name] = cells[row["master"]].transition(input_slew, load)
    return typical_slews[name]


# Model each leaf and its resizing
leaves = []
for row in tree:
    if row["role"] not in LEAF_ROLES:
        continue
    master = cells[row["master"]]
    pin = clock_input(master)
    pin_name = f"{row['cell']}.{pin}"
    if pin_name not in rates:
        fail(f"{args.activity} has no toggle rate for {pin_name}")
    rate = rates[pin_name]
    load_pf = (number(row, "pin_cap_ff", args.tree) + number(row, "wire_cap_ff", args.tree)) * 1e-3
    parent = row["parent"]
    input_slew = typical_slew(parent) if parent != "pad" else number(row, "slew_ns", args.tree)
    sinks = int(row["sinks"])
    leaf = {
        "row": row, "rate": rate, "activity": rate / clock_rate, "load_pf": load_pf, "input_slew": input_slew,
        "regular": row["role"] == "leaf" and sinks > 0, "sinks": sinks,
        "power": instances[row["cell"]][1:],
        "model": rate / 2.0 * master.cycle_energy(pin, "X", input_slew, load_pf) * 1e-12,
        "saving": {}, "slew_after": {},
    }

    # Add the wire's slew at the slow corner to the driver's, as a root sum of squares
    slow_slew = number(row, "slew_ns", args.tree)
    wire_slew = math.sqrt(max(number(row, "sink_slew_ns", args.tree) ** 2 - slow_slew ** 2, 0.0)) if sinks else 0.0
    leaf["slew_now"] = math.sqrt(master.transition(input_slew, load_pf) ** 2 + wire_slew ** 2)
    if leaf["regular"]:
        targets = {"buf_4": RESIZES.get(row["master"]), "buf_2": ALTERNATIVE}
        for label, target in targets.items():
            if not target or target == row["master"]:
                continue
            new = cells[target]
            energy = master.cycle_energy(pin, "X", input_slew, load_pf) - new.cycle_energy("A", "X", input_slew,
                                                                                            load_pf)
            internal = rate / 2.0 * energy * 1e-12
            switching = 0.5 * (master.input_cap[pin] - new.input_cap["A"]) * 1e-12 * supply ** 2 * rate
            leaf["saving"][label] = (internal, switching)
            driver_slew = new.transition(input_slew, load_pf)
            leaf["slew_after"][label] = (math.sqrt(driver_slew ** 2 + wire_slew ** 2),
                                         load_pf > new.max_cap.get("X", float("inf")))
    leaves.append(leaf)
regular = [leaf for leaf in leaves if leaf["regular"]]
active = [leaf for leaf in regular if leaf["rate"] > 0]
print(f"power_breakdown: {len(leaves)} leaves, {len(regular)} regular, {len(active)} of them active")

# Write the leaf table
if args.leaves:
    columns = ["cell", "role", "size", "gate", "parent", "sinks", "load_pin_ff", "load_wire_ff", "activity",
               "slow_slew_ps", "slow_sink_slew_ps", "slow_arrival_min_ns", "slow_arrival_mean_ns",
               "slow_arrival_max_ns", "typ_input_slew_ps", "typ_slew_ps", "internal_uw", "switching_uw", "total_uw",
               "model_internal_uw", "saving_buf4_uw", "saving_buf2_uw", "typ_sink_slew_ps",
               "typ_sink_slew_buf4_ps", "typ_sink_slew_buf2_ps"]
    with open(args.leaves, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for leaf in leaves:
            row = leaf["row"]
            internal, switching, _, total = leaf["power"]
            saving = {label: sum(parts) * 1e6 for label, parts in leaf["saving"].items()}
            slew_after = {label: value[0] * 1e3 for label, value in leaf["slew_after"].items()}
            fields = [row["cell"], row["role"], short(row["master"]), row["gate"], row["parent"], row["sinks"],
                      row["pin_cap_ff"], row["wire_cap_ff"], f"{leaf['activity']:.4f}",
                      f"{number(row, 'slew_ns', args.tree) * 1e3:.1f}",
                      f"{number(row, 'sink_slew_ns', args.tree) * 1e3:.1f}", row["sink_min_ns"],
                      row["sink_mean_ns"], row["sink_max_ns"], f"{leaf['input_slew'] * 1e3:.1f}",
                      f"{number(typical[row['cell']], 'slew_ns', args.tree_typ) * 1e3:.1f}" if typical else "",
                      f"{internal * 1e6:.3f}", f"{switching * 1e6:.3f}", f"{total * 1e6:.3f}",
                      f"{leaf['model'] * 1e6:.3f}"]
            fields += [f"{saving[label]:.3f}" if label in saving else "" for label in ("buf_4", "buf_2")]
            fields.append(f"{leaf['slew_now'] * 1e3:.1f}" if leaf["sinks"] else "")
            fields += [f"{slew_after[label]:.1f}" if label in slew_after else "" for label in ("buf_4", "buf_2")]
            handle.write("\t".join(fields) + "\n")
    print(f"power_breakdown: wrote {args.leaves}")

# Compare the groups
lines = [
    f"Full-load power breakdown of {report.get('name', '?')} ({total_mw:.2f} mW, typical corner, workload activity)",
    "Generated by scripts/power_breakdown.py (make power-breakdown) from the sign-off's power step.",
    "",
    f"  instance power  {args.instances}",
    f"  activity        {args.activity}",
    f"  sign-off report {args.report}",
    f"  clock tree      {args.tree} (slow corner)",
    f"  typical tree    {args.tree_typ or 'none, so typical slews are estimated from the Liberty below'}",
    f"  Liberty         {args.liberty}",
    "",
    "1. Groups (mW)",
    f"  {'group':<15}{'report':>9}{'%':>7}{'instances':>11}{'%':>7}{'cells':>7}{'difference':>12}",
]
for key, label, figure in GROUPS:
    lines.append(f"  {label:<15}{figures[figure]:>9.3f}{percent(figures[figure], total_mw):>7.1f}"
                 f"{group_mw[key]:>11.3f}{percent(group_mw[key], total_mw):>7.1f}{group_count[key]:>7}"
                 f"{group_mw[key] - figures[figure]:>+12.3f}")
lines.append(f"  {'total':<15}{report_sum:>9.3f}{100.0:>7.1f}{recomputed_sum:>11.3f}{100.0:>7.1f}"
             f"{sum(group_count.values()):>7}{recomputed_sum - report_sum:>+12.3f}")
dummy_mw = sum(instances[name][4] for name in dummy_loads) * 1e3
largest_difference = max(abs(group_mw[key] - figures[figure]) for key, _, figure in GROUPS)
lines += [
    f"  The clock network is the {len(tree)} cells of the tree file and {len(dummy_loads)} dummy loads "
    f"(clkload*, {dummy_mw:.3f} mW)",
    "  that it does not list. Registers are the cells with an ff or latch group in the Liberty",
    f"  ({sizes(sequential_masters.elements())}), so spare clock gates count as logic.",
    f"  Every group is within {largest_difference:.3f} mW of the sign-off's.",
    "",
]

# Sum the clock network by role
lines += [
    "2. Clock network by role (mW)",
    f"  {'role':<11}{'cells':>6}  {'sizes':<58}{'internal':>9}{'switching':>10}{'total':>8}",
]
for role in LEAF_ROLES + UPPER_ROLES:
    members = [row for row in tree if row["role"] == role]
    if not members:
        continue
    power = [instances[row["cell"]] for row in members]
    lines.append(f"  {role:<11}{len(members):>6}  {sizes(row['master'] for row in members):<58}"
                 f"{sum(item[1] for item in power) * 1e3:>9.3f}{sum(item[2] for item in power) * 1e3:>10.3f}"
                 f"{sum(item[4] for item in power) * 1e3:>8.3f}")
if dummy_loads:
    power = [instances[name] for name in dummy_loads]
    lines.append(f"  {'dummy load':<11}{len(power):>6}  {sizes(item[0] for item in power):<58}"
                 f"{sum(item[1] for item in power) * 1e3:>9.3f}{sum(item[2] for item in power) * 1e3:>10.3f}"
                 f"{sum(item[4] for item in power) * 1e3:>8.3f}")
clock_cells = [row["cell"] for row in tree] + dummy_loads
lines += [f"  {'all':<11}{len(clock_cells):>6}  {'':<58}"
          f"{sum(instances[name][1] for name in clock_cells) * 1e3:>9.3f}"
          f"{sum(instances[name][2] for name in clock_cells) * 1e3:>10.3f}"
          f"{sum(instances[name][4] for name in clock_cells) * 1e3:>8.3f}", ""]

# Sum the leaves by gate and by size
def leaf_line(label, members):
    total = sum(leaf["power"][3] for leaf in members) * 1e3
    count_active = sum(1 for leaf in members if leaf["rate"] > 0)
    return (f"  {label:<17}{len(members):>6}{count_active:>7}{mean(leaf['activity'] for leaf in members):>9.3f}"
            f"{mean(number(leaf['row'], 'pin_cap_ff', args.tree) for leaf in members):>8.1f}"
            f"{mean(number(leaf['row'], 'wire_cap_ff', args.tree) for leaf in members):>8.1f}"
            f"{mean(number(leaf['row'], 'slew_ns', args.tree) for leaf in members) * 1e3:>8.1f}"
            f"{mean(number(leaf['row'], 'sink_mean_ns', args.tree) for leaf in members):>9.3f}{total:>9.3f}")


header = (f"  {'':<17}{'leaves':>6}{'active':>7}{'activity':>9}{'pin fF':>8}{'wire fF':>8}{'slew ps':>8}"
          f"{'arr. ns':>9}{'mW':>9}")
lines += ["3. Leaves (slow slew and mean sink arrival, activity at full load)", "  Regular leaves by root gate", header]
for gate in GATES:
    members = [leaf for leaf in regular if leaf["row"]["gate"] == gate]
    if members:
        lines.append(leaf_line(gate, members))
lines.append(leaf_line("regular", regular))
lines += ["  All leaves by size and role", header]
for master in sorted({leaf["row"]["master"] for leaf in leaves}):
    for role in LEAF_ROLES:
        members = [leaf for leaf in leaves if leaf["row"]["master"] == master and leaf["row"]["role"] == role]
        idle = [leaf for leaf in members if not leaf["sinks"]]
        members = [leaf for leaf in members if leaf["sinks"]]
        if members:
            lines.append(leaf_line(f"{short(master)} {role}", members))
        if idle:
            lines.append(leaf_line(f"{short(master)} adc side", idle))
lines += [
    "  A leaf without core_clk sinks is on the adc_clk side, after the clock mux, and runs at the adc_clk rate.",
    "",
]

# Sum the levels above the leaves
upper = [row for row in tree if row["role"] in UPPER_ROLES]
upper_power = [instances[row["cell"]] for row in upper]
named_drivers = [row["cell"] for row in upper
                 if row["role"] == "other" and re.match(r"clk_\w+_drive\d*$", row["cell"])]
lines += [
    "4. Levels above the leaves",
    f"  {len(upper)} cells ({', '.join(f'{role} {roles[role]}' for role in UPPER_ROLES if roles[role])}): "
    f"internal {sum(item[1] for item in upper_power) * 1e3:.3f} mW,",
    f"  switching {sum(item[2] for item in upper_power) * 1e3:.3f} mW, "
    f"total {sum(item[4] for item in upper_power) * 1e3:.3f} mW.",
]
if dummy_loads:
    lines.append(f"  The {len(dummy_loads)} dummy loads ({dummy_mw:.3f} mW) are not placed in a level, as the tree "
                 "file does not list them.")
if named_drivers:
    lines.append(f"  The {len(named_drivers)} drivers after the gates and the mux (clk_*_drive) carry role other in "
                 "the tree file.")
lines.append("")

# Sum the logic by unit
lines += ["5. Logic by unit, clock network excluded (mW)",
          f"  {'unit':<15}{'combinational':>14}{'sequential':>12}{'total':>9}"]
for unit in unit_names + ["other"]:
    combinational = unit_mw[(unit, "combinational")]
    sequential = unit_mw[(unit, "sequential")]
    lines.append(f"  {unit:<15}{combinational:>14.3f}{sequential:>12.3f}{combinational + sequential:>9.3f}")
largest = sorted(other_stems.items(), key=lambda item: -item[1])[:4]
lines += ["  Other holds the top level, spares and the buffers that the flow added, largest "
          + ", ".join(f"{stem} {value:.3f}" for stem, value in largest[:2]) + ",",
          "  " + ", ".join(f"{stem} {value:.3f}" for stem, value in largest[2:]) + ".", ""]

# Estimate the saving of leaf resizing
register = cells[sequential_masters.most_common(1)[0][0]]
register_change = {}
for label in ("buf_4", "buf_2"):
    register_change[label] = sum(leaf["sinks"] * leaf["rate"] / 2.0 * 1e-12
                                 * (register.pin_energy("CLK", leaf["slew_after"][label][0])
                                    - register.pin_energy("CLK", leaf["slew_now"]))
                                 for leaf in regular if label in leaf["slew_after"]) * 1e3
energy_16 = cells["sg13g2_buf_16"].cycle_energy("A", "X", mean(leaf["input_slew"] for leaf in active),
                                                   mean(leaf["load_pf"] for leaf in active))
energy_4 = cells["sg13g2_buf_4"].cycle_energy("A", "X", mean(leaf["input_slew"] for leaf in active),
                                                 mean(leaf["load_pf"] for leaf in active))
cap_step = cells["sg13g2_buf_16"].input_cap["A"] - cells["sg13g2_buf_4"].input_cap["A"]
full_rate_saving = clock_hz * (energy_16 - energy_4) * 1e-12 + 0.5 * cap_step * 1e-12 * supply ** 2 * clock_rate
lines += [
    "6. Expected saving of resizing the regular leaves (estimate, typical Liberty)",
    f"  saving = activity x {clock_hz / 1e6:.1f} MHz x (E_old - E_new) + 0.5 x (C_old - C_new) x "
    f"({supply:.1f} V)^2 x toggle rate",
    "  E is the rise plus fall internal energy at the leaf's own load and typical input slew, C the input",
    f"  capacitance seen by the parent. At full rate buf_16 to buf_4 gives {(energy_16 - energy_4):.4f} pJ and "
    f"{cap_step * 1e3:.1f} fF,",
    f"  {full_rate_saving * 1e6:.1f} uW per leaf.",
    f"  {'gate':<9}{'regular':>8}{'active':>7}{'to buf_4 mW':>13}{'over 150 ps':>12}{'to buf_2 mW':>13}"
    f"{'over 150 ps':>12}",
]
for gate in GATES + ["all"]:
    members = [leaf for leaf in regular if gate in ("all", leaf["row"]["gate"])]
    if not members:
        continue
    fields = [f"  {gate:<9}{len(members):>8}{sum(1 for leaf in members if leaf['rate'] > 0):>7}"]
    for label in ("buf_4", "buf_2"):
        saved = sum(sum(leaf["saving"].get(label, (0.0, 0.0))) for leaf in members) * 1e3
        over = sum(1 for leaf in members if label in leaf["slew_after"]
                   and (leaf["slew_after"][label][0] * 1e3 > CLOCK_SLEW_LIMIT_PS or leaf["slew_after"][label][1]))
        fields.append(f"{saved:>13.3f}{over:>12}")
    lines.append("".join(fields))
slew_figure = report.get("figures", {}).get("clock_slew_ps")
lines += [
    "  Over 150 ps counts leaves whose typical sink slew after resizing (Liberty slew at the lumped load, with",
    "  the wire's slow-corner degradation added) passes the sign-off's clock slew limit, or whose load passes",
    "  max_capacitance. With the present sizes the same estimate gives at most "
    f"{max(leaf['slew_now'] for leaf in regular) * 1e3:.1f} ps at regular leaf sinks,",
    "  and the sign-off's clock_slew_ps is "
    + (f"{slew_figure:.1f} ps." if isinstance(slew_figure, (int, float)) else "not in the report."),
    f"  Slower slews change the {short(register.name)} clock pin energy of the sinks by "
    f"{register_change['buf_4']:+.3f} mW (buf_4) and {register_change['buf_2']:+.3f} mW (buf_2),",
    "  which the saving above leaves out.",
]

# Check the energy model against the sign-off
checked = [leaf for leaf in active if leaf["row"]["master"] == "sg13g2_buf_16" and leaf["power"][0] > 0]
if not checked:
    fail("no active buf_16 leaf to check the energy model against")
ratios = sorted(leaf["model"] / leaf["power"][0] for leaf in checked)
model_sum = sum(leaf["model"] for leaf in checked) * 1e3
signoff_sum = sum(leaf["power"][0] for leaf in checked) * 1e3
lines += [
    f"  Model check on the {len(checked)} active buf_16 regular leaves: internal power {model_sum:.3f} mW against the",
    f"  sign-off's {signoff_sum:.3f} mW ({percent(model_sum - signoff_sum, signoff_sum):+.1f}%), leaf by leaf "
    f"{percent(ratios[0] - 1, 1):+.1f}% to {percent(ratios[-1] - 1, 1):+.1f}%, "
    f"median {percent(ratios[len(ratios) // 2] - 1, 1):+.1f}%.",
]

text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"power_breakdown: wrote {args.out} ({len(lines)} lines)")
else:
    sys.stdout.write(text)

# Fail after writing, so that the report shows the mismatch
if abs(model_sum - signoff_sum) > MODEL_TOLERANCE * signoff_sum:
    fail(f"the energy model gives {model_sum:.3f} mW of leaf internal power against the sign-off's "
         f"{signoff_sum:.3f} mW")
print("power_breakdown: done")
