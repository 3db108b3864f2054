#!/usr/bin/env python3
# ============================================================================
# timing_model.py : derates, slews and loads folded into the block's model
# ============================================================================
"""Usage: timing_model.py sdf SDC RAW.sdf OUT.sdf
       timing_model.py spef FULL.spef OUT.spef
       timing_model.py lib LATE.lib ARRIVALS.tsv INPUTS.tsv LIMITS.tsv DRIVERS.tsv SDC OUT.lib

sdf   scales the delays of an SDF written without derates by the SDC's
      set_timing_derate factors: the first value of each triple (min) by the
      early factor, the last (max) by the late factor. The plain delay of a
      pin pair with state-dependent (COND) delays is first widened to the
      fastest and slowest of them.
spef  keeps the nets of the output ports alone.
lib   turns each setup and hold arc of a model written on those delays into
      a table over the data pin's slew, moved by the change in the block's
      slack from the slew at which the model was written, and each
      clock-to-output arc into a table over the load of the latest arrivals
      measured there, with an early twin of the earliest arrivals. Each pin
      is given the limits of the tables' range. The arcs of a clock are
      timed from its port's driving cell, whose delay into the pin's
      capacitance, which the top's timer adds, is taken out of them."""

import bisect
import gzip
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


IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (.*)$")


def path_edges(source, number, text):
    """Pins and (min, typical, max) of each output edge of an IOPATH line."""
    found = IOPATH.match(text)
    if not found:
        sys.exit(f"{source}:{number}: delay path not understood: {text}")
    slots = []
    for slot in re.findall(r"\(([^()]*)\)", found.group(3)):
        if not slot:
            slots.append(None)
            continue
        values = slot.split(":")
        if len(values) != 3:
            sys.exit(f"{source}:{number}: delay triple not understood: {text}")
        slots.append(values)
    if len(slots) == 1:
        slots = slots * 2
    if len(slots) != 2:
        sys.exit(f"{source}:{number}: {len(slots)} delay triples, not one or two: {text}")
    return found.group(1), found.group(2), slots


def state_envelopes(source):
    """Fastest and slowest delay of each output edge of the pin pairs with plain and COND delays."""
    envelopes = {}
    conditional = set()
    plain = set()
    instance = None
    depth = 0
    condition = False
    with open(source) as raw:
        for number, line in enumerate(raw, 1):
            text = line.strip()
            if depth or text.startswith("(TIMINGCHECK"):
                depth += text.count("(") - text.count(")")
                continue
            if text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):].rstrip(")").strip()
            if text.startswith("(COND"):
                condition = True
                continue
            if not text.startswith("(IOPATH"):
                continue
            start, end, slots = path_edges(source, number, text)
            key = (instance, start, end)
            if condition:
                conditional.add(key)
                condition = False
            else:
                plain.add(key)
            envelope = envelopes.setdefault(key, [None, None])
            for edge, slot in enumerate(slots):
                if slot is None or not slot[0] or not slot[2]:
                    continue
                low, high = float(slot[0]), float(slot[2])
                if envelope[edge] is None:
                    envelope[edge] = (low, high)
                else:
                    envelope[edge] = (min(envelope[edge][0], low), max(envelope[edge][1], high))
    return {key: envelopes[key] for key in conditional & plain}


def scale_sdf(sdc, source, target):
    factors = derates(sdc)
    design = factors[""]

    # The timer's SDF reader leaves the COND delays of a compound condition
    # unmatched and puts the plain delay of the pins on every state's arc,
    # where the netlist takes the fastest state early and the slowest late.
    # The plain delay is widened to them, or a model hold arc through a
    # complex gate reads optimistic.
    envelopes = state_envelopes(source)
    widened = 0
    widest = 0.0
    instance = None
    condition = False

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
            if text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):].rstrip(")").strip()
            if text.startswith("(IOPATH") and not condition:
                start, end, slots = path_edges(source, number, text)
                envelope = envelopes.get((instance, start, end))
                if envelope is not None:
                    triples = []
                    for slot, bounds in zip(slots, envelope):
                        if bounds is None:
                            triples.append("()")
                            continue
                        typical = slot[1] if slot else ""
                        triples.append(f"({bounds[0]:.4f}:{typical}:{bounds[1]:.4f})")
                        if slot and slot[0] and slot[2]:
                            widest = max(widest, float(slot[0]) - bounds[0], bounds[1] - float(slot[2]))
                    line = line[:len(line) - len(line.lstrip())] + f"(IOPATH {start} {end} {' '.join(triples)})\n"
                    widened += 1
            condition = text.startswith("(COND")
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
    if widened != len(envelopes):
        sys.exit(f"{source}: {widened} plain delays widened for {len(envelopes)} pin pairs")
    print(f"sdf       {counts['cell']} cell and {counts['net']} net delays scaled by "
          f"{design['early']}/{design['late']}, cells {cells or 'none'}; {widened} plain delays widened to "
          f"their COND delays (by up to {widest:.2f} ps before derating); {checks} timing-check blocks left out")


