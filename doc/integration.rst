=======================================
Caliper-IMG imaging engine: integration
=======================================

1. Block
========

``caliper_img`` is the w-corrected E-field imager of one 50 kHz channel. It
is one flat block on ASAP7 with a 1.0 GHz core clock and ten SRAM macros,
and the chip carries 64 instances of it. The outline is an L whose northeast
quarter is left to the chip (section 7).

Release 1.4 is not signed off (section 9). It closes ``s_axis_tready``
and the AXI4-Lite readies from the second edge of their reset and counts
``IMAGE_COUNT`` when the beat with TLAST is taken (interface description,
sections 5.2 and 7), and it carries release 1.3's SRAM clock gates and
model range. The views and figures of release 1.4 in this chapter come
from run signoff-r, whose ``make signoff`` ended SIGNOFF PASS on a build
folder that held the stage databases of earlier runs (section 9). The
insertion delays (section 3) and the power and IR-drop figures (section
6) are of that build. Other figures of this chapter are release 1.2's
unless a paragraph names a later release. Release 1.2 (signoff-m) stays
signed off and buildable, and release 1.3 was never signed off.

The table below gives the outline as the chip sees it. Coordinates in this
chapter are in um from the block's southwest corner.

======================  ====================================================
item                    value
======================  ====================================================
bounding box            324.00 x 203.04 um (LEF ``SIZE``)
notch                   x 162.00 to 324.00, y 101.52 to 203.04
die (the L)             49,339 um2
core                    49,164 um2, the L one row (0.27 um) inside the die
signal routing          M2 to M7 (clocks M4 to M7)
supply                  M8 and M9 mesh, block pins on M9
======================  ====================================================

2. Pins
=======

2.1 Placement
-------------

Signal pins are placed on two edges only. The input stream, the AXI4-Lite
port, both clocks, both resets and the scan port are on the west edge on
M4, and the output stream is on the south edge on M5 under the southwest
quarter, in one span over the block's output registers. The pins of an edge follow in name order, and the bits of a bus
rise in index to the north on the west edge and to the east on the south
edge. Each west pin is 0.192 um deep and 0.024 um wide, on a pitch of 0.864
to 0.912 um. Each south pin is 0.032 um wide and 0.192 um deep, on a pitch
of 0.144 to 1.056 um, because a pin is stepped east where it would meet an
M5 supply strap.

The table below gives the pin centres along each edge in the placed
database of run place-n, which the routed database keeps. The
block has 238 signal pins, and the port list is in the interface
description, section 1 (Ports).

======================================================  =====  ===========  ===========================
pins                                                    count  edge, layer  centre (um)
======================================================  =====  ===========  ===========================
``clk``                                                 1      west, M4     y 4.428
``rst_n``                                               1      west, M4     y 5.340
``s_axil_aclk``                                         1      west, M4     y 6.204
AXI4-Lite, ``s_axil_araddr`` to ``s_axil_wvalid``       115    west, M4     y 7.116 to 108.348
input stream, ``s_axis_*``                              35     west, M4     y 109.212 to 139.404
``scan_en``                                             1      west, M4     y 140.316
``scan_in[7:0]``                                        8      west, M4     y 141.180 to 147.420
``scan_out[7:0]``                                       8      west, M4     y 148.284 to 154.524
``test_mode``                                           1      west, M4     y 155.388
``m_axis_tdata[63:0]``                                  64     south, M5    x 116.028 to 153.804
``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``  3      south, M5    x 154.428, 155.004, 155.628
======================================================  =====  ===========  ===========================

``s_axil_aresetn`` lies within the AXI4-Lite span, at y 21.324.
The north edge, the east edge and the two notch edges carry no signal pin.

2.2 Port budgets
----------------

The block is timed with the external delays below in functional mode. Each
delay is counted from the clock at the port register whose clock arrival is
nearest the mean of its clock, so the chip's registers on these paths are
assumed to see the same clock arrival as the block's port registers. The minimum delay
is 0 on every port, and inputs are driven by a ``BUFx2_ASAP7_75t_R``.

