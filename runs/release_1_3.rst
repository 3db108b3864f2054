Release 1.3
===========

Release 1.3 gates each SRAM's clock on its chip enable, with the cause of
the setup miss that kept the gates out of release 1.2 found and fixed
(``runs/sram_clock_gates.rst``), and gives the timing models tables over
input slew and output load (``runs/power_recovery.rst``, section 5). What
it changes:

- RTL: a clock gate in each SRAM wrapper, enabled by the chip enable; the
  ``axis_in`` beat register and the ``axis_out`` head register take their
  gates' enables from flip-flops, and the stream ports select through hold
  multiplexers (``make gate-proofs`` proves both units equal to release
  1.2's);
- clock tree: the SRAM gates stay off the tree while it is built, and each
  is then sized to ICGx4, placed beside its macro's clock pin and tapped at
  its input registers' arrival at SS and FF, through a tap buffer, on
  arrivals with every changed net estimated again; the builder's delay
  chain in front of the ungated registers is trimmed to the registers'
  mean, and port registers far from the mean move to a better leaf; the
  far-leaf split passes over the gates;
- ECO rounds: up to four, aiming at +5 ps of setup and hold, at a setup
  margin of 30 ps and then 10 ps above the last round's measured loss;
- detailed placement searches up to 60 um for a site;
- views: setup and hold arcs over 5 to 320 ps of input slew, and
  clock-to-output arcs over 1 fF to each output's limit (commit 16a568e),
  with the clock ports' drivers kept while the model is written and their
  delay taken out of the clock arcs;
- checks: the power split stops on an SRAM clock that rises more often
  than its enable is high; the floorplan check finds macros by their
  master; the mutant proofs follow the new draw (survivors 0, 1, 8, 92 and
  103).

The first candidate, commit bff840e (run signoff-n, sections 1 and 2),
failed on setup and port skew; section 3 gives the causes, and the release
build is commit eafcf9b (run signoff-o, section 4).

1. Build
========

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of bff840e, the SRAM-gate commit, with ``build/``
linked to an empty folder under /var/cache (run signoff-n), from 21:18 UTC.
Its databases through global routing equal those of probe cand-e byte for
byte, so the stage figures of ``runs/sram_clock_gates.rst``, section 4,
are its own. The stages took:

=====================  ===========  =====================================
stage                  runtime      result
=====================  ===========  =====================================
synthesis              72 s         96,722 cells before scan
global placement       494 s
detailed placement     122 s
clock tree and repair  461 s        setup +0.85 ps, hold -36.08 ps
global route           293 s        -0.35 / +10.05 ps, no overflow
detailed route         13 passes    0 violations after the 13th
=====================  ===========  =====================================

The detailed router took two passes more than in signoff-m. After the 8th
it still had 83 violations, 38 of them M4 shorts between west-edge pins
and ``VSS`` and most of the others at the register file's fence near
(73, 55) um, and they cleared in the 10th to 13th.

The ECO rounds read, on the flow's own extraction (setup at SS, hold at
FF):

========================  ===============  ===============
step                      signoff-n        signoff-m
========================  ===============  ===============
first route               -65.62 / +6.73   -33.55 / +3.40
after round 1             -7.73 / +7.38    -1.07 / +0.90
after round 2             -11.90 / +9.16   +7.23 / +6.90
after round 3             -7.69 / +9.16    (not run)
========================  ===============  ===============

Round 1 resized 141 cells on 154 failing endpoints, all of them the
register-file read paths into the lanes' multiplier operands
(``g_lane[0].u_lane.g_mult[1].x_re[15]`` worst), and rerouted 390 nets.
Round 2 changed 11 cells and 32 nets and round 3 two cells and 7 nets.
Each round estimated +10.0 to +10.2 ps after its repair, and each
extraction of its result read 18 to 22 ps worse, the gap that the
incremental routes of the repaired nets add and that the margin of
10 ps does not cover. The stage ended::

    ECO round 4, before repair
    worst slack max -7.69
    worst slack min 9.16
    tns max -7.69
    tns min 0.00
    ECO: not met after 3 rounds
    ECO state: setup -7.69, hold 9.16, slew violators 0, capacitance violators 0
    runtime 10028.60 s, peak 45437792 kB

