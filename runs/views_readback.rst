==========================================================
Hand-off views: register file, notch and read-back
==========================================================

The hand-off views of Caliper-IMG were written from the routed database of
the last full run (``build/flow/final.odb`` and ``final.gds``, ECO=0) with
``flow/scripts/views.tcl``, one OpenROAD session at 2 threads for each of
SS, TT and FF in the functional mode and one at SS for the shift mode, and
then read back in fresh sessions with ``scripts/read_views.sh``. The
checkout was at commit 5ff8e06 with the script changes that this record
describes. The SS session took 170 s with extraction, and the other three
81 to 105 s.

1. Views
========

The views below are written into ``views/`` of the build folder. The kit
has one set of extraction rules, so the SPEF is extracted once at SS and
copied under the TT and FF names.

======================  ==============================================
view                    files
======================  ==============================================
GDS                     ``caliper_img.gds`` (from ``final.gds``)
LEF abstract            ``caliper_img.lef``
Liberty                 ``caliper_img_SS.lib``, ``_TT.lib``, ``_FF.lib``
netlist, supply pins    ``caliper_img_pg.v`` (taps and fill included)
netlist, no supply      ``caliper_img.v`` (taps and fill left out)
SPEF                    ``caliper_img_SS.spef``, ``_TT.spef``, ``_FF.spef``
SDC                     ``caliper_img_func.sdc``, ``caliper_img_shift.sdc``
======================  ==============================================

2. Register-file check
======================

The earlier check timed read paths only from the entry flip-flops and write
paths only from the lanes' clocks. The read group now takes every path
through the read multiplexers, whose outputs are the 128 nets
``g_lane*.u_lane.rd_a`` and ``rd_b``, so paths from the read address and
select registers count too. The write group takes every path into the D
pins of the 1,024 entry flip-flops, and a third group every path into the
enables of the 32 entry clock gates, which carry write enable and address.
The report also counts the false and multicycle paths in the constraints
as read, which must be none.

The table gives the slow corner before and after the change.

==========  ==========================  ==========================
group       earlier check               widened check
==========  ==========================  ==========================
read        +281.5 ps                   -47.0 ps, 33 endpoints
write       -31.7 ps                    -31.7 ps, 75 endpoints
enable      not checked                 +79.7 ps
==========  ==========================  ==========================

The worst read path starts at ``u_sequencer.iss_dst_b[7]``, a register
that synthesis shares between the issue destination and the read address,
and ends at ``g_lane[1].u_lane.g_mult[1].x_im[7]``. It is the block's worst
setup path (-47.04 ps), which the earlier check could not see. The write
path is unchanged at ``u_regfile.g_entry[24].entry_q[25]/D``. TT and FF
pass (read +230.8 and +367.5 ps). The SS report, and the check on it::

    group       objects  worst_ps  violating  endpoint
    read            128     -47.0         33  g_lane[1].u_lane.g_mult[1].x_im[7]$_DFF_P_/D
    write          1024     -31.7         75  u_regfile.g_entry[24].entry_q[25]$_DFF_P_/D
    enable           32      79.7          0  u_regfile.g_entry[19].u_gate.u_icg/ENA
    exceptions        0
    REGFILE SLACK FAIL

The self-test makes a passing copy of the report and plants one fault at a
time (a negative read or write slack, violating endpoints, a missing group,
no path, no objects, an exception, an unparsed line, an empty report). All
nine were caught.

3. Notch
========

``write_abstract_lef`` wrote 375 obstruction rectangles that reach into the
notch: the floorplan's obstructions on M1 to M9 and those that the tool
creates for the L die on every layer. The latter cannot be removed in the
session (ODB-1111, system reserved), so ``scripts/handoff_views.py`` cuts
every obstruction rectangle to the L and adds an OVERLAP polygon of the
outline. The ASAP7 technology LEF defines no OVERLAP layer, and OpenROAD
reads past it with ODB-0176.

The stream step writes the DEF's placement blockage over the notch (layer
31/0) and the fence region (32/0) into ``final.gds``. Neither is a kit
layer, so the hand-off GDS leaves both out. The table gives the notch rules
of ``scripts/check_floorplan.py`` on each file.