==========================================================================  ========  ========  ===========
ports                                                                       clock     max (ps)  output load
==========================================================================  ========  ========  ===========
input stream (``s_axis_*``)                                                 clk       400       5 fF
output stream (``m_axis_*``)                                                clk       550       10 fF
AXI4-Lite, ``scan_in[7]``, ``scan_out[7]``                                  lite_clk  1000      5 fF
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``  clk       500       5 fF
==========================================================================  ========  ========  ===========

In scan shift the maximum is 4000 ps on every port, against its clock.
Which outputs come straight from flip-flops is given in the interface
description, section 1 (Ports).

3. Clocks
=========

The block takes two clocks on two pins. ``clk`` runs at 1.0 GHz. The
AXI4-Lite clock on ``s_axil_aclk`` (clock ``lite_clk``) must be ``clk``
divided by two outside the block, rising with every second rising edge of
``clk``. Every path between the two clocks is timed inside the block and
there is no synchronizer, so the chip must keep the two clock pins aligned.

The table below gives the allowance that the block's timing assumes between
the two pins. The chip's clock tree must keep the arrival of
``s_axil_aclk`` within it, measured against ``clk`` at the block pins, at
every corner.

======================================================  ====================
item                                                    value
======================================================  ====================
skew between ``s_axil_aclk`` and ``clk`` at the pins    25 ps, either sign
extra setup uncertainty, both ways                      25 ps (55 ps in all)
extra hold uncertainty, both ways                       25 ps (33 ps in all)
======================================================  ====================

The Liberty models of section 8 do not show the paths between the two
clock pins, so a chip timing run on the models cannot find a skew beyond
the allowance. A chip whose trees cannot hold 25 ps must time the block
flat, from its netlist and SPEF, with the skew of the chip's trees between
the pins.

Both trees are balanced inside the block, where the ``lite_clk`` root is
delayed until its mean arrival is within 10 ps of that of ``clk`` (the
datasheet, section 7, Clocks, resets and modes). The chip must therefore
balance the two pins against each other and must not offset one pin by the
difference of the insertion delays. The table below gives the insertion
delays from each pin to the clock pins of its registers and SRAMs as the
models of release 1.4 (run signoff-r) state them, from the pin, without
the driver of the SDC (the rising edge's ``min_clock_tree_path`` and
``max_clock_tree_path`` of each corner's Liberty view; min with the early
derate, max with the late one).

======  ===============  ===============  =====================  =====================
corner  ``clk`` min      ``clk`` max      ``s_axil_aclk`` min    ``s_axil_aclk`` max
======  ===============  ===============  =====================  =====================
SS      300 ps           535 ps           413 ps                 489 ps
TT      230 ps           406 ps           304 ps                 358 ps
FF      191 ps           335 ps           240 ps                 282 ps
======  ===============  ===============  =====================  =====================

In run signoff-c the worst hold path ran from ``clk`` to ``lite_clk``, with
the 25 ps already included; in run signoff-r hold is met at every corner
(+10.07 ps at FF) and the port registers' clocks lie within 30.0 ps of the
port reference at SS. Every register clock pin reads at most 51.9 ps of
slew at TT.
Flat timing at the chip's top, with the block's SPEF, can read hold inside
a block a few ps worse than the block alone, so the chip should time the
block flat rather than only against its models.

4. Resets
=========

Both resets are synchronous, active low and sampled on the rising edge of
their clock. No flip-flop has an asynchronous reset. Either reset can be
asserted alone, and the other domain keeps running. The table below gives
the minimum lengths and the effect of each, from the datasheet, section 7
(Clocks, resets and modes), and the interface description, section 7
(Resets).

====================  ==============  ======================================================
reset                 minimum         effect
====================  ==============  ======================================================
``rst_n``             4 ``clk``       core state and the core side of ``cfg_port`` cleared,
                      cycles          then the grids cleared in 256 cycles, after which
                                      ``STATUS[0]`` and ``s_axis_tready`` rise. Table,
                                      screens and AXI4-Lite registers are kept, and an
                                      outstanding table or screen access ends with SLVERR.
``s_axil_aresetn``    2 ``lite_clk``  AXI4-Lite state and registers back to their reset
                      cycles          values and the core side of ``cfg_port`` cleared. The
                                      engine keeps running, and the integration length in
                                      use holds until the next integration.
====================  ==============  ======================================================