# ----------------------------------------------------------------------------
# Output nets of a SPEF
# ----------------------------------------------------------------------------
def output_spef(source, target):
    header, names, ports, nets = [], {}, [], []
    with open(source) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*NAME_MAP"):
                break
            header.append(line)
        for line in lines:
            if line.startswith("*PORTS"):
                ports.append(line)
                break
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
        for line in lines:
            if line.startswith("*D_NET"):
                block = [line]
                break
            ports.append(line)
        else:
            sys.exit(f"{source}: no *D_NET section")
        output = False
        for line in lines:
            if line.startswith("*D_NET"):
                if output:
                    nets.append(block)
                block, output = [line], False
                continue
            block.append(line)
            words = line.split()
            if words[:1] == ["*P"] and len(words) > 2 and words[2] == "O":
                output = True
        if output:
            nets.append(block)
    if not nets:
        sys.exit(f"{source}: no output port nets")
    used = set()
    for line in ports + [line for block in nets for line in block]:
        used.update(re.findall(r"\*\d+", line))
    with open(target, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        out.writelines(f"{key} {value}\n" for key, value in names.items() if key in used)
        out.write("\n")
        out.writelines(ports)
        for block in nets:
            out.writelines(block)
    print(f"spef      {len(nets)} output nets, {target}")


# ----------------------------------------------------------------------------
# Measurements of the session
# ----------------------------------------------------------------------------
def read_rows(path, width):
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != width:
            sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
        yield number, words


def read_arrivals(path):
    """Latest and earliest arrival and slew at each output, by clock, edge and load."""
    arrivals = {}
    for number, words in read_rows(path, 9):
        port, clock_port, edge, point = words[:4]
        if edge not in ("rise", "fall") or point not in ("table", "limit"):
            sys.exit(f"{path}:{number}: line not understood: {' '.join(words)}")
        load, late, early, late_slew, early_slew = (float(word) for word in words[4:])
        if early > late:
            sys.exit(f"{path}:{number}: early arrival after the late one at {port}")
        entry = arrivals.setdefault((port, clock_port, edge), {"table": {}, "limit": None, "rows": 0})
        if point == "limit":
            entry["limit"] = load
        else:
            entry["rows"] += 1
        entry["table"][round(load, 4)] = (late, early, late_slew, early_slew)
    loads = {entry["rows"] for entry in arrivals.values()}
    for key, entry in arrivals.items():
        if entry["limit"] is None or entry["rows"] != max(loads):
            sys.exit(f"{path}: {' '.join(key)} lacks its limit or one of the {max(loads)} table loads")
    return arrivals


def read_inputs(path):
    """Slack from each data input and edge at the driving cell's slew and at the table's slews."""
    inputs = {}
    for number, words in read_rows(path, 6):
        port, delay, edge, point = words[:4]
        if delay not in ("max", "min") or edge not in ("rise", "fall") or point not in ("sdc", "table"):
            sys.exit(f"{path}:{number}: line not understood: {' '.join(words)}")
        slew, slack = float(words[4]), float(words[5])
        entry = inputs.setdefault((port, delay, edge), {"sdc": None, "table": []})
        if point == "sdc":
            entry["sdc"] = (slew, slack)
        else:
            entry["table"].append((slew, slack))
    slews = {len(entry["table"]) for entry in inputs.values()}
    for key, entry in inputs.items():
        if entry["sdc"] is None or len(entry["table"]) != max(slews):
            sys.exit(f"{path}: {' '.join(key)} lacks the driving cell's slew or one of the {max(slews)} table slews")
    return inputs


def read_limits(path):
    limits = {}
    for number, words in read_rows(path, 4):
        port, direction = words[:2]
        if direction == "input" and words[3] == "-":
            limits[port] = (float(words[2]), None)
        elif direction == "output":
            limits[port] = (float(words[2]), float(words[3]))
        else:
            sys.exit(f"{path}:{number}: line not understood: {' '.join(words)}")
    return limits


# ----------------------------------------------------------------------------
# Drivers of the clock ports
# ----------------------------------------------------------------------------
def liberty_tables(path, cell, pin):
    """Delay tables of a cell's output pin, by output edge, with the arc's timing sense."""
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    if not re.search(r'time_unit : "1ps";', text) or not re.search(r"capacitive_load_unit \(1, ?ff\);", text):
        sys.exit(f"{path}: units other than ps and fF")
    found = re.search(rf'\n\s*cell \(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not found:
        sys.exit(f"{path}: no cell {cell}")
    end = re.compile(r"\n\s*cell \(").search(text, found.end())
    body = text[found.end():end.start() if end else len(text)]
    found = re.search(rf'\n\s*pin \(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', body)
    if not found:
        sys.exit(f"{path}: no pin {pin} on {cell}")
    body = body[found.end():]
    arcs = body.count("timing ()")
    if arcs != 1:
        sys.exit(f"{path}: {cell}/{pin} has {arcs} timing groups, not 1")
    sense = re.search(r"timing_sense : (\w+);", body).group(1)
    if sense not in ("positive_unate", "negative_unate"):
        sys.exit(f"{path}: {cell}/{pin} is {sense}")
    tables = {}
    for edge in ("rise", "fall"):
        table = re.search(rf'cell_{edge} \((\w+)\) \{{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                          r"\s*values \(([^;]+)\);", body)
        if not table:
            sys.exit(f"{path}: no cell_{edge} table of two indices on {cell}/{pin}")
        template = re.search(rf"lu_table_template \({table.group(1)}\) \{{\s*variable_1 : (\w+);\s*variable_2 : (\w+);",
                             text)
        if not template or template.groups() != ("input_net_transition", "total_output_net_capacitance"):
            sys.exit(f"{path}: cell_{edge} of {cell}/{pin} not indexed by slew and load")
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(4))]
        tables[edge] = ([float(value) for value in table.group(2).split(",")],
                        [float(value) for value in table.group(3).split(",")], rows)
    return tables, sense


def lookup(table, slew, load):
    """Bilinear in slew and load, extrapolated beyond the indices as the timer does."""
    slews, loads, rows = table

    def place(index, value):
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return at, (value - index[at]) / (index[at + 1] - index[at])
    row, across = place(slews, slew)
    column, down = place(loads, load)
    return ((1 - across) * (1 - down) * rows[row][column] + across * (1 - down) * rows[row + 1][column]
            + (1 - across) * down * rows[row][column + 1] + across * down * rows[row + 1][column + 1])


def driver_delays(drivers_path, sdc, capacitances):
    """Early and late delay of each clock port's driving cell into the model pin, by the pin's edge.

    The timer takes a driving cell's delay as its table at the load less its
    table at no load, derated as a cell."""
    factors = derates(sdc)
    delays = {}
    for number, words in read_rows(drivers_path, 6):
        port, cell, pin, rise_slew, fall_slew, library = words
        if port not in capacitances:
            sys.exit(f"{drivers_path}:{number}: no model pin {port}")
        tables, sense = liberty_tables(library, cell, pin)
        pair = factors.get(cell, factors[""])
        for edge in ("rise", "fall"):
            input_edge = edge if sense == "positive_unate" else ("fall" if edge == "rise" else "rise")
            slew = float(rise_slew if input_edge == "rise" else fall_slew)
            delay = lookup(tables[edge], slew, capacitances[port]) - lookup(tables[edge], slew, 0.0)
            for side in ("early", "late"):
                delays[(port, edge, side)] = delay * pair[side]
    return delays


def model_capacitances(lines):
    capacitances = {}
    pin = None
    for line in lines:
        found = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(2) if found.group(1) == "pin" else None
        found = re.match(r"\s*capacitance : ([-0-9.eE+]+);", line)
        if found and pin is not None and pin not in capacitances:
            capacitances[pin] = float(found.group(1))
    return capacitances


def clock_tree_tables(group, related, delays):
    """Clock tree delays of the model, from the pin rather than from the port's driving cell."""
    side = "early" if re.search(r"timing_type : min_clock_tree_path;", "\n".join(group)) else "late"
    output = []
    for text in group:
        found = re.match(r"(\s*)cell_(rise|fall)\(scalar\)", text)
        if found:
            edge = found.group(2)
        value = re.match(r'(\s*)values\("([-0-9.eE+]+)"\);', text)
        if value and output and re.match(r"\s*cell_(rise|fall)\(scalar\)", output[-1]):
            shift = delays.get((related, edge, side), 0.0)
            text = f'{value.group(1)}values("{float(value.group(2)) - shift:.5f}");'
        output.append(text)
    return output


# ----------------------------------------------------------------------------
# Arcs over slew and load
# ----------------------------------------------------------------------------
def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table(indent, kind, template, index, values):
    return [f"{indent}{kind}({template}) {{",
            f'{indent}  index_1("{numbers(index)}");',
            f'{indent}  values("{numbers(values)}");',
            f"{indent}}}"]


def constraint_tables(group, port, delay, inputs, used, shift):
    """Scalar setup or hold constraints turned into tables over the data pin's slew."""
    output = []
    tables = 0
    index = 0
    while index < len(group):
        text = group[index]
        found = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)\s*\{", text)
        if not found:
            output.append(text)
            index += 1
            continue
        indent, edge = found.groups()
        value = re.match(r'\s*values\("([-0-9.eE+]+)"\);', group[index + 1])
        if not value or group[index + 2].strip() != "}":
            sys.exit(f"{port}: {edge}_constraint not understood: {group[index + 1].strip()}")
        key = (port, delay, edge)
        if key not in inputs:
            sys.exit(f"no slack from {port} ({delay}, {edge}) for its {edge}_constraint")
        used.add(key)
        sdc_slew, sdc_slack = inputs[key]["sdc"]
        points = {round(sdc_slew, 4): sdc_slack}
        for slew, slack in inputs[key]["table"]:
            if abs(slew - sdc_slew) > 0.01:
                points[round(slew, 4)] = slack
        slews = sorted(points)
        constraint = float(value.group(1)) + shift
        values = [constraint - (points[slew] - sdc_slack) for slew in slews]
        output.extend(table(indent, f"{edge}_constraint", "constraint_slew", slews, values))
        tables += 1
        index += 3
    return output, tables


def clocked_tables(group, port, related, capacitance, limit, arrivals, delays):
    """Late and early copies of a clock-to-output arc, over the load up to the output's limit."""
    copies = {"late": [], "early": []}
    kinds = 0
    index = 0
    while index < len(group):
        text = group[index]
        found = re.match(r"(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(", text)
        if not found:
            for copy in copies.values():
                copy.append(text)
            index += 1
            continue
        indent, kind = found.groups()
        end = index
        while group[end].strip() != "}":
            end += 1
        edge = "rise" if kind in ("cell_rise", "rise_transition") else "fall"
        key = (port, related, edge)
        if key not in arrivals:
            sys.exit(f"no arrivals for {port} from {related} ({edge})")
        measured = arrivals[key]["table"]
        if abs(arrivals[key]["limit"] - limit) > 1e-3:
            sys.exit(f"arrivals for {port} from {related} ({edge}) taken at {arrivals[key]['limit']} fF, "
                     f"not at its limit of {limit} fF")
        loads = sorted(load for load in measured if load <= limit + 1e-4)
        axis = [load + capacitance for load in loads]
        column = 0 if kind.startswith("cell") else 2
        for name, offset in (("late", 0), ("early", 1)):
            shift = delays.get((related, "rise", name), 0.0) if kind.startswith("cell") else 0.0
            values = [measured[load][column + offset] - shift for load in loads]
            copies[name].extend(table(indent, kind, "template_1", axis, values))
        kinds += 1
        index = end + 1
    if kinds != 4:
        sys.exit(f"clock-to-output arc of {port} from {related} has {kinds} tables, not 4")

    # A timer merges arcs that differ only in their tables, so the early
    # arc carries an SDF condition of its own.
    early = copies["early"]
    early.insert(1, early[1].replace(early[1].strip(), 'sdf_cond : "early";'))
    return copies["late"] + early, len(axis)


def model_tables(source, arrivals_path, inputs_path, limits_path, drivers_path, sdc, target):
    arrivals = read_arrivals(arrivals_path)
    inputs = read_inputs(inputs_path)
    limits = read_limits(limits_path)

    lines = open(source).read().splitlines()
    delays = driver_delays(drivers_path, sdc, model_capacitances(lines))
    output = []
    pin = capacitance = None
    used = set()
    counts = {"constraint": 0, "clocked": 0, "limited": 0, "tree": 0}
    sizes = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        found = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(2) if found.group(1) == "pin" else None
            capacitance = None
        found = re.match(r"(\s*)capacitance : ([-0-9.eE+]+);", line)
        if found and pin is not None:
            capacitance = float(found.group(2))
            output.append(line)
            index += 1
            if pin in limits:
                slew_limit, load_limit = limits[pin]
                output.append(f"{found.group(1)}max_transition : {slew_limit:.4f};")
                if load_limit is not None:
                    output.append(f"{found.group(1)}max_capacitance : {load_limit + capacitance:.4f};")
                counts["limited"] += 1
            continue
        found = re.match(r"\s*lu_table_template\(template_1\)", line)
        if found:
            output.extend(["  lu_table_template(constraint_slew) {",
                           "    variable_1 : constrained_pin_transition;",
                           '    index_1("5, 10, 20, 40, 80, 160, 320");',
                           "  }"])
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
        timing_type = re.search(r"timing_type : (\w+);", body).group(1)
        related = re.search(r'related_pin : "([^"]+)";', body)
        if timing_type in ("setup_rising", "hold_rising"):
            if pin not in limits:
                sys.exit(f"{source}: no slew limit for {pin}")
            setup = timing_type == "setup_rising"
            shift = delays.get((related.group(1), "rise", "early" if setup else "late"), 0.0)
            tables, count = constraint_tables(group, pin, "max" if setup else "min",
                                              inputs, used, shift if setup else -shift)
            if count != 2:
                sys.exit(f"{source}: {timing_type} arc of {pin} has {count} scalar constraints, not 2")
            output.extend(tables)
            counts["constraint"] += 1
        elif timing_type == "rising_edge":
            if capacitance is None or pin not in limits:
                sys.exit(f"{source}: no capacitance or load limit ahead of the arcs of {pin}")
            related = related.group(1)
            tables, size = clocked_tables(group, pin, related, capacitance, limits[pin][1], arrivals, delays)
            output.extend(tables)
            used.update({(pin, related, "rise"), (pin, related, "fall")})
            counts["clocked"] += 1
            sizes.add(size)
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            output.extend(clock_tree_tables(group, pin, delays))
            counts["tree"] += 1
        else:
            output.extend(group)
    missing = (set(arrivals) | set(inputs)) - used
    if missing:
        sys.exit(f"{source}: no arc for the checks of {sorted(missing)[:5]}")
    if not counts["clocked"] or not counts["constraint"]:
        sys.exit(f"{source}: no clock-to-output or no setup and hold arc")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    drivers = ", ".join(f"{port} {delays[(port, 'rise', 'early')]:.3f}/{delays[(port, 'rise', 'late')]:.3f}"
                        for port in sorted({key[0] for key in delays}))
    print(f"lib       {counts['constraint']} setup and hold arcs over the input slew, "
          f"{counts['clocked']} clock-to-output arcs over {min(sizes)} to {max(sizes)} loads, "
          f"each with an early twin, limits on {counts['limited']} pins, clock drivers' rise "
          f"{drivers or 'none'} ps taken out of the clock arcs and {counts['tree']} tree delays, {target}")


def main(argv):
    commands = {"sdf": (4, scale_sdf), "spef": (3, output_spef), "lib": (8, model_tables)}
    if not argv or argv[0] not in commands or len(argv) != commands[argv[0]][0]:
        print(__doc__)
        return 2
    commands[argv[0]][1](*argv[1:])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
