Power recovery
==============

This record splits the block's power on the sign-off workload, sets the
standard-cell target from that split, and judges each change at placement
and after the clock tree before the routed run of release 1.2.

1. Where the power goes
=======================

1.1 Sign-off figures
--------------------

The power check of run signoff-j (release 1.1, TT, functional mode, the
workload test at the signed-off period) gave these figures.

============================  =========
figure                        mW
============================  =========
``power_mw``                  74.637
``macro_power_mw``            65.764
``internal_power_mw``         31.438
``switching_power_mw``        4.319
``leakage_power_mw``          1.380
``clock_power_mw``            2.776
``sequential_power_mw``       1.978
``combinational_power_mw``    4.119
``pad_power_mw``              0
============================  =========

``macro_power_mw`` is the stated power of the ten SRAMs (9 x 4.0 + 1.5 =
37.5 mW, from the ``[power]`` table) added to their Liberty power on the
workload (28.264 mW, of which 26.906 mW is internal power on the clock
pin). ``internal_``, ``switching_`` and ``leakage_power_mw`` are the sums
over every instance of ``power/instances.tsv`` (37.137 mW), the SRAMs'
Liberty power included, and leave the stated 37.5 mW out. The standard
cells therefore draw ``power_mw`` less ``macro_power_mw``, 8.873 mW, which
is also the sum of the clock, sequential and combinational groups: 4.531 mW
internal, 4.251 mW switching and 0.091 mW leakage. Internal power is not
the standard cells' largest part. Of the 31.4 mW internal power, 26.9 mW is
the SRAMs' clock-pin energy.

1.2 Split by unit and class
---------------------------

``scripts/power_split.py`` (``make power-split``) reads the final netlist,
``power/instances.tsv`` and the workload's activity file of a sign-off run.
It traces both clocks from their ports through buffers and clock gates to
the registers, and gives every other cell the unit of the nearest register
or port that it drives. Its output for signoff-j is committed as
``runs/power_split_signoff_j.txt``. It stops on a table with a missing or
unknown column (``make power-split-selftest`` renames one column and drops
another, and was seen to stop on both), on an unparsed activity line, and
on any netlist instance without a row.

The standard cells split by unit as follows.

==============  ======  ============  ============  ==========  ========  =====
unit            cells   internal mW   switching mW  leakage mW  total mW  share
==============  ======  ============  ============  ==========  ========  =====
clock tree      1,555   1.313         1.453         0.010       2.776     31.3%
fft_lane 1      33,362  1.132         1.122         0.027       2.281     25.7%
fft_lane 0      32,984  1.113         1.066         0.024       2.203     24.8%
regfile         4,333   0.126         0.280         0.005       0.412     4.6%
sequencer       1,390   0.341         0.049         0.001       0.392     4.4%
image_acc       17,190  0.226         0.131         0.012       0.369     4.2%
gridder         1,855   0.134         0.006         0.002       0.142     1.6%
cfg_port        942     0.029         0.031         0.001       0.061     0.7%
hold buffers    4,675   0.028         0.022         0.001       0.050     0.6%
top level       1,472   0.017         0.024         0.001       0.041     0.5%
axis_out        3,607   0.025         0.006         0.005       0.036     0.4%
axil_regs       591     0.011         0.008         0.001       0.019     0.2%
axis_in         159     0.017         0.000         0.000       0.017     0.2%
==============  ======  ============  ============  ==========  ========  =====

The clock tree row holds the tree's buffers, its 431 load cells and the 78
clock gates. The register file is the fence's cells with the buffers that
repair placed on its nets. By cell class the same power is:

=============  ======  ============  ============  ==========  ========  =====
class          cells   internal mW   switching mW  leakage mW  total mW  share
=============  ======  ============  ============  ==========  ========  =====
combinational  92,600  1.393         2.614         0.062       4.069     45.9%
clock buffer   1,477   1.279         1.445         0.010       2.734     30.8%
flip-flop      6,507   1.797         0.162         0.019       1.978     22.3%
hold buffer    4,675   0.028         0.022         0.001       0.050     0.6%
clock gate     78      0.034         0.007         0.000       0.042     0.5%
=============  ======  ============  ============  ==========  ========  =====