Until the first reset of each domain has reached its registers, two rising
edges of its clock after it is asserted, the outputs are undefined and no
transfer may be taken from them. Both resets must therefore be asserted
after power-up. The four-state check on the routed netlist (``make checks``
after runs route-g and signoff-f) finds no control output unknown after both resets.
Accesses that meet a reset are given in the interface description, section
6 (Shared resources).

5. Scan and test
================

Full scan uses eight chains from ``scan_in[c]`` to ``scan_out[c]``. Chains
0 to 6 hold the ``clk`` flip-flops and chain 7 the ``lite_clk`` flip-flops,
so no chain mixes the clocks. The table below gives the lengths stitched in
the route-g and signoff-f databases. A pattern leaves ``scan_out[c]`` after as many shift
cycles as the chain has flip-flops, inverted when that number is odd
(datasheet, section 7).

=====  ============  ===========  ===============
chain  clock         flip-flops   ``scan_out``
=====  ============  ===========  ===============
0      ``clk``       911          inverted
1      ``clk``       912          not inverted
2      ``clk``       912          not inverted
3      ``clk``       911          inverted
4      ``clk``       912          not inverted
5      ``clk``       912          not inverted
6      ``clk``       912          not inverted
7      ``lite_clk``  125          inverted
=====  ============  ===========  ===============

The mode pins select the mode as in the table below.

======  ================  ==================  ===========  =============
mode    ``clk``           ``s_axil_aclk``     ``scan_en``  ``test_mode``
======  ================  ==================  ===========  =============
func    1.0 ns            2.0 ns              0            0
shift   10 ns (100 MHz)   10 ns (100 MHz)     1            1
======  ================  ==================  ===========  =============

``scan_en`` selects the scan input of every flip-flop, and ``test_mode``
holds every clock gate open. Each ``scan_out`` is gated with ``scan_en`` and
stays low in functional mode. The constraints define no capture
mode. The order of every chain is written by ``make stitch`` to
``build/flow/scan_chains.tsv`` (chain, position, instance, clock). The scan
shift simulation through every chain passes on the routed netlist
(``make checks`` after runs route-g and signoff-f).

6. Supply and power
===================

One supply pair, ``VDD`` and ``VSS``, enters at the block's M9 straps, which
are its supply pins. The table below gives the straps. The grid below M9 is
given in the datasheet, section 10 (Power).

=======  ======  ===============  =======  =======  =======================================
net      straps  first strap (x)  pitch    width    extent in y
=======  ======  ===============  =======  =======  =======================================
``VDD``  15      6.40 to 8.00     21.6 um  1.6 um   8 straps 0 to 203.04 in the west half,
                                                    7 straps 0 to 100.52 in the south arm
``VSS``  15      3.20 to 4.80     21.6 um  1.6 um   as ``VDD``
=======  ======  ===============  =======  =======  =======================================

The straps reach 0.009 um past the south edge, and past the north edge in
the west half. The database and the LEF abstract also list ``VDD`` and
``VSS`` shapes on M1, M2, M5, M6 and M8 where those grid wires end at the
die edges. They belong to the block's grid and are not feed points.

The static IR-drop figures assume that the chip feeds every M9 strap of
``VDD`` and ``VSS``. The drop of the chip's grid up to the straps comes
on top of them. The table below gives the figures of release 1.4's
sign-off run.

=======================  ======================  ==========  ==========
figure                   value                   limit       run
=======================  ======================  ==========  ==========
power, workload          48.8 mW                 50.0 mW     signoff-r
SRAMs, stated            37.5 mW                 none        signoff-r
SRAMs, Liberty           2.35 mW                 none        signoff-r
standard cells           8.93 mW                 7.54 mW     signoff-r
static IR drop, worst    0.49% (3.5 mV)          3%          signoff-r
=======================  ======================  ==========  ==========

All of them are estimates. Sign-off adds the SRAMs' stated power of 4.0 mW
for each 256x128 macro and 1.5 mW for the 256x32 table to the power that
their Liberty views give on the workload. Each SRAM's clock is gated on its
chip enable, and each SRAM is enabled in only 0.8 to 6.1% of the workload's
cycles; release 1.2, without the gates, drew 74.6 mW (28.3 mW of SRAM
Liberty power, nearly all clock-pin energy on every edge). For a channel in
operation the gates save about 25 mW an instance (``runs/power_recovery.rst``,
section 6). The IR figures use the stated SRAM power, which the gates do not
change. The switching activity of the ``workload`` test comes
from a simulation without cell delays, so glitch power is left out.

