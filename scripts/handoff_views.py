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
# Abstract
# ----------------------------------------------------------------------------
def outside_notch(box, notch):
    """The parts of a rectangle that lie outside the northeast notch."""
    x0, y0, x1, y1 = box
    nx0, ny0 = notch
    if x1 <= nx0 or y1 <= ny0:
        return [box]
    pieces = []
    if y0 < ny0:
        pieces.append((x0, y0, x1, ny0))
    if x0 < nx0:
        pieces.append((x0, max(y0, ny0), nx0, y1))
    return pieces


def abstract(source, target):
    lines = open(source).read().splitlines()
    dbu = None
    size = None
    for line in lines:
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            dbu = int(words[2])
        elif words[:1] == ["SIZE"]:
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    if dbu is None or size is None:
        sys.exit(f"{source}: no UNITS or SIZE")
    width, height = size
    notch = (width // 2, height // 2)

    def micron(value):
        return f"{value / dbu:.11g}"

    # Obstructions: each rectangle is cut to the L, and a layer left
    # without shapes is dropped.
    output = []
    layer = None
    shapes = []
    in_obs = False
    cut = 0
    for line in lines:
        words = line.split()
        if not in_obs:
            output.append(line)
            in_obs = words == ["OBS"]
            continue
        if words == ["END"]:
            if layer is not None and shapes:
                output.append(layer)
                output.extend(shapes)
            # The OVERLAP layer states the outline to tools whose technology
            # defines it. The ASAP7 technology LEF does not, and OpenROAD
            # reads past it with ODB-0176.
            points = [(0, 0), (width, 0), (width, notch[1]), notch, (notch[0], height), (0, height)]
            output.append("    LAYER OVERLAP ;")
            output.append("      POLYGON " + " ".join(f"{micron(x)} {micron(y)}" for x, y in points) + " ;")
            output.append(line)
            in_obs = False
            continue
        if words[:1] == ["LAYER"]:
            if layer is not None and shapes:
                output.append(layer)
                output.extend(shapes)
            layer = line
            shapes = []
            continue
        if words[:1] != ["RECT"] or len(words) != 6 or words[5] != ";":
            sys.exit(f"{source}: obstruction line not understood: {line.strip()}")
        box = tuple(round(float(word) * dbu) for word in words[1:5])
        pieces = outside_notch(box, notch)
        if pieces != [box]:
            cut += 1
        for piece in pieces:
            shapes.append("      RECT  " + " ".join(micron(value) for value in piece) + " ;")
    if in_obs:
        sys.exit(f"{source}: OBS without END")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"abstract  {target}: {cut} obstruction rectangles cut out of the notch, OVERLAP outline added")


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
