#!/usr/bin/env python3
# ============================================================================
# handoff_views.py : notch-free abstract and GDS for hand-off
# ============================================================================
"""Usage: handoff_views.py lef TOOL.lef OUT.lef
       handoff_views.py gds FINAL.gds OUT.gds"""

import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# The kit also types its bump layer (Pad) as routing. The block has nothing
# on it, so it is left open to the top and the cover stops at M9.
TOP_LAYER = "M9"


def routing_layers(path):
    """Routing layers up to TOP_LAYER in stack order: name, direction and minimum spacing in um."""
    layers = []
    name = None
    quoted = False
    table = False
    for line in open(path):
        text = line.split("#")[0]
        opens = text.count('"') % 2 == 1
        if quoted or '"' in text:
            quoted = quoted != opens
            continue
        words = text.split()
        if name is None:
            if len(words) == 2 and words[0] == "LAYER":
                name, kind, direction, spacings = words[1], None, None, []
            continue
        if words == ["END", name]:
            if kind == "ROUTING":
                if direction not in ("HORIZONTAL", "VERTICAL") or not spacings:
                    sys.exit(f"{path}: no direction or spacing for routing layer {name}")
                layers.append((name, direction, min(spacings)))
                if name == TOP_LAYER:
                    return layers
            name = None
            table = False
        elif words[:1] == ["TYPE"]:
            kind = words[1]
        elif words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            spacings.append(float(words[1]))
        elif words[:1] == ["SPACINGTABLE"]:
            table = True
        elif table and words[:1] == ["WIDTH"]:
            # Each row is a width and then its spacings, one per run length.
            spacings.extend(float(word) for word in words[2:] if word != ";")
            table = words[-1] != ";"
    sys.exit(f"{path}: routing layer {TOP_LAYER} not found")


# ----------------------------------------------------------------------------
# Tool abstract
# ----------------------------------------------------------------------------
def read_abstract(source):
    """The tool's abstract as lines, with its units, size, pin shapes and the span of its OBS."""
    lines = open(source).read().splitlines()
    dbu = None
    size = None
    macro = None
    pin = None
    pins = []
    obs = None
    state = "header"
    layer = None

    def stop(number, line):
        sys.exit(f"{source}:{number}: line not understood: {line.strip()}")

    for number, line in enumerate(lines, 1):
        words = line.split()
        ended = words[-1:] == [";"]
        if not words:
            continue
        if state == "header":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 3 and ended:
                continue
            if words in (["UNITS"], ["END", "UNITS"]):
                continue
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and ended:
                dbu = int(words[2])
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"] and macro is not None:
                state = "done"
            else:
                stop(number, line)
        elif state == "macro":
            if words[0] == "FOREIGN" and len(words) == 5 and ended:
                continue
            if words == ["CLASS", "BLOCK", ";"]:
                continue
            if words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and ended:
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                state = "pin"
            elif words == ["OBS"] and obs is None:
                obs = [number - 1, None]
                state = "obs"
            elif words == ["END", macro]:
                if obs is None:
                    obs = [number - 1, number - 1]
                state = "header"
            else:
                stop(number, line)
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE") and len(words) == 3 and ended:
                continue
            if words == ["PORT"]:
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                stop(number, line)
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3 and ended:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and ended and layer is not None:
                if state == "port":
                    box = tuple(round(float(word) * dbu) for word in words[1:5])
                    pins.append((pin, layer, box))
            elif words == ["END"]:
                if state == "obs":
                    obs[1] = number
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                stop(number, line)
        else:
            stop(number, line)

    if state != "done" or dbu is None or size is None:
        sys.exit(f"{source}: no complete MACRO with UNITS and SIZE")
    return lines, dbu, size, pins, obs


# ----------------------------------------------------------------------------
# Obstruction cover
# ----------------------------------------------------------------------------
def subtract(area, holes):
    """Area (disjoint rectangles) less the holes, as vertical slabs merged across equal columns."""
    edges = sorted({x for box in area + holes for x in (box[0], box[2])})
    shapes = []
    running = {}
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in area if box[0] <= left and box[2] >= right)
        cuts = sorted((box[1], box[3]) for box in holes if box[0] < right and box[2] > left)
        free = []
        for low, high in spans:
            for cut_low, cut_high in cuts:
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    free.append((low, cut_low))
                low = max(low, cut_high)
            if high > low:
                free.append((low, high))
        for span in list(running):
            if span not in free:
                shapes.append((running.pop(span), span[0], left, span[1]))
        for span in free:
            running.setdefault(span, left)
    for span, start in running.items():
        shapes.append((start, span[0], edges[-1], span[1]))
    return shapes


