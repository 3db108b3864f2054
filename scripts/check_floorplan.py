#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : L outline, macros, pins, fence, layers and views
# ============================================================================
"""Checks a Caliper-IMG floorplan, placement or routed database, or the
hand-off abstract and GDS.

Usage: check_floorplan.py [--global] [--selftest] DATABASE.odb
       check_floorplan.py [--selftest] [--lef ABSTRACT.lef] [--gds LAYOUT.gds]

Exits 1 when a rule fails. The die and core must be the L of the frozen
outline in flow/outline.tcl, and the utilisation must stay in its range.
With --global, standard cells are taken as not
yet legalised, so their positions against the notch and the fence are not
judged. Scan chains are judged once SI is no longer tied. With --selftest,
faults are planted in the loaded database (a macro turned R90, a cell moved
into the notch, a pin on the east edge, every RVT cell swapped to SLVT, a
cell that is not a fence member moved into the fence, and on a stitched
database a chain cut and a chain joined across the clocks), then the die
and core are made 4.32 um narrower and then scaled to 0.9 each way, and the
run passes only if every one of them is caught. For the abstract, the faults are planted one at a
time and each must be caught by its own rule: an obstruction and a pin shape
in the notch, a missing outline, an implant obstruction, a pin shape below
the die, a gap in the M3 cover, an obstruction over a pin, M9 cut into too
many rectangles, a missing VDD pin and a statement not known. For the GDS, a
metal shape and a filler cell in the notch, an M9 shape below the south edge
and a label outside the die box are planted.

The abstract rules read the routing layers and their minimum spacing from
the kit's technology LEF under FLOW_HOME.
"""

import os
import re
import sys

odb = None


def load_odb():
    global odb
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
FENCE_LIMIT = 0.12
OUTLINE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "outline.tcl")
OUTLINE_TOLERANCE_UM = 0.01
# The outline was sized for 0.50 on the synthesized cells. Taps, timing
# repair, the clock tree and ECO cells raise it by a few hundredths.
UTILISATION_MIN = 0.48
UTILISATION_MAX = 0.56
ROW_MIN_UM = 14.0
ROW_HEIGHT = 0.27
SOUTH_ARM_MIN_UM = 88.0
MACRO_ORIENTS = {"R0", "MY"}
NORTH_ROW = {"u_table": "MY", "u_grid0": "MY", "u_grid1": "R0", "u_grid2": "MY", "u_grid3": "R0"}
SOUTH_ROW = {"u_screen1": "R0", "u_screen2": "R0", "u_screen3": "R0", "u_sum": "R0", "u_image": "R0"}
SIGNAL_LAYERS = ("M1", "M7")
SLVT_LIMIT = 0.35
CHAINS = 8
CHAIN_CLOCKS = {"clk": "clk", "s_axil_aclk": "lite_clk"}


def frozen_outline(path=OUTLINE_FILE):
    """Width and height of the frozen outline, in um."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(outline_width|outline_height)\s+([0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    if set(values) != {"outline_width", "outline_height"}:
        raise ValueError(f"{path} does not set outline_width and outline_height")
    return values["outline_width"], values["outline_height"]


def l_shape(width, height, inset=0.0):
    """Corners of the L, or of the core inset along the south, north and notch edges."""
    return [(0.0, inset), (width, inset), (width, height / 2 - inset), (width / 2, height / 2 - inset),
            (width / 2, height - inset), (0.0, height - inset)]


class Outline:
    """The L: its bounding box, quarters and notch, in database units."""

    def __init__(self, block):
        die = block.getDieArea()
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.x1, self.y1 = die.xMax(), die.yMax()
        self.mid_x = (self.x0 + self.x1) // 2
        self.mid_y = (self.y0 + self.y1) // 2
        self.notch = (self.mid_x, self.mid_y, self.x1, self.y1)

    def in_notch(self, box):
        """True when the box reaches into the open notch (touching is allowed)."""
        x0, y0, x1, y1 = box
        nx0, ny0, nx1, ny1 = self.notch
        return x1 > nx0 and x0 < nx1 and y1 > ny0 and y0 < ny1

    def quarter(self, box):
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        return ("N" if cy >= self.mid_y else "S") + ("E" if cx >= self.mid_x else "W")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def corners(polygon):
    """The polygon's corners, without repeated or collinear points."""
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    kept = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
        if cross:
            kept.append(point)
    return kept


def polygon_area(points):
    area = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        area += point[0] * following[1] - following[0] * point[1]
    return abs(area) / 2