=================================  ==========================================
file                               result
=================================  ==========================================
abstract as written by the tool    FAIL, 375 obstructions, no OVERLAP polygon
``caliper_img.lef``                pass, 1,754 pin and 101,854 obstruction shapes
``final.gds``                      FAIL, 1 shape on 31/0 in the notch
``caliper_img.gds``                pass, no shape in the notch
=================================  ==========================================

Both self-tests start from the clean file. An obstruction, a pin shape and
a missing outline were caught in the abstract, a metal shape on M2 and a
filler cell in the GDS. The database rules and their self-test on
``7_stitched.odb`` still pass.

4. Constraints and timing model
===============================

``write_sdc`` writes plain numbers. The port budgets keep the
``-reference_pin`` of the project SDC, a clock pin of the register nearest
the mean arrival, which the netlist holds, and the parasitics are read
before the project SDC so that this register is chosen on extracted wires.
The shift SDC has 10 ns clocks, ``scan_en`` and ``test_mode`` at 1 and
4,000 ps budgets. Neither file sources a script or reads a variable.

The timing model had been written after ``set_drive 0``, which leaves the
SDC's driving cell in force. In a probe on the same database without
parasitics the models written before and after it were identical, and the
driving cell cleared by the timer's ``set_drive_cell_cmd`` moved the clock
tree arcs from 200.1 to 192.9 ps (min) and from 344.8 to 336.0 ps (max).
The views are now written that way.

5. Read-back
============

The abstract and the netlist with supply pins were read in OpenROAD, the
netlist, SDC, SPEF and cell Liberty in ``sta``. Lines from the sessions::

    netlist    671532 instances, 240 ports, 1343064 supply pins connected
    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced
    abstract   caliper_img, class BLOCK, 324.00 x 203.04 um
    abstract   netlist ports without a pin: 0
    abstract   pins without a netlist port: 0
    Found 394 unannotated drivers.

The unannotated drivers are the 390 clock-tree load cells, whose outputs
are open, and four unused address inputs. ``sta`` read both SDC files
without a warning and gave the block's worst setup slack of -47.04 ps at
SS. The Liberty model was read in a wrapper with the hand-off SDC's clocks,
derates, drivers and loads, and each port below was given the time that
the netlist reading saw at it. The table compares the worst port of each
interface, setup at SS and hold at FF, in ps, as the views session timed
it on the database, as ``sta`` read it from the netlist and as the model
gives it.

=========  ======  =====  ==================  =======  =======  =====
interface  dir     check  port                views    netlist  model
=========  ======  =====  ==================  =======  =======  =====
stream     input   setup  s_axis_tvalid       -3.4     -3.4     39.3
stream     input   hold   s_axis_tdata[31]    33.5     33.3     50.2
image      output  setup  m_axis_tdata[11]    90.7     90.7     72.9
image      output  hold   m_axis_tdata[38]    33.3     33.6     54.7
lite       input   setup  s_axil_awaddr[7]    597.2    597.2    633.6
lite       input   hold   s_axil_wdata[11]    15.2     14.1     31.5
lite       output  hold   s_axil_rdata[8]     41.4     42.5     56.7
scan       input   hold   scan_in[7]          6.6      5.5      22.9
=========  ======  =====  ==================  =======  =======  =====

The netlist reading agrees with the views session within 1.1 ps. The model
reads up to 46 ps better than the netlist on input setup and on hold at SS
and up to 26 ps better at FF, and up to 18 ps worse on output setup. The
gaps are near 5% of the clock latency and path delay, which points to the
derates. ``write_timing_model`` appears to build its arcs without them, and
the wrapper applies them to whole arcs, which reaches the output arcs but
not the setup and hold checks. This cause was not traced further.

The reading stops on any timer warning. With one port name in the
functional SDC changed, the driver ended on warning 366 (port not found)
with ``views read back with warnings``.

6. Open and not checked
=======================

* Register-file setup fails at SS on the read and write groups.
* The Liberty model is optimistic on hold at the ports by up to 46 ps at SS
  and 26 ps at FF. A top should time the block's ports with that margin or
  from the netlist.
* In the shift reading OpenSTA passes no edge through a clock gate whose
  test enable is held at 1, so the registers behind the gates and the scan
  outputs are untimed there. Sign-off times them.
