===========================================
Caliper-IMG imaging engine: design review
===========================================

1. Findings
===========

The architecture plan was reviewed against the requirements before design
work by reviewers who had no part in it, each working concrete cases through
one kind of failure. A second review of the plan added R1 to R3. The table
below keeps each finding with its failing case, its severity, the fix now in
the datasheet or the reason for none, and the test or run that covers it.
Run names are those of the testbench (``+test=NAME``) and of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - At 32,000 cells the 50% outline has a south arm 83.6 um high, below
       the 84.0 um macro height, and no allowed orientation fits.
     - serious
     - The southeast row stays upright only when the arm is at least 88 um
       high; otherwise the macros are placed upright in the full-height west
       half (see R3).
     - floorplan stage at the frozen outline, whose south arm of 101.52 um
       takes the southeast row, so the west-half fallback is not exercised;
       floorplan check in CI and on the final database (each macro in its
       planned quarter against its edge, R0 or MY, on the placement grid)
   * - B2
     - One lane needs about 29,200 cycles a sample, over the 19,500 limit;
       the three-lane figure was also low.
     - moderate
     - ``LANES`` is 2 or 3, chosen nearest 50,000 cells from the counts of
       both.
     - workload run (``FIGURE cycles_per_sample``); both cell counts in the
       run records
   * - B3
     - Four antennas of one beat on one layer need eight port slots, so six
       cycles from the stream handshake cannot hold.
     - moderate
     - An antenna is accepted when the gridder takes it from the beat
       register; the grid write is issued 5 cycles later.
     - gridder assertion that a grid read and a grid write never meet in
       one cycle; run ``collisions``; every output beat compared with the
       model in every run. Nothing checks the 5-cycle bound itself.
   * - B4
     - With the screen on port A only, two lanes store two pixels a cycle and
       cannot fill a ``u_sum`` word.
     - moderate
     - In a store both ports of each lane multiply by the screen.
     - workload run with screens other than 1.0 on layers 1 to 3
   * - E1
     - A core reset on beat 31 leaves the upstream sending beats 32 to 63,
       which are gridded as a new sample with TLAST at count 31.
     - moderate
     - TLAST must come with beat 63, else the sample is dropped, beats up to
       the next TLAST are discarded, the grids are cleared and
       ``DROP_COUNT`` counts it.
     - run ``malformed`` (TLAST early on beats 20 and 0, late by 1 and 5
       beats, core reset after 30 beats, each followed by a checked
       sample); run ``port_edges`` (core resets at five edges around the
       one where the beat register empties, with the source not reset: a
       beat 0 held through the reset is imaged, and the rest of a sample
       whose beat 0 was lost is dropped)
   * - E2
     - A screen write waiting on the engine when ``rst_n`` falls never gets
       its response; an AXI4-Lite reset during the wait gives a response for
       a write the master no longer has.
     - moderate
     - Table and screen accesses complete with SLVERR while the core is in
       reset or its clear; either reset clears the core side of
       ``cfg_port``; a completion is taken only while an access is
       outstanding; ``rst_n`` lasts at least 4 cycles.
     - run ``reset_sweep`` (core and AXI4-Lite resets at 18 offsets around
       a table write and a screen read, with the engine idle); run
       ``core_reset`` (table write and read during ``rst_n`` end with
       SLVERR); run ``lite_reset`` (table write in flight at the reset).
       No run makes the failing case, a screen write waiting on the engine
       when ``rst_n`` falls.
   * - E3
     - An AXI4-Lite reset at sample 60 of 100 returns the length to its
       reset value, so the image never ends or ends early.
     - moderate
     - The core copies ``INT_LEN`` at the first sample of each integration;
       0 is taken as 1.
     - run ``integration`` (lengths 0, 1, 2 and 5, a write in
       mid-integration); run ``lite_reset`` (reset in sample 2 of 2 and
       after sample 2 of 3)
   * - E4
     - A valid flip-flop behind a clock gate that is closed in reset keeps a
       random 1, so ``m_axis_tvalid`` rises after reset.
     - moderate
     - Every clock gate is held open while its domain's reset is asserted.
     - gate-level runs from random starts and from all ones; four-state
       check of control outputs after reset
   * - E5
     - Antennas at u = 4 and u = 5 of one row and layer share a word; the
       second reads the old word and its write erases the first.
     - moderate
     - Forwarding compares the word address and forwards the whole word.
     - run ``collisions`` (same cell, neighbouring cells of one word, one
       word two apart, alternating layers, disabled entries between, one
       word address on every layer); the workload table puts the four
       antennas of each beat in one word
   * - O1
     - An outer-layer column store at four pixels a cycle needs a read and
       a write of ``u_sum`` in one cycle, and 16 output beats in 8 cycles.
     - moderate
     - A column store runs at one word every two cycles, under the 32-cycle
       load of the next column; the output buffer holds a column's 16
       beats.
     - workload run over whole integrations (``cycles_per_sample``); run
       ``backpressure`` (beats held in the output register across a column
       store); the bench's check that ``m_axis_tvalid`` falls within every
       16 beats taken
   * - O2
     - The overlapped row store loses results because the next load writes
       entry 16 before the store reads it.
     - moderate
     - Rows are stored in register order and every overlapped load writes
       entries in the order in which the store reads them.
     - sequencer assertions (load before store read, read before write
       lands) in every run
   * - O3
     - At three lanes no issue order runs five 6-cycle stages back to back
       at a depth of 5; at two lanes none exists for a depth of 7.
     - moderate
     - The depth is 6; three lanes use 7-cycle stages.
     - schedule generator check; sequencer hazard assertions
   * - O4
     - A voltage added at the least significant bit leaves a blank image
       after ten halvings.
     - moderate
     - The voltage is shifted left by 8 before the grid add; a cell
       saturates beyond 18 coherent full-scale antennas.
     - model self-test (a single full-scale antenna, cell saturation); runs
       ``workload`` and ``saturation``
   * - R1
     - ``clk`` and ``s_axil_aclk`` enter on separate pins. A ``lite_clk`` to
       ``clk`` path that signs off with 0 ps of hold slack misses by 32 ps if
       the chip delivers ``s_axil_aclk`` 40 ps early, and no level checks it.
     - moderate
     - The integration notes allow at most 25 ps between the two clock
       pins, and every path between the clocks carries 25 ps of uncertainty
       above the limits in both checks.
     - SDC (inter-clock uncertainty of 55 ps setup, 33 ps hold), held to
       the limits by the early sign-off run in CI; slack at SS and FF by
       the timing sign-off once the block is routed
   * - R2
     - A misplaced TLAST starts a grid clear, and a literal reading of the
       SLVERR rule fails valid screen writes while the table and screens are
       idle.
     - moderate
     - SLVERR applies only to ``rst_n`` and the clear after it; in the clear
       after a dropped sample, accesses are served normally.
     - run ``malformed``, with a table write and read in the clear after
       each early TLAST. No run makes a screen access in that clear.
   * - R3
     - The fallback floorplan turned five macros by 90 degrees against the
       R0/MY rule, and one stack leaves 3 um for all pin channels.
     - moderate
     - Macros keep R0 or MY in every case; if the arm is too low the row
       moves upright into the west half.
     - floorplan check in CI (orientation R0 or MY)

