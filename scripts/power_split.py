#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power split by unit and class
# ============================================================================
"""Splits sign-off's per-instance power of caliper_img by unit and by cell
class, and lists clock gating as the workload exercised it.

usage: power_split.py NETLIST INSTANCES_TSV ACTIVITY_TCL [--clock-hz F]
"""

import argparse
import collections
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

UNITS = [
    ("u_axis_in.", "axis_in"),
    ("u_gridder.", "gridder"),
    ("u_sequencer.", "sequencer"),
    ("u_regfile.", "regfile"),
    ("g_lane[0].", "fft_lane 0"),
    ("g_lane[1].", "fft_lane 1"),
    ("g_lane[2].", "fft_lane 2"),
    ("u_image_acc.", "image_acc"),
    ("u_axis_out.", "axis_out"),
    ("u_axil_regs.", "axil_regs"),
    ("u_cfg_port.", "cfg_port"),
]
PORT_UNITS = [("s_axis_", "axis_in"), ("m_axis_", "axis_out"), ("s_axil_", "axil_regs")]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def fail(message):
    sys.exit(f"power_split: {message}")


# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body.group(1)):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
            bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
            pins[pin] = [bit for bit in bits if bit and "'" not in bit]
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def cell_class(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flip-flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(PHYSICAL):
        return "physical"
    return "combinational"


# Power and activity
# ----------------------------------------------------------------------------
def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [c for c in COLUMNS if c not in header]
            unknown = [c for c in header if c not in COLUMNS]
            fail(f"{path}: columns {header}; missing {missing}, unknown {unknown}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed value")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = open(path).read().split("\n")
    for number, line in enumerate(lines, 1):
        # The settings end where the loop that applies them begins.
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
        rates[name] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: no applying loop after the settings")
    if not rates:
        fail(f"{path}: no activity")
    return rates


# Connectivity
# ----------------------------------------------------------------------------
def connectivity(instances):
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return loads, driver


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if re.match(r"u_(grid|screen|sum|image|table)\d*\.", name):
        return "SRAM wrappers"
    return None


def trace_clocks(instances, loads, clock_nets):
    """Walk each clock from its port through buffers and gates to the sinks."""
    clock_cells = {}
    gate_of_sink = {}
    stack = [(net, None, port) for port, net in clock_nets.items()]
    seen = set()
    while stack:
        net, gate, port = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind = cell_class(cell)
            if kind == "clock gate" and pin == "CLK":
                clock_cells[name] = (gate, port)
                stack += [(out, name, port) for out in pins.get("GCLK", [])]
            elif kind in ("flip-flop", "macro"):
                gate_of_sink[name] = (gate, port)
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")):
                clock_cells[name] = (gate, port)
                stack += [(out, gate, port) for out in pins.get("Y", [])]
            else:
                fail(f"clock {port} reaches {cell} {name}.{pin}")
    return clock_cells, gate_of_sink


def assign_units(instances, loads, fixed):
    """Give every other cell the unit of the nearest register or port it feeds."""
    units = dict(fixed)
    for name in instances:
        if name not in units:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit
    memo = {}
    for name, (cell, pins) in instances.items():
        if name in units:
            continue
        frontier = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        seen = set(frontier)
        found = collections.Counter()
        depth = 0
        while frontier and not found and depth < 40:
            following = []
            for net in frontier:
                if net in memo:
                    found[memo[net]] += 1
                    continue
                for port_prefix, unit in PORT_UNITS:
                    if net.startswith(port_prefix) and not loads.get(net):
                        found[unit] += 1
                for load, _pin in loads.get(net, []):
                    unit = units.get(load)
                    if unit and unit not in ("clock tree", "hold buffers"):
                        found[unit] += 1
                    elif unit is None:
                        for pin, nets in instances[load][1].items():
                            if pin in OUTPUT_PINS:
                                following += [n for n in nets if n not in seen]
                                seen.update(nets)
            frontier = following
            depth += 1
        unit = found.most_common(1)[0][0] if found else "top"
        units[name] = unit
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    memo[net] = unit
    return units


# Report
# ----------------------------------------------------------------------------
def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if i else str(value).ljust(width)
                        for i, (value, width) in enumerate(zip(row, widths))))


