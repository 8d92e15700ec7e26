import re
import sys

CHAINS = "doc/handoff/scan_chains.txt"
SHIFT_CHAIN = 5
MBIST_MACRO = 2
MBIST_BIT = 17
OPEN_MACRO = 5


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"^ \S+ " + re.escape(verilog_name(name)) + r" \(", text, re.M)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_span(text, start, end, pin):
    match = re.compile(r"\." + pin + r"\(").search(text, start, end)
    if not match:
        sys.exit(f"no pin {pin} at {text[start:text.index('(', start)]}")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def macro_name(macro):
    return f"u_core.u_line_buffer.g_macro[{macro}].u_sram.u_macro"


# SHIFT
# The cell in the middle of the chain takes its scan data from the net that feeds the cell before
# it, so the chain runs one cell short. Both cells must shift on the rising edge of core_clk.
def skip_cell(text):
    cells = []
    in_chain = False
    with open(CHAINS) as handle:
        for line in handle:
            if line.startswith("chain "):
                in_chain = line.split()[1] == str(SHIFT_CHAIN)
            elif in_chain and line.strip():
                cells.append(line.split())
    for index in range(len(cells) // 2, len(cells)):
        previous, cell = cells[index - 1], cells[index]
        if previous[-2:] == cell[-2:] == ["rise", "core_clk"] and len(previous) == len(cell) == 4:
            break
    else:
        sys.exit(f"chain {SHIFT_CHAIN} has no pair of rising-edge core_clk cells past its middle")

    start, end = instance_span(text, previous[1])
    data_start, data_end = pin_span(text, start, end, "SCD")
    feed = text[data_start:data_end]
    start, end = instance_span(text, cell[1])
    data_start, data_end = pin_span(text, start, end, "SCD")
    print(f"chain {SHIFT_CHAIN} cell {cell[0]} ({cell[1]}) takes SCD from {feed.strip()}, skipping cell {previous[0]}")
    return text[:data_start] + feed + text[data_end:]


# MBIST
# One bit of the BIST write data of a macro is tied low, a stuck-at-0 data bit that the March
# test must find. The bus is listed from bit 63 down.
def stuck_data_bit(text):
    start, end = instance_span(text, macro_name(MBIST_MACRO))
    bus_start, bus_end = pin_span(text, start, end, "A_BIST_DIN")
    bits = text[bus_start:bus_end].strip().lstrip("{").rstrip("}").split(",")
    if len(bits) != 64:
        sys.exit(f"A_BIST_DIN of macro {MBIST_MACRO} has {len(bits)} bits, not 64")
    print(f"macro {MBIST_MACRO} A_BIST_DIN[{MBIST_BIT}] tied to 1'b0 instead of {bits[63 - MBIST_BIT].strip()}")
    bits[63 - MBIST_BIT] = "1'b0"
    return text[:bus_start] + "{" + ",\n    ".join(bit.strip() for bit in bits) + "}" + text[bus_end:]


# RESET X
def open_bist_enable(text):
    start, end = instance_span(text, macro_name(OPEN_MACRO))
    net_start, net_end = pin_span(text, start, end, "A_BIST_EN")
    print(f"macro {OPEN_MACRO} A_BIST_EN disconnected from {text[net_start:net_end]}")
    return text[:net_start] + text[net_end:]


modes = {
    "shift_skipped_cell": skip_cell,
    "mbist_stuck_data_bit": stuck_data_bit,
    "reset_x_open_bist_enable": open_bist_enable,
}
if len(sys.argv) != 3 or sys.argv[1] not in modes:
    sys.exit(f"usage: damage_netlist.py {'|'.join(modes)} NETLIST")
mode, netlist = sys.argv[1:]
with open(netlist) as handle:
    text = handle.read()
damaged = modes[mode](text)
if damaged == text:
    sys.exit(f"{mode} left {netlist} unchanged")
with open(netlist, "w") as handle:
    handle.write(damaged)
