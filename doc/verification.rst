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
``malformed``               TLAST early and late, core reset in mid-sample, a table     0.7 s
                            access in the clear after a drop
``saturation``              grid cells and butterflies, both signs                      0.5 s
``core_reset``              ``rst_n`` alone in mid-traffic at 4 cycles, access in the   0.5 s
                            first cycle after it
``lite_reset``              ``s_axil_aresetn`` alone at 2 cycles, ``INT_LEN`` back to   0.5 s
                            1
``both_reset +seed=1``      both resets at their minimum lengths from a random state    1.1 s
``reset_sweep``             a reset in every cycle of a table and a screen transfer     0.4 s
``integration``             lengths 0, 1 and 2, ``INT_LEN`` written mid-integration     1.0 s
``port_edges``              ``rst_n`` first seen low at the edge where the beat         2.1 s
                            register empties, and at the four edges around it, with
                            beat 0 of the next sample kept offered; a second ``rst_n``
                            first seen low 256 to 259 cycles after a first one, around
                            the rise of ``s_axis_tready``; ``IMAGE_COUNT`` read while
                            the sink holds 16, a random number and 1 beats of the last
                            column
==========================  ==========================================================  ======

The bench takes at most twelve runs, so ``both_reset +seed=2``, a second
random start, runs as an extra bench of the sign-off configuration. It
counts for coverage and mutants, but not for the bench, gate-level or
release checks.

``port_edges`` fails on the RTL before the two port mends, each on its own.
With the ready of ``axis_in`` loaded regardless of ``rst_n``, beat 0 of the
next sample is taken at the second edge of the reset and lost, and the
sample is dropped (``DROP_COUNT`` reads 1 where 0 is expected, then the
output stream stops). With ``IMAGE_COUNT`` counted at the end of the last
column pass, each of the three reads with the sink held returns the new
count. These runs used a Verilator build of the bench outside the sign-off
(run port-edges in the run records).

The bench's own ready check allows ``s_axis_tready`` from 256 cycles after
a core reset, two cycles before its rise at 258 cycles (interface
description, section 7), so the exact cycle of the rise is checked through
the second resets of ``port_edges``. Beat 0 of a sample is offered
throughout, and the second reset is first seen low 256, 257, 258 or 259
cycles after the first one ends. Only at 258 and 259 is the beat taken, and
it is lost with the reset, so only those two samples are dropped. A clear
that ends one cycle early or late changes that outcome. Two copies of the
sequencer changed for this purpose each fail ``port_edges`` and pass the
other eleven runs of the sign-off bench. One sets the core ready when the
clear count reads 254, a cycle early, and ``DROP_COUNT`` reads 1 where 0
is expected after the reset at 257 (run ready-early). The other sets it in
the first cycle of the grid phase, a cycle late, and ``DROP_COUNT`` reads 0
where 1 is expected after the reset at 258 (run ready-late). The rise of
``STATUS[0]`` one cycle before the ready is seen only by polling, not at
its cycle. The bench cannot observe
``s_axis_tready`` at the second edge of a reset, since its handshake checks
start at the third, and no run holds an AXI4-Lite valid high through the
first edges of ``s_axil_aresetn``, so the AXI4-Lite readies' reset term is
not exercised by any run.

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

The sign-off mutant run on the RTL of release 1.4 (run function-14, and
run function-ready with the resets around the rise of ``s_axis_tready``
added to ``port_edges``) catches 27 of 30 mutants over all modules and 18 of 20 in control logic
(bars 26 and 14), with 99.3% of lines and 97.5% of branches covered. The
survivors are those of release 1.3's draw, with the register file's reset
copy numbered 104 in place of 103. The five survivors
are proved equivalent to the original design with SymbiYosys and the ABC
PDR engine (``make mutant-proofs``), one of them within the reachable range
of section 2. The table below lists them.

======  =============================================  ===================================================
number  mutant                                         result
======  =============================================  ===================================================
0       gridder ``idle_q`` ignores ``ant_take`` and    equivalent, since ``rows_start`` and
        the first two pipeline stages                  ``drop_clear`` come out the same with the mutant's
                                                       idle flags in every cycle
1       the table's chip enable held at 1, so the      equivalent, since the gridder and ``cfg_port``
        table is read and clocked in every cycle       use the read data only in the cycle after a
                                                       read that the original makes as well
8       bit 9 of the square of the high byte of a      equivalent within the reachable range, since the
        layer-3 sum, stuck at 0                        bit is 0 whenever the partial stage loads it
92      the sequencer's ``step_q`` loses its reset     equivalent, since an unknown ``step_q`` after
                                                       reset reaches no value that a unit reads
104     the register file's reset copy stuck at 0      equivalent, since an unknown reset reaches no
                                                       value that a unit reads
======  =============================================  ===================================================

Every proof runs on the RTL in functional mode, with ``test_mode`` and
``scan_en`` at 0 and each clock gate taken as an enable. Macro read data and
every signal from the ``lite_clk`` domain are free inputs, which covers any
macro content and any register access. The units' own assertions are left
to simulation. Comparison starts in the cycle after the first reset has
reached the units, because the state is undefined before it (section 1).

