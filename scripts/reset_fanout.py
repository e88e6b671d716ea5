#!/usr/bin/env python3
"""Where the output of each reset synchronizer goes in a synthesized netlist: the registers that it
resets, and those that take it in their data or clock-gate enable logic without being reset by it."""
import argparse
import collections
import glob
import gzip
import heapq
import os
import re
import sys

X = 2
NOT = (1, 0, X)
AND = ((0, 0, 0), (0, 1, X), (0, X, X))
OR = ((0, 1, X), (1, 1, 1), (X, 1, X))
XOR = ((0, 1, X), (1, 0, X), (X, X, X))

parser = argparse.ArgumentParser(description="reset synchronizer outputs in a netlist, and the registers that take them")
parser.add_argument("netlist", help="structural Verilog of the top, as synthesis writes it")
parser.add_argument("--top", default="permuter")
parser.add_argument("--liberty", action="append", default=[],
                    help="Liberty file or glob for cell functions (default: the ASAP7 slow-corner libraries)")
parser.add_argument("--tie", action="append", default=["test_mode=0", "scan_en=0"], metavar="PORT=VALUE",
                    help="top input held in functional mode")
parser.add_argument("--block-reset", action="append", default=["link_port:stat_link_up:core_clk"],
                    metavar="CELL:PIN:CLOCK", help="output of a hardened block that carries its own synchronizer")
parser.add_argument("--examples", type=int, default=4)
args = parser.parse_args()


# cell functions from Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.gate = None


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternatives()
            take()
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def alternatives():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    return alternatives()


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    pins = set()
    for child in node[1:]:
        if isinstance(child, tuple):
            pins |= function_pins(child)
    return pins


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values.get(node[1], X)
    if kind == "const":
        return node[1]
    if kind == "not":
        return NOT[evaluate(node[1], values)]
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return AND[left][right] if kind == "and" else OR[left][right] if kind == "or" else XOR[left][right]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            cell = Cell(match.group(1))
            groups = list(re.finditer(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)", body))
            for number, group in enumerate(groups):
                part = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                kind = group.group(1)
                if kind == "pin":
                    name = group.group(2).strip().strip('"')
                    direction = re.search(r"\bdirection\s*:\s*(\w+)", part)
                    direction = direction.group(1) if direction else "input"
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", part)
                    if direction == "output":
                        cell.outputs[name] = parse_function(function.group(1)) if function else None
                    elif direction == "input":
                        cell.inputs.append(name)
                        for role in ("enable", "test", "clock"):
                            if re.search(rf"\bclock_gate_{role}_pin\s*:\s*true", part):
                                cell.gate = cell.gate or {}
                                cell.gate[role] = name
                elif kind in ("ff", "latch"):
                    variables = [name.strip().strip('"') for name in group.group(2).split(",")]
                    fields = dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", part))
                    clock = fields.get("clocked_on", fields.get("enable"))
                    data = fields.get("next_state", fields.get("data_in"))
                    cell.state = {
                        "variables": variables,
                        "clock": parse_function(clock),
                        "next": parse_function(data),
                        "clear": parse_function(fields["clear"]) if "clear" in fields else None,
                        "preset": parse_function(fields["preset"]) if "preset" in fields else None,
                    }
                else:
                    cell.gate = cell.gate or {}
            cells[cell.name] = cell
    return cells


liberty_paths = []
for pattern in args.liberty:
    liberty_paths += sorted(glob.glob(pattern))
if not args.liberty:
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("reset_fanout: FLOW_HOME is not set, and no --liberty given")
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        liberty_paths += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*")))
if not liberty_paths:
    sys.exit("reset_fanout: no Liberty files found")
library_cells = read_liberty(liberty_paths)


# netlist
with open(args.netlist) as handle:
    source = handle.read()
source = re.sub(r"\(\*.*?\*\)", "", source, flags=re.S)
source = re.sub(r"//[^\n]*", "", source)
module = re.search(rf"\bmodule\s+{re.escape(args.top)}\b(.*?)\bendmodule\b", source, re.S)
if not module:
    sys.exit(f"reset_fanout: no module {args.top} in {args.netlist}")

widths = {}
port_direction = {}
instances = []
aliases = []
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def expand(text):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1]):
            bits += expand(part)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 16 if constant.group(2) == "h" else 2) if not re.search("[xXzZ]", digits) else None
        return [f"const:{(value >> bit) & 1}" if value is not None else "const:x" for bit in reversed(range(size))]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", text)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    name = net_name(text)
    if not text.startswith("\\") and name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