def cover(area, holes, direction):
    """The smaller of the two slab cuts, the one along the preferred direction on a tie."""
    columns = subtract(area, holes)
    flip = lambda box: (box[1], box[0], box[3], box[2])
    rows = [flip(box) for box in subtract([flip(box) for box in area], [flip(box) for box in holes])]
    if direction == "VERTICAL":
        return columns if len(columns) <= len(rows) else rows
    return rows if len(rows) <= len(columns) else columns


def abstract(source, target):
    lines, dbu, size, pins, obs = read_abstract(source)
    width, height = size
    notch = (width // 2, height // 2)
    arms = [(0, 0, notch[0], height), (notch[0], 0, width, notch[1])]

    def micron(value):
        return f"{value / dbu:.11g}"

    def inside(box):
        in_box = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
        return in_box and not (box[2] > notch[0] and box[3] > notch[1])

    for pin, layer, box in pins:
        if not inside(box):
            sys.exit(f"{source}: pin {pin} has a shape on {layer} outside the L")

    # Every routing layer is closed over the whole L except round the pins.
    # Each pin shape is grown by its layer's smallest SPACING or SPACINGTABLE
    # value, so the wide-metal spacing next to the M9 straps is not kept
    # clear here and stays with the top's router. The tool's obstructions
    # (routed wires, implants and wells) are dropped.
    tech = os.path.join(FLOW_HOME, TECH_LEF)
    if not os.path.exists(tech):
        sys.exit(f"no technology LEF {tech}")
    body = ["  OBS"]
    counts = []
    for layer, direction, spacing in routing_layers(tech):
        grow = round(spacing * dbu)
        holes = [(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
                 for _, pin_layer, box in pins if pin_layer == layer]
        shapes = sorted(cover(arms, holes, direction), key=lambda box: (box[1], box[0]))
        counts.append(f"{layer} {len(shapes)}")
        body.append(f"    LAYER {layer} ;")
        body.extend("      RECT  " + " ".join(micron(value) for value in box) + " ;" for box in shapes)

    # The OVERLAP layer states the outline to tools whose technology defines
    # it. The ASAP7 technology LEF does not, and OpenROAD reads past it with
    # ODB-0176.
    points = [(0, 0), (width, 0), (width, notch[1]), notch, (notch[0], height), (0, height)]
    body.append("    LAYER OVERLAP ;")
    body.append("      POLYGON " + " ".join(f"{micron(x)} {micron(y)}" for x, y in points) + " ;")
    body.append("  END")

    first, last = obs
    dropped = sum(1 for line in lines[first:last] if line.split()[:1] == ["RECT"])
    output = lines[:first] + body + lines[last:]
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"abstract  {target}: {dropped} tool obstructions replaced, OVERLAP outline added")
    print(f"abstract  obstructions by layer: {', '.join(counts)}")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def kit_layers(db):
    """Layers of the kit's layer map and of its standard-cell GDS."""
    layers = set()
    technology = open(os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")).read()
    for number, datatype in re.findall(r":\s*(\d+)/(\d+)'", technology):
        layers.add((int(number), int(datatype)))
    libraries = glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/gds/asap7sc7p5t_28_*.gds"))
    if not libraries:
        sys.exit("no standard-cell GDS found in the platform")
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for index in library.layer_indexes():
            info = library.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def stream(source, target):
    try:
        import klayout.db as db
    except ImportError:
        python = os.environ.get("PYTHON_EXE")
        if python and os.path.realpath(python) != os.path.realpath(sys.executable):
            os.execv(python, [python] + sys.argv)
        sys.exit("the klayout module is missing (set PYTHON_EXE)")

    # The stream step writes the DEF's placement blockages and regions on
    # layers of its own, which no mask uses. The notch blockage is one of
    # them, so every layer outside the kit is left out of the hand-off.
    kept = kit_layers(db)
    layout = db.Layout()
    layout.read(source)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in kept:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        print(f"gds       layer {info.layer}/{info.datatype} left out ({count} shapes)")
        layout.delete_layer(index)
    layout.write(target)
    print(f"gds       {target} written")


def main(argv):
    if len(argv) != 3 or argv[0] not in ("lef", "gds"):
        print(__doc__)
        return 2
    if argv[0] == "lef":
        abstract(argv[1], argv[2])
    else:
        stream(argv[1], argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