7. Notch
========

The notch (section 1) is left for the calibration memory that a pair of
neighbouring engines share, and it carries no rows, cells, pins, routing or
supply wires. No pin lies on either notch edge (x = 162.00 from y 101.52 up,
and y = 101.52 from x 162.00 east), and the M9 straps of the south arm stop
1 um short of it. Inside the block the notch is covered by a hard placement
blockage and by routing obstructions on M1 to M9.

The hand-off abstract states the L as an ``OVERLAP`` polygon and holds no
pin and no obstruction in the notch, and the hand-off GDS holds no shape
there, fill and markers included. No shape of either lies outside the L:
the M9 straps end at y = 0.261 and 202.779 um, 9 nm past the core's edge
and 0.261 um inside the die's (their ends cover the outer half of the core
edge's rails). ``make views-notch`` checks both files for shapes outside
the outline and in the notch. A tool whose technology has no ``OVERLAP``
layer reads only the abstract's bounding box (the ASAP7 technology LEF has
none, and OpenROAD skips the polygon with warning ODB-0176), so a chip
floorplan that places the calibration memory in the notch must let it
overlap the block's box.

The abstract carries what a chip's placer and router need. The table below
gives its contents.

=====================  =====================================================
item                   content
=====================  =====================================================
signal pins            238, on M4 (west edge) and M5 (south edge), as the
                       routed block has them
supply pins            ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), each
                       with its own shapes (M9 straps, and the rails and
                       straps that reach the edges on M1, M2, M6 and M8)
obstructions           one cover of the L on each routing layer M1 to M9,
                       less each pin shape grown by its layer's minimum
                       spacing: 1,710 rectangles (M1 637, M2 637, M3 2,
                       M4 174, M5 70, M6 118, M7 2, M8 34, M9 36)
other layers           none (no implant, cut or well shape); the bump layer
                       ``Pad`` above M9 is left open
outline                ``OVERLAP`` polygon of the L
=====================  =====================================================

The keep-outs around the pins use each layer's smallest spacing (0.04 um on
M8 and M9). The wider spacing that the technology asks next to the 1.6 um
M9 straps is left to the chip's router.

8. Hand-off views
=================

``make views`` writes the views below into ``build/flow/views/`` from the
final database, one OpenROAD session for each corner in the functional mode
and one at SS for the shift mode. The GDS comes from ``make gds`` and is cut
free of the notch. ``make views-readback`` reads them back in fresh
sessions (record ``runs/views_readback.rst``), and ``make signoff`` runs it
among its own checks.

===================================  ========  ============================================
view                                 corner    use
===================================  ========  ============================================
``caliper_img.gds``                  any       layout with the kit's LVT, RVT and SLVT
                                               cells merged; the SRAM cells are empty, and
                                               the chip must supply their layout
``caliper_img.lef``                  any       abstract for floorplan and routing, with
                                               the L as an ``OVERLAP`` polygon
``caliper_img_SS.lib``               SS        timing model (0.63 V, 100 C), derates
                                               in its arcs
``caliper_img_TT.lib``               TT        timing model (0.70 V, 25 C), derates
                                               in its arcs
``caliper_img_FF.lib``               FF        timing model (0.77 V, 0 C), derates
                                               in its arcs
``caliper_img.v``                    any       netlist without supply pins, taps or fill
``caliper_img_pg.v``                 any       netlist with supply pins, taps and fill
``caliper_img_*.spef``               SS, TT,   parasitics of the routed block
                                     FF
``caliper_img_func.sdc``             any       functional-mode constraints, plain numbers
``caliper_img_shift.sdc``            any       scan-shift constraints (10 ns clocks,
                                               ``scan_en`` and ``test_mode`` at 1)
``scan_chains.tsv`` (flow folder)    any       chain order for pattern generation
===================================  ========  ============================================

Note the following points before using the views.

