Release 1.4
===========

Release 1.4 mends two faults at the ports and holds the outline at its
frozen size. It is a new implementation from synthesis inside the frozen
outline, with the flow scripts of release 1.3. What it changes:

- RTL: the ready registers of ``axis_in`` and ``axil_regs`` load their next
  value through the reset input itself, so ``s_axis_tready`` and the
  AXI4-Lite readies are low from the second edge of their reset, when the
  registered reset already holds the logic behind them (review table, I16);
- RTL: ``axis_out`` registers the handshake of the beat with TLAST, and the
  sequencer counts ``IMAGE_COUNT`` from it one cycle later, in place of the
  end of the last column pass (I17);
- flow: the floorplan stage reads the frozen outline (``flow/outline.tcl``,
  324.00 x 203.04 um) and stops when the starting utilisation leaves 0.48
  to 0.52; the floorplan check compares the die and the core with it and
  holds the utilisation (I18); the sign-off limits hold die width and
  height;
- tests: bench run ``port_edges``; ``both_reset +seed=2`` moves to an extra
  bench, since the bench takes twelve runs.
- flow, after the first layout attempt (section 2.2): detailed routing and
  the ECO rounds are separate stages, and each ECO round repairs setup
  first by threshold flavour alone, which keeps every wire;
- flow, after the second (section 2.3): two clock stages after the ECO
  rounds give every register clock pin over 50 ps at TT a leaf buffer and
  run the ECO rounds again on the result (section 2.4).

Run signoff-r ended SIGNOFF PASS, but on a build folder that held earlier
runs' stages (section 2.4). Section 2.5 gives the run from an empty build
folder.

1. Function
===========

The runs below were made on the release RTL before the layout.

=================  ===============================================================
run                result
=================  ===============================================================
function-14        sign-off ``lock``, ``design``, ``bench``, ``coverage`` and
                   ``mutants``: 5 passed, none failed; 18,604 cycles a sample;
                   lines 99.3%, branches 97.5%; mutants 27 of 30 and 18 of 20
port-edges         ``port_edges`` passes on 93ebd7f and fails on the RTL before
                   each of the two port mends on its own
lanes3-bench       workload at three lanes: 16,300 cycles a sample
proofs-14          ``make mutant-proofs``: every proof passes and every
                   self-test fails; ``make gate-proofs`` passes
=================  ===============================================================

On the RTL before the mends, ``port_edges`` fails at its fifth trial, the
reset first seen at the edge where the beat register empties:

::

    STEP 4 at cycle 132805
    ERROR cycle 134138: read 0x0014: expected 00000000 under mask ffffffff, got 00000001
    ERROR cycle 534140: output stream stuck at beat 2048, waiting for 2560
    BENCH FAIL port_edges

With only the ready mended and ``IMAGE_COUNT`` still counted at the end of
the column pass, it fails on the three reads taken with the sink held:

::

    ERROR cycle 173800: read 0x0018: expected 00000001 under mask ffffffff, got 00000002
    ERROR cycle 195464: read 0x0018: expected 00000002 under mask ffffffff, got 00000003
    ERROR cycle 217116: read 0x0018: expected 00000003 under mask ffffffff, got 00000004
    BENCH FAIL port_edges: 3 errors

The mutant draw keeps release 1.3's five survivors, with the register
file's reset copy numbered 104 in place of 103, and the proof files follow
the new number. The gate proofs compare ``axis_in`` and ``axis_out`` with
release 1.2's with the new reset input of ``axis_in`` held high, since
release 1.2 had none. The three-lane bench fails ``axil`` and
``core_reset`` only where they read the lane count from ``PARAM``, which
the cases expect to be 2.

2. Layout
=========

2.1 Run signoff-p (stopped)
---------------------------

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of 93ebd7f, with ``build/`` linked to an empty folder
under /var/cache (run signoff-p), from 13:39 UTC. During detailed routing
the clone was moved on to ae32656, which changes only test cases, the bench
list and documents, so that the sign-off would run the final bench. The run
was stopped at 18:42 UTC, 5 h 3 min in, during its first ECO round,
because that round, a probable second one and the sign-off could not end
within the session. No routed database, GDS or views of release 1.4 exist.
The stages took:

=====================  ===========  ==========================================
stage                  runtime      result
=====================  ===========  ==========================================
synthesis              202 s        96,435 cells before scan, 11,509 um2
                                    with scan flip-flops counted
floorplan              20 s         frozen outline, starting utilisation 0.497
global placement       1,028 s
detailed placement     293 s
clock tree and repair  2,062 s      setup -0.52 ps, hold +10.93 ps
global route           816 s        +0.94 / +10.03 ps, no overflow
detailed route         168 min      0 violations after 15 iterations
first ECO round        stopped      see below
=====================  ===========  ==========================================

Global placement, the clock tree and the early checks shared the cores with
the mutant proofs and the function checks of section 1, which lengthened
those stages. Detailed routing ran alone. It went from 33,306 violations
after the first iteration to 133 after the tenth, most of them end-of-line
keep-out and spacing errors at the register-file fence near (80, 40) um and
at the west-edge pins, and to 0 in the stubborn-tiles iteration.

The flow's own extraction of the first route read setup -74.72 ps at SS and
hold +2.15 ps at FF (signoff-o: -85.00 / -4.59). The first ECO round
repaired at its margin of 30 ps to an estimate of +30.04 / +10.03 ps with
521 new or changed cells and 1,299 nets to route again. The router's first
iteration on those nets found 11,342 violations, and its second stood at
70% with 5,877 violations after 25 minutes when the run was stopped.

The tree stage left 14 of the 135 ``clk`` port registers more than 25 ps
from the mean, the worst ``s_axis_tready`` at 33.8 ps, after the
port-register step had moved five groups (signoff-o: none over 25 ps). The
one setup miss at the tree stage, -0.52 ps, was an input path from
``s_axis_tvalid`` into the beat register, whose clock arrived at 408.4 ps
against 471.0 ps at the port reference. Port skew and every sign-off figure remain
unmeasured for this layout.

2.2 Flow changes after signoff-p
--------------------------------

Two changes to the routing stage came out of signoff-p. Neither touches
the RTL, the constraints or the stages before routing.

- Detailed routing and the ECO rounds are separate stages (commit
  b1e5e47): ``detail_route.tcl`` saves ``10_routed_first.odb`` under its own
  content stamp, and ``eco_route.tcl`` loads it and runs the rounds and the
  fill. A change to the rounds, or a session that ends during them, no
  longer costs the detailed routing again.
- Each ECO round first repairs setup by threshold flavour alone (commit
  f5caafe). The kit's LVT, RVT and SLVT cells have the same size, pins and
  routing obstructions and differ only in their implant layers: all 424
  pairs compare equal (probe vt-lef). A cell that changes flavour only
  therefore keeps its wires and its extraction. The sizing and buffering
  repair at the round's margin runs only when the flavour step leaves setup
  under the goal of +5 ps.

The probes ran on signoff-p's first route and its extraction, which the
routing stage of the same inputs repeats exactly:

=========  ==========================================================
probe      result
=========  ==========================================================
vt-a       ``repair_timing -setup -sequence vt_swap`` at a margin of
           10 ps: -74.72 ps (TNS -2.615 ns, 158 endpoints) to an
           estimated +10.51 ps in 47 s; 111 cells to SLVT, one cell
           resized, one pin swap; no flip-flop changed
eco-v      the round as committed, without its detailed route: 111 cells
           change flavour only; 18 slew buffers, 62 hold buffers and one
           resized cell, so 81 cells and 165 nets to route again, against
           521 and 1,299 in signoff-p's round 1
loss-a     the worst first-route path, from ``u_sequencer.iss_dst_b[6]``
           to ``g_lane[1].u_lane.g_mult[1].x_im[8]``, reads +8.7 ps on a
           global-route estimate and -74.7 ps on the extraction, with the
           same clock skew between its registers (-53.5 and -52.9 ps);
           its data path is 80 ps longer on the extraction, 33 ps of it
           at one OAI21x1 whose load grows from 12.2 to 17.2 fF