Leakage is 1% of the standard cells' power, so a Vt change pays only
through internal power. The repair buffers of placement and routing
(``place``, ``fanout``, ``wire``, ``load_slew``, ``rebuffer`` and
``max_length`` cells) draw 1.725 mW. Traced back through each buffer chain
to its source, 0.42 mW of it sits on the register file's read addresses
(the sequencer's ``rd_addr_q``, which select every 32-to-1 read
multiplexer), 0.39 mW on their inverted copies, 0.14 mW on the lanes' write
data into the register file, 0.18 mW on the lanes' coefficient registers
and 0.21 mW on the multiplier operands.

1.3 Clock gating
----------------

The clock tree splits into the part above the gates, which toggles on every
edge, the gates, and the branches below them.

=======================  =====  ===========  ============  ==========  ========
part                     cells  internal mW  switching mW  leakage mW  total mW
=======================  =====  ===========  ============  ==========  ========
buffers above the gates  156    0.654        0.808         0.001       1.463
clock gates              78     0.034        0.007         0.000       0.042
buffers below the gates  1,321  0.625        0.637         0.009       1.271
=======================  =====  ===========  ============  ==========  ========

Of the 6,507 flip-flops, 6,008 are behind a clock gate. Each gate's
flip-flops and the share of workload cycles in which it is enabled (its
output's toggle rate over its input's) are listed below, one row for each
group of alike gates.

==================================  =====  ======  ==========  ==============  ========
gate                                gates  flops   enabled     branch mW       flops mW
==================================  =====  ======  ==========  ==============  ========
lane ``u_partial_gate``             2      803     37.8%       0.312           0.447
lane ``u_issue_gate``               2      291     37.8%       0.264           0.188
lane ``u_product_gate``             2      295     37.8%       0.236           0.185
lane ``u_sum_gate``                 2      303     37.8%       0.189           0.185
lane ``u_output_gate``              2      161     41.0/53.6%  0.129           0.137
register file entries               32     1,024   4.7%        0.110           0.095
``image_acc`` (9 gates)             9      1,472   0.4-3.2%    0.048           0.060
``axis_out`` entries and head       17     1,105   0.1-0.8%    0.010           0.006
``cfg_port`` word                   1      128     2.6%        0.007           0.009
``gridder`` word and result         2      256     0.8%        0.005           0.004
``axis_in`` beat                    1      38      1.0%        0.001           0.001
``sequencer`` length                1      16      0.0%        0.000           0.000
``axil_regs`` (5 gates)             5      116     0.0-5.1%    0.003           0.003
==================================  =====  ======  ==========  ==============  ========

The lanes' gates open whenever a butterfly is in the stage behind them, in
37.8% of the workload's cycles, and their branches and flip-flops draw
2.27 mW. Every other gate is open in at most 5.1% of cycles.

The 499 flip-flops behind no gate draw 0.65 mW. The share of clock cycles
in which their D differs from Q (each output toggle is one such cycle) is:

===========  ========  =====  ======  ======  =========  ========
unit         clock     flops  mean    median  under 5%   flops mW
===========  ========  =====  ======  ======  =========  ========
sequencer    clk       246    6.6%    1.6%    144        0.339
gridder      clk       101    1.8%    0.8%    100        0.129
image_acc    clk       95     4.8%    0.2%    68         0.122
axis_out     clk       15     0.2%    0.1%    15         0.019
axis_in      clk       13     0.2%    0.0%    13         0.016
axil_regs    lite_clk  9      5.7%    10.2%   4          0.006
lanes        clk       15     5.6%    7.9%    5          0.019
cfg_port     clk       4      5.1%    5.1%    0          0.005
top level    clk       1      0.0%    0.0%    1          0.001
===========  ========  =====  ======  ======  =========  ========