- The Liberty models describe functional mode and carry no ``pg_pin``
  groups. Their arcs already hold the block's on-chip-variation derates
  (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAMs), so the chip must
  not derate the model again, for example with
  ``set_timing_derate -cell_delay -early 1.0 [get_lib_cells
  caliper_img_SS/caliper_img]`` and the same with ``-late``. A chip that
  derates it anyway reads the ports more pessimistically. Setup arcs hold
  late data against an early clock and hold arcs early data against a late
  clock. Each clock-to-output arc comes twice, the latest arrival and an
  early twin marked ``sdf_cond : "early"``, so that a timer takes the late
  one for setup and the early one for hold. Both are tables over the
  output's load, from 1 fF to the output's limit, of the arrivals and
  slews that the block's own timing gives at each load with its parasitics
  and derates. Input pins carry the block's own capacitance, and each setup
  and hold arc is a table over the data pin's slew, from 5 to 320 ps and at
  the slew that the SDC's driving cell gives.
- Read in a wrapper against the netlist with its SPEF and the hand-off SDC,
  every timed port and check of the functional mode (444) lies within
  +1.0 ps (model better) and -0.2 ps (model worse) at SS, TT and FF on the
  views of runs signoff-j and signoff-m; ``make views-readback`` fails if any reads more
  than 2 ps better or 25 ps worse. The SRAM models are typical only, so the
  SS and FF arcs through the SRAMs are estimates.
- The models keep the bar over the range that their pins state. Every
  data input states a ``max_transition`` of 320 ps, the limit of the cells
  that it drives. Every timed output states a ``max_transition`` of 320 ps
  and a ``max_capacitance``, which is the largest load at which its output
  buffer (BUFx2_ASAP7_75t_L) stays within its ``max_transition`` and its
  ``max_capacitance`` of 92.16 fF. The table below gives the range by
  corner. A chip signed off at all three corners is held by the SS limits.

  ======  ===========  ===================  ============================
  corner  input slew   output load          limited by
  ======  ===========  ===================  ============================
  SS      5 to 320 ps  1 to 50.7-51.5 fF    buffer's ``max_transition``
  TT      5 to 320 ps  1 to 77.3-79.2 fF    buffer's ``max_transition``
  FF      5 to 320 ps  1 to 92.0-92.1 fF    buffer's ``max_capacitance``
  ======  ===========  ===================  ============================

  Read back at ten points of that range on release 1.2's database (probe
  model-b), its four corners and 100 ps with 25 fF among them, all 444
  checks lie within +1.5 ps (model better) and -0.7 ps (model worse) at
  SS, TT and FF, and ``make views-range`` reads the far corner (320 ps on
  every data input, every output at its limit) at SS, TT and FF in every
  ``make signoff``. At SS the block does not meet its own input budgets
  over the whole range: with 320 ps on every input, ``s_axis_tlast``
  misses setup by 25.6 ps and ``rst_n`` by 10.4 ps on that database, and
  the models give the same misses within 1.0 ps. On release 1.3's own
  views (run signoff-o) 443 of the 444 checks lie within the bar at the
  SDC's point and all 444 at the far corner; the hold check of
  ``m_axis_tready`` reads 4.6 ps better than the netlist at SS. On release
  1.4's views (run signoff-r) all 444 checks lie within the bar at the
  SDC's point at SS, TT and FF, ``m_axis_tready`` within 0.3 ps, and
  all 444 at the range's far corner. The clock
  arcs are timed from the pin: the delay of the SDC's clock driver into
  the pin is taken out of them, since the chip's timer adds its own
  driver. The clock pins' slew is not an axis of the tables, so a chip
  clock driver other than the SDC's is not covered.
- The kit has one extraction rule set, and the three SPEF files hold the
  same parasitics.
- The SDC files refer to register clock pins of the netlist by name
  (``-reference_pin``), so they fit this netlist only.
- In the shift-mode reading, OpenSTA passes no clock edge through a clock
  gate whose test enable is held at 1, so registers behind clock gates are
  untimed there. Sign-off times them.
- The timing models do not show the paths between the two clock pins
  (section 3).

9. Status and open items
========================