* The OVERLAP polygon reaches only tools whose technology defines the
  layer. The abstract keeps the detailed obstructions of the routed block,
  implant layers included.
* The M9 straps and their pins extend 9 nm past the south and north die
  edges in the GDS. No rule judges shapes outside the bounding box. (This
  statement was wrong: the straps end 9 nm past the core's edge, inside
  the die. See "Views of release 1.1", section 3.)

Read-back of run signoff-h's views
==================================

``make views-readback`` ran again on the views of run signoff-h (in its
``make checks``, and in signoff-i's) and passed. Its port table, as
``build/flow/views_readback/model_SS.log`` and ``model_FF.log`` of that
build give it (slack in ps; diff is the model's slack less the netlist's):

=========  ======  =====  ==================  =======  =======  =======
interface  dir     check  port                SS net   SS diff  FF diff
=========  ======  =====  ==================  =======  =======  =======
stream     input   max    s_axis_tlast        31.9     +28.3    +20.4
stream     input   min    s_axis_tdata[5]     58.8     +24.7    +13.8
stream     output  max    s_axis_tready       395.5    -10.4    -4.9
stream     output  min    s_axis_tready       141.1    +32.2    +18.7
image      input   max    m_axis_tready       35.2     -2.5     +2.0
image      input   min    m_axis_tready       99.4     +41.2    +23.4
image      output  max    m_axis_tdata[46]    159.7    -19.6    -11.1
image      output  min    m_axis_tdata[49]    109.1    +44.3    +22.4
lite       input   max    s_axil_awvalid      621.7    +23.5    +13.2
lite       input   min    s_axil_wvalid       44.6     +28.3    +15.7
lite       output  max    s_axil_rdata[23]    773.7    -10.4    -4.9
lite       output  min    s_axil_bresp[1]     88.0     +27.0    +13.1
control    input   max    rst_n               48.3     +32.3    +19.3
control    input   min    rst_n               100.7    +30.5    +19.0
scan       input   max    scan_in[5]          162.2    +29.6    +20.1
scan       input   min    scan_in[4]          14.3     +21.2    +12.2
=========  ======  =====  ==================  =======  =======  =======

At FF the worst image-output setup port is ``m_axis_tvalid``, the worst lite
output setup port ``s_axil_wready``, and the worst scan input setup port
``scan_in[3]``. The model reads up to 44 ps better than the netlist on hold
at SS and 23 ps at FF, up to 32 ps better on input setup at SS, and up to
20 ps worse on output setup; the same pattern as route-g's read-back.

Views of release 1.1
====================

The views of release 1.0 were read as a chip's integration team would read
them, and three faults were traced to their causes and fixed in the flow
that writes the views (commit 1bc2022). The layout is unchanged. Probe
model-a ran the new ``views.tcl`` on the final database of run signoff-h
(four OpenROAD sessions at 4 threads, 182 s for SS) and then
``scripts/read_views.sh`` on the result.

1. Timing models
================

The read-back now compares every port and check of the functional mode,
not the worst port of an interface, at SS, TT and FF. Each of the 444 timed
checks gives the model the time that the netlist reading saw at the port,
and the model's slack must be at most 2 ps better and at most 25 ps worse
than the netlist's. The 28 checks without a path are ``scan_en`` and
``test_mode`` (held by case analysis), the four unused address bits and
the eight ``scan_out`` ports, which are constant in the functional mode.

On release 1.0's views the check failed at every corner: 443, 443 and 444
of 444 checks outside the bar at SS, TT and FF. The worst of each interface
at SS, model slack less netlist slack in ps::

    interface dir     check   most_ps port                    least_ps port
    control  input   max      +32.3 rst_n                      +32.3 rst_n
    image    input   min      +41.2 m_axis_tready              +41.2 m_axis_tready
    image    output  max      +13.0 m_axis_tdata[46]            +3.6 m_axis_tdata[49]
    image    output  min      +81.0 m_axis_tdata[46]           +70.9 m_axis_tdata[49]
    lite     input   max      +32.6 s_axil_awaddr[12]          +21.2 s_axil_arvalid
    lite     output  min      +60.1 s_axil_rdata[23]           +50.0 s_axil_bvalid
    stream   input   min      +33.3 s_axis_tlast               +24.7 s_axis_tdata[5]
    stream   output  max      +17.7 s_axis_tready              +17.7 s_axis_tready
    model      444 checks compared, 443 outside +2.0 / -25.0 ps
    MODEL BAR FAIL (SS)

At FF the worst were +41.7 ps on output hold (``m_axis_tvalid``) and
+23.4 ps on input hold (``m_axis_tready``). The earlier read-backs above
showed output setup up to 20 ps pessimistic. That was a fault of the
wrapper, not of the model: an output delay added for a clock that already
had one keeps the larger value, so every negative offset was lost. The
wrapper now replaces the trial delay (commit b2b77be), and release 1.0's
models read up to 20.5 ps optimistic on output setup at SS.

Five causes were found, each by comparing one port's path in the netlist
reading with the model's.

* ``write_timing_model`` moves the SDC's derates aside while it builds the
  model (the timer's model writer swaps out the derating factors with the
  port delays, loads and clock latencies). Its setup and hold arcs were
  therefore taken on underated delays. The fix writes the session's delays
  as SDF, scales them by the SDC's factors (``scripts/timing_model.py``:
  the min value by the early factor, the max value by the late one, SRAM
  arcs by 0.90 and 1.10, timing checks left to the timer) and reads them
  back as annotations before the model is written. For
  ``s_axis_tdata[5]`` at SS the hold arc went from 248.4 to 272.1 ps (rise)
  and the setup arc from -210.0 to -188.5 ps, and the model's clock tree
  span from 284.7 / 484.0 ps (min / max) to 274.7 / 513.1 ps.
