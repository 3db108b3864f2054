#!/usr/bin/env python3
# ============================================================================
# timing_model.py : derates folded into the block's timing model
# ============================================================================
"""Usage: timing_model.py sdf SDC RAW.sdf OUT.sdf
       timing_model.py lib LATE.lib ARRIVALS.tsv OUT.lib

sdf  scales the delays of an SDF written without derates by the SDC's
     set_timing_derate factors: the first value of each triple (min) by the
     early factor, the last (max) by the late factor.
lib  sets each clock-to-output arc of a model written on those delays to
     the latest arrival that the session measured at the port's load, and
     adds an early twin set to the earliest arrival there."""

import re
import sys

TRIPLE = re.compile(r"\(([-0-9.eE+]*):([-0-9.eE+]*):([-0-9.eE+]*)\)")


# ----------------------------------------------------------------------------
# Derates of the SDC
# ----------------------------------------------------------------------------
def derates(path):
    """Global and per-cell early and late factors of the SDC's set_timing_derate lines."""
    factors = {"": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] != ["set_timing_derate"]:
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        edge = [option for option in options if option in ("-early", "-late")]
        kinds = set(options) - {"-early", "-late"}
        if len(edge) != 1 or not kinds <= {"-cell_delay"}:
            sys.exit(f"{path}:{number}: derate form not handled: {line.strip()}")
        cells = re.search(r"\[get_lib_cells \{?([^}\]]+)\}?\]", line)
        value = float(words[len(options) + 1])
        if cells:
            if "-cell_delay" not in kinds:
                sys.exit(f"{path}:{number}: cell derate without -cell_delay: {line.strip()}")
            for name in cells.group(1).split():
                factors.setdefault(name.split("/")[-1], {})[edge[0][1:]] = value
        elif kinds:
            sys.exit(f"{path}:{number}: global derate of cell delays only: {line.strip()}")
        else:
            factors[""][edge[0][1:]] = value
    for name, pair in factors.items():
        if set(pair) != {"early", "late"}:
            sys.exit(f"{path}: derate of {name or 'the design'} lacks early or late: {pair}")
    return factors


def scale_sdf(sdc, source, target):
    factors = derates(sdc)
    design = factors[""]
    cell_type = None
    counts = {"net": 0, "cell": 0}
    checks = 0
    depth = 0
    with open(source) as raw, open(target, "w") as out:
        for number, line in enumerate(raw, 1):
            text = line.strip()

            # Timing checks stay with the timer, which takes each at the slews
            # of the check it makes.
            if depth or text.startswith("(TIMINGCHECK"):
                checks += depth == 0
                depth += text.count("(") - text.count(")")
                continue
            if text.startswith("(CELLTYPE"):
                cell_type = text.split('"')[1]
            if text.startswith("(INTERCONNECT"):
                pair, kind = design, "net"
            elif text.startswith("(IOPATH"):
                pair, kind = factors.get(cell_type, design), "cell"
            elif TRIPLE.search(text) and not text.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
                sys.exit(f"{source}:{number}: delay line not understood: {text}")
            else:
                out.write(line)
                continue

            def scaled(match):
                low, typical, high = match.groups()
                low = f"{float(low) * pair['early']:.4f}" if low else ""
                high = f"{float(high) * pair['late']:.4f}" if high else ""
                return f"({low}:{typical}:{high})"
            out.write(TRIPLE.sub(scaled, line))
            counts[kind] += 1
    cells = ", ".join(f"{name} {pair['early']}/{pair['late']}" for name, pair in factors.items() if name)
    print(f"sdf       {counts['cell']} cell and {counts['net']} net delays scaled by "
          f"{design['early']}/{design['late']}, cells {cells or 'none'}; {checks} timing-check blocks left out")


# ----------------------------------------------------------------------------
# Clock-to-output arcs at the measured arrivals
# ----------------------------------------------------------------------------
def interpolate(axis, values, point):
    """Linear interpolation on a one-dimensional table, linear beyond its ends."""
    index = 1
    while index < len(axis) - 1 and axis[index] < point:
        index += 1
    x0, x1 = axis[index - 1], axis[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def clocked_arcs(source, arrivals_path, target):
    arrivals = {}
    for number, line in enumerate(open(arrivals_path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or words[2] not in ("rise", "fall"):
            sys.exit(f"{arrivals_path}:{number}: line not understood: {line.strip()}")
        port, clock_port, edge = words[:3]
        load, late, early = (float(word) for word in words[3:])
        if early > late:
            sys.exit(f"{arrivals_path}:{number}: early arrival after the late one at {port}")
        arrivals[(port, clock_port, edge)] = (load, late, early)

    lines = open(source).read().splitlines()
    output = []
    pin = None
    capacitance = None
    index = 0
    shifts = []
    used = set()
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin, capacitance = found.group(1), None
        found = re.match(r"\s*capacitance : ([-0-9.eE+]+);", line)
        if found:
            capacitance = float(found.group(1))
        if not re.match(r"\s*timing\(\)\s*\{", line):
            output.append(line)
            index += 1
            continue

        # One timing group
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        body = "\n".join(group)
        if "timing_type : rising_edge;" not in body:
            output.extend(group)
            continue
        if capacitance is None:
            sys.exit(f"{source}: no capacitance ahead of the arcs of {pin}")
        related = re.search(r'related_pin : "([^"]+)";', body).group(1)

        # Late and early copies, each shifted onto its arrival at the load
        copies = {"late": [], "early": []}
        table = None
        axis = None
        for text in group:
            kind = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(", text)
            if kind:
                table = kind.group(1)
            found = re.match(r'\s*index_1\("([^"]+)"\);', text)
            if found:
                axis = [float(value) for value in found.group(1).split(",")]
            values = re.match(r'(\s*values\(")([^"]+)("\);.*)', text)
            if not values or table not in ("cell_rise", "cell_fall"):
                for copy in copies.values():
                    copy.append(text)
                continue
            key = (pin, related, "rise" if table == "cell_rise" else "fall")
            if key not in arrivals:
                sys.exit(f"{arrivals_path}: no arrivals for {pin} from {related} ({key[2]})")
            if axis is None:
                sys.exit(f"{source}: table of {pin} without a load axis")
            used.add(key)
            load, late, early = arrivals[key]
            numbers = [float(value) for value in values.group(2).split(",")]
            modelled = interpolate(axis, numbers, load + capacitance)
            for name, arrival in (("late", late), ("early", early)):
                shifted = [value + arrival - modelled for value in numbers]
                copies[name].append(values.group(1) + ",".join(f"{value:.5f}" for value in shifted) + values.group(3))
            shifts.append(late - modelled)
            axis = None

        # A timer merges arcs that differ only in their tables, so the early
        # arc carries an SDF condition of its own.
        early = copies["early"]
        early.insert(1, early[1].replace(early[1].strip(), 'sdf_cond : "early";'))
        output.extend(copies["late"])
        output.extend(early)
    missing = set(arrivals) - used
    if missing:
        sys.exit(f"{source}: no clock-to-output arc for {sorted(missing)[:5]}")
    if not shifts:
        sys.exit(f"{source}: no clock-to-output arc")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"lib       {len(shifts)} clock-to-output tables set to the arrivals at their loads "
          f"(late shift {min(shifts):+.2f} to {max(shifts):+.2f} ps), each with an early twin, {target}")


def main(argv):
    if len(argv) != 4 or argv[0] not in ("sdf", "lib"):
        print(__doc__)
        return 2
    if argv[0] == "sdf":
        scale_sdf(*argv[1:])
    else:
        clocked_arcs(*argv[1:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