Release 1.4 (RTL of 93ebd7f, flow of 70225ec) is not signed off. A
release is signed off only when one ``make signoff`` from a clean
checkout, begun with an empty build folder, ends SIGNOFF PASS and the own
checks pass. Release 1.4 mends the two port faults of section 1 and holds
the frozen outline in the flow. Its function checks pass (run
function-14). Two flow stages after the ECO rounds give every register
clock pin over 50 ps of slew at TT a leaf buffer, and then run the ECO
rounds again on the result.

Run signoff-r (``make signoff`` at ce485c4, run record "Release 1.4",
section 2.4) ended SIGNOFF PASS with 29 checks passed, and the own checks
ended 10 passed, 0 failed. Its build folder already held the stages of
earlier runs, which it reused by their content stamps: up to global
routing from run signoff-p at 93ebd7f, the first detailed route and the
ECO rounds from run signoff-q at f5caafe, and the two clock stages run by
hand. It built only the finish, the GDS, the views and the picture, so it
does not count as the sign-off. Figures of that build: setup +10.19 ps at
SS, hold +10.07 ps at FF, clock slew 51.9 ps at TT, port skew 30.0 ps at
SS, IR drop 0.49%, 48.8 mW on the workload (standard cells 8.93 mW
against the target of 7.54 mW, open as ``power_recovery``), DRC and LVS
clean. Its views (section 8) meet the read-back bar at SS, TT and FF (all
444 checks within +2 / -25 ps, ``m_axis_tready`` within 0.3 ps).

Run signoff-s is ``make signoff`` at 70225ec in a fresh clone with an
empty build folder (run record "Release 1.4", section 2.5). The flow of
70225ec differs from that of ce485c4 only in the header comments of the
two clock stage scripts. It rebuilt every stage up to the ECO rounds
byte for byte the same as signoff-r's build, and was ended during the
clock ECO stage, so it gives no sign-off verdict and no views.

Release 1.3 (commit eafcf9b) is not signed off. A release is signed off
only when one ``make signoff`` run ends SIGNOFF PASS and the own checks
pass. ``make signoff`` from a clean checkout of that commit (run signoff-o,
run record "Release 1.3", section 4) ended SIGNOFF FAIL on the record
alone, whose power figure moved from the recorded 74.637 to 48.633 mW as
the release intends, and one of the ten own checks failed.
``runs/signoff.csv`` was recorded again from that build (run record-1.3),
and ``signoff run --release`` on it ended SIGNOFF PASS (run release-1.3),
but that run does not stand in for ``make signoff``. Figures of signoff-o:
setup +21.7 ps at SS, hold +9.7 ps at FF, clock slew 54.0 ps at TT, port
skew 29.9 ps at SS, IR drop 0.47%, power 48.6 mW (SRAM Liberty power
2.35 mW, standard cells 8.79 mW), DRC and LVS clean, and the register-file
slack check read +41.0 ps on its read group and +57.7 ps on its write
group. The failing own check is ``views-readback``: the model reads the
hold check of ``m_axis_tready`` 4.6 ps better than the netlist at SS
(3.1 ps at TT, 2.4 ps at FF) against the bar of 2 ps, so a chip using
release 1.3's views must keep 5 ps of hold margin at that pin (an open
item while release 1.3's views are in use). The cause, conditional SDF delays that the model
writer dropped, is mended in commit 5e05739, whose views of the same
database meet the bar; release 1.4 carries it. The standard cells'
target of 7.54 mW stays missed and open as ``power_recovery``.

Release 1.2 (commit 4ece770, run signoff-m) was the signed-off release
before 1.4 and stays buildable. Its views have ungated SRAM clocks and
74.6 mW on the workload.

Points for the chip team that stay:

- the hold margin is small (+10.07 ps at FF in release 1.4; with release
  1.3's views, the model of ``m_axis_tready`` above);
- the SRAM views are typical only and their layout is empty (section 8);
- the Liberty models must not be derated again at the chip (section 8).

The views in ``build/flow/views/`` of run signoff-r were built from the
final database of its assembled build (above). ``make signoff`` at commit
70225ec, or at a later commit that changes only documents, rebuilds them
from committed files. Release 1.2's own models hold the bar up to 1.1 times the
SDC driver's input slews and 1.75 times the SDC loads.