Only 102 of them have an enable in the RTL (a hold multiplexer that could
become a gate), mostly counters of the sequencer. The rest are pipeline
and control registers that load every cycle (the gridder's stage
registers, ``image_acc``'s address pipeline) or change every few cycles
(the sequencer's coefficient and address registers, 9 to 18%).

1.4 SRAM enables
----------------

Every SRAM's chip enable is low whenever no access is made. The enable
rates on the workload, read from the activity file, are below. The macros'
clocks are not gated, so the Liberty power of each macro (2.82 mW, 95% of
it clock-pin energy) does not follow its enable.

====================  ===========  ===========
macro                 enable high  write high
====================  ===========  ===========
``u_grid0`` to 3      6.1%         2.0%
``u_screen1`` to 3    2.4%         0.8%
``u_sum``             4.7%         2.4%
``u_image``           0.8%         0.4%
``u_table``           1.2%         0.2%
====================  ===========  ===========

1.5 The workload
----------------

The workload (``+test=workload``) loads the table and the three screens
over AXI4-Lite, streams four samples of 64 beats, integrates them into one
image and reads the image out in 1,024 beats. It runs 129,997 ``clk``
cycles (130.0 us), of which 4 x 18,604 = 74,416 (57%) process samples. A
channel in operation brings one sample every 20 us, back to back, so the
engine works in 93% of cycles, and loads its tables and reads an image
only once in an integration of many samples. The workload is therefore a
lighter load than a channel in operation: its lane gates are open in 37.8%
of cycles, where a channel in operation would keep them open in about
62%. The figures here and the target below are those of the locked
workload.

2. Target
=========

The target is 15% below release 1.1's standard-cell power on the same
workload, 0.85 x 8.873 = 7.54 mW of ``power_mw`` less ``macro_power_mw``,
with no other figure given away. A ceiling of 31.5 mW on that difference,
taken from 15% below the 37.1 mW sum of every instance's power, would
already be met by release 1.1 at 8.873 mW, because that sum holds the
SRAMs' Liberty power.

2.1 Estimate at placement and after the tree
--------------------------------------------

``flow/scripts/power_estimate.tcl`` reads a stage's database at TT, the
SDC, and the activity file of a sign-off run, and reports the standard
cells' power with wires estimated from placement. Pins that the activity
file does not name (cells that a later stage adds or renames) take the
activity that the timer propagates to them. Before the tree the clocks are
ideal with 20 ps edges (``IDEAL_CLOCKS=1``), since the unbuffered clock
nets' slew would give the flip-flops 20 mW of internal power.

The estimate was compared once with sign-off on the same database (run
estimate-a). On signoff-j's final database with sign-off's TT extraction
and activity it reads 8.856 mW against sign-off's 8.873 mW (-0.2%). With
wires estimated from placement, the same flow's databases read 6.134 mW
after detailed placement (ideal clocks) and 8.738 mW after the tree, so
the tree stage reads 1.5% under the routed figure.

3. Changes judged
=================

Every probe below starts from signoff-j's databases and takes the tree
stage's estimate on signoff-j's workload activity, unless its row says
otherwise. The setup and hold figures are the tree stage's own, after its
repair and before global routing, with wires estimated from placement.

==========  =======================================  ========  ========  ==========  ======  ======  ==========
probe       change                                   cells mW  clock mW  combin. mW  setup   hold    hold buf.
==========  =======================================  ========  ========  ==========  ======  ======  ==========
signoff-j   release 1.1                              8.738     2.82      3.94        -14.7   +14.8   1,946
cts-q1      BUFx4 and BUFx8 below the root, no       8.506     2.59      3.94        -9.0    -10.2   54
            balancing loads
cts-q2      as cts-q1, clusters of 30 within 50 um   8.394     2.46      3.95        -6.0    -10.3   124
cts-q3      no balancing loads                       8.582     2.67      3.94        -6.8    +12.7   1,736
cts-q48     cts-q3 on a placement with a fanout      8.450     2.67      3.80        -5.1    -8.3    142
            limit of 48 (place-q48)
cts-q96     cts-q3 on a placement with a fanout      8.328     2.67      3.68        -9.8    +12.4   1,724
            limit of 96 (place-q96)
cts-q96r    cts-q96 with RVT clock buffers           8.210     2.51      3.72        0.0     -19.2   224
cand-a      SRAM clock gates, cts-q96's settings,    8.214     2.57      3.67        +1.3    -30.8   123
            own workload activity
cand-b      as cand-a with balancing loads           8.337     2.69      3.67        +5.4    -34.6   244
==========  =======================================  ========  ========  ==========  ======  ======  ==========

3.1 Clock tree
--------------

The tree builder adds load cells (431 in signoff-j) to balance its branches.
They carry no sink and toggle with the clock, so leaving them out
(cts-q3) took 0.16 mW off the estimate and did not widen the tree's skew
(280 ps setup skew against 284 ps). Smaller buffers below the root (cts-q1)
and larger clusters (cts-q2) took up to 0.34 mW off, but the skew between
neighbouring registers of one branch grew to 94 ps, and hold repair left a
scan path 10 ps short at FF. RVT clock buffers (cts-q96r) took another
0.12 mW off but lengthened the insertion delay from 420 to 496 ps and the
setup skew from 280 to 349 ps, and hold repair again stopped 19 ps short.
Only cts-q3's setting was kept.

3.2 Repair buffers
------------------

The fanout limit of 24 split every net of more than 24 loads, which put
buffer trees on the register file's read addresses and on the lanes'
operand and coefficient registers (section 1.2). A limit of 96 keeps the
register file's write nets split, as before, and leaves the others to slew
and timing repair. Detailed placement then inserted 1,141 buffers in place
of 2,370, its worst slack was 21.5 ps in place of 19.7 (place-q96), and the
placed design's estimate fell from 6.134 to 5.879 mW with ideal clocks.
After the tree, with cts-q3's setting, the estimate was 8.328 mW, and after
global routing the worst setup slack was -3.3 ps with hold at +10.2 ps
(grt-q96), against +1.9 and +5.9 ps for signoff-j at that stage. A limit
of 48 (cts-q48) gave less and left hold 8 ps short. The limit of 96 went
into run signoff-k (section 4), where detailed routing showed its cost: the
read paths from the sequencer's read address through the register file's
multiplexers into the lanes missed setup by 73.7 ps, against 33.6 ps in
signoff-j, because the sparser buffer trees left long wires on those nets.
The limit is back at 24.

3.3 SRAM clock gates
--------------------

The SRAMs' Liberty power (28.3 mW) is clock-pin energy on every edge,
while their enables are high in 0.8 to 6.1% of cycles (section 1.4). A
clock gate in each SRAM wrapper, enabled by the chip enable, was built
through the tree stage (cand-a). The power check's own simulation of the
workload, run on cand-a's tree-stage database (the check itself then
stopped, since that database has no routing), showed the SRAMs' Liberty power at 2.3 mW, 25.9
mW less, and the standard cells at 8.214 mW, because the SRAMs' read data
now holds between accesses. The bench passed on the RTL (16 of 16 runs),
the mutant run met its bars, and a new survivor (the table's enable held
high by configuration accesses) was proved equivalent. Global routing,
however, left the worst setup slack at -48.2 ps (cand-a) and -29.6 ps
(cand-b), on the path from ``m_axis_tready`` to the enable of
``u_axis_out``'s head-word clock gate, where signoff-j had +36.1 ps. The
input's reference clock arrival stood 210 ps after the gate's clock,
against 134 ps in signoff-j. No cause was found in the time left, so the gates are not in
release 1.2. The change was reviewed against the requirements and the plan
(``doc/design_review.rst``, items G1 to G3).

3.4 Vt
------

Leakage is 1% of the standard cells' power, so Vt can only help through
the lower internal energy of RVT cells. Probe vt-b bounds that gain on the
routed design: on the final database of run signoff-m, every LVT cell of
one class was swapped to its RVT twin by ``swapMaster`` (same footprint
and pins, so the extraction stays valid), with no regard to timing, and
the workload's power estimated with sign-off's TT extraction and activity
(``flow/scripts/power_estimate.tcl``):

=================================  ============  ===========
cells swapped to RVT               cells         standard cells (mW)
=================================  ============  ===========
none                               -             8.856
clock buffers, load cells, gates   1,169         8.742 (-0.114)
flip-flops                         6,507         8.758 (-0.098)
all other cells                    every one     8.711 (-0.145)
=================================  ============  ===========

Swapping every cell would save at most 0.36 mW, 4% of the standard cells'
power, before any timing cost. Its timing cost was not measured: the
routed setup margin is 7.2 ps at SS, RVT cells are slower, and the clock
buffers alone move every insertion delay (cts-q96r). A Vt change can
therefore not reach the target of 15% and was not pursued into the flow.
The swap script and its databases were a probe outside the repository.

3.5 Not tried
-------------

Gating the 499 free-running flip-flops could save at most their own
0.65 mW less a gate's cost for each group. 397 of them load every cycle in
the RTL and have no enable, so each would need an enable of its own and a
proof that no update is lost. Operand isolation in the lanes, whose
cells other than their gated flip-flops draw 3.3 of their 4.5 mW (section
1.2 less the flip-flop column of section 1.3), needs an RTL change with
its own proof and a routed run of its own; it was not started.

4. Release 1.2
==============

4.1 Run signoff-k
-----------------

``make signoff`` ran from a clean clone of commit ac90e4e (no balancing
loads, fanout limit 96), with ``build/`` linked to an empty folder. Its
databases up to global placement equal signoff-j's byte for byte (synthesis
netlist aside, which differs in its source paths), and global routing ended
at -3.3 ps setup and +10.2 ps hold, as probe grt-q96 had. The first
detailed route was clean after 12 iterations, and its extraction read::

    ECO round 1, before repair
    worst slack max -73.74
    worst slack min -7.40