class Checker:
    def __init__(self, block, legal=True):
        self.block = block
        self.legal = legal
        self.dbu = block.getDbUnitsPerMicron()
        self.outline = Outline(block)
        self.failures = []
        self.notes = []

    def um(self, value):
        return value / self.dbu

    def fail(self, rule, text):
        self.failures.append((rule, text))

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------
    def check_area(self):
        die_points = corners(self.block.getDieAreaPolygon())
        core_points = corners(self.block.getCoreAreaPolygon())
        self.notes.append(f"die and core     {len(die_points)} and {len(core_points)} corners")
        if len(die_points) != 6 or len(core_points) != 6:
            self.fail("outline", "die or core is not the L (6 corners)")
        core_area = polygon_area(core_points) / self.dbu ** 2
        full = self.um(self.outline.x1 - self.outline.x0) * self.um(self.outline.y1 - self.outline.y0)
        # The core is the L inset by one row along the die's bottom and top
        # edges and the notch's lower edge: twice the width in all.
        inset = 2 * ROW_HEIGHT * self.um(self.outline.x1 - self.outline.x0)
        if abs(core_area - (0.75 * full - inset)) > 1.0:
            self.fail("outline", f"core area {core_area:.1f} um2 is not three quarters of the box less one row round the L")
        cell_area = 0.0
        macro_area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = self.um(master.getWidth()) * self.um(master.getHeight())
            if master.isBlock():
                macro_area += area
            elif not master.isFiller():
                cell_area += area
        self.core_area = core_area
        self.core_bottom = min(y for x, y in core_points)
        self.core_top = max(y for x, y in core_points)
        width = self.um(self.outline.x1 - self.outline.x0)
        height = self.um(self.outline.y1 - self.outline.y0)
        self.notes.append(f"outline          W {width:.2f} um, H {height:.2f} um")
        self.notes.append(f"core area        {core_area:.1f} um2")
        self.notes.append(f"cell area        {cell_area:.1f} um2 (taps included)")
        self.notes.append(f"macro area       {macro_area:.1f} um2")
        utilisation = (cell_area + macro_area) / core_area
        self.notes.append(f"utilisation      {utilisation:.3f}")
        if not UTILISATION_MIN <= utilisation <= UTILISATION_MAX:
            self.fail("util", f"utilisation {utilisation:.3f} is outside {UTILISATION_MIN:.2f} to {UTILISATION_MAX:.2f}")

        # Die and core against the frozen outline
        frozen_width, frozen_height = frozen_outline()
        self.notes.append(f"frozen outline   W {frozen_width:.2f} um, H {frozen_height:.2f} um")
        for name, points, inset in (("die", die_points, 0.0), ("core", core_points, ROW_HEIGHT)):
            found = sorted((self.um(x), self.um(y)) for x, y in points)
            expected = sorted(l_shape(frozen_width, frozen_height, inset))
            if len(found) != len(expected) or any(
                    abs(fx - ex) > OUTLINE_TOLERANCE_UM or abs(fy - ey) > OUTLINE_TOLERANCE_UM
                    for (fx, fy), (ex, ey) in zip(found, expected)):
                self.fail("size", f"{name} is not the frozen {frozen_width:.2f} x {frozen_height:.2f} um L"
                                  f" (box {width:.2f} x {height:.2f} um)")

    # ------------------------------------------------------------------------
    # Notch
    # ------------------------------------------------------------------------
    def check_notch(self):
        outline = self.outline
        for inst in self.block.getInsts():
            if not self.legal and not inst.getMaster().isBlock():
                continue
            if inst.isPlaced() and outline.in_notch(rect(inst.getBBox())):
                self.fail("notch", f"instance {inst.getName()} in the notch")
        for row in self.block.getRows():
            if outline.in_notch(rect(row.getBBox())):
                self.fail("notch", f"row {row.getName()} in the notch")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if outline.in_notch(rect(box)):
                        self.fail("notch", f"pin {bterm.getName()} in the notch")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if outline.in_notch(rect(box)):
                        self.fail("notch", f"supply wire of {net.getName()} in the notch")
                        break
            wire = net.getWire()
            if wire is not None:
                for shape in odb.getWireShapes(wire) if hasattr(odb, "getWireShapes") else []:
                    if outline.in_notch(rect(shape.getBox())):
                        self.fail("notch", f"wire of {net.getName()} in the notch")
                        break

    # ------------------------------------------------------------------------
    # Rows
    # ------------------------------------------------------------------------
    def check_rows(self):
        short = [row for row in self.block.getRows() if self.um(row.getBBox().dx()) < ROW_MIN_UM]
        for row in short:
            self.fail("rows", f"row {row.getName()} is {self.um(row.getBBox().dx()):.2f} um long")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def check_pins(self):
        outline = self.outline
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    x0, y0, x1, y1 = rect(box)
                    on_west = x0 == outline.x0
                    on_south = y0 == outline.y0 and x1 <= outline.mid_x
                    if name.startswith("m_axis_"):
                        if not on_south:
                            self.fail("pins", f"{name} is not on the south edge under the southwest quarter")
                    elif not on_west:
                        self.fail("pins", f"{name} is not on the west edge")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    def check_macros(self):
        outline = self.outline
        site = None
        row_height = None
        for row in self.block.getRows():
            site = row.getSite().getWidth()
            row_height = row.getSite().getHeight()
            break
        south_arm = self.um(outline.mid_y - outline.y0)
        south_quarter = "SE" if south_arm >= SOUTH_ARM_MIN_UM else "SW"
        self.notes.append(f"south arm        {south_arm:.2f} um, south row in the {south_quarter} quarter")
        found = set()
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            name = inst.getName().split(".")[0]
            orient = inst.getOrient()
            box = rect(inst.getBBox())
            found.add(name)
            if orient not in MACRO_ORIENTS:
                self.fail("macros", f"{name} is {orient}")
            if site and ((box[0] - outline.x0) % site or (box[1] - outline.y0) % row_height):
                self.fail("macros", f"{name} is off the placement grid")
            if name in NORTH_ROW:
                if orient != NORTH_ROW[name]:
                    self.fail("macros", f"{name} is {orient}, planned {NORTH_ROW[name]}")
                if outline.quarter(box) != "NW" or box[3] < self.core_top - self.dbu * 2.16:
                    self.fail("macros", f"{name} is not against the north edge of the northwest quarter")
            elif name in SOUTH_ROW:
                if orient != SOUTH_ROW[name]:
                    self.fail("macros", f"{name} is {orient}, planned {SOUTH_ROW[name]}")
                if outline.quarter(box) != south_quarter or box[1] > self.core_bottom + self.dbu * 2.16:
                    self.fail("macros", f"{name} is not against the south edge of the {south_quarter} quarter")
            else:
                self.fail("macros", f"{name} is not in the plan")
        for name in set(NORTH_ROW) | set(SOUTH_ROW):
            if name not in found:
                self.fail("macros", f"{name} is missing")
        table = [inst for inst in self.block.getInsts() if inst.getName().startswith("u_table") and inst.getMaster().isBlock()]
        grids = [inst for inst in self.block.getInsts() if inst.getName().startswith("u_grid") and inst.getMaster().isBlock()]
        if table and grids:
            if table[0].getBBox().xMin() > min(grid.getBBox().xMin() for grid in grids):
                self.fail("macros", "u_table is not at the west end of the north row")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    def check_layers(self):
        tech = self.block.getTech()
        lowest = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
        highest = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
        low = self.block.getMinRoutingLayer()
        high = self.block.getMaxRoutingLayer()
        self.notes.append(f"signal layers    levels {low} to {high}")
        if low < lowest or high > highest or high < low:
            self.fail("layers", f"signal routing levels {low} to {high} leave M1 to M7")

    # ------------------------------------------------------------------------
    # Register-file fence
    # ------------------------------------------------------------------------
    def check_fence(self):
        region = self.block.findRegion("regfile_fence")
        if region is None:
            self.fail("fence", "region regfile_fence is missing")
            return
        if region.getRegionType() != "EXCLUSIVE":
            self.fail("fence", "regfile_fence is not exclusive")
        boxes = [rect(box) for box in region.getBoundaries()]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        area = self.um(x1 - x0) * self.um(y1 - y0)
        share = area / self.core_area
        self.notes.append(f"fence            {self.um(x1 - x0):.2f} x {self.um(y1 - y0):.2f} um, {100 * share:.1f}% of the core")
        if share > FENCE_LIMIT:
            self.fail("fence", f"fence box is {100 * share:.1f}% of the core, over {100 * FENCE_LIMIT:.0f}%")
        if self.outline.quarter((x0, y0, x1, y1)) != "SW":
            self.fail("fence", "fence is not in the southwest quarter")
        members = set()
        for group in self.block.getGroups():
            if group.getRegion() is not None and group.getRegion().getName() == "regfile_fence":
                members.update(inst.getName() for inst in group.getInsts())
        flops = [inst for inst in self.block.getInsts()
                 if inst.getName().startswith("u_regfile") and inst.getMaster().getName().startswith(("DFF", "SDF"))]
        in_group = sum(1 for inst in flops if inst.getName() in members)
        self.notes.append(f"fence members    {len(members)} cells, {in_group} of {len(flops)} register-file flip-flops")
        for inst in flops:
            if inst.getName() not in members:
                self.fail("fence", f"{inst.getName()} is not in the fence group")
        if not self.legal:
            return
        # Every member lies inside the box, and no other movable cell reaches
        # into it (the taps, placed before the fence, are fixed).
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or not inst.isPlaced():
                continue
            ix0, iy0, ix1, iy1 = rect(inst.getBBox())
            if inst.getName() in members:
                if ix0 < x0 or iy0 < y0 or ix1 > x1 or iy1 > y1:
                    self.fail("fence", f"{inst.getName()} is placed outside the fence")
            elif inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER") and not master.isFiller() \
                    and ix1 > x0 and ix0 < x1 and iy1 > y0 and iy0 < y1:
                self.fail("fence", f"{inst.getName()} is not a member but stands in the fence")

    # ------------------------------------------------------------------------
    # Threshold voltages
    # ------------------------------------------------------------------------
    def check_vt(self):
        counts = {"L": 0, "R": 0, "SL": 0}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or master.isFiller() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            vt = name.rsplit("_", 1)[-1]
            if vt in counts:
                counts[vt] += 1
        total = sum(counts.values())
        share = counts["SL"] / total if total else 1.0
        self.notes.append(f"threshold        {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT"
                          f" ({100 * share:.1f}% SLVT of {total} cells)")
        if share > SLVT_LIMIT:
            self.fail("vt", f"SLVT is {100 * share:.1f}% of cells, over {100 * SLVT_LIMIT:.0f}%")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def clock_port(self, net):
        for _ in range(32):
            if net is None:
                return None
            bterms = net.getBTerms()
            if bterms:
                return bterms[0].getName()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            inst = driver.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
        return None

    def next_hop(self, net):
        """Scan loads of a net, looking through buffers, inverters and the output gate."""
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                loads.append(("flop", inst))
            elif master.startswith(("BUF", "INV", "HB")) or (master.startswith("AND2") and
                                                              inst.getName().startswith("scan_out_gate")):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    loads.extend(self.next_hop(output.getNet()))
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                loads.append(("port", bterm.getName()))
        return loads

    def check_scan(self):
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
        tied = 0
        for inst in flops:
            net = inst.findITerm("SI").getNet()
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
            if driver is None or driver.getInst().getMaster().getName().startswith("TIE"):
                tied += 1
        if tied == len(flops):
            self.notes.append(f"scan chains      not stitched yet ({len(flops)} scan flip-flops, SI tied)")
            return
        visited = set()
        for chain in range(CHAINS):
            port = self.block.findBTerm(f"scan_in[{chain}]")
            if port is None or port.getNet() is None:
                self.fail("scan", f"scan_in[{chain}] is missing or unconnected")
                continue
            net = port.getNet()
            clocks = set()
            length = 0
            end = None
            for _ in range(len(flops) + 1):
                hops = self.next_hop(net)
                if len(hops) != 1:
                    self.fail("scan", f"chain {chain} forks or breaks after {length} flops ({len(hops)} scan loads)")
                    break
                kind, item = hops[0]
                if kind == "port":
                    end = item
                    break
                if item.getName() in visited:
                    self.fail("scan", f"chain {chain} reaches {item.getName()} a second time")
                    break
                visited.add(item.getName())
                length += 1
                clocks.add(CHAIN_CLOCKS.get(self.clock_port(item.findITerm("CLK").getNet()), "none"))
                net = item.findITerm("QN").getNet()
                if net is None:
                    self.fail("scan", f"chain {chain} ends at {item.getName()} with QN open")
                    break
            self.notes.append(f"scan chain {chain}    {length} flops on {', '.join(sorted(clocks)) or 'no clock'}")
            if end != f"scan_out[{chain}]":
                self.fail("scan", f"chain {chain} ends at {end}, not scan_out[{chain}]")
            if len(clocks) != 1 or "none" in clocks:
                self.fail("scan", f"chain {chain} has clocks {sorted(clocks)}")
        missing = len(flops) - len(visited)
        if missing:
            self.fail("scan", f"{missing} scan flip-flops are in no chain")

    def run(self):
        self.check_area()
        self.check_notch()
        self.check_rows()
        self.check_pins()
        self.check_macros()
        self.check_layers()
        self.check_fence()
        self.check_vt()
        self.check_scan()
        return self.failures


