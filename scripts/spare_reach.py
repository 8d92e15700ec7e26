#!/usr/bin/env python3
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = os.path.join(ROOT, "constraints", "mission_clocks.sdc")
LAYER_RC = os.path.join(ROOT, "flow", "layer_rc.tcl")

SLOW_CAP_SCALE = 1.12
INPUT_SLEW = 0.2  # ns, at the driver input and the flip-flop clock pin
MAX_SLEW = 1.0  # ns, the flow's data slew limit
DETOUR = 1.25  # routed length over Manhattan distance
SHARES = (5, 10, 15)  # percent of the core clock period
CHOSEN_SHARE = 10

# kind, cell, output pin
SPARES = [
    ("inverter", "sg13g2_inv_1", "Y"),
    ("nand2", "sg13g2_nand2_1", "Y"),
    ("nor2", "sg13g2_nor2_1", "Y"),
    ("and-or-invert", "sg13g2_a21oi_1", "Y"),
    ("mux2", "sg13g2_mux2_1", "X"),
    ("xor2", "sg13g2_xor2_1", "X"),
    ("flip-flop", "sg13g2_dfrbp_1", "Q"),
    ("flip-flop", "sg13g2_dfrbp_1", "Q_N"),
]

# Reset arcs are left out because a spare flip-flop that is put to use launches on its clock.
DATA_ARCS = ("combinational", "rising_edge")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def fail(message):
    sys.exit(f"spare_reach: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY PARSER

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                if len(stack) == 1:
                    fail("unbalanced braces in the Liberty file")
                stack.pop()
                position += 1
                continue
            if tokens[position + 1] == ":":
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                stack[-1].attributes[token] = " ".join(value)
                position += 1
                continue
            if tokens[position + 1] != "(":
                fail(f"unexpected Liberty token {token} {tokens[position + 1]}")
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[token] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
    except IndexError:
        fail("Liberty file ends inside a statement")
    if len(stack) != 1:
        fail("unbalanced braces in the Liberty file")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        fail("no library group in the Liberty file")
    return root.groups[0]


def numbers(field):
    try:
        return [float(value) for value in " ".join(field).replace(",", " ").split()]
    except ValueError:
        fail(f"unreadable number list {field}")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0]) if group.args else None
        variables = (None, None)
        if template:
            variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if variables != ("input_net_transition", "total_output_net_capacitance"):
            fail(f"{where}: table axes are {variables}")
        index_1 = group.complex.get("index_1") or template.complex.get("index_1")
        index_2 = group.complex.get("index_2") or template.complex.get("index_2")
        if not index_1 or not index_2 or "values" not in group.complex:
            fail(f"{where}: table has no index or values")
        self.slews = numbers(index_1)
        self.loads = numbers(index_2)
        flat = numbers(group.complex["values"])
        width = len(self.loads)
        if len(flat) != len(self.slews) * width:
            fail(f"{where}: table has {len(flat)} values")
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def lookup(self, slew, load):
        row = bracket(self.slews, slew)
        column = bracket(self.loads, load)
        x0, x1 = self.slews[row], self.slews[row + 1]
        y0, y1 = self.loads[column], self.loads[column + 1]
        u = (slew - x0) / (x1 - x0)
        v = (load - y0) / (y1 - y0)
        corner = self.values
        return ((1 - u) * (1 - v) * corner[row][column] + u * (1 - v) * corner[row + 1][column]
                + (1 - u) * v * corner[row][column + 1] + u * v * corner[row + 1][column + 1])


def bracket(axis, value):
    for index in range(len(axis) - 2):
        if value < axis[index + 1]:
            return index
    return len(axis) - 2


# ARCS OF ONE SPARE OUTPUT

def find_cell(library, name):
    for cell in library.children("cell"):
        if cell.args == [name]:
            return cell
    fail(f"cell {name} not found in the Liberty file")


def find_pin(cell, name):
    for pin in cell.children("pin"):
        if pin.args == [name]:
            return pin
    fail(f"pin {name} not found on {cell.args[0]}")


def output_arcs(cell, pin_name, templates):
    pin = find_pin(cell, pin_name)
    arcs = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type", "combinational") not in DATA_ARCS:
            continue
        related = timing.attributes.get("related_pin")
        if not related:
            fail(f"{cell.args[0]}/{pin_name}: timing group without related_pin")
        label = f"{related}->{pin_name}"
        if "when" in timing.attributes:
            label += f" when {timing.attributes['when'].replace(' ', '')}"
        tables = {}
        for group in timing.groups:
            if group.kind in TABLES:
                tables[group.kind] = Table(group, templates, f"{cell.args[0]} {label} {group.kind}")
        missing = [kind for kind in TABLES if kind not in tables]
        if missing:
            fail(f"{cell.args[0]} {label}: no {', '.join(missing)}")
        for edge in ("rise", "fall"):
            arcs.append((f"{label} {edge}", tables[f"cell_{edge}"], tables[f"{edge}_transition"]))
    if not arcs:
        fail(f"{cell.args[0]}/{pin_name}: no data arcs")
    max_load = float(pin.attributes.get("max_capacitance", "inf"))
    return arcs, max_load