* A clock-to-output arc has one table, the latest arrival, which the timer
  also takes for hold. Each arc now gets an early twin set to the earliest
  arrival. Arcs that differ only in their tables are merged when the timer
  reads the Liberty, so the twin carries ``sdf_cond : "early"``. The
  output hold of ``m_axis_tdata[46]`` went from +81.0 to +1.0 ps.
* The model's input pins carried the SDC's external load (10.63 fF on
  ``m_axis_tready`` for 0.63 fF of its own), since the reduced parasitics
  keep the loads that were in force when the SPEF was read. The loads are
  now cleared and the SPEF read again before the delays are written.
* ``set_drive 0`` gave the inputs ideal slews, so the data paths from a
  slow input were short in the model (``m_axis_tready`` has 83.6 ps rise
  in the netlist reading). Each input now keeps the slew that the SDC's
  driving cell gave it, with the driving cell cleared.
* The clock-to-output tables follow the output driver's load slope alone,
  without the wire to the port, which read up to 1.9 ps optimistic at SS.
  Each table is now shifted onto the arrival that the session measures at
  the output's load in the SDC, with the derates and the driving cells
  cleared, so that the model equals the block's timing at the budgeted
  load (shifts of +0.73 to +1.87 ps at SS).

Annotated timing checks (the SDF's ``HOLD`` values) read 3.3 ps short on
four AXI4-Lite hold checks in a trial, so the SDF's timing checks are left
out and the timer takes them at the slews of each check. The timer's SDF
reader matches none of the conditions that its writer gives on some
multi-input cells (warning 191, 85,448 lines). The plain delay of the same
pins annotates those arcs, the warning is suppressed around ``read_sdf``,
and the session stops unless every arc comes out annotated::

    sdf       435336 cell and 251617 net delays scaled by 0.95/1.05, cells fakeram_256x128 0.9/1.1, fakeram7_256x32 0.9/1.1; 6595 timing-check blocks left out
    cell arcs                        435336      435336           0
    internal net arcs                251383      251383           0
    lib       216 clock-to-output tables set to the arrivals at their loads (late shift +0.73 to +1.87 ps), each with an early twin

With the models of probe model-a every check met the bar at every corner.
The table gives the extremes over the 444 checks, model slack less netlist
slack, as the corrected wrapper reads them.

======  ============  ============  ==============================
corner  most (ps)     least (ps)    result
======  ============  ============  ==============================
SS      +1.0          -0.2          pass, 0 of 444 outside
TT      +0.7          -0.2          pass, 0 of 444 outside
FF      +0.7          -0.2          pass, 0 of 444 outside
======  ============  ============  ==============================

The largest gaps are on input setup and output hold (+1.0 ps at SS). The
read-back exempts the model from the hand-off SDC's derates, as a chip
must (integration notes, section 8). Its
self-test makes every hold arc of the SS model 5 ps short and asks that the
bar fails::

    planted  114 hold arcs 5 ps short
    planted  model bar caught the short hold arcs
    views read back

2. Abstract
===========

``scripts/handoff_views.py`` now keeps the tool's pins and replaces its
obstructions by one cover of the L on each routing layer of the technology
LEF up to M9, less every pin shape grown by the layer's minimum spacing,
cut into vertical or horizontal slabs, whichever gives fewer rectangles.
The supply pins keep their own shapes. The bump layer ``Pad`` is left open.
The script stops on any line of the tool's abstract that it does not
understand.

==================  ================================  ==============================
item                release 1.0                       model-a
==================  ================================  ==============================
obstructions        107,091 (93,281 on implant        1,710 (M1 637, M2 637, M3 2,
                    layers, 13,810 on M1 to M9)       M4 174, M5 70, M6 118, M7 2,
                                                      M8 34, M9 36)
pins                238 signal, VDD, VSS              unchanged
outline             ``OVERLAP`` polygon               unchanged
==================  ================================  ==============================

The abstract rules of ``scripts/check_floorplan.py`` now also ask that
every shape lies inside the L, that obstructions lie only on routing
layers, that on each routing layer the obstructions and the pin keep-outs
cover the L, that no obstruction comes within its layer's spacing of a pin,
that no layer has more than 1,000 obstruction rectangles, and that ``VDD``
and ``VSS`` are present with shapes on M9. Each rule has a planted fault.
On release 1.0's abstract the rules fail 44 times, for example::

    23071 obstructions on LVTN, which is not a routing layer up to M9
    3466 obstructions on M3, over 1000
    3.797e+04 um2 of the L open on M9
    obstruction on M1 within 0.018 um of pin VSS (line 96672)

The new abstract passes with its ten planted faults caught, and the fresh
OpenROAD session read it with 0 ports without a pin and 0 pins without a
port::

    abstract   238 signal pins, supplies VSS (721 shapes on M1 M2 M6 M8 M9), VDD (719 shapes on M1 M2 M6 M8 M9)
    abstract   obstructions by layer: M1 637 M2 637 M3 2 M4 174 M5 70 M6 118 M7 2 M8 34 M9 36

The keep-outs use each layer's smallest spacing. The wider spacing that the
technology asks next to the 1.6 um M9 straps is left to the chip's router.
The generator and the checker read the technology LEF with parsers of
their own, so a wrong spacing read by both would pass; a separate KLayout
region check of the cover, the keep-outs and the outline found no gap,
overlap or shape outside the L on any layer.

3. Shapes outside the outline
=============================

Section 6 above stated that the M9 straps reach 9 nm past the die's south
and north edges. A measurement of every layer of release 1.0's GDS, flow
and hand-off alike, found no shape outside the die's box: the layout spans
exactly 0 to 324 by 0 to 203.04 um, and M9 (90/0) spans y = 0.261 to
202.779 um. The straps end 9 nm past the core's edge (0.27 and 202.77 um)
because the grid ends each strap at the outer edge of the core edge's
rails (0.018 um wide, centred on the edge), and stay 0.261 um inside the
die's. In the database the straps and their pins have the same extent. No
layout change was made.

The GDS rule now judges every shape of every layer and cell, labels by
their origin, against the whole outline, outside the die's box as well as
in the notch. Planted shapes 9 nm below the south edge on M9 and a label
outside the box were caught. On release 1.0's flow GDS (``final.gds``) the
rule fails on the notch's blockage marker, which the hand-off GDS leaves
out; release 1.0's hand-off GDS passes::

    gds extent       x 0 to 324, y 0 to 203.04 um, 0 shapes outside the die box
    gds notch        1 shapes on layer 31/0 in caliper_img in the notch   (final.gds, FAIL)

4. Not checked
==============

* The models were read in OpenSTA only. The early clock-to-output twin
  relies on the timer keeping two arcs that differ in ``sdf_cond``; another
  timer may merge or reject them.
* The models hold the block's derates. A chip that derates them again
  reads the ports more pessimistically; the read-back does not cover that
  case.
* The shift-mode SDC was read as before; the models describe the
  functional mode only.