Mutant 0 changes only ``grid_idle``, which the sequencer reads in
``rows_start``, in ``drop_clear`` and through its own ``idle_q``. The proof
rebuilds the mutant's two idle flags beside the original ones on the whole
block and shows that both decisions are always the same, so the two designs
never part. The lengths of the clear and transform phases and the beat and
sample counts are free in this proof, which only adds behaviour.

Mutant 8 is proved in ``image_acc`` alone, on the assumption that the
squared part of a layer-3 sum lies within -4,096 to 4,095. Its high byte
then lies within -16 to 15 and its square is at most 256. The assumption is
about twice the bound of 2,070 derived in section 2 and is not itself
proved.

Mutant 1 holds ``tbl_ce`` at 1, so the table is read, and its clock gate
is open, in every cycle. This changes only ``tbl_rdata``, which the gridder
loads into its second pipeline stage and ``cfg_port`` into its merged word.
The proof rebuilds both units beside the original ones on the whole block
and gives them the mutant's read data, which equals the original's in the
cycle after a table read by the original and is free otherwise. The
original's own read data is free in every cycle, which covers a macro that
keeps its last word while its clock is stopped. Every output of the two
rebuilt units equals the original one wherever it is read. The proof
assumes that ``cfg_target`` holds from the read of a configuration access
to its merge, which ``cfg_port`` asserts in simulation (``request_held``)
and no proof shows, and it fails without that assumption. A bounded check
of ``axil_regs`` alone, with every input free, showed that it does not hold
the request by itself: a ``cfg_done`` that arrives while ``cfg_req`` is low
finishes the pending read (or write) at once, the next access is then
requested, and its index can change before its own ``cfg_done`` (a
counterexample at step 7). With ``cfg_done`` assumed low while ``cfg_req``
is low, the hold is proved (abc pdr), and a copy with the two targets
swapped fails. ``cfg_port`` raises ``cfg_done`` only from ``ack_q``, which
falls at the ``clk`` edge after ``cfg_req`` falls and so before the next
``lite_clk`` edge at the clock ratio of 2; this has been reasoned, not
proved. These checks ran outside the project's proof scripts. The proof of
mutant 1 is two-valued,
so the kit's SRAM model, which clears its contents when clocked with an
unknown address, is not covered before both resets.

Mutants 92 and 104 each remove a reset. Their proofs give the register an
unknown value wherever the original and the mutant differ and show, by
x-propagation, that no unknown value reaches a value that a unit reads. A
value that stays known is the same in both designs. The units are proved one
at a time, each with its inputs unknown wherever it does not read them, as
listed below.

=============  =================================================================
proof          result
=============  =================================================================
sequencer      with ``step_q`` unknown after reset, each output is known where a
               unit reads it (issue fields with ``iss_valid``, load fields with
               their write enable, addresses with the chip enable)
register file  with its reset unknown, an entry written since the last reset
               reads known
lane           write data is known with its enable, store tag and data with
               ``st_valid``
``image_acc``  with store tag and data unknown outside ``st_valid``, every
               output is known, and each macro pin where the macro uses it
block          every issue reads entries written since the last reset, and
               lane 1 stores whenever lane 0 does
=============  =================================================================

The unknown reset value of the sequencer proof includes 0, so it covers the
original sequencer as well, and both mutants rest on the same five proofs.
Every path between units passes a register, so the five results hold
together for the block, and every port and macro pin in use is known.

Each proof was seen to fail on a second, visibly different change, as listed
below.

=============  ===============================================  ==============
proof          change                                           counterexample
=============  ===============================================  ==============
0              mutant idle flag held at 1                       step 16
1              fresh read data only after a gridder read        step 262
8              bit 8 checked instead of bit 9                   step 5
sequencer      ``sample_count_q`` unknown after reset           step 1
register file  entries read without having been written         step 1
lane           read data unknown at an issue                    step 6
``image_acc``  store data unknown at a store                    step 4
block          writes on port 3 not counted                     step 912
=============  ===============================================  ==============

A run at 4 jobs took 24 min 42 s on the RTL of release 1.4, beside a
layout run (run proofs-14), 1,481 s of it for the sequencer proof. A
time-out, an undecided proof or a self-test that passes fails the run. Scan
mode and the behaviour before the first reset were not compared, and the way
the unit results combine for mutants 92 and 104 is argued above rather than
checked by a tool.

4. Own checks
=============

The project's own checks are listed below with the bad input on which each
was seen to fail.

=========================  ==================================================  ==========================================
check                      what it holds                                       seen to fail on
=========================  ==================================================  ==========================================
``make fourstate``         no control output unknown after both resets at      ``+no_reset`` (resets never asserted):
                           their minimum lengths, Icarus, synthesized netlist  398 unknown cycles, FOURSTATE FAIL
