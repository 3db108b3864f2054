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

3. Next steps
=============

The two timing misses are the work of the next run. The read path is the
one that the ECO rounds close on their own estimate and lose again by 18 to
22 ps in each incremental route, so it needs a scripted ECO stage on the
routed database that repairs with a margin above that loss and reroutes
only the repaired nets. The port-register spread comes from the tree of
this placement and needs the port registers' clock arrivals balanced
before routing, and the model offset of section 2.1 needs its cause
found. The views of this build were made by commit bff840e's
views stage; the table models of commit 16a568e were read back on release
1.2's database only (probe model-b).
