SRAM clock gates
================

Each SRAM's Liberty power is clock-pin energy on every edge, and the chip
enables are high in 0.8 to 6.1% of the workload's cycles
(``runs/power_recovery.rst``, section 1.4). Probes cand-a and cand-b put a
clock gate on each chip enable and took the SRAMs' Liberty power from 28.3
to 2.3 mW, but global routing then missed setup by 30 to 48 ps on the path
from ``m_axis_tready`` to the enable of ``u_axis_out``'s head-register
gate, and hold repair at the tree stage stopped 30 to 35 ps short. This
record finds the cause, states the fixes, and judges them at the tree stage
and after global routing.

1. The rebuild
==============

Cand-a's tree-stage script was not kept, so the gates were built again on
release 1.2's flow settings (balancing loads kept, repair fanout limit 24)
as probe cand-c. Each wrapper holds an ICGx1 enabled by ``ce``, and the
tree stage took the gates for the SRAM clock pins' place: the SRAM pins
were off the net while the tree was built, as in release 1.2, and went back
on their gate's output afterwards, so the builder saw each SRAM gate as a
sink with no load.

``flow/scripts/clock_report.tcl`` reads a stage's database at one corner
and prints the mean clock arrival of the registers (the figure that
sign-off's ``at_mean_arrival`` ranks by), the register that the port
budgets are referenced to, every clock gate's clock arrival and every SRAM
clock pin's arrival and slew. On the tree databases before repair
(``8_cts_tree.odb``, wires estimated from placement) of release 1.2 (run
signoff-m) and cand-c it gives, in ps:

==============================  ======  ======  ======  ======  ======  ======
figure                          SS 1.2  SS c    TT 1.2  TT c    FF 1.2  FF c
==============================  ======  ======  ======  ======  ======  ======
mean register arrival           396.7   434.8   297.9   326.1   242.8   266.2
port reference register         424.3   467.9   320.3   349.7   259.6   285.0
head-register gate's clock      345.8   322.8   260.4   244.7   212.8   202.3
reference after the gate        78.5    145.1   59.9    105.0   46.8    82.7
``m_axis_tready`` to the gate   ..      -110.6  ..      +55.1   +211.4  +149.3
==============================  ======  ======  ======  ======  ======  ======

("1.2" is release 1.2, "c" is cand-c, and ".." marks a corner where that
path is not the port's worst.) The input budget of
``m_axis_tready`` (550 ps) is measured from the reference register's
clock, while the gate's enable is checked against the gate's own clock,
so every ps that the reference stands after the gate comes off that path.
At SS the reference moved 66.6 ps further from the gate, 43.6 ps of it
because the registers' mean arrival moved 38.1 ps later, and the path
missed by 110.6 ps before repair.

2. Cause
========

The tree builder balances a clock gate as a sink of the tree above it,
with the insertion delay of its own subtree. An SRAM gate had no load while
the tree was built, so its branch was delayed to the registers' insertion
delay on its own: the builder put 74 delay buffers in the tree against 46
in release 1.2, among them a chain of 19 BUFx12f cells ahead of one leaf
buffer in the north row (``delaybuf_36_clk`` to ``delaybuf_54_clk``), which
brought the gates of ``u_grid1`` to ``u_grid3`` to 852 to 857 ps at SS. The
levels above were rebuilt around the new sinks, which moved every other
gate (31.5 ps later on average over the 78 gates of both builds, from 47.9
ps earlier to 95.2 ps later) and the registers' mean arrival by 38.1 ps.
The head-register gate, one of the gates that moved earlier, lost 23.0 ps
of its own against the registers.

The SRAM clocks then arrived up to 1,055 ps at SS, 620 ps after the
registers' mean, and the worst hold slack read -316 ps at FF before repair
(-522 ps at SS). Hold repair cannot add that much delay on 128-bit buses, which is
why cand-a and cand-b ended 30 to 35 ps short. The ICGx1 also drove the
macro's 25 fF clock pin with a slew of 291 ps at SS.

3. Fixes
========

The design was changed so that no input port reaches a clock-gate enable,
and the flow so that the register tree is the one built without SRAM
gates:

- ``axis_out``: the head register's gate opens whenever the buffer holds a
  word, and ``m_axis_tready`` selects, through a hold multiplexer, whether
  the register loads. ``axis_in``: the beat register's gate opens whenever
  the unit is ready and not discarding, or an antenna is taken, and the
  stream ports select the next value. ``make gate-proofs`` proves both units
  equal to release 1.2's cycle by cycle on every output and register after
  a reset (SymbiYosys, k-induction at depth 24), and fails on a gate that
  misses one kind of update (self-tests, counterexamples in the base case).
- The SRAM gates, not the SRAM pins, leave the clock net while the tree is
  built. Each is then sized to ICGx4 (LVT, like the tree's buffers),
  placed on the side of its macro that the pins face, legalised, and
  connected to whichever of the 16 nearest ungated tree nets brings the
  macro's clock closest, at SS late and at FF early, to the mean clock
  arrival of the registers that drive its inputs. The far-sink split of
  the clock leaves passes over SRAM gates.
- The detailed placer searches up to 60 um for a site, since a build with
  the gates stopped on ``u_image_acc.old_q[38]``, which global placement
  had put 26 um inside a pin channel of the south row (DPL-0036).

Two intermediate builds showed why the tap follows the input registers at
both corners. With the tap judged at SS against the mean of all scan flops,
``u_image``'s clock arrived 120 ps after its write-data registers' at FF,
and hold repair stopped 48 to 64 ps short (RSZ-0064). The split of far
leaves had also put a buffer in front of ``u_image``'s gate, 68 ps more.

4. Results
==========

The gated build with these fixes (probe cand-e, the flow of release 1.3)
gave, against release 1.2 (run signoff-m) at the same stages, with setup
at SS and hold at FF on the flow's own estimates:

==============================  ===============  ===============
stage                           release 1.2      cand-e
==============================  ===============  ===============
tree, after repair (setup)      -14.65 ps        +0.85 ps
tree, after repair (hold)       +14.76 ps        -36.08 ps
global route, before repair     -71.97 / -0.48   -67.55 / -17.96
global route, after repair      +1.91 / +5.89    -0.35 / +10.05
global-route overflow           0                0
==============================  ===============  ===============

The one setup endpoint open after global routing is inside a lane
(``g_lane[1].u_lane.g_mult[1].im_re_high_q[19]``, -0.35 ps), and no port
drives a clock-gate enable any more. Hold repair at the tree stage still
stops short on ``u_image``'s write data (RSZ-0064, 83 buffers), since
those registers sit behind an early gate of ``image_acc``, and the repair
of the global-route stage clears it. On the global-route database the port
reference stands 88.4 ps after the head-register gate at SS (78.5 ps at
release 1.2's tree stage), the SRAM clock pins' slew is 64 to 68 ps at SS,
and 108.6 ps at the table, whose gate the detailed placer put 37.4 um from
the pin because the channel beside the table has no row.

The workload power estimate at the tree stage
(``flow/scripts/power_estimate.tcl`` at TT, with the activity of the power
check's own simulation of the gated netlist on cand-d's tree database):

==============================  ===========  ===========
figure                          release 1.2  cand-e
==============================  ===========  ===========
standard cells                  8.738 mW     8.533 mW
SRAM Liberty power              28.3 mW      2.32 mW
block (with the stated 37.5)    74.5 mW      48.4 mW
==============================  ===========  ===========

Each SRAM clock now rises in as many workload cycles as its enable is high
(``u_grid0`` 6.10%, ``u_image`` 0.79%, ``u_table`` 1.18%). Probe cand-d,
the same build with taps chosen against the mean of all scan flops, ended
global routing at -9.44 / +9.01 ps and estimated 8.491 mW.

The clean build of this flow (run signoff-n, ``runs/release_1_3.rst``)
routed it, and its sign-off read 48.548 mW for the block with 2.348 mW of
SRAM Liberty power, but one register-file read path missed setup by 7.7
ps and the port registers' clocks spread 82 ps against the 50 ps allowed,
so the gates are not yet in a signed-off release.

5. Correction to the tap rule
=============================

The arrivals by which each tap was chosen in cand-e and signoff-n left out
the wire from the tap to the gate. The timer drops the estimated
parasitics of every net that a connection changes and times it as pins
alone until the net is estimated again (on signoff-n's tree database,
``u_axis_out.m_axis_tvalid`` moved to a leaf 100 um away read 294 ps
without a new estimate and 406 ps with one). The choice therefore
favoured far, high-level nets: three gates hung directly on
``clknet_1_1_0_clk_regs``, and one each on ``clknet_2_1_0_clk_regs`` and
``clknet_0_clk_regs``, each with the wire to its macro. Those branches then
came late, with the registers below them, which is how the stream units'
control registers ended 82 ps after the port reference at sign-off.

The tree stage now estimates every net that a trial connection changes,
hangs each gate on its net through a BUFx8 tap buffer placed at the net's
pin nearest the gate, and trims the ungated tree's delay chain to the
registers' mean. The figures are in ``runs/release_1_3.rst``, section 3.