for statement in module.group(1).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    declaration = re.match(r"(input|output|inout|wire|reg)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
    if declaration:
        for name in declaration.group(4).split(","):
            name = net_name(name)
            if declaration.group(2) is not None:
                widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
            if declaration.group(1) != "wire":
                port_direction[name] = declaration.group(1)
        continue
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        aliases.append((expand(left), expand(right)))
        continue
    instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
    if not instance or statement.startswith("("):
        continue
    connections = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
        if expression.strip():
            connections[pin] = expand(expression)
    instances.append((instance.group(1), net_name(instance.group(2)), connections))

# driver and loads of every net bit
driver = {}
loads = collections.defaultdict(list)
for name, direction in port_direction.items():
    for bit in expand(name):
        if direction == "input":
            driver[bit] = ("port", name)
        else:
            loads[bit].append(("port", name))

register_cells = []
gate_cells = []
logic_cells = []
opaque_cells = []
for index, (kind, name, connections) in enumerate(instances):
    cell = library_cells.get(kind)
    if cell is None or (cell.state is None and cell.gate is None and any(f is None for f in cell.outputs.values())):
        opaque_cells.append(index)
        continue
    for pin, bits in connections.items():
        if pin in cell.outputs:
            driver[bits[0]] = ("cell", index, pin)
        else:
            loads[bits[0]].append(("cell", index, pin))
    if cell.state is not None:
        register_cells.append(index)
    elif cell.gate is not None:
        gate_cells.append(index)
    else:
        logic_cells.append(index)

# pins of macros and hardened blocks: a bit that nothing else drives is taken as their output
for index in opaque_cells:
    for pin, bits in instances[index][2].items():
        for position, bit in enumerate(bits):
            pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
            if bit not in driver and not bit.startswith("const:"):
                driver[bit] = ("block", index, pin_bit)
            else:
                loads[bit].append(("block", index, pin_bit))

for left, right in aliases:
    for target, origin in zip(left, right):
        logic_cells.append(len(instances))
        instances.append(("assign", f"assign {target}", {"A": [origin], "Y": [target]}))
        driver[target] = ("cell", len(instances) - 1, "Y")
        loads[origin].append(("cell", len(instances) - 1, "A"))
library_cells["assign"] = Cell("assign")
library_cells["assign"].inputs = ["A"]
library_cells["assign"].outputs = {"Y": ("pin", "A")}


# functional-mode values with every register, block output and free input unknown
def pin_values(index, values):
    kind, _, connections = instances[index]
    return {pin: values.get(bits[0], int(bits[0][6]) if bits[0] in ("const:0", "const:1") else X)
            for pin, bits in connections.items() if pin in library_cells[kind].inputs}


logic_set = set(logic_cells)
gate_set = set(gate_cells)
register_set = set(register_cells)
order = []
mark = {}
for start in logic_cells:
    if start in mark:
        continue
    stack = [(start, False)]
    while stack:
        index, done = stack.pop()
        if done:
            mark[index] = 2
            order.append(index)
            continue
        if index in mark:
            continue
        mark[index] = 1
        stack.append((index, True))
        kind, _, connections = instances[index]
        for pin in library_cells[kind].inputs:
            origin = driver.get(connections.get(pin, [None])[0])
            if not origin or origin[0] != "cell" or origin[1] not in logic_set:
                continue
            if mark.get(origin[1]) == 1:
                sys.exit(f"reset_fanout: combinational loop through {instances[origin[1]][1]}")
            if origin[1] not in mark:
                stack.append((origin[1], False))
position_of = {index: number for number, index in enumerate(order)}

baseline = {}
for tie in args.tie:
    name, value = tie.split("=")
    for bit in expand(name):
        baseline[bit] = int(value)
for index in order:
    kind, _, connections = instances[index]
    values = pin_values(index, baseline)
    for pin, function in library_cells[kind].outputs.items():
        if pin in connections:
            baseline[connections[pin][0]] = evaluate(function, values)


def propagate(forced):
    """Values of the combinational fanout of the forced bits, over the functional-mode baseline."""
    values = dict(baseline)
    values.update(forced)
    heap = []
    seen = set()
    for bit in forced:
        for load in loads.get(bit, []):
            if load[0] == "cell" and load[1] in position_of and load[1] not in seen:
                seen.add(load[1])
                heap.append(position_of[load[1]])
    heapq.heapify(heap)
    while heap:
        index = order[heapq.heappop(heap)]
        kind, _, connections = instances[index]
        inputs = pin_values(index, values)
        for pin, function in library_cells[kind].outputs.items():
            if pin not in connections:
                continue
            bit = connections[pin][0]
            value = evaluate(function, inputs)
            if bit in values and values[bit] == value:
                continue
            values[bit] = value
            for load in loads.get(bit, []):
                if load[0] == "cell" and load[1] in position_of and load[1] not in seen:
                    seen.add(load[1])
                    heapq.heappush(heap, position_of[load[1]])
    return values


def cone(bits):
    """Every bit in the combinational fanout of the given bits, and the pins where it stops."""
    reached = set(bits)
    stack = list(bits)
    ends = []
    while stack:
        bit = stack.pop()
        for load in loads.get(bit, []):
            if load[0] == "cell" and load[1] in position_of:
                kind, _, connections = instances[load[1]]
                for pin in library_cells[kind].outputs:
                    if pin in connections and connections[pin][0] not in reached:
                        reached.add(connections[pin][0])
                        stack.append(connections[pin][0])
            else:
                ends.append((bit, load))
    return reached, ends


# clock of a register, traced back through buffers, inverters, muxes held in functional mode and clock gates


def clock_root(bit, gates):
    for _ in range(64):
        origin = driver.get(bit)
        if origin is None:
            return bit
        if origin[0] in ("port", "block"):
            return origin[1] if origin[0] == "port" else f"{instances[origin[1]][1]}/{origin[2]}"
        index = origin[1]
        kind, _, connections = instances[index]
        cell = library_cells[kind]
        if index in gate_set:
            gates.append(index)
            bit = connections[cell.gate["clock"]][0]
            continue
        if index in register_set:
            return bit
        followed = None
        for pin in cell.inputs:
            values = pin_values(index, baseline)
            results = []
            for value in (0, 1):
                values[pin] = value
                results.append(evaluate(cell.outputs[origin[2]], values))
            if X not in results and results[0] != results[1]:
                followed = pin
                break
        if followed is None:
            return bit
        bit = connections[followed][0]
    return bit


def register_clock(index):
    kind, _, connections = instances[index]
    state = library_cells[kind].state
    pins = function_pins(state["clock"])
    gates = []
    root = clock_root(connections[sorted(pins)[0]][0], gates) if pins else "none"
    return root, gates


def next_state(index, values):
    """Next value of the register's state, X, or held when a gate on its clock is shut."""
    kind, _, connections = instances[index]
    state = library_cells[kind].state
    _, gates = register_clocks[index]
    enable = 1
    for gate in gates:
        gate_kind = instances[gate][0]
        gate_cell = library_cells[gate_kind]
        gate_values = pin_values(gate, values)
        open_value = gate_values.get(gate_cell.gate.get("enable"), X)
        if "test" in gate_cell.gate:
            open_value = OR[open_value][gate_values.get(gate_cell.gate["test"], X)]
        enable = AND[enable][open_value]
    if enable == 0:
        return "held"
    if enable == X:
        return X
    return evaluate(state["next"], pin_values(index, values))


register_clocks = {index: register_clock(index) for index in register_cells}


def base_name(index):
    name = re.sub(r"\$.*$", "", instances[index][1])
    return re.sub(r"\[\d+\]$", "", name)


# reset synchronizers: registers cleared or preset from a net that functional mode does not hold
synchronizers = collections.defaultdict(list)
for index in register_cells:
    kind, _, connections = instances[index]
    state = library_cells[kind].state
    for field in ("clear", "preset"):
        if state[field] is None:
            continue
        for pin in function_pins(state[field]):
            bit = connections[pin][0]
            if baseline.get(bit, X) == X and index not in synchronizers[bit]:
                synchronizers[bit].append(index)


def output_bits(index):
    kind, _, connections = instances[index]
    return [connections[pin][0] for pin in library_cells[kind].outputs if pin in connections]


def asserted_output(index, clear_bit):
    """Output value of a synchronizer stage while its asynchronous input is active."""
    kind, _, connections = instances[index]
    cell = library_cells[kind]
    state = cell.state
    for field, stored in (("clear", 0), ("preset", 1)):
        if state[field] is None:
            continue
        for active in (0, 1):
            values = {pin: X for pin in cell.inputs}
            values[[pin for pin, bits in connections.items() if bits[0] == clear_bit][0]] = active
            if evaluate(state[field], values) == 1:
                pin = next(iter(cell.outputs))
                variables = {state["variables"][0]: stored, state["variables"][1]: 1 - stored}
                return connections[pin][0], evaluate(cell.outputs[pin], variables), active
    return None


sources = []
for clear_bit, stages in sorted(synchronizers.items()):
    stage_cone = {index: cone(output_bits(index))[0] for index in stages}
    for index in stages:
        feeds_stage = False
        for other in stages:
            if other == index:
                continue
            kind, _, connections = instances[other]
            data_pins = function_pins(library_cells[kind].state["next"])
            if any(connections[pin][0] in stage_cone[index] for pin in data_pins if pin in connections):
                feeds_stage = True
        if feeds_stage:
            continue
        found = asserted_output(index, clear_bit)
        if found is None:
            continue
        bit, value, active = found
        name = instances[index][1]
        name = re.sub(r"\$.*$", "", name)
        name = name.rsplit(".", 1)[0] if "." in name else name
        sources.append({"name": name, "bit": bit, "asserted": value, "clear": clear_bit, "active": active,
                        "clock": register_clocks[index][0]})

for entry in args.block_reset:
    block_kind, pin, clock_pin = entry.split(":")
    for index in opaque_cells:
        kind, name, connections = instances[index]
        if kind != block_kind or pin not in connections:
            continue
        clock = clock_root(connections[clock_pin][0], []) if clock_pin in connections else "none"
        sources.append({"name": f"{name}/{pin}", "bit": connections[pin][0], "asserted": 0, "clear": None,
                        "active": 0, "clock": clock})

if not sources:
    sys.exit("reset_fanout: no reset synchronizer found")


# synchronizers that the same asynchronous input asserts together
def asserted_together(source):
    if source["clear"] is None:
        return {}
    values = propagate({source["clear"]: source["active"]})
    together = {}
    for other in sources:
        if other["clear"] is not None and values.get(other["clear"], X) == other["active"]:
            together[other["bit"]] = other["asserted"]
    return together


rows = []
failed = 0
for source in sorted(sources, key=lambda entry: entry["name"]):
    forced = asserted_together(source)
    forced[source["bit"]] = source["asserted"]
    asserted = propagate(forced)
    released = propagate({source["bit"]: 1 - source["asserted"]})
    _, ends = cone([source["bit"]])

    reached = {}
    for bit, load in ends:
        if load[0] == "port":
            reached.setdefault(("port", load[1]), set()).add("output")
            continue
        index = load[1]
        if load[0] == "block":
            reached.setdefault(("block", index), set()).add(load[2])
        elif index in register_set:
            reached.setdefault(("register", index), set()).add(load[2])
        elif index in gate_set:
            reached.setdefault(("gate", index), set()).add(load[2])

    # a gate whose enable is reached counts against every register that it clocks
    gated = set(index for (kind, index) in reached if kind == "gate")
    for index in register_cells:
        if any(gate in gated for gate in register_clocks[index][1]):
            reached.setdefault(("register", index), set()).add("gate enable")

    groups = {"reset": collections.Counter(), "retimed": collections.Counter(), "other": collections.Counter()}
    notes = {}
    retimed_here = []
    for (kind, index), pins in sorted(reached.items(), key=lambda item: str(item[0])):
        if kind == "gate":
            continue
        if kind == "port":
            groups["other"][f"port {index}"] += 1
            notes[f"port {index}"] = "output port"
            continue
        if kind == "block":
            label = f"{instances[index][1]} ({instances[index][0]})"
            groups["other"][label] += 1
            notes[label] = "pin " + ", ".join(sorted(set(re.sub(r"\[\d+\]$", "", pin) for pin in pins)))
            continue
        label = base_name(index)
        domain = register_clocks[index][0]
        value = next_state(index, asserted)
        copy = next_state(index, released)
        if value in (0, 1) and copy in (0, 1) and value != copy and "gate enable" not in pins:
            groups["retimed"][label] += 1
            if domain == source["clock"]:
                retimed_here.append(label)
            continue
        if value in (0, 1) and domain == source["clock"]:
            groups["reset"][label] += 1
            continue
        groups["other"][label] += 1
        if value in (0, 1):
            notes[label] = f"reset in {domain}"
        elif value == "held":
            notes[label] = "gate enable held shut"
        elif "gate enable" in pins:
            notes[label] = "gate enable not forced"
        else:
            notes[label] = "data not forced"

    # one re-timing flop in the synchronizer's own clock is the crossing's single copy; a second could differ from it
    if len(retimed_here) > 1:
        for label in retimed_here:
            groups["other"][label] += groups["retimed"].pop(label, 0)
            notes[label] = "second copy in the same clock"
    if groups["other"]:
        failed += 1
    rows.append((source, groups, notes))


def summary(counter, notes=None, limit=None):
    total = sum(counter.values())
    if not total:
        return "none"
    names = []
    for label, count in counter.most_common(limit):
        text = f"{label} ({count})" if count > 1 else label
        if notes and label in notes:
            text += f" [{notes[label]}]"
        names.append(text)
    more = len(counter) - len(names)
    return ", ".join(names) + (f" and {more} more groups" if more > 0 else "")


print(f"reset fanout of {args.netlist}")
print(f"{len(instances)} cells, {len(register_cells)} registers, {len(gate_cells)} clock gates, "
      f"{len(sources)} synchronizer outputs")
print()
width = max([len("synchronizer")] + [len(source["name"]) for source, _, _ in rows])
print(f"{'synchronizer':<{width}}  {'clock':<10} {'reset':>6} {'re-timed':>9} {'otherwise':>10}")
for source, groups, _ in rows:
    print(f"{source['name']:<{width}}  {source['clock']:<10} {sum(groups['reset'].values()):>6} "
          f"{sum(groups['retimed'].values()):>9} {sum(groups['other'].values()):>10}")
print()
for source, groups, notes in rows:
    print(f"{source['name']}, asserted {source['asserted']} on net {source['bit']}")
    print(f"  reset by it: {summary(groups['reset'], limit=args.examples)}")
    print(f"  re-timed: {summary(groups['retimed'])}")
    print(f"  taking it otherwise: {summary(groups['other'], notes)}")
print()
if failed:
    print(f"reset fanout FAIL: {failed} of {len(rows)} synchronizer outputs reach registers that they do not reset")
    sys.exit(1)
print(f"reset fanout PASS: {len(rows)} synchronizer outputs reach only registers that they reset, and re-timing flops")