=========  ==========================================================

Probe loss-a also compared the wire capacitance of a sample of signal
nets: over the 232 nets read on both, the extraction gives 0.93 of the
global-route estimate (1.00 over the 39 nets above 5 fF). The loss of the
first route is therefore not a scale on capacitance but lies on single
long nets and their resistance, which the probe did not compare.

2.3 Run signoff-q
-----------------

``make signoff`` ran again in signoff-p's clone (run signoff-q), moved to
commit f5caafe, with its defaults (``THREADS`` 8, ``ROUTE_THREADS`` 14),
from 19:37 UTC. The stages through ``9_global_route.odb`` were reused by
their content stamps, since their inputs had not changed; they are those
of section 2.1. The routing stages took:

=====================  ===========  ==========================================
stage                  runtime      result
=====================  ===========  ==========================================
detailed route         172 min      0 violations after 15 iterations, the
                                    same counts as signoff-p (33,306 after
                                    the first); peak 38.6 GB
ECO rounds and fill    91 min       one round; peak 42.6 GB
=====================  ===========  ==========================================

The ECO stage read, on the flow's own extraction (setup at SS, hold at
FF):

::

    ECO round 1, before repair
    worst slack max -74.72
    worst slack min 2.15
    tns max -2615.42
    ECO round 1: setup 10.51 ps after the threshold step
    [INFO RSZ-0032] Inserted 62 hold buffers.
    ECO round 1: 111 cells changed flavour only
    ECO round 1: 81 new or changed cells, 165 nets rerouted
    ECO round 2, before repair
    worst slack max 9.96
    worst slack min 9.41
    ECO round 2: the last repair's estimate read 0.55 ps worse on the extraction
    ECO: met before round 2's repair

The incremental detailed route of the round, in a session that had loaded
the first route, went 3,555, 576, 500, 22, 3, 1, 1 and 0 violations in
79 minutes, and the antenna check found no violation. Its first iteration
found 1,374 violations at 30%, against 8,924 for a first route there, so
the router kept the wires of the untouched nets; the old reading of run
eco-b, that a loaded block is routed again in full, does not hold for
this router. The round's estimate and its extraction differ by 0.55 ps,
against 18 to 61 ps in the rounds of signoff-n and signoff-o, whose repairs
rebuilt the nets of the failing paths.

The sign-off of the build (``make signoff`` continues into ``signoff
run`` and the own checks) read setup +9.96 ps at SS and hold +9.41 ps at FF
(``build/signoff/full/timing``, the flow's own extraction read the same
two figures), and failed on clock slew::

    FAIL  clocks       14 of 16 items passed, 2108 s
            fail slew/func/TT: 66.421 ps (at most 60), u_image_acc.read_q[32]$_SDFF_PP0_/CLK; 2 of 6508 pins over
            fail slew/shift/TT: 66.421 ps (at most 60), u_image_acc.read_q[32]$_SDFF_PP0_/CLK; 2 of 6508 pins over

Probe cslew-a read the final database at TT and took the two pins for the
clock pins of ``u_image_acc.read_q[32]`` and ``read_q[20]``, both on
``clknet_4_11_0_u_image_acc.read_gclk``, driven by a BUFx12f at (160, 50)
um, which also drives the two buffers that the tree stage's far-leaf split
put at (213, 91) and (121, 73) um, and an inverter load. The net carries
30.0 fF of wire. That reading of the second pin was wrong: probe cslew-b
(section 2.4) read every pin's slew on sign-off's TT extraction, and
``read_q[20]`` has 26.4 ps; the second pin over 60 ps is
``g_lane[1].u_lane.g_mult[1].x_re[11]`` (60.5 ps), on a lane leaf net.