The first ECO round changed 313 cells and rerouted 780 nets, and the next
extraction still read -57.8 ps on 94 endpoints, nearly all of them
``g_lane[1].u_lane.g_mult[0].x_re`` and ``x_im`` behind the read address
``u_sequencer.iss_dst_a[5]``, whose path crossed a buffer chain with
84 to 120 ps stages. The second round's setup repair then stopped the
session::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_sequencer.iss_dst_b\[5\]$_DFF_P_/QN' and net '_005803_' at grid
    (49875, 77805): found route to 1 pins, expected 3

The run ended there after 2 h 7 min, with no final database. Two changes
followed (commit 7536c6d). The fanout limit is 24 again, since the routed
read paths cost more than the 0.25 mW that it saved. An ECO round whose
setup repair stops on RSZ-0074 repeats the repair without rebuffering
(``-skip_buffering``), which builds no tree from global routes. That
branch had not run when this record was written.

4.2 Run signoff-l
-----------------

``make signoff`` from a clean clone of commit 7536c6d (no balancing loads,
fanout limit 24) started after signoff-k. Its databases up to the stitched
placement equal signoff-j's byte for byte, and the tree stage and global
routing read:

==============  ===============  ===============
stage           setup (ps)       hold (ps)
==============  ===============  ===============
tree            -6.8 (-14.7)     +12.7 (+14.8)
global route    +2.1 (+1.9)      +10.1 (+5.9)
first route     -64.5 (-33.6)    -10.2 (+3.4)
==============  ===============  ===============