def report(checker):
    for note in checker.notes:
        print(note)
    by_rule = {}
    for rule, text in checker.failures:
        by_rule.setdefault(rule, []).append(text)
    for rule in ("outline", "size", "util", "notch", "rows", "pins", "macros", "layers", "fence", "vt", "scan"):
        texts = by_rule.get(rule, [])
        print(f"{rule:8s} {'FAIL' if texts else 'pass'}" + (f" ({len(texts)})" if texts else ""))
        for text in texts[:10]:
            print(f"    {text}")


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
def selftest(block):
    outline = Outline(block)
    planted = {}
    macro = next(inst for inst in block.getInsts() if inst.getName().startswith("u_grid1") and inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    planted["macros"] = "u_grid1 turned R90"
    cell = next(inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getPlacementStatus() == "PLACED")
    cell.setLocation(outline.notch[0] + 1000, outline.notch[1] + 1000)
    cell.setPlacementStatus("PLACED")
    planted["notch"] = f"{cell.getName()} moved into the notch"
    bterm = next(term for term in block.getBTerms() if term.getName().startswith("s_axil_rdata"))
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shift_x = outline.x1 - box.xMax()
            odb.dbBox_create(bpin, box.getTechLayer(), box.xMin() + shift_x, outline.mid_y // 2,
                             box.xMax() + shift_x, outline.mid_y // 2 + box.getDY())
    planted["pins"] = f"{bterm.getName()} given a shape on the east edge"
    # A database made before the flow kept the SLVT views lacks them, so the
    # self-test then reads them to plant this.
    db = block.getDb()
    if db.findMaster("INVx1_ASAP7_75t_SL") is None:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        odb.read_lef(db, f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
            swapped = db.findMaster(name[:-1] + "SL")
            if swapped is not None:
                inst.swapMaster(swapped)
    planted["vt"] = "every regular-Vt cell swapped to SLVT"
    region = block.findRegion("regfile_fence")
    if region is not None:
        fx0, fy0, fx1, fy1 = rect(region.getBoundaries()[0])
        intruder = next(inst for inst in block.getInsts()
                        if not inst.getMaster().isBlock() and inst.getGroup() is None
                        and inst.getPlacementStatus() == "PLACED" and inst.getName() != cell.getName())
        intruder.setLocation((fx0 + fx1) // 2, (fy0 + fy1) // 2)
        planted["fence"] = f"{intruder.getName()} moved into the fence"
    lite = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
            and inst.getName().startswith("u_axil_regs")]
    core = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
            and inst.getName().startswith("u_image_acc")]
    si = core[0].findITerm("SI")
    stitched = si.getNet() is not None and not any(
        iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
        for iterm in si.getNet().getITerms())
    if stitched:
        # A core flop takes SI from a lite_clk flop, and another flop's SI is cut.
        si.disconnect()
        si.connect(lite[0].findITerm("QN").getNet())
        core[1].findITerm("SI").disconnect()
        planted["scan"] = "chains cut and joined across the two clocks"
    failures = Checker(block).run()
    caught = {rule for rule, _ in failures}

    # Outline faults, each on the die and core alone after the others
    width, height = frozen_outline()
    for rule, text, scale_x, scale_y in (
            ("size", "die and core 4.32 um narrower", (width - 4.32) / width, 1.0),
            ("util", "die and core scaled to 0.9 each way", 0.9, 0.9)):
        set_outline(block, width * scale_x, height * scale_y)
        if rule in {found for found, _ in Checker(block).run()}:
            caught.add(rule)
        planted[rule] = text

    missed = [f"{rule}: {text}" for rule, text in planted.items() if rule not in caught]
    for rule, text in planted.items():
        print(f"planted  {rule:8s} {text:45s} {'caught' if rule in caught else 'MISSED'}")
    return not missed


def set_outline(block, width, height):
    """Gives the loaded block an L die and its inset core of another size."""
    dbu = block.getDbUnitsPerMicron()
    for setter, inset in ((block.setDieArea, 0.0), (block.setCoreArea, ROW_HEIGHT)):
        points = odb.Points()
        for x, y in l_shape(width, height, inset):
            points.append(odb.Point(int(round(x * dbu)), int(round(y * dbu))))
        setter(odb.Polygon(points))


# ----------------------------------------------------------------------------
# Hand-off abstract
# ----------------------------------------------------------------------------
# The kit's bump layer (Pad) is typed as routing too. It is left to the top,
# so the cover is judged from M1 to M9 and an obstruction on Pad fails.
TECH_LEF        = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
TOP_LAYER       = "M9"
OBS_LIMIT       = 1000
COVER_TOLERANCE = 1e-4      # um2
SUPPLIES        = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER    = "M9"


def same_outline(points, expected):
    """True when two closed outlines have the same corners, in any order and direction."""
    def normal(outline):
        outline = [point for index, point in enumerate(outline) if point != outline[index - 1]]
        kept = []
        for index, point in enumerate(outline):
            before = outline[index - 1]
            after = outline[(index + 1) % len(outline)]
            if (point[0] - before[0]) * (after[1] - point[1]) != (point[1] - before[1]) * (after[0] - point[0]):
                kept.append(point)
        return set(kept)
    return normal(points) == normal(expected)


def routing_spacings():
    """Minimum spacing in um of each routing layer up to TOP_LAYER, from the kit's technology LEF."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, TECH_LEF)
    spacings = {}
    name = None
    quoted = False
    table = False
    for line in open(path):
        text = line.split("#")[0]
        if quoted or '"' in text:
            quoted = quoted != (text.count('"') % 2 == 1)
            continue
        words = text.split()
        if name is None:
            if len(words) == 2 and words[0] == "LAYER":
                name, routing, values = words[1], False, []
            continue
        if words == ["END", name]:
            if routing:
                spacings[name] = min(values) if values else None
                if name == TOP_LAYER:
                    return spacings
            name = None
            table = False
        elif words == ["TYPE", "ROUTING", ";"]:
            routing = True
        elif len(words) == 3 and words[0] == "SPACING" and words[2] == ";":
            values.append(float(words[1]))
        elif words[:1] == ["SPACINGTABLE"]:
            table = True
        elif table and words[:1] == ["WIDTH"]:
            values.extend(float(word) for word in words[2:] if word != ";")
            table = words[-1] != ";"
    raise ValueError(f"{path} has no routing layer {TOP_LAYER}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(arms, boxes):
    """Area of the arms that no box covers, and the first bare spot, by a sweep along x."""
    edges = sorted({x for box in arms + boxes for x in (box[0], box[2])})
    events = sorted(boxes)
    active = []
    start = 0
    area = 0
    first = None
    for left, right in zip(edges, edges[1:]):
        active = [box for box in active if box[2] > left]
        while start < len(events) and events[start][0] <= left:
            if events[start][2] > left:
                active.append(events[start])
            start += 1
        spans = sorted((box[1], box[3]) for box in active)
        for arm in arms:
            if arm[0] > left or arm[2] < right:
                continue
            low = arm[1]
            for span_low, span_high in spans + [(arm[3], arm[3])]:
                if span_low > low:
                    top = min(span_low, arm[3])
                    area += (top - low) * (right - left)
                    if first is None:
                        first = (left, low, right, top)
                low = max(low, span_high)
                if low >= arm[3]:
                    break
    return area, first


class AbstractChecker:
    """The hand-off abstract: the L stated and kept, routing layers closed except at the pins."""

    def __init__(self, text):
        self.lines = text.splitlines()
        self.failures = []
        self.notes = []

    def fail(self, rule, text):
        self.failures.append((rule, text))

    def parse(self):
        """Every statement of the abstract, or a failure for each one not known."""
        self.dbu = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.outline = None
        state = "header"
        macro = pin = layer = None
        pending = []
        for number, line in enumerate(self.lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if pending:
                words = pending + words
                pending = []
            ended = words[-1] == ";"
            if state in ("port", "obs") and words[0] in ("RECT", "POLYGON") and not ended:
                pending = words
                continue
            known = True
            if state == "header":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 3 and ended:
                    pass
                elif words in (["UNITS"], ["END", "UNITS"]):
                    pass
                elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and ended:
                    self.dbu = int(words[2])
                elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro, state = words[1], "macro"
                elif words == ["END", "LIBRARY"] and macro is not None:
                    state = "done"
                else:
                    known = False
            elif state == "macro":
                if words[0] == "FOREIGN" and len(words) == 5 and ended or words == ["CLASS", "BLOCK", ";"]:
                    pass
                elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and ended:
                    self.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin, state = words[1], "pin"
                    self.pins[pin] = {"use": None, "shapes": []}
                elif words == ["OBS"]:
                    state = "obs"
                elif words == ["END", macro]:
                    state = "header"
                else:
                    known = False
            elif state == "pin":
                if words[0] == "DIRECTION" and len(words) == 3 and ended:
                    pass
                elif words[0] == "USE" and len(words) == 3 and ended:
                    self.pins[pin]["use"] = words[1]
                elif words == ["PORT"]:
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    known = False
            elif state in ("port", "obs"):
                if words[0] == "LAYER" and len(words) == 3 and ended:
                    layer = words[1]
                elif words == ["END"]:
                    state, layer = ("pin" if state == "port" else "macro"), None
                elif words[0] == "RECT" and len(words) == 6 and ended and layer and self.dbu:
                    box = tuple(round(float(word) * self.dbu) for word in words[1:5])
                    if state == "port":
                        self.pins[pin]["shapes"].append((layer, box, number))
                    else:
                        self.obstructions.append((layer, box, number))
                elif words[0] == "POLYGON" and layer == "OVERLAP" and state == "obs" and len(words) % 2 == 0:
                    values = [float(word) for word in words[1:-1]]
                    self.outline = list(zip(values[0::2], values[1::2]))
                else:
                    known = False
            else:
                known = False
            if not known:
                self.fail("parse", f"not understood, line {number}: {' '.join(words)}")
        if pending:
            self.fail("parse", "a shape is not closed by ';' at the end")
        if state != "done":
            self.fail("parse", "no complete MACRO ending in END LIBRARY")

    def run(self):
        try:
            self.parse()
        except ValueError as error:
            self.fail("parse", f"not understood, {error}")
            return self.failures
        if self.dbu is None or self.size is None:
            self.fail("parse", "no UNITS or SIZE")
            return self.failures
        try:
            spacings = routing_spacings()
        except (OSError, ValueError) as error:
            self.fail("layers", f"technology LEF not read: {error}")
            return self.failures
        for name, spacing in spacings.items():
            if spacing is None:
                self.fail("layers", f"technology LEF gives no spacing for {name}")
                return self.failures

        dbu = self.dbu
        width, height = (round(value * dbu) for value in self.size)
        notch = (width // 2, height // 2, width, height)
        arms = [(0, 0, width // 2, height), (width // 2, 0, width, height // 2)]
        micron = lambda value: f"{value / dbu:g}"
        spot = lambda box: f"({micron(box[0])} {micron(box[1])} {micron(box[2])} {micron(box[3])})"

        # Outline and notch
        width_um, height_um = self.size
        expected = [(0, 0), (width_um, 0), (width_um, height_um / 2), (width_um / 2, height_um / 2),
                    (width_um / 2, height_um), (0, height_um)]
        if self.outline is None:
            self.fail("outline", "no OVERLAP polygon states the L")
        elif not same_outline(self.outline, expected):
            self.fail("outline", f"OVERLAP polygon {self.outline} is not the L")
        else:
            self.notes.append("abstract outline OVERLAP polygon is the L")
        shapes = [(f"pin {name}", layer, box, number)
                  for name, pin in self.pins.items() for layer, box, number in pin["shapes"]]
        shapes += [("obstruction", layer, box, number) for layer, box, number in self.obstructions]
        for owner, layer, box, number in shapes:
            if overlaps(box, notch):
                self.fail("notch", f"{owner} on {layer} in the notch (line {number})")
            if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                self.fail("outside", f"{owner} on {layer} leaves the box {spot(box)} (line {number})")

        # Supply pins
        for name, use in SUPPLIES.items():
            pin = self.pins.get(name)
            if pin is None:
                self.fail("supply", f"no pin {name}")
            elif pin["use"] != use:
                self.fail("supply", f"pin {name} is USE {pin['use']}, not {use}")
            elif not any(layer == SUPPLY_LAYER for layer, _, _ in pin["shapes"]):
                self.fail("supply", f"pin {name} has no shape on {SUPPLY_LAYER}")

        # Obstruction layers, counts, pin clearance and cover
        by_layer = {}
        for layer, box, number in self.obstructions:
            by_layer.setdefault(layer, []).append((box, number))
        for layer in sorted(set(by_layer) - set(spacings)):
            self.fail("layers", f"{len(by_layer[layer])} obstructions on {layer}, "
                                f"which is not a routing layer up to {TOP_LAYER}")
        counts = []
        for layer, spacing in spacings.items():
            obstructions = by_layer.get(layer, [])
            counts.append(f"{layer} {len(obstructions)}")
            if len(obstructions) > OBS_LIMIT:
                self.fail("count", f"{len(obstructions)} obstructions on {layer}, over {OBS_LIMIT}")
            grow = round(spacing * dbu)
            keepouts = [(box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow, name)
                        for name, pin in self.pins.items() for pin_layer, box, _ in pin["shapes"]
                        if pin_layer == layer]
            close = 0
            for box, number in obstructions:
                near = next((keepout for keepout in keepouts if overlaps(box, keepout)), None)
                if near is not None:
                    close += 1
                    if close <= 3:
                        self.fail("spacing", f"obstruction on {layer} within {spacing:g} um of pin {near[4]}"
                                             f" (line {number})")
            if close > 3:
                self.fail("spacing", f"{close - 3} more obstructions on {layer} too close to a pin")
            area, first = uncovered(arms, [box for box, _ in obstructions] + [keepout[:4] for keepout in keepouts])
            if area / dbu ** 2 > COVER_TOLERANCE:
                self.fail("cover", f"{area / dbu ** 2:.4g} um2 of the L open on {layer}, first at {spot(first)}")
        self.notes.append(f"abstract         SIZE {width_um:g} x {height_um:g} um, notch from "
                          f"({width_um / 2:g}, {height_um / 2:g})")
        self.notes.append(f"abstract shapes  {len(shapes) - len(self.obstructions)} pin, "
                          f"{len(self.obstructions)} obstruction")
        self.notes.append(f"abstract routing {', '.join(counts)}")
        return self.failures


def abstract_selftest(text):
    """Plants one fault at a time in the abstract and asks that each is caught by its own rule."""
    lines = text.splitlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    x = 0.75 * float(size[1])
    y = 0.75 * float(size[3])
    obs = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    port = next(index for index, line in enumerate(lines) if line.split() == ["PORT"])
    micron = lambda value: f"{value:.6g}"
    faults = {}

    def pin_rects():
        layer = None
        for index, line in enumerate(lines[:obs]):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                yield index, layer, [float(word) for word in words[1:5]]

    def obs_rects(name):
        layer = None
        for index, line in enumerate(lines[obs:], obs):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == name:
                yield index, [float(word) for word in words[1:5]]

    def rect_line(box):
        return "      RECT  " + " ".join(micron(value) for value in box) + " ;"

    faults["notch obstruction"] = ("notch", lines[:obs + 1] + ["    LAYER M3 ;", rect_line([x, y, x + 1, y + 1])]
                                   + lines[obs + 1:])
    faults["notch pin"] = ("notch", lines[:port + 1] + ["      LAYER M4 ;", rect_line([x, y, x + 0.2, y + 0.024])]
                           + lines[port + 1:])
    overlap = next(index for index, line in enumerate(lines) if line.split() == ["LAYER", "OVERLAP", ";"])
    faults["no outline"] = ("outline", lines[:overlap] + lines[overlap + 2:])
    faults["implant"] = ("layers", lines[:obs + 1] + ["    LAYER LVTN ;", rect_line([10, 10, 20, 20])]
                         + lines[obs + 1:])
    south = next(((index, box) for index, _, box in pin_rects() if box[1] == 0), None)
    if south is not None:
        index, box = south
        faults["pin below y = 0"] = ("outside", lines[:index] + [rect_line([box[0], -0.009, box[2], box[3] - 0.009])]
                                     + lines[index + 1:])
    index, box = next(obs_rects("M3"))
    faults["M3 cover gap"] = ("cover", lines[:index] + [rect_line([box[0], box[1], box[2] - 0.001, box[3]])]
                              + lines[index + 1:])
    _, layer, box = next(item for item in pin_rects() if item[1] != "OVERLAP")
    faults["obstruction on pin"] = ("spacing", lines[:obs + 1] + [f"    LAYER {layer} ;", rect_line(box)]
                                    + lines[obs + 1:])
    index, box = next(obs_rects("M9"))
    steps = OBS_LIMIT + 1
    if box[2] - box[0] >= box[3] - box[1]:
        pieces = [[box[0] + (box[2] - box[0]) * k / steps, box[1], box[0] + (box[2] - box[0]) * (k + 1) / steps, box[3]]
                  for k in range(steps)]
    else:
        pieces = [[box[0], box[1] + (box[3] - box[1]) * k / steps, box[2], box[1] + (box[3] - box[1]) * (k + 1) / steps]
                  for k in range(steps)]
    faults["M9 in pieces"] = ("count", lines[:index] + [rect_line(piece) for piece in pieces] + lines[index + 1:])
    start = next(index for index, line in enumerate(lines) if line.split() == ["PIN", "VDD"])
    end = next(index for index, line in enumerate(lines) if line.split() == ["END", "VDD"])
    faults["no VDD pin"] = ("supply", lines[:start] + lines[end + 1:])
    macro = next(index for index, line in enumerate(lines) if line.split()[:1] == ["CLASS"])
    faults["unknown line"] = ("parse", lines[:macro + 1] + ["  PROPERTY origin 1 ;"] + lines[macro + 1:])

    caught = south is not None
    if south is None:
        print("planted  abstract pin below y = 0     MISSED (no pin on the south edge)")
    for name, (rule, planted) in faults.items():
        rules = {found for found, _ in AbstractChecker("\n".join(planted)).run()}
        found = rule in rules
        caught = caught and found
        print(f"planted  abstract {name:20s} {rule:8s} {'caught' if found else 'MISSED'}")
    return caught


# ----------------------------------------------------------------------------
# Hand-off GDS
# ----------------------------------------------------------------------------
def load_klayout():
    try:
        import klayout.db as kdb
        return kdb
    except ImportError:
        python = os.environ.get("PYTHON_EXE")
        if python and os.path.realpath(python) != os.path.realpath(sys.executable):
            os.execv(python, [python, os.path.abspath(__file__)] + sys.argv[1:])
    print("gds      FAIL (the klayout module is missing; set PYTHON_EXE)")
    sys.stdout.flush()
    os._exit(1)


def die_layer():
    """The layer that the kit's stream step gives the die outline."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    technology = open(f"{flow_home}/platforms/asap7/KLayout/asap7.lyt").read()
    found = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", technology)
    return (int(found.group(1)), int(found.group(2))) if found else None


class GdsChecker:
    """The L on the GDS: no shape of any layer or cell, fill and labels included, outside it."""

    def __init__(self, kdb, layout):
        self.kdb = kdb
        self.layout = layout
        self.failures = []
        self.notes = []

    def fail(self, rule, text):
        self.failures.append((rule, text))

    def placed(self, shapes):
        """A shape from a recursive search, in top-cell coordinates: a box, or a point for a label."""
        kdb = self.kdb
        shape = shapes.shape()
        if shape.is_text():
            offset = shape.text.trans.disp
            position = shapes.trans() * kdb.Point(offset.x, offset.y)
            return kdb.Box(position.x, position.y, position.x, position.y), "label"
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            return shape.polygon.transformed(shapes.trans()), "shape"
        return None, None

    def run(self):
        kdb = self.kdb
        layout = self.layout
        self.failures = []
        self.notes = []
        tops = layout.top_cells()
        if len(tops) != 1:
            self.fail("outline", f"{len(tops)} top cells")
            return self.failures
        top = tops[0]
        outline_layer = die_layer()
        index = layout.find_layer(*outline_layer) if outline_layer else None
        outline = [shape.polygon for shape in top.shapes(index).each()] if index is not None else []
        if len(outline) != 1:
            self.fail("outline", f"no single die outline on layer {outline_layer}")
            return self.failures
        points = [(point.x, point.y) for point in outline[0].each_point_hull()]
        box = outline[0].bbox()
        notch = kdb.Box(box.center().x, box.center().y, box.right, box.top)
        self.box = box
        self.notch = notch
        dbu = layout.dbu
        self.notes.append(f"gds outline      {box.width() * dbu:g} x {box.height() * dbu:g} um, "
                          f"{len(points)} corners, notch from ({notch.left * dbu:g}, {notch.bottom * dbu:g})")
        expected = [(box.left, box.bottom), (box.right, box.bottom), (box.right, notch.bottom),
                    (notch.left, notch.bottom), (notch.left, box.top), (box.left, box.top)]
        if not same_outline(points, expected):
            self.fail("outline", "die outline is not the L")

        # Notch
        notch_region = kdb.Region(notch)
        found = {}
        strange = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            shapes = top.begin_shapes_rec_touching(layer_index, notch)
            while not shapes.at_end():
                placed, kind = self.placed(shapes)
                key = f"{info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name}"
                if placed is None:
                    strange[key] = strange.get(key, 0) + 1
                elif kind == "label":
                    if notch.left < placed.left < notch.right and notch.bottom < placed.bottom < notch.top:
                        found[key] = found.get(key, 0) + 1
                elif not (kdb.Region(placed) & notch_region).is_empty():
                    found[key] = found.get(key, 0) + 1
                shapes.next()
        for key, count in sorted(found.items()):
            self.fail("notch", f"{count} shapes on layer {key} in the notch")
        self.notes.append(f"gds notch        {sum(found.values())} shapes")

        # Outside the box. Four bands round the die are searched, and a shape
        # found there must reach past the edge, not only touch it.
        far = max(box.width(), box.height()) * 100
        bands = (kdb.Box(box.left - far, box.bottom - far, box.right + far, box.bottom),
                 kdb.Box(box.left - far, box.top, box.right + far, box.top + far),
                 kdb.Box(box.left - far, box.bottom - far, box.left, box.top + far),
                 kdb.Box(box.right, box.bottom - far, box.right + far, box.top + far))
        outside = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            seen = set()
            for band in bands:
                shapes = top.begin_shapes_rec_touching(layer_index, band)
                while not shapes.at_end():
                    placed, kind = self.placed(shapes)
                    key = f"{info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name}"
                    if placed is None:
                        strange[key] = strange.get(key, 0) + 1
                    else:
                        extent = placed.bbox() if kind == "shape" else placed
                        if not box.contains(extent.p1) or not box.contains(extent.p2):
                            spot = (key, kind, extent.left, extent.bottom, extent.right, extent.top)
                            if spot not in seen:
                                seen.add(spot)
                                entry = outside.setdefault((key, kind), [0, extent])
                                entry[0] += 1
                                entry[1] = entry[1] + extent
                    shapes.next()
        for (key, kind), (count, extent) in sorted(outside.items()):
            self.fail("outside", f"{count} {kind}s on layer {key} leave the die box, reaching "
                                 f"x {extent.left * dbu:g} to {extent.right * dbu:g}, "
                                 f"y {extent.bottom * dbu:g} to {extent.top * dbu:g} um")
        for key, count in sorted(strange.items()):
            self.fail("parse", f"{count} shapes of a kind not judged on layer {key}")
        extent = top.bbox()
        self.notes.append(f"gds extent       x {extent.left * dbu:g} to {extent.right * dbu:g}, "
                          f"y {extent.bottom * dbu:g} to {extent.top * dbu:g} um, "
                          f"{sum(count for count, _ in outside.values())} shapes outside the die box")
        return self.failures


def gds_selftest(kdb, layout):
    """Plants shapes in the notch and outside the die box, one at a time, and asks that each is caught."""
    checker = GdsChecker(kdb, layout)
    checker.run()
    notch = checker.notch
    box = checker.box
    top = layout.top_cells()[0]
    step = round(0.009 / layout.dbu)
    caught = True

    def planted(name, rule, layer, shape):
        shapes = top.shapes(layout.layer(*layer))
        inserted = shapes.insert(shape)
        found = rule in {found for found, _ in checker.run()}
        shapes.erase(inserted)
        print(f"planted  gds {name:20s} {rule:8s} {'caught' if found else 'MISSED'}")
        return found

    spot = kdb.Box(notch.center().x, notch.center().y, notch.center().x + 400, notch.center().y + 4000)
    caught = planted("metal in notch", "notch", (20, 0), spot) and caught
    south = kdb.Box(box.left + box.width() // 4, box.bottom - step, box.left + box.width() // 4 + 6400,
                    box.bottom + 4000)
    caught = planted("M9 below south edge", "outside", (90, 0), south) and caught
    label = kdb.Text("planted", kdb.Trans(box.left - 4000, box.bottom - 4000))
    caught = planted("label outside box", "outside", (90, 0), label) and caught
    filler = next((cell for cell in layout.each_cell() if cell.name.startswith("FILLER")), None)
    if filler is None:
        print("planted  gds filler in notch      notch    MISSED (no filler cell in the layout)")
        return False
    instance = top.insert(kdb.CellInstArray(filler.cell_index(), kdb.Trans(notch.center())))
    found = "notch" in {found for found, _ in checker.run()}
    instance.delete()
    print(f"planted  gds {'filler in notch':20s} {'notch':8s} {'caught' if found else 'MISSED'}")
    return caught and found


def handoff_main(argv):
    """The abstract and GDS rules, each on its own file."""
    lef = argv[argv.index("--lef") + 1] if "--lef" in argv else None
    gds = argv[argv.index("--gds") + 1] if "--gds" in argv else None
    kdb = load_klayout() if gds else None
    status = 0
    for path, kind in ((lef, "abstract"), (gds, "gds")):
        if path is None:
            continue
        if not os.path.exists(path):
            print(f"{kind:8s} FAIL (no file {path})")
            status = 1
            continue
        if kind == "abstract":
            text = open(path).read()
            checker = AbstractChecker(text)
        else:
            layout = kdb.Layout()
            layout.read(path)
            checker = GdsChecker(kdb, layout)
        failures = checker.run()
        for note in checker.notes:
            print(note)
        print(f"{kind:8s} {'FAIL' if failures else 'pass'}" + (f" ({len(failures)})" if failures else "") + f" {path}")
        by_rule = {}
        for rule, text in failures:
            by_rule.setdefault(rule, []).append(text)
        for rule, texts in by_rule.items():
            for text in texts[:6]:
                print(f"    {rule:8s} {text}")
            if len(texts) > 6:
                print(f"    {rule:8s} and {len(texts) - 6} more")
        if failures:
            status = 1
            if "--selftest" in argv:
                print("selftest needs a clean file to start from")
            continue
        if "--selftest" in argv:
            ok = abstract_selftest(text) if kind == "abstract" else gds_selftest(kdb, layout)
            print(f"selftest {kind} " + ("pass" if ok else "FAIL"))
            if not ok:
                status = 1
    return status


def main(argv):
    if "--lef" in argv or "--gds" in argv:
        valued = {argv.index(option) + 1 for option in ("--lef", "--gds") if option in argv}
        extra = [arg for index, arg in enumerate(argv) if not arg.startswith("--") and index not in valued]
        if extra or any(index >= len(argv) for index in valued):
            print(__doc__)
            return 2
        return handoff_main(argv)
    args = [arg for arg in argv if not arg.startswith("--")]
    if len(args) != 1:
        print(__doc__)
        return 2
    load_odb()
    db = odb.dbDatabase.create()
    odb.read_db(db, args[0])
    block = db.getChip().getBlock()
    checker = Checker(block, legal="--global" not in argv)
    failures = checker.run()
    report(checker)
    if "--selftest" in argv:
        if failures:
            print("selftest needs a clean database to start from")
            return 1
        ok = selftest(block)
        print("selftest " + ("pass" if ok else "FAIL"))
        return 0 if ok else 1
    print("floorplan " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python turns every SystemExit into status 1, so leave directly.
    status = main(sys.argv[1:])
    sys.stdout.flush()
    os._exit(status)