One endpoint stays 7.69 ps short at SS. The routing stage took 167 min,
40 min longer than in signoff-m, with a peak of 45.4 GB, and the router's
13 passes and the third round's incremental route (four passes) account
for the difference.

2. Sign-off
===========

The sign-off of the build ended::

    FAIL  slack        35 of 36 items passed, 398 s
            fail setup/func/SS: -0.007686 ns (at least 0), u_sequencer.iss_dst_b[5]$_DFF_P_/QN to g_lane[1].u_lane.g_mult[1].x_im[12]$_DFF_P_/D; 1 of 14386 endpoints miss, by 0.007686 ns in all
    FAIL  clocks       13 of 16 items passed, 614 s
            fail port_skew/func/SS/clk: 0.082015 ns (at most 0.05), g_lane[0].core_rst_lane$_DFF_P_/CLK at 0.4814, mean 0.3994; 12 of 139 port registers over
            fail port_skew/func/TT/clk: 0.066854 ns (at most 0.05), g_lane[0].core_rst_lane$_DFF_P_/CLK at 0.3659, mean 0.2991; 12 of 139 port registers over
            fail port_skew/func/FF/clk: 0.058878 ns (at most 0.05), g_lane[0].core_rst_lane$_DFF_P_/CLK at 0.3023, mean 0.2434; 1 of 139 port registers over
    PASS  power        4 of 4 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 785 s
    PASS  ir           2 of 2 items passed, 866 s
    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 48.548, recorded as 74.637 (within 1.49)
    figures: bench_cycles_per_sample=18604 synth_cells=97118 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12606 wire_length_um=8.493e+05 power_mw=48.548 period_ns=1 setup_slack_ns=-0.007686 hold_slack_ns=0.004324 timed_endpoints=28996 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL caliper_img (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them the bench on the RTL and the
gate-level simulation of the routed netlist (24 of 24), equivalence,
coverage and mutants, DRC, LVS, routing and the electrical limits. Release
1.3 is therefore not signed off, for three reasons:

- one register-file read path into lane 1 misses setup at SS by 7.7 ps
  (section 1);
- the port registers' clocks spread 82 ps at SS against the 50 ps that
  sign-off allows: 12 of the 139 ``clk`` port registers are over, the
  latest lane 0's reset copy at 481 ps against a mean of 399 ps; in
  release 1.2 the spread was 45.5 ps;
- the record: ``power_mw`` moved from 74.637 to 48.548 mW, as the change
  intends. ``runs/signoff.csv`` was not recorded again, because the run
  did not pass.

Hold is met at every corner, at +4.3 ps at FF, from ``m_axis_tready`` to
``u_axis_out.count_q[2]``, a port path whose margin follows the port
registers' spread. The figures against release 1.2's:

==============================  ==============  ==============
figure                          signoff-m       signoff-n
==============================  ==============  ==============
power, workload at TT           74.637 mW       48.548 mW
SRAM Liberty power              28.264 mW       2.348 mW
standard cells                  8.873 mW        8.700 mW
setup at SS                     +7.2 ps         -7.7 ps
hold at FF                      +6.9 ps         +4.3 ps
port skew, ``clk`` at SS        45.5 ps         82.0 ps
clock slew at TT                50.3 ps         54.7 ps
IR drop, ``VDD`` / ``VSS``      0.81 / 0.78%    0.40 / 0.47%
cells at synthesis              96,722          97,118
cell area                       12,604 um2      12,606 um2
==============================  ==============  ==============

The block-power target of 50.0 mW is met on the sign-off figure, which
rests on the SRAMs' abstract Liberty views and is an estimate. The
standard cells' target of 7.54 mW is missed at 8.700 mW, which is the best
signed figure so far and stays as ``power_recovery``. Its routed picture
is no longer kept; ``doc/routed.png`` is that of signoff-o.

The own checks of ``make checks`` ran after the sign-off; their results are
listed in section 2.1.

2.1 Own checks
--------------

``make checks`` gave 7 passed, 3 failed. The floorplan check, the scan
shift simulation and its self-test, the four-state check on the routed
netlist, the notch rules, the power split and its self-test passed. Three
failed:

- ``regfile-slack``: read group -7.7 ps at SS on
  ``g_lane[1].u_lane.g_mult[1].x_im[12]``, the setup miss above (write
  group +14.2 ps, gate enables +27.0 ps; its nine planted faults caught);
- ``views-readback``: on this build's views, made by bff840e's views stage
  (release 1.2's kind of model), 110 of 444 checks read up to 2.5 ps
  better in the model than in the netlist at the SDC's point, against the
  bar of +2 ps, all of them ``clk`` input setup checks
  (``m_axis_tready``, ``rst_n``, the input stream), for example
  ``m_axis_tready`` 42.9 ps against 40.3 ps;
- ``views-range`` at 1.1 times the slews and 1.75 times the loads: the
  same 110 checks, up to +3.7 ps.

The cause of the 2.5 ps offset on every ``clk`` input was not found in
this session. It is the same on every such port, which points at the
clock side of the model's input arcs rather than at the data side. The
table models of commit 16a568e were not yet run on this database.

3. Causes of the two misses
===========================

Both misses of signoff-n come from the clock tree, not from the RTL. The
stage databases of signoff-n were read again at SS, at FF, and on the
extraction of its first detailed route.

3.1 Port registers
------------------

At signoff-n's tree stage the port registers already stood up to 125 ps
after the registers' mean at SS (``g_lane[0].core_rst_lane``) and 110 ps
(the ``axis_out`` control registers), so routing did not cause the spread.
Three things put them there:

- the SRAM gates' taps, which hung five gates directly on branch nets of
  the ungated tree with the wire to each macro, chosen on arrivals without
  those wires (``runs/sram_clock_gates.rst``, section 5);
- the builder's delay chain in front of the ungated tree (10 BUFx12f),
  which left the 490 ungated registers 28 ps after the 5,892 behind clock
  gates once the taps were on;
- the port registers' place along the die's edges, far from their leaves,
  so that the far-leaf split gives many of them a buffer of their own.

The tree stage now estimates each net that a trial connection changes,
hangs each SRAM gate on its net through a BUFx8 tap buffer, splits the far
leaves before the taps are chosen, removes delay buffers from the end of
the ungated chain while that tree's mean stands more than 4 ps after the
mean of all registers, and moves any port register more than 25 ps off
the mean at SS or FF, with the others of its leaf, to the leaf or the
buffered tap that brings it closest. On the same placement (probe p2, the
flow of commit 7fd4f09 on signoff-n's ``7_stitched.odb``):

==================================  ===============  ===============
tree stage, SS                      signoff-n        p2
==================================  ===============  ===============
ungated registers' mean             467.4 ps         434.2 ps
gated registers' mean               439.5 ps         439.2 ps
port registers, span                up to +125 ps    422.9 to 460.1
port registers over 25 ps           23               0
delay buffers removed               0                2 of 10
setup / hold after repair           +0.85 / -36.08   +0.90 / +11.31
global route, after repair          -0.35 / +10.05   -4.17 / +10.13
global-route overflow               0                0
==================================  ===============  ===============

The SRAM clocks now come from tap buffers 43 to 174 um from their gates,
and stand within 30 ps of their input registers' mean at SS, except the
table's (``u_table``, 63 ps after its 67 registers), whose gate is still
37.4 um from its pin.

3.2 Register-file read paths
----------------------------

At signoff-n's global route the worst read path launched from
``u_sequencer.iss_dst_b[1]`` at 485.2 ps and was captured by
``g_lane[0].u_lane.g_mult[1].x_re[15]`` at 396.4 ps, 89 ps earlier, with
+10.6 ps of slack on the router's estimate. The first detailed route read
-65.6 ps on the same path. The clock skew stayed (445.1 against 355.6 ps)
and the data path grew by 71 ps, mostly on the read multiplexer's long
nets::

    net            global route     first route
    _071398_       10.9 fF 68.8 ps  15.6 fF 86.9 ps
    rd_b[15]        6.8 fF 65.9 ps   8.8 fF 78.6 ps
    net6616 wire   23.1 ps          33.0 ps

In p2 the sequencer's read addresses launch with the lanes' operand
registers (423.1 against 427.0 ps at SS on the placement estimate, against
470.3 and 427.0 ps in signoff-n), but timing repair then sized those paths
less, and the worst read path kept about the same slack (+9.1 against
+12.2 ps on the placement estimate). The loss of the detailed route on
these nets is therefore left to the ECO rounds, which now repair at a
setup margin of 30 ps, then at 10 ps above the loss that each round
measured (18 to 22 ps in signoff-n), until setup and hold reach +5 ps or
four rounds have run.

3.3 Model offset
----------------

The views-readback miss of section 2.1 came from the clock port. The views
session cleared the driving cell of every input, ``clk`` included, and
drove it with its slew alone. ``clk`` reaches its first buffer over a long
net (823 ohm, 4.0 fF), and from a bare slew the timer adds that net's wire
delay (2.2 ps) and a slower edge into the tree (0.6 ps), which the netlist
and a chip top fold into the driver's delay. Every ``clk`` arc of the model
was 2.8 ps late, so 43 input setup and 67 output hold checks read up to
3.1 ps optimistic at SS (68 at TT). The clock ports now keep their driving
cell while the model is written, and each driver's delay into the model
pin (21.0 / 23.3 ps at SS) is taken out of the clock arcs, since the top's
timer adds it again. On signoff-n's database (probe model-c) all 444 checks
then lie within -0.2 / +0.9 ps at SS, TT and FF, and at the far corner of
the range, and the planted short hold arcs are still caught.

4. Second candidate (run signoff-o)
===================================

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of eafcf9b, with ``build/`` linked to an empty folder
under /var/cache (run signoff-o), from 02:47 UTC. Its databases through
``7_stitched.odb`` equal signoff-n's byte for byte, and ``8_cts.odb`` and
``9_global_route.odb`` equal probe p2's, so section 3.1's tree and
global-route figures are its own. The stages took:

=====================  ===========  =====================================
stage                  runtime      result
=====================  ===========  =====================================
synthesis              72 s
global placement       421 s
detailed placement     114 s
clock tree and repair  737 s        setup +0.90 ps, hold +11.31 ps
global route           313 s        -4.17 / +10.13 ps, no overflow
detailed route         13 passes    0 violations after the 13th
=====================  ===========  =====================================

The ECO rounds read, on the flow's own extraction (setup at SS, hold at
FF):

===================================  ===============  ===========  =========
step                                 setup / hold     cells        nets
===================================  ===============  ===========  =========
first route                          -85.00 / -4.59
round 1, margin 30 ps, estimate      +30.03 / +10.09  482          1,188
round 1, extraction                  -31.21 / +10.03
round 2, margin 50 ps, estimate      +49.75 / +10.03  2,154        5,195
round 2, extraction                  +21.74 / +9.66
===================================  ===============  ===========  =========

The first route read 19 ps worse than signoff-n's, and the first round's
extraction 61 ps worse than its estimate, three times signoff-n's loss at a
margin of 10 ps. The loss grows with the amount of repair, which suggests
that it sits in the nets that each round touches: they are timed on the
placement estimate until they are extracted again, and their wires are
rerouted. The second round repaired at the cap of 50 ps, lost 28 ps, and
met the goal, so the stage stopped after two rounds. It took 154 min,
with a peak of 44.5 GB.

The sign-off of the build ended::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 650 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  drc          3 of 3 items passed, 1090 s
    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 48.633, recorded as 74.637 (within 1.49)
    figures: bench_cycles_per_sample=18604 synth_cells=97118 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12501 wire_length_um=8.4554e+05 power_mw=48.633 period_ns=1 setup_slack_ns=0.021737 hold_slack_ns=0.009656 timed_endpoints=28996 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL caliper_img (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passed, and the record failed only on the
power figure, which the release is meant to move. The whole ``make
signoff`` took 3 h 45 min. The figures against release 1.2 and the first
candidate:

==============================  ==============  ==============  ==============
figure                          signoff-m       signoff-n       signoff-o
==============================  ==============  ==============  ==============
power, workload at TT           74.637 mW       48.548 mW       48.633 mW
SRAM Liberty power              28.264 mW       2.348 mW        2.348 mW
standard cells                  8.873 mW        8.700 mW        8.785 mW
setup at SS                     +7.2 ps         -7.7 ps         +21.7 ps
hold at FF                      +6.9 ps         +4.3 ps         +9.7 ps
port skew, ``clk`` at SS        45.5 ps         82.0 ps         29.9 ps
clock slew at TT                50.3 ps         54.7 ps         54.0 ps
IR drop                         0.81%           0.47%           0.47%
cell area                       12,604 um2      12,606 um2      12,501 um2
==============================  ==============  ==============  ==============

The standard cells draw 85 uW more than in signoff-n, whose layout differs
from the tree stage on; the split between the tree and the ECO rounds'
changes was not measured. The clock tree draws 2.68 mW of the 8.785 mW
(``make power-split``). Every database from ``8_cts.odb`` on differs from
release 1.2's, because the SRAM gates, their taps, the trimmed delay chain
and the moved leaf change the tree, and everything after it follows.

4.1 Own checks
--------------

``make checks`` gave 9 passed, 1 failed. The register-file slack check
read +41.0 ps on its read group, +57.7 ps on its write group and +78.4 ps
on the gate enables. ``views-range`` passed at the far corner with all 444
checks within the bar at SS, TT and FF. ``views-readback`` failed on one
check, the hold of ``m_axis_tready``::

    model bar  m_axis_tready min: model 77.8 ps against netlist 73.3 ps (+4.6)
    MODEL BAR FAIL (SS)
    model bar  m_axis_tready min: model 39.1 ps against netlist 36.0 ps (+3.1)
    MODEL BAR FAIL (TT)
    model bar  m_axis_tready min: model 18.2 ps against netlist 15.8 ps (+2.4)
    MODEL BAR FAIL (FF)

The other 443 checks lie within the bar, and the planted short hold arcs
were caught. The cause is in the derated SDF from which the model is
written. On the worst hold path from ``m_axis_tready`` the OA211x2
``_166628_`` has a plain C-to-Y delay of 41.98 ps beside conditional ones,
the fastest 37.44 ps (``A1 & A2 & B``). OpenSTA's SDF reader matches no
condition of more than one term (its warning 191, 85,744 times at SS), so
every state took the plain delay, and the model's data path came 4.4 ps
slow against the netlist's, which takes the fastest state. Commit 5e05739
widens each plain delay that has conditional ones beside it to their
fastest and slowest. Its views of signoff-o's database read all 444 checks
within the bar at SS, TT and FF, with ``m_axis_tready`` at +0.2 ps, and the
planted short hold arcs are caught (probe model-d; the far corner was not
read in that probe). Release 1.3's own views keep the miss, which stays as
``views_hold_tready`` in ``signoff/pending``; a chip top using them should
keep 5 ps of hold margin at that pin.

5. Record and release runs
==========================

``signoff run signoff/caliper_img.toml --record --out build/signoff/record
-j 8`` on the build of signoff-o ended SIGNOFF PASS with 28 checks passed
and wrote its 13 figures to ``runs/signoff.csv`` (run record-1.3), which is
committed. ``signoff run signoff/caliper_img.toml --release --out
build/signoff/release -j 8`` then ran on the same build with that record
(run release-1.3)::

    PASS  slack        36 of 36 items passed, 452 s
    PASS  clocks       16 of 16 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1157 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=97118 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12501 wire_length_um=8.4554e+05 power_mw=48.633 period_ns=1 setup_slack_ns=0.021737 hold_slack_ns=0.009656 timed_endpoints=28996 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in signoff-o. The release run took 19 minutes.

6. Rebuilding
=============

To rebuild release 1.3 from committed files::

    git checkout eafcf9b
    make signoff                  # about 3 h 45 min, 45 GB; fails only on the record
    git checkout main -- runs/signoff.csv
    signoff run signoff/caliper_img.toml --release --out build/signoff/release -j 8

The commits after eafcf9b change records, documents and the model-writing
scripts only; the last change the views, not the layout.