2. Not changed
==============

The size limit of 100,000 cells is twice the estimate of 50,000 and was held
to be easy. It stays, because the estimate is only an estimate and synthesis
settings alone move the count by half. The measured count and the chosen
``LANES`` are recorded in the run records.

3. Findings during implementation
=================================

Layout and sign-off runs found the faults below in the implementation, not
in the plan. The table keeps them in the same form, with the run that
showed each and the run or check that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The bottom row's VSS rail lay on the die edge, where the grid has no
       via, and cut 1,002 cells off VSS (run signoff-a).
     - serious
     - The core is the L inset by one row along the south and north die
       edges and the notch's lower edge, and the rows fill it exactly.
     - grid and ir items of the full sign-off; the floorplan check (core
       area one row inside the L)
   * - I2
     - With the die-edge rows removed but the core left on the die, the
       detailed placer's check read the fence's top row as outside the fence
       (30 cells, run signoff-c).
     - moderate
     - As I1: rows and core agree, and the blocked anchor row of the
       earlier flow is gone.
     - placement item of the full sign-off: passes in runs signoff-f and
       signoff-h
   * - I3
     - One leaf of the ungated ``clk`` tree lay 130 um from its branch and
       clocked a port register 77 ps after the mean (port skew 77.4 ps
       against 50 ps) and the issue registers of the worst setup path (run
       signoff-c).
     - moderate
     - Moving far or late leaves and unbalanced clock gates to nearer tree
       nets after the tree (runs cts-l and cts-n) left setup at -61 to
       -79 ps at global routing, against -11.8 ps without the moves on the
       same placement (probe grt-j), and was taken out again. With the
       stock tree, grouped far sinks and the unpacked fence, port skew
       passes.
     - clocks item of the full sign-off: port skew passes in run signoff-f
       and in run signoff-h (45.5 ps at SS against 50 ps)
   * - I4
     - One gated leaf's far sinks lay on both sides of it, so one buffer at
       their centre left 19 of them up to 108 um away (clock slew 106.7 ps
       against 60 ps at TT, run signoff-c).
     - moderate
     - Far sinks are grouped within 11 um, one buffer a group.
     - clocks item of the full sign-off: the far sinks of leaves no longer
       show in run signoff-f; with I9 fixed, clock slew passes in run
       signoff-h (50.3 ps at TT)
   * - I5
     - The image-stream pins spread over 154 um while the output registers
       stood at its east end, and ``m_axis_tdata[3]`` was driven over 142 um
       (0.368 ns slew against 0.32 ns, run signoff-c).
     - moderate
     - The pins stand in one span centred on the cells of their nets.
     - electrical item of the full sign-off: passes in runs signoff-f and
       signoff-h
   * - I6
     - No repair ran after detailed routing, and a new session's detailed
       router treated the ECO as a full routing (runs eco-a and eco-b).
     - serious
     - The ECO round runs at the end of the routing session, on a SPEF
       written in a session of its own, and routes again only the nets that
       it destroyed.
     - probe eco-c; run signoff-f: setup -47.0 to -12.7 ps and hold -9.2
       to +7.9 ps, setup still open (see I12); run signoff-h: setup and
       hold met
   * - I7
     - Extraction in a session rewrote the routed wires of its database,
       keeping 253 of 183,205 patch rectangles (probe extract-a).
     - serious
     - No session that saves a database extracts it.
     - drc item of the full sign-off
   * - I8
     - Repair left buffers that joined the fence group outside the fence
       (127 of 463); the detailed placer then packed the whole group toward
       the fence's edges (1,823 of 3,131 members moved more than 5 um, 0.81
       density at the west edge), and detailed routing stalled there (runs
       route-h, route-i and route-j).
     - serious
     - Each buffer that joins the group is moved to its loads first, and
       every legalisation stops the stage if more than 1% of the members
       moved more than 5 um.
     - probe dpl-b (the check stops on the bad input); place-q and the
       legalisations of every later stage (0 members moved)
   * - I9
     - The tree builder left ``u_gridder.s3_read_sel[3]`` and three other
       registers on a second-level branch net of the register tree, 91 um
       from its driver beside 11 leaf buffers: clock slew 188.85 ps at TT
       against 60 ps (run signoff-f).
     - moderate
     - The far-sink step splits register sinks off branch nets too, each
       group with its own buffer.
     - probes cts-q and grt-l (no register more than 45 um from its clock
       driver); clocks item of the full sign-off: passes in run signoff-h,
       clock slew 50.3 ps at TT
   * - I10
     - The ECO round set every LOCKED cell PLACED after its legalisation,
       the floorplan's 4,396 taps included; the floorplan check then read
       176 taps inside the fence as non-members (run signoff-f).
     - minor
     - The round releases only the cells it locked (commit fd28dff).
     - the floorplan check on the final database: passes in run signoff-h
   * - I11
     - With SLVT cells placed by repair, the filler placement stopped with
       DPL-0050, no fillers for SLVT (scratch session on signoff-e's routed
       block); the round's retry wrapper passed the router an unsubstituted
       report path and stopped the stage after a clean ECO route (run
       signoff-e).
     - serious
     - SLVT fillers in the filler list (commit 63beca5); the command built
       as a list (commit b987120).
     - run signoff-f, whose routing stage finished with fill
   * - I12
     - The ECO round timed the nets that its repair rebuilt with wire-load
       models (EST-0027), so its estimate read +10.4 ps where the next
       extraction, as sign-off, read -12.7 ps on ten register-file read
       paths (run signoff-f, probe measure-a).
     - serious
     - The ECO stage repeats rounds on a fresh extraction of its own
       result until setup, hold, slew and capacitance are met, up to three
       (commit a367044).
     - run signoff-h: two rounds, -33.6 to -1.1 to +7.2 ps setup on the
       extraction; sign-off setup +7.2 ps at SS, hold +6.9 ps at FF
   * - I13
     - Read against the netlist with its SPEF, release 1.0's timing models
       were up to 81 ps optimistic on output hold, 41 ps on input hold and
       33 ps on input setup at SS (443 of 444 checks outside the bar). The
       model writer sets the SDC's derates aside, its clock-to-output arcs
       carry the latest arrival only, the input pins held the SDC's
       external load and the inputs had ideal slews.
     - serious
     - Derated delays are annotated before the model is written, each
       clock-to-output arc is set to the measured late arrival and gets an
       early twin, loads are cleared and input slews kept; the read-back
       compares every port at SS, TT and FF against a bar of +2 / -25 ps
       and fails otherwise (commits 1bc2022 and b2b77be).
     - probe model-a on signoff-h's database: 444 checks within +1.0 and
       -0.2 ps at every corner; release 1.0's models fail the bar; run
       signoff-j: the same figures, views-readback passes
   * - I14
     - Release 1.0's abstract copied 107,091 obstruction shapes from the
       routed block, 93,281 of them on threshold-implant layers.
     - minor
     - One obstruction cover of the L on each routing layer less pin
       access, 1,710 rectangles, with rules for layers, cover, spacing to
       pins, count and supply pins (commit 1bc2022).
     - views-notch with its planted faults; release 1.0's abstract fails
       the new rules; run signoff-j: views-notch passes
   * - I15
     - The views record stated that the M9 straps reach 9 nm past the die's
       south and north edges. They end 9 nm past the core's edge, 0.261 um
       inside the die's, so no shape lay outside the outline.
     - minor
     - No change to the layout. A rule that no shape of the abstract or the
       GDS lies outside the L, with planted faults 9 nm below the south
       edge (commit 1bc2022).
     - views-notch; on release 1.0's flow GDS the rule fails on the
       notch's blockage marker (layer 31/0), which the hand-off GDS leaves
       out
   * - I16
     - A source not reset with ``rst_n`` keeps beat 0 of the next sample
       offered, and ``rst_n`` is first seen low at the edge where the beat
       register empties. ``s_axis_tready`` is high at the second edge, the
       beat is taken while ``axis_in`` is in reset and lost, and the sample
       is dropped. The AXI4-Lite readies had the same structure.
     - serious
     - The ready registers of ``axis_in`` and ``axil_regs`` also see the
       reset input, so each port is closed from the second edge of its
       reset.
     - run ``port_edges`` (fails on the RTL before the change)
   * - I17
     - With the sink stalled in the last column of an image,
       ``IMAGE_COUNT`` already counted the image, for as long as the stall
       lasted.
     - moderate
     - ``axis_out`` registers the handshake of the beat with TLAST, and the
       sequencer counts it one cycle later.
     - run ``port_edges`` (fails on the RTL before the change)
   * - I18
     - The floorplan stage sized the outline from the cell area unless a
       frozen outline file existed, and none was kept. By the sizing rule a
       design with 207 um2 less cell area (1.8% of the standard cells)
       rounds to 319.68 um wide, and the checks held only the die's upper
       bound and its L shape.
     - moderate
     - The frozen outline is kept in ``flow/outline.tcl``. The floorplan
       stage reads it and stops outside 0.48 to 0.52 starting utilisation,
       and the floorplan check compares the die and core with it and holds
       the utilisation.
     - floorplan check and its self-test (a die 4.32 um narrower, a die
       scaled to 0.9); the sign-off limits on die width and height