def milliwatts(values):
    return [f"{value * 1e3:.3f}" for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--clock-hz", type=float, default=1e9)
    parser.add_argument("--lite-hz", type=float, default=5e8)
    parser.add_argument("--run", help="run name for the heading")
    args = parser.parse_args()
    if args.run:
        print(f"Generated by scripts/power_split.py from the sign-off power report of run {args.run}.")

    instances = read_netlist(args.netlist)
    power = read_power(args.instances)
    rates = read_activity(args.activity)
    loads, driver = connectivity(instances)

    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances without power, first {missing[0]}")
    # The netlist leaves out taps and fillers, which draw nothing.
    extra = [name for name, (cell, values) in power.items()
             if name not in instances and not (cell.startswith(PHYSICAL) and not any(values))]
    if extra:
        fail(f"{len(extra)} power rows not in the netlist, first {extra[0]}")
    power = {name: row for name, row in power.items() if name in instances}

    clock_nets = {"clk": "clk", "lite_clk": "s_axil_aclk"}
    clock_cells, gate_of_sink = trace_clocks(instances, loads, clock_nets)
    frequency = {"clk": args.clock_hz, "lite_clk": args.lite_hz}

    fixed = {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells:
            fixed[name] = "clock tree"
        elif name.startswith("hold"):
            fixed[name] = "hold buffers"
        elif cell_class(cell) == "macro":
            fixed[name] = "SRAM macros"
    units = assign_units(instances, loads, fixed)

    def category(name):
        cell = instances[name][0]
        kind = cell_class(cell)
        if name in clock_cells and kind != "clock gate":
            return "clock buffer"
        if name.startswith("hold"):
            return "hold buffer"
        return kind

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        for split, key in ((by_unit, units[name]), (by_class, category(name))):
            entry = split[key]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    total = [sum(entry[i] for entry in by_class.values()) for i in range(1, 5)]
    cells = [sum(e[i] for k, e in by_class.items() if k != "macro") for i in range(1, 5)]
    print(f"all instances           internal {total[0]*1e3:.3f} switching {total[1]*1e3:.3f} "
          f"leakage {total[2]*1e3:.3f} total {total[3]*1e3:.3f} mW")
    print(f"standard cells          internal {cells[0]*1e3:.3f} switching {cells[1]*1e3:.3f} "
          f"leakage {cells[2]*1e3:.3f} total {cells[3]*1e3:.3f} mW")

    header = ["", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    for title, split in (("By unit", by_unit), ("By cell class", by_class)):
        rows = []
        for key, entry in sorted(split.items(), key=lambda item: -item[1][4]):
            if key in ("SRAM macros", "macro"):
                continue
            share = f"{100 * entry[4] / cells[3]:.1f}%" if cells[3] else "-"
            rows.append([key, entry[0]] + milliwatts(entry[1:]) + [share])
        table(title + " (standard cells)", header, rows)

    # Clock gates and their registers
    sinks_of_gate = collections.defaultdict(list)
    for sink, (gate, port) in gate_of_sink.items():
        sinks_of_gate[gate].append(sink)
    branch_power = collections.defaultdict(float)
    for name, (gate, port) in clock_cells.items():
        key = name if cell_class(instances[name][0]) == "clock gate" else gate
        branch_power[key] += power[name][1][3]

    rows = []
    for gate in sorted(name for name in clock_cells if cell_class(instances[name][0]) == "clock gate"):
        port = clock_cells[gate][1]
        clock_rate = rates.get(f"{gate}.CLK", (None,))[0]
        gated_rate = rates.get(f"{gate}.GCLK", (None,))[0]
        if clock_rate is None or gated_rate is None:
            fail(f"no activity on {gate}")
        flops = [s for s in sinks_of_gate[gate] if cell_class(instances[s][0]) == "flip-flop"]
        flop_power = sum(power[s][1][3] for s in flops)
        rows.append([gate.replace(".u_icg", ""), port, len(flops),
                     f"{100 * gated_rate / clock_rate:.1f}%" if clock_rate else "stopped",
                     f"{branch_power[gate] * 1e3:.4f}", f"{flop_power * 1e3:.4f}"])
    table("Clock gates", ["gate", "clock", "flops", "enabled", "gate and branch mW", "flops mW"], rows)

    free = collections.defaultdict(list)
    for sink, (gate, port) in gate_of_sink.items():
        if gate is None and cell_class(instances[sink][0]) == "flip-flop":
            free[(units[sink], port)].append(sink)
    rows = []
    for (unit, port), flops in sorted(free.items(), key=lambda item: -len(item[1])):
        shares = []
        for flop in flops:
            outputs = [p for p in ("QN", "Q") if p in instances[flop][1]]
            rate = rates.get(f"{flop}.{outputs[0]}", (None,))[0] if outputs else None
            if rate is None:
                fail(f"no activity on {flop}")
            shares.append(rate / frequency[port])
        shares.sort()
        idle = sum(1 for share in shares if share < 0.05)
        rows.append([unit, port, len(flops), f"{100 * sum(shares) / len(shares):.1f}%",
                     f"{100 * shares[len(shares) // 2]:.1f}%", idle,
                     f"{sum(power[f][1][3] for f in flops) * 1e3:.3f}"])
    table("Flip-flops behind no gate (D differs from Q: share of clock cycles)",
          ["unit", "clock", "flops", "mean", "median", "under 5%", "flops mW"], rows)

    above = [name for name, (gate, port) in clock_cells.items()
             if gate is None and cell_class(instances[name][0]) != "clock gate"]
    below = [name for name, (gate, port) in clock_cells.items()
             if gate is not None and cell_class(instances[name][0]) != "clock gate"]
    gates = [name for name in clock_cells if cell_class(instances[name][0]) == "clock gate"]
    rows = []
    for title, names in (("buffers above the gates", above), ("clock gates", gates),
                         ("buffers below the gates", below)):
        values = [sum(power[n][1][i] for n in names) for i in range(4)]
        rows.append([title, len(names)] + milliwatts(values))
    table("Clock network", ["part", "cells", "internal mW", "switching mW", "leakage mW",
                            "total mW"], rows)
    # SRAM clocks against their enables
    # A gated SRAM clock rises once in each cycle that its enable is high. An
    # SRAM whose clock rises in more cycles than that has a gate held open,
    # which no functional test sees, so it fails here. The margin of 0.1% of
    # the cycles takes up the partial cycles at the ends of the simulation.
    rows = []
    open_gates = []
    for name in sorted(n for n in instances if cell_class(instances[n][0]) == "macro"):
        clock = rates.get(f"{name}.clk")
        enable = rates.get(f"{name}.ce_in")
        if clock is None or enable is None:
            fail(f"no activity on the clock or enable of {name}")
        port = gate_of_sink.get(name, (None, "clk"))[1]
        edges = clock[0] / 2 / frequency[port]
        if edges > enable[1] + 0.001:
            open_gates.append(f"{name} ({100 * edges:.2f}% against {100 * enable[1]:.2f}%)")
        rows.append([name, f"{100 * enable[1]:.2f}%", f"{100 * edges:.2f}%"])
    table("SRAM clocks (share of clock cycles)", ["macro", "enable high", "clock edges"], rows)

    gated = sum(1 for s, (g, p) in gate_of_sink.items()
                if g is not None and cell_class(instances[s][0]) == "flip-flop")
    flops = sum(1 for s in gate_of_sink if cell_class(instances[s][0]) == "flip-flop")
    print(f"\nflip-flops {flops}, behind a gate {gated}, behind none {flops - gated}")
    if open_gates:
        fail("SRAM clock rises in more cycles than its enable is high: " + ", ".join(open_gates))


if __name__ == "__main__":
    main()