def input_capacitance(cell):
    values = [float(pin.attributes["capacitance"]) for pin in cell.children("pin")
              if pin.attributes.get("direction") == "input" and "capacitance" in pin.attributes]
    if not values:
        fail(f"{cell.args[0]}: no input pin capacitance")
    return max(values)


# WIRE LENGTH WITHIN A BUDGET

def stage(arc, length, wire, pin_load):
    _, delay_table, slew_table = arc
    resistance, capacitance = wire
    wire_resistance = resistance * length
    wire_capacitance = capacitance * length
    load = wire_capacitance + pin_load
    delay = delay_table.lookup(INPUT_SLEW, load) + wire_resistance * (wire_capacitance / 2 + pin_load)
    return delay, slew_table.lookup(INPUT_SLEW, load)


def longest_wire(arc, budget, wire, pin_load, max_load):
    # The search stops at the pin's max_capacitance and at the last load of the table, so
    # that the tables are never extrapolated beyond their load range.
    load_limit = min(max_load, arc[1].loads[-1], arc[2].loads[-1])
    limit = (load_limit - pin_load) / wire[1]

    def fits(length):
        delay, slew = stage(arc, length, wire, pin_load)
        return delay <= budget and slew <= MAX_SLEW

    if not fits(0.0):
        return 0.0, "delay"
    if fits(limit):
        return limit, "max load"
    low, high = 0.0, limit
    while high - low > 0.01:
        middle = (low + high) / 2
        if fits(middle):
            low = middle
        else:
            high = middle
    delay, _ = stage(arc, high, wire, pin_load)
    return low, "delay" if delay > budget else "slew"


def main():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    liberty = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_slow_1p08V_125C.lib")

    # Clock period and wire
    match = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)", read(CLOCKS))
    if not match:
        fail(f"no core_clk period in {CLOCKS}")
    period = float(match.group(1))
    match = re.search(r"^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                      read(LAYER_RC), re.M)
    if not match:
        fail(f"no set_wire_rc -signal line in {LAYER_RC}")
    wire = (float(match.group(1)), float(match.group(2)) * SLOW_CAP_SCALE)

    # Library
    library = parse_liberty(read(liberty))
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = {name: find_cell(library, name) for _, name, _ in SPARES}
    receiver = max(cells, key=lambda name: input_capacitance(cells[name]))
    pin_load = input_capacitance(cells[receiver])

    print(f"liberty     {os.path.basename(liberty)}")
    print(f"period      {period:.4f} ns (core_clk)")
    print(f"wire        {wire[0] * 1e3:.4f} ohm/um, {wire[1] * 1e3:.4f} fF/um "
          f"(signal estimate, capacitance x {SLOW_CAP_SCALE})")
    print(f"load pin    {pin_load * 1e3:.2f} fF (largest input of {receiver})")
    print(f"input slew  {INPUT_SLEW:.2f} ns, slew limit {MAX_SLEW:.2f} ns, detour {DETOUR:.2f}")
    print()

    # Reach per spare kind
    header = f"{'kind':<14} {'cell':<16} {'pin':<4}"
    header += "".join(f" {'L' + str(share) + '%':>6}" for share in SHARES)
    header += "".join(f" {'d' + str(share) + '%':>6}" for share in SHARES)
    header += f"  limiting arc and bound at {CHOSEN_SHARE}%"
    print(header)
    print("-" * len(header))
    chosen = []
    for kind, name, pin in SPARES:
        arcs, max_load = output_arcs(cells[name], pin, templates)
        lengths = []
        for share in SHARES:
            budget = share / 100 * period
            results = [longest_wire(arc, budget, wire, pin_load, max_load) + (arc[0],) for arc in arcs]
            length, reason, label = min(results, key=lambda result: (result[0], result[2]))
            lengths.append(length)
            if share == CHOSEN_SHARE:
                chosen_label, chosen_reason = label, reason
                chosen.append((math.floor(length / DETOUR), name, pin))
        line = f"{kind:<14} {name:<16} {pin:<4}"
        line += "".join(f" {math.floor(length):>6d}" for length in lengths)
        line += "".join(f" {math.floor(length / DETOUR):>6d}" for length in lengths)
        line += f"  {chosen_label}, {chosen_reason}"
        print(line)
    print()
    print("L is the routed wire length in um that keeps driver and wire delay within the share of")
    print(f"the period and the output slew within {MAX_SLEW:.1f} ns. d is L / {DETOUR} as Manhattan distance.")

    reach, name, _ = min(chosen)
    print(f"reach {reach // 10 * 10} um at {CHOSEN_SHARE}% of the period, limited by {name}")


if __name__ == "__main__":
    main()