4. SRAM clock gates
===================

A clock gate in each SRAM wrapper, enabled by the SRAM's chip enable, was
reviewed against the requirements and the plan by a reviewer who had no part
in it, before it was first built through global routing (G1 to G3). It did
not enter release 1.2, because global routing left a setup miss of 30 to
48 ps on the output stream's head-register gate. Release 1.3 carries it,
with the cause of that miss fixed (``runs/sram_clock_gates.rst``), and the
change as built was given to a second reviewer with the requirements and
the plan alone (S1 to S5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate enable held at 1 is the ungated design, and the bench, whose
       results do not depend on the SRAMs' idle cycles, cannot tell the
       two apart; a gate stuck open would be seen only in the power
       report.
     - medium
     - With the gates, the power split must fail where an SRAM's clock
       rises in more workload cycles than its enable is high. It lists both
       figures already.
     - ``make power-split``, which stops on an SRAM clock that rises more
       often than its enable is high (seen to stop on release 1.2's
       activity, every SRAM at 100% against 0.8 to 6.1%), and whose self-test
       plants ``u_grid0``'s clock running in every cycle
   * - G2
     - The plan holds every clock gate open while its domain's reset is
       asserted. A gate on the chip enable alone breaks that rule, and
       with the reset term the SRAMs would see edges with the enable low.
     - low
     - An exception in the clocking section for the SRAM gates, since the
       SRAMs have no reset.
     - bench runs ``core_reset``, ``both_reset`` and ``reset_sweep`` with
       the gates in place (16 of 16 passed on the RTL of commit bff840e)
   * - G3
     - The enable rates quoted for the change come from the workload, which
       processes samples in 57% of its cycles. At 19,500 cycles a sample,
       back to back, the plan's schedule keeps a grid enabled in at least
       9.2% of cycles and the layer sum in 7.9%.
     - low
     - The gain is stated for the workload, and as at least 23 mW of the
       macros' 26.9 mW clock-pin power for a channel in operation.
     - ``runs/power_recovery.rst`` section 1.5
   * - S1
     - The channels beside the macros' pins keep no row, so a gate placed
       beside its macro's clock pin is legalised away from it, and an ICGx1
       then drives the macro's 25 fF pin over a long wire (291 ps slew at SS
       in probe cand-c), with the tap chosen for a position the gate does
       not keep.
     - moderate
     - Each gate is sized to ICGx4, placed on the side that the pins face
       and legalised before its tap is chosen. The planned blockages over
       the channels were not used, because the global placer counts every
       blockage against the register-file fence's capacity.
     - ``flow/scripts/clock_report.tcl`` on the global-route database of
       cand-e: gates 3.7 to 7.0 um from their pins and 64 to 68 ps of slew at
       SS, except the table's, 37.4 um away and 108.6 ps
   * - S2
     - The tap rule could pick a gated or inverted tree net, so that a macro
       is clocked only when a register gate is open.
     - moderate
     - No change: the candidates are the nets reached from the gate's
       original clock net through buffers alone (``tree_nets`` in
       ``cts.tcl``), which excludes every gated and inverted net.
     - sign-off's gate-level simulation of the routed netlist with the
       workload and every other bench test
   * - S3
     - The SRAM power rests on the macros' abstract Liberty views, and the
       workload processes samples in only part of its cycles.
     - low
     - The figures are marked as estimates on the SRAM views, and the gain
       is given for the workload and for a channel in operation.
     - ``runs/sram_clock_gates.rst``; integration notes, power section
   * - S4
     - The plan holds every gate open in reset, and the SRAM gates are not.
     - low
     - The datasheet's clocking section states the exception and lists
       every gate with its enable.
     - four-state check of the synthesized and routed netlists
   * - S5
     - The change edits frozen RTL and the floorplan and clock scripts, so
       it must be a new implementation rather than an ECO on the routed
       block.
     - low
     - Release 1.3 is a full implementation from synthesis, and the
       ``axis_in`` and ``axis_out`` changes are proved equal to release 1.2
       (``make gate-proofs``).
     - ``make signoff`` of the release commit