(signoff-j in parentheses). The first ECO round changed 293 cells and
rerouted 706 nets, and estimated -2.0 ps of setup and +8.1 ps of hold after
its repair, but the next extraction read -58.7 ps and +7.1 ps. The second
round's setup repair stopped on RSZ-0074 as in signoff-k, was repeated
without buffering (the new branch of ``eco.tcl``), changed 33 cells and
estimated -1.0 ps. The run was ended in its third round, when the
session that started it ended, and has no sign-off result. Its build was
lost with the machine. A first route 31 ps further from setup than
signoff-j's, and an extraction 57 ps worse than the ECO's own estimate
after round 1, from the tree's change alone, show how far the routed read
paths of the register file move from one tree to the next. The 0.16 mW
that the change saved at the tree stage did not pay for that, so the
balancing loads are back in the tree (commit 4ece770), and the flow is
release 1.1's again but for the RSZ-0074 branch of ``eco.tcl``, which acts
only on that error.

4.3 Run signoff-m and release 1.2
---------------------------------

``make signoff`` from a clean clone of commit 4ece770, whose flow is
release 1.1's with the balancing loads back, ended SIGNOFF PASS with the
ten own checks passing, and ``signoff run --release`` on its build passed
(run release-1.2). Its figures equal release 1.1's, power included
(74.637 mW, standard cells 8.873 mW), and its split equals section 1's
line for line. Its databases through the tree stage equal those of a clean
build of release 1.1 on the same machine byte for byte
(``runs/release_1_2.rst``, section 2).

4.4 Result
----------

The target of 7.54 mW is missed. Four different changes were judged
against the split, at the tree stage and, where they got that far, after
routing:

==============================  ==============  ==========================================
change                          gain (mW)       what stopped it
==============================  ==============  ==========================================
clock tree without balancing    0.16            routed setup 31 ps worse on the
loads (cts-q3, signoff-l)                       register-file read paths (signoff-l)
smaller clock buffers, larger   up to 0.34;     hold repair 10 to 19 ps short at the
clusters, RVT clock buffers     0.12 more       tree stage
(cts-q1, cts-q2, cts-q96r)
repair fanout limit 96          0.25 more       routed setup 40 ps worse on the same
(cts-q96, signoff-k)                            paths; ECO stopped on RSZ-0074
SRAM clock gates (cand-a,       0.11 of the     setup -30 to -48 ps at global routing on
cand-b)                         standard cells  the output stream's head-gate enable;
                                on cts-q96's    cause not found
                                settings, 25.9
                                of the SRAMs'
==============================  ==============  ==========================================

A Vt swap is bounded at 0.36 mW before any timing cost (section 3.4). What
limits the figure: 3.3 mW is the lanes' datapath and 1.46 mW the tree
above the gates, which toggles every cycle; the tree and the repair
buffers are what the changes above touched, and each such change moved
the routed register-file read paths by tens of ps against a setup margin
of 7.2 ps. The item stays open as ``power_recovery`` in
``signoff/pending``, with its best figure (8.58 mW at the tree stage,
cts-q3).

5. Model range
==============

The release 1.1 models were read back at other points than the SDC's
(``POINT`` in ``scripts/read_views_timing.tcl``), with signoff-j's views.
At each point the netlist with its SPEF and the model were read with the
same input slews and output loads. The table gives the checks outside the
bar of +2 / -25 ps, of 444.

==================================================  ======  ======  ======  ==================
point                                               SS      TT      FF      furthest (SS)
==================================================  ======  ======  ======  ==================
SDC driver's slew, 1.5 times the SDC loads          0       -       -       -
SDC driver's slew, 1.75 times the SDC loads         0       0       0       -
SDC driver's slew, twice the SDC loads              60      -       -       +2.5 ps
1.1 times the SDC driver's slew                     0       -       -       -
1.2 times the SDC driver's slew                     1       -       -       +2.1 ps
1.25 times the SDC driver's slew                    37      -       -       +2.4 ps
1.5 and 2 times the SDC driver's slew               114     -       -       -
20, 30 or 40 ps on every input                      114     -       -       +12.2 ps (40 ps)
160 ps on every input                               227     -       -       -
320 ps on every input, twice the SDC loads          287     227     -       +62.9 / -56.3 ps
1.1 times the slew, 1.75 times the loads            0       0       0       -
==================================================  ======  ======  ======  ==================

The models' input arcs carry the delays annotated at the SDC's input
slews, so they do not follow a slower input edge, and their output tables
keep the driver's load slope around the arrival measured at the SDC's load.
The range is stated in the integration notes (section 8) rather than the
tables widened, and ``make views-range`` reads the views back at its edge
(1.1 times the slews, 1.75 times the loads) at SS, TT and FF in every
``make signoff``. At 320 ps the block itself misses its input budget on
``rst_n`` (-10.4 ps at SS), since the budgets assume the SDC's driver.

The tables were then widened (probe model-b, on release 1.2's final
database). The views session now times every data input at the slew of
the SDC's driving cell and at 5 to 320 ps, and moves each setup and hold
constraint of the written model by the change in the block's worst slack
from that port and edge. Every output is timed at 1, 5 and 10 fF, along
its buffer's load index and at its limit, and its clock-to-output tables
hold the late and early arrivals and the slew measured there. A net's
reduced parasitics keep the load that was in force when they were made,
so the output nets are read again after every change of load, and the
read-back's netlist session reads its SPEF again after a point's loads
are set. The views stage took 818 s at 4 threads, against about 465 s
for release 1.2's views.

The table gives the checks outside the bar, of 444, and the widest
deviation in ps (model better / model worse) for release 1.2's models
and for the table models on the same netlist.

