========================================
Caliper-IMG imaging engine: verification
========================================

1. Testbench
============

The top-level testbench (``caliper_img_tb``) drives only the block's ports.
It was written from the datasheet and the interface description, apart from
the RTL. Every output beat is compared with the reference model, whose
expected results are generated into the test cases by the case generator
(``tests/gen_cases.py``). The bench also checks the AXI4-Lite and stream
handshake rules, the bound of 16 beats held in the output buffer, and that no
control output is unknown after reset.

The table below lists the runs, each a ``+test=NAME`` entry of the design
description. Times are Verilator run times on the RTL.

==========================  ==========================================================  ======
run                         contents                                                    time
==========================  ==========================================================  ======
``workload``                sustained samples with a worst-case gridding sample,        0.7 s
                            prints ``FIGURE cycles_per_sample``, gives power activity
``collisions``              antennas in one cell, one word, two apart, alternating      0.5 s
                            layers, disabled entries
``axil``                    table and screen accesses colliding with the engine,        0.6 s
                            strobes, DECERR, register reads
``backpressure +seed=3``    random and held ``m_axis_tready``, beats held in the        1.0 s
                            output register across a column store
``malformed``               TLAST early and late, core reset in mid-sample, accesses    0.7 s
                            in the clear after a drop
``saturation``              grid cells and butterflies, both signs                      0.5 s
``core_reset``              ``rst_n`` alone in mid-traffic at 4 cycles, access in the   0.5 s
                            first cycle after it
``lite_reset``              ``s_axil_aresetn`` alone at 2 cycles, ``INT_LEN`` back to   0.5 s
                            1
``both_reset +seed=1, 2``   both resets at their minimum lengths from a random state    1.1 s
``reset_sweep``             a reset in every cycle of a table and a screen transfer     0.4 s
``integration``             lengths 0, 1 and 2, ``INT_LEN`` written mid-integration     1.0 s
==========================  ==========================================================  ======

The sequencer asserts the two schedule hazards on every register-file access:
no butterfly reads an entry earlier than 6 cycles after the issue that writes
it, and no overlapped load writes an entry before the store has read it. The
gridder, ``image_acc``, ``axis_out``, ``regfile``, ``fft_lane`` and
``cfg_port`` assert their own port and resource rules. Every run executes
them.

From a random start the block's state is undefined until the first reset
has reached its registers, two rising edges after the reset input falls. The
output sink therefore takes no beat before a case has started. In run
signoff-b every case failed on both netlists from the third random start,
because the sink took a beat of random data at the second edge of the
power-up reset, before the registered reset had cleared ``axis_out``. The
interface description now gives the edge from which each output is defined,
and the bench follows it.

2. Reachable ranges
===================

Some saturation limits cannot be reached from the ports. Each antenna adds
at most 2,896 in magnitude to a cell, a saturating add never increases a
magnitude, and the two passes divide by 1,024, so a layer output is at most
256 x 2,896 / 1,024 = 724 in magnitude, plus about 1.5 of rounding. A screen
scales by at most 2.83. The layer sum is therefore at most about 2,070 a part,
and the screen multiply and the layer sum never saturate. The image
integrator saturates only after about 500 samples of the largest power in one
pixel, which is beyond a short run. These limits are kept in the RTL because
the datasheet requires every accumulator to saturate.

3. Mutants
==========

The sign-off mutant run in CI catches 28 of 30 mutants over all modules and
18 of 20 in control logic (bars 26 and 14), with 99.3% of lines and 97.5% of
branches covered. The four survivors below cannot be seen at any port. Each argument was worked from the RTL and supported by
simulation, not by a formal proof.

======  =====================================================  =================================================
number  mutant                                                 why no port shows it
======  =====================================================  =================================================
0       gridder ``idle_q`` ignores ``ant_take`` and the first  ``grid_idle`` is read only at the start of the row
        two pipeline stages                                    pass (5 or more cycles after antenna 255, when no
                                                               antenna can be in those stages) and for the clear
                                                               after a drop, and a drop cannot occur within 7
                                                               cycles of the first take of a beat
8       bit 9 of the square of the high byte of a layer-3      the high byte of a part of the layer sum lies in
        sum, stuck at 0                                        -9 to 8 (section 2), so its square is at most 81
93      the sequencer's ``step_q`` loses its reset             every use of ``step_q`` outside the transform
                                                               phase is gated by a reset enable, and the phase is
                                                               entered only with ``step_q`` set to 0
104     the register file's reset copy stuck at 0              the reset only opens the entries' clock gates,
                                                               and every entry is written by a load before any
                                                               butterfly or store reads it
======  =====================================================  =================================================

4. Own checks
=============

The project's own checks are listed below with the bad input on which each
was seen to fail.

=========================  ==================================================  ==========================================
check                      what it holds                                       seen to fail on
=========================  ==================================================  ==========================================
``make fourstate``         no control output unknown after both resets at      ``+no_reset`` (resets never asserted):
                           their minimum lengths, Icarus, synthesized netlist  398 unknown cycles, FOURSTATE FAIL
``check_floorplan.py``     L outline, notch empty, pins on the west and        ``--selftest``: a macro turned R90, a cell
                           south edges, macro rows and orientations, layers,   in the notch, a pin on the east edge,
                           fence against 12% of the core, every fence member   every RVT cell swapped to SLVT, a cell
                           inside the fence and no other movable cell in it,   that is not a fence member moved into the
                           SLVT share against 35% of cells, eight chains from  fence, and on a stitched database a chain
                           ``scan_in`` to ``scan_out`` with one clock each     cut and a core flop fed from a lite_clk
                           and every scan flip-flop in one chain               flop, each caught
``scan_shift.py``          a pseudo-random pattern shifted through every       ``--selftest``: two neighbours of chain 1
                           chain in Icarus on the netlist, each flop's state   swapped in the chain list (2 flops wrong),
                           against its listed chain and position, and          and one SI tied low in a netlist copy
                           ``scan_out`` against the delayed, inverted input    (456 flops and 31 of 64 outputs wrong)
``regfile_slack.sh``       register-file read and write setup slack at SS on   its ``--selftest``: a negative slack and a
                           extracted parasitics, both reported, both >= 0      missing write group, each failing
=========================  ==================================================  ==========================================

The scan shift simulation has no timing. Its run-time models give each
flip-flop output 10 ps, so that a flop does not take its neighbour's new
value in the same step where the clock tree gives them different depths. It
therefore shows the wiring and order of the chains, not the shift timing,
which sign-off times in the shift mode. Both clock ports are driven by one
signal, so a chain listed with the wrong clock would not be caught there;
the floorplan check traces each chain's clock in the database.