``check_floorplan.py``     L outline with the core one row inside it, die and  ``--selftest``: a macro turned R90, a cell
                           core on the frozen outline within 0.01 um,          in the notch, a pin on the east edge,
                           utilisation from 0.48 to 0.56, notch empty, pins    every RVT cell swapped to SLVT, a cell
                           on the west and south edges, macro rows and         that is not a fence member moved into the
                           orientations, layers, fence against 12% of the      fence, and on a stitched database a chain
                           core, every fence member inside the fence and no    cut and a core flop fed from a lite_clk
                           other movable cell in it, SLVT share against 35%    flop, then a die and core 4.32 um narrower
                           of cells, eight chains from ``scan_in`` to          and a die and core scaled to 0.9 each way,
                           ``scan_out`` with one clock each and every scan     each caught (run early-14)
                           flip-flop in one chain
``scan_shift.py``          a pseudo-random pattern shifted through every       ``--selftest``: two neighbours of chain 1
                           chain in Icarus on the netlist, each flop's state   swapped in the chain list (2 flops wrong),
                           against its listed chain and position, and          and one SI tied low in a netlist copy
                           ``scan_out`` against the delayed, inverted input    (456 flops and 31 of 64 outputs wrong)
``regfile_slack.sh``       worst setup slack at SS on extracted parasitics of  its ``--selftest``: nine planted faults
                           every path through a read multiplexer, every path   (a negative slack in each group, a missing
                           into an entry's D pin and every path into an        group, a group with no object, a planted
                           entry's clock-gate enable, each reported with its   exception, an unparsed line), each caught
                           count of violating endpoints, all >= 0, and no
                           false or multicycle path in the constraints
``make views-notch``       the hand-off abstract states the L, has every       ``--selftest``: in the abstract an
                           shape inside it, obstructions only on M1 to M9      obstruction and a pin in the notch, no
                           covering the L less pin access on each layer, none  outline, an implant obstruction, a pin 9
                           within its layer's spacing of a pin, at most 1,000  nm below the die, a gap in the M3 cover,
                           a layer, and ``VDD`` and ``VSS`` pins on M9; the    an obstruction on a pin, M9 in 1,036
                           hand-off GDS has no shape outside the L or in the   pieces, no VDD pin and an unknown line; in
                           notch                                               the GDS metal and a filler in the notch,
                                                                               M9 9 nm below the die and a label outside
                                                                               it; each caught
``make views-readback``    abstract and netlist read in OpenROAD, netlist,     every hold arc of the SS model made 5 ps
                           SDC, SPEF and Liberty in OpenSTA, each in a fresh   short: the bar fails (caught); earlier, a
                           session; at SS, TT and FF every timed port and      port name broken in a copy of the
                           check of the functional mode reads from the model   functional SDC stopped the reading on
                           at most 2 ps better and at most 25 ps worse than    warning 366
                           from the netlist
``make views-range``       the same read-back of the ports, with every data    the read-back at 1.25 times the slews on
                           input at 1.1 times its SDC driver's slew and every  release 1.1's views: 37 checks outside the
                           output at 1.75 times its SDC load, at SS, TT and    bar at SS (caught), and at 320 ps on every
                           FF                                                  input 287 (caught)
``make power-split``       the split of a sign-off run's power by unit, class  ``make power-split-selftest``: the power
                           and clock gate; every netlist instance has a row,   table with ``leakage_w`` renamed and with
                           every activity line is read, and the table's        ``total_w`` left out, both stopped with the
                           columns are exactly sign-off's, and no SRAM clock   columns named; the activity with
                           rises in more workload cycles than its enable is    ``u_grid0``'s clock running in every
                           high                                                cycle stopped on that gate; release 1.2's
                                                                               activity stopped on all ten SRAMs
``fence_legalise``         in every legalisation of the flow, no more than 1%  place-p's placement stage with the move of
(flow step)                of the register-file fence members moved more than  joining buffers to their loads left out:
                           5 um (the placer did not pack the group toward the  2,132 of 3,594 moved, the stage stopped
                           fence's edges)                                      (probe dpl-b)
``make mutant-proofs``     the five surviving mutants equivalent to the        a second, visibly different change for
                           original design (section 3), every proof decided    each proof, each failing with a
                           within its time limit                               counterexample; a 5 s limit, under which
                                                                               12 of 16 runs time out and the run fails
``make gate-proofs``       ``axis_in`` and ``axis_out`` equal, on every        a gate enable that misses one kind of
                           output and register in every cycle after a reset,   update in each unit (the head register's
                           to their form in release 1.2, whose stream ports    loads of a word being taken, the beat
                           reached their clock-gate enables                    register's shifts): each fails with a
                                                                               counterexample in the base case
=========================  ==================================================  ==========================================

The scan shift simulation has no timing. Its run-time models give each
flip-flop output 10 ps, so that a flop does not take its neighbour's new
value in the same step where the clock tree gives them different depths. It
therefore shows the wiring and order of the chains, not the shift timing,
which sign-off times in the shift mode. Both clock ports are driven by one
signal, so a chain listed with the wrong clock would not be caught there;
the floorplan check traces each chain's clock in the database.