===================================  ===================  ===============  ===============  ===============
point                                release 1.2, SS      tables, SS       tables, TT       tables, FF
===================================  ===================  ===============  ===============  ===============
SDC driver's slew and loads          0 (+1.0 / -0.2)      0 (+1.3 / -0.3)  0 (+0.9 / -0.3)  0 (+0.7 / -0.2)
1.1 times the slews, 1.75 the loads  0 (+1.9 / -1.2)      0 (+1.3 / -0.6)  0 (+0.9 / -0.5)  0 (+0.7 / -0.3)
40 ps on every input                 114 (+12.2 / -10.5)  0 (+1.0 / -0.2)  0 (+0.7 / -0.2)  0 (+0.8 / -0.2)
twice the SDC loads                  60 (+2.5 / +0.2)     0 (+1.5 / -0.6)  0 (+1.2 / -0.7)  0 (+0.9 / -0.6)
320 ps, 50 fF (tables: limit)        368 (+62.9 / -56.3)  0 (+1.0 / -0.2)  0 (+0.7 / -0.2)  0 (+1.3 / -0.2)
5 ps, 1 fF                           -                    0 (+1.0 / -0.2)  0 (+0.7 / -0.2)  0 (+0.8 / -0.2)
100 ps, 25 fF                        -                    0 (+1.3 / -0.4)  0 (+0.9 / -0.5)  0 (+0.8 / -0.4)
===================================  ===================  ===============  ===============  ===============

``make views-range`` now reads the far corner (``POINT=s320_lmax``). On
release 1.2's models it stops, since their output pins state no
max_capacitance. The planted fault of the read-back, every SS hold table
5 ps short, still puts 114 checks outside the bar. Not checked: a chip
clock driver other than the SDC's, and any timer other than OpenSTA.
Between load points a model reads up to about 0.5 ps further from the
netlist than at the points, and at 320 ps the first cells behind the ports
see up to 0.22 ps over their 320 ps limit after the port's wire.

6. SRAM clock gates
===================

The cause of cand-a's setup miss and its fixes are recorded in
``runs/sram_clock_gates.rst``. With those fixes the gates enter the flow
of release 1.3, and they were judged at the tree stage and at global
routing against release 1.2, on the workload estimate with the gated
netlist's own activity (the power check's simulation on cand-d's tree
database):

======================  ===========  ===========  ==========================
figure                  release 1.2  cand-e       change
======================  ===========  ===========  ==========================
standard cells          8.738 mW     8.533 mW     -0.205 mW
SRAM Liberty power      28.3 mW      2.32 mW      -26.0 mW
block, stated SRAMs in  74.5 mW      48.4 mW      -26.1 mW (target 50.0)
global route, setup     +1.91 ps     -0.35 ps     one lane endpoint
global route, hold      +5.89 ps     +10.05 ps
======================  ===========  ===========  ==========================

Release 1.2's row is its tree-stage estimate (section 2.1) and sign-off's
SRAM figure. The standard cells lose 0.2 mW because the SRAMs' read data
now holds between accesses, less the ten ICGx4 gates. On the workload the
gates save 26 mW of the block's 74.6 mW, 1.7 W on the chip's 64
instances. A channel in operation keeps the grids enabled in at least 9.2%
of its cycles, the layer sum in 7.9% and the other macros in about 1.3 to
2.6%, so with 2.69 mW of clock-pin power a macro at every edge the gates
save about 25 mW an instance there, at least 23 mW (design review G3).
Both figures rest on the fakeram Liberty views and are estimates.

Sign-off of release 1.3's candidate build (run signoff-n, not signed off
for setup and port skew, ``runs/release_1_3.rst``) read 48.548 mW for the
block, 2.348 mW for the SRAMs' Liberty power and 8.700 mW for the standard
cells, 0.173 mW under release 1.2's. The block target of 50.0 mW is met on
that figure. The standard-cell target of 7.54 mW is still missed, with
8.700 mW as the best signed figure; ``power_recovery`` stays open with it.

Release 1.3 itself (run signoff-o, commit eafcf9b) read 48.633 mW for the
block, 2.348 mW for the SRAMs' Liberty power and 8.785 mW for the standard
cells, of which the clock tree draws 2.680 mW and the two lanes 4.517 mW.
Its layout differs from signoff-n's from the tree stage on, and its two
ECO rounds changed 482 and 2,154 cells to close setup. The block target of 50.0 mW
is met; the standard-cell target of 7.54 mW is missed by 1.25 mW.