The run ended::

    SIGNOFF FAIL caliper_img (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the record too, so ``runs/signoff.csv`` stays as
it is. Its figures: setup +9.96 ps at SS, hold +9.41 ps at FF, port skew
30.2 ps, IR drop 0.50%, block power 48.76 mW on the workload at TT
(target 50.0 mW; standard cells 8.92 mW against 8.79 in signoff-o; 1.40
mW of leakage over all instances, SRAMs included, which this record
first gave as the standard cells' own; an estimate on the SRAMs' abstract
views), 96,435
synthesized cells, 12,531 um2 of cells, 0.839 m of wire, 18,604 cycles a
sample.

The own checks that ``make signoff`` runs after the sign-off ended ``10
passed, 0 failed``: the floorplan check on the final database, the scan
shift and its self-test, the four-state check of the final netlist, the
register-file slack, the notch cut of the views, the views' read-back
(all 444 checks within +2 / -25 ps at SS, TT and FF, ``m_axis_tready``
within 0.3 ps) and their range check, and the power split with its
self-test. The views therefore meet the bar that release 1.3's missed at
``m_axis_tready``, but they are not handed off, since the release is not
signed off.

2.4 Clock slew ECO and run signoff-r
------------------------------------

Probe cslew-b read signoff-q's final database on sign-off's TT extraction
(the same SPEF serves every corner). The two register clock pins over
60 ps are ``u_image_acc.read_q[32]`` (66.4 ps) and
``g_lane[1].u_lane.g_mult[1].x_re[11]`` (60.5 ps, with ``x_re[6]`` at
59.9 ps beside it). 22 register clock pins on 7 leaf nets read over
50 ps. Each of those nets is driven by a BUFx12f or a BUFx8, and its slow
sinks lie 20 to 30 um from the driver behind a resistive wire: the
``u_image_acc.old_gclk`` leaf carries 3.4 kOhm over about 25 um, and its
sinks read 49 to 59 ps against 15.5 ps at the driver. On the
``read_gclk`` leaf, ``read_q[32]`` lies on the way to a far-sink buffer of
the tree stage, whose own input reads 91 ps. The tree stage times its
clock wires as M5, so it does not see this resistance. The inputs of the
tree's upper buffers read up to 133 ps. No limit applies to them, and they
were left as they are.

The mend is two flow stages after ``10_routed.odb``, at commit ce485c4:

- ``make clock-eco`` (``clock_eco.tcl``, one TT session) extracts the
  routed block. It gives every register clock pin over 50 ps a leaf
  buffer: a BUFx8 for each group of slow sinks within 20 um, at the
  group's centre and driven by the old net. Only the new buffers are
  legalised, and only the old and new nets are routed again. The stage
  then extracts the block again and stops if a pin is still over 60 ps.
- ``make clock-rounds`` (``clock_eco_rounds.tcl``) takes the fill out and
  runs the ECO rounds of ``eco.tcl`` again on that result. It then puts
  the fill back, and ``clock_slews.tcl`` lists the register clock slews
  at TT on the rounds' last extraction. It removes the database if a pin
  is over 60 ps.

The limit of 50 ps lies 10 ps under sign-off's, so that a rerouted net
does not bring a remaining sink over. ``clock_slews.tcl`` was run on
signoff-q's ``10_routed.odb`` (probe cslew-fail) and stopped with an
error on the two pins over 60 ps.

Run signoff-r is ``make signoff`` in the same clone at ce485c4, with
``THREADS`` 8 and ``ROUTE_THREADS`` 14. The stages up to ``10_routed.odb``
were reused by their content stamps. The two clock stages ran first as
``make clock-eco`` and ``make clock-rounds`` in that clone, from the same
scripts, and ``make signoff`` reused them as well:

=====================  ===========  ==========================================
stage                  runtime      result
=====================  ===========  ==========================================
clock ECO              65 min       8 leaf buffers on 7 nets for 22 sinks;
                                    15 nets rerouted (397, 239, 240, 0
                                    violations); no antenna violation; peak
                                    41.1 GB
ECO rounds and fill    75 min       one round: 2 cells changed flavour, 30
                                    hold buffers on 20 endpoints, 39 new or
                                    changed cells and 78 nets rerouted (263,
                                    164, 161, 2, 0 violations); peak 42.5 GB
=====================  ===========  ==========================================

On the clock stage's own extraction, every register clock pin was under
60 ps at TT, and the worst read 51.9 ps (``u_image_acc.low_q[38]``, which
was not moved). The new buffers, however, moved their registers' clocks
about 23 to 25 ps later at SS and FF (by the change of the slack of the
paths named below). Setup fell from +9.96 to +1.55 ps at SS
(``u_image_acc.old_q[2]`` into ``total_q[24]``). Hold fell from +9.41 to
-9.73 ps at FF, on ``u_image_acc.cross_q[39]``, ``low_q[46]`` and
``low_q[47]``, whose own slews, 54.0 to 54.8 ps, had been under the
sign-off limit (TNS -25.66 ps). The header of ``clock_eco.tcl`` at
ce485c4 expected a shift of a few ps, and that of ``clock_eco_rounds.tcl``
gave 20 to 24 ps; commit 70225ec rewrote both headers to state the shift
as about a buffer's delay. The rounds stage then read::

    ECO round 1: setup 10.45 ps after the threshold step
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 30 hold buffers.
    ECO round 2, before repair
    worst slack max 10.18
    worst slack min 10.07
    ECO round 2: the last repair's estimate read 0.27 ps worse on the extraction
    ECO: met before round 2's repair
    clock slews at TT: 6508 register clock pins, worst 51.9 ps (u_image_acc.low_q\[38\]$_SDFF_PP0_), 0 over 60 ps

``make signoff`` started at 05:21 UTC. It reused every stage through
``10_routed_clock_rounds.odb``, then ran the finish, the GDS, the views and
the picture. The sign-off run took 43 min (its DRC check 2,534 s), and the
own checks followed. The sign-off ended::

    PASS  clocks       16 of 16 items passed, 1657 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock slew items read 51.901 ps at TT (at most 60) on
``u_image_acc.low_q[38]``, with 0 of 6,508 pins over, in both modes. The
figures of the run: setup +10.19 ps at SS
(``u_sequencer.iss_dst_a[0]`` into ``g_lane[0].u_lane.g_mult[0].x_im[3]``),
and hold +10.07 ps at FF (``u_image_acc.high_re_q[39]`` into
``power_q[25]``/SI), the same as the rounds stage's own extraction. Port
skew 30.0 ps at SS in ``func``, IR drop 0.49%, and 48.77 mW on the workload
at TT (standard cells 8.93 mW, of it 0.11 mW leakage, by the own power
split; all instances leak 1.40 mW; SRAMs 39.85 mW, stated and Liberty). 96,435 synthesized cells, 103,831 placed cells (3.3%
SLVT), 12,535 um2 of cells, 0.839 m of wire, DRC and LVS clean, and
18,604 cycles a sample. The record passed with the recorded figures, so
``runs/signoff.csv`` stays as it is.

The own checks that ``make signoff`` runs after the sign-off ended ``10
passed, 0 failed``. They are the floorplan check on the final database,
the scan shift and its self-test, the four-state check of the final
netlist, and the register-file slack (read +10.2 ps, write +17.1 ps,
enable +86.9 ps). Then come the notch cut of the views, the views'
read-back (all 444 checks within +2 / -25 ps at SS, TT and FF,
``m_axis_tready`` within 0.3 ps), their range check (all 444 within the
bar at 320 ps on every data input and every output at its limit), and
the power split (standard cells 8.927 mW) with its self-test.

signoff-r does not count as release 1.4's sign-off. Its build folder held
the stage databases of runs signoff-p (up to global routing, built at
93ebd7f, whose checkout moved to ae32656 during detailed routing) and
signoff-q (first detailed route and ECO rounds, built at f5caafe), and
the two clock stages run by hand, and it built only the finish, the GDS,
the views and the picture. A content stamp covers the files that its
stage lists; it does not cover the tools, the platform, files that a
stage script reads beyond its list, or whether the router and the ECO
rounds give the same database again.

2.5 Run signoff-s from an empty build folder
--------------------------------------------

Run signoff-s is ``make signoff`` at 70225ec in a fresh clone of the
repository under /var/cache, with ``build/`` linked to an empty folder,
at the default ``THREADS`` (8) and ``ROUTE_THREADS`` (14). It started on
2026-12-28 at 08:35 UTC. The flow of 70225ec differs from that of ce485c4
only in the header comments of ``clock_eco.tcl`` and
``clock_eco_rounds.tcl``. Each stage database is compared byte for byte
with the one of the same name in signoff-r's build folder as it ends
(``cmp``):

=====================  ===========  ==========================================
stage                  runtime      result
=====================  ===========  ==========================================
synthesis to scan      4 min        ``1_synth.odb``, ``2_floorplan.odb``,
                                    ``3_pdn.odb`` and ``4_scan.odb`` the same
                                    as signoff-r's; ``synth.v`` differs
                                    only in the clone's path in its source
                                    attributes
global placement       791 s        the same
detailed placement     246 s        ``6_placed.odb`` and ``7_stitched.odb``
                                    the same
clock tree and repair  2,063 s      ``8_cts_tree.odb`` and ``8_cts.odb`` the
                                    same
global route           828 s        the same; +0.94 / +10.03 ps, no overflow
detailed route         11,231 s     0 violations (33,306 after the first
                       (187 min)    iteration, 7,992 after the second, as
                                    in signoff-p); ``10_routed_first.odb``
                                    the same; peak 39.9 GB
ECO rounds and fill    6,289 s      one round, 81 new or changed cells and
                       (105 min)    165 nets rerouted, then met at +9.96 /
                                    +9.41 ps; ``10_routed_eco1.odb`` and
                                    ``10_routed.odb`` the same, and
                                    ``10_routed.spef`` the same but for its
                                    date line; peak 43.5 GB
clock ECO              stopped      started at 14:36 UTC; see below
=====================  ===========  ==========================================

Every database that signoff-s built, from ``1_synth.odb`` to
``10_routed.odb``, is byte for byte the one that signoff-r's build folder
holds under the same name, so on this machine the stages that signoff-r
reused from signoff-p and signoff-q rebuild the same from an empty build
folder at the release commit. That is not a sign-off: the clock stages,
the finish, the GDS, the views, the sign-off run and the own checks of
signoff-s have not ended. The run was ended during the clock ECO stage,
about 6 h 40 min after it began, by the end of the working session on
this machine: its stage times add up to more than one session, about
9 h 30 min on the figures of signoff-q and signoff-r. The same ``make
signoff`` in the same clone would resume at the clock ECO stage from the
databases above, all built at the release commit in that clone, but a
resumed run again reuses stages by their content stamps.
Until one ``make signoff`` has built release 1.4 from an empty build
folder to the end of the own checks, with SIGNOFF PASS, release 1.4 is
not signed off.

3. What remains
===============

- The clock slew of section 2.3 is mended by the two clock stages of
  section 2.4, and ``layout_1_4`` is closed. The cause lies in the tree
  stage, which times clock wires as M5 and leaves leaf sinks 20 to 30 um
  behind a resistive wire. It stays unmended there, and the clock stages
  cost about 2 h 20 min of routing. The tree's upper buffer inputs read up
  to 133 ps at TT; no limit applies to them.
- Setup in the ECO rounds is still won by threshold flavour: 111 cells
  went to SLVT in the first rounds, and 2 more changed flavour in the
  clock stage's round. Their leakage counts against the standard-cell
  power target (``power_recovery``).
- The fill step appears in three stage scripts.
- No ``make signoff`` has built release 1.4 from an empty build folder to
  the end (section 2.5). The flow's stage times, about 9 h 30 min on this
  machine, exceed one working session; detailed routing (187 min), the
  ECO rounds (105 min) and the two clock stages (about 2 h 20 min in
  signoff-r) take most of it.
- The rest of ``signoff/pending`` stays as it was.
