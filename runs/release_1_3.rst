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
  its input registers' arrival at SS and FF; the far-leaf split passes
  over them;
- detailed placement searches up to 60 um for a site;
- views: setup and hold arcs over 5 to 320 ps of input slew, and
  clock-to-output arcs over 1 fF to each output's limit (commit 16a568e);
- checks: the power split stops on an SRAM clock that rises more often
  than its enable is high; the floorplan check finds macros by their
  master; the mutant proofs follow the new draw (survivors 0, 1, 8, 92 and
  103).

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
signed figure so far and stays as ``power_recovery``. The routed layout is
``doc/routed_1_3.png``.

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

