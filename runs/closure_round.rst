=====================================
Closure round on the open checks
=====================================

Runs place-f, place-g, cts-e, grt-d and route-e rebuilt the block from the
floorplan after the causes of the nine open checks of run signoff-b were
traced. An ECO round was tried on the route-d database (run eco-a) to test
the stage before the rebuilt block reaches it.

Causes and fixes
================

Pins on the straps (routing, drc, lvs). The south pins were placed by name
order on M5 tracks, and four landed on the core grid's M5 straps, which run
down to the die edge. The pin placement now reads the M5 strap spans at the
south edge from the database and steps each pin east until a track clears
every strap by one track. On the placed database of place-g no signal pin
lies on or within one track of a supply shape.

Bottom-row VSS rail (grid, ir). The lowest row starts at y = 0, so its VSS
rail lies on the die edge, where pdngen places no via to the M5 straps::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um)
    - (175.662um, 0.009um), layer: M1.

A check of the grid on the first rebuilt placement (place-f) showed the
same fault on the row under the notch: ROW_375 spans the whole width, but
pdngen draws no rail along the notch edge east of the notch corner, so its
cells east of x = 162 um reached VSS only through the abutting M1 pins of
their neighbours. The floorplan now removes the rows on the die's bottom and
top edges and cuts ROW_375 at the notch corner (3,000 sites). Run place-f
was stopped in its clock tree step for this.

Register-file write enable (slack). Sign-off's worst setup path ran from
``g_lane[1].u_lane.wr_en_b`` through a NOR2 and a chain of four BUFx5 with
119, 37, 116 and 118 loads (0.59 ns) into the register-file entries. The
flow had no fanout limit, so repair built a chain instead of a tree. The
flow's own repair now works to a fanout of 24, with 20% slew and 10%
capacitance margin. Placement repair inserted 3,005 buffers in 1,095 nets.

Clock slew (clocks). The 38 pins over the slew limit at TT were flops of
``u_image_acc.old_q`` on one leaf of the gated old-word clock, 134 um from
their leaf buffer (108 ps at the pin). After the tree, every leaf net whose
sinks lie more than 45 um from its buffer gives those sinks a buffer of
their own at their centre: 18 leaves in run cts-e.

Port skew (clocks). A chain head takes SI from a ``scan_in`` port, so its
clock arrival counts in the port skew, and in signoff-a a register-file
entry behind its clock gate headed a chain 54.5 ps from the mean. Each clk
chain now starts at its first flop on the ungated clock.

Own register-file slack check. ``extract_parasitics`` does not annotate the
timer, and views.tcl timed the register-file paths and wrote the timing
models with no wire load: it read +329 ps on the write paths, where the
same path search on sign-off's SPEF finds sign-off's -98.98 ps path. The
views stage now reads its SPEF back. The timing models of signoff-a were
therefore without wire load as well.

Random start (gatesim). Fixed in the testbench and the interface
description; ``signoff run --only gatesim`` on the route-d netlists passed
24 of 24 items.

Stages
======

The table below gives each stage's figures on placement or global-routing
estimates.

=======  ===============  ==========  ========  ============================
run      setup WNS        TNS         hold      note
=======  ===============  ==========  ========  ============================
place-e  +11.8 ps         0           not run   before (record "Placement
                                                spread for routing")
place-g  +21.1 ps         0           not run   0.505 utilisation stitched
cts-d    +2.5 ps          0           +11.2 ps  before, 1,409 hold buffers
cts-e    -0.8 ps          -0.8 ps     -26.9 ps  201 hold buffers, one scan
                                                input left
grt-c    -45.8 ps         -0.34 ns    +10.1 ps  before
grt-d    -42.1 ps         -0.43 ns    +1.5 ps   -10.9 ps at the end of repair,
                                                before the reroute
=======  ===============  ==========  ========  ============================

Global routing ended without overflow before repair. The reroute after
repair left one gcell in the register-file fence over by one track, and
stopped the stage (GRT-0116) until the end of the incremental reroute was
allowed to leave congestion for detailed routing.

ECO round on route-d (eco-a)
============================

The ECO stage ran on the route-d database with sign-off's SS SPEF of run
signoff-b, at 6 threads. Its repair on those parasitics, with the fanout
limit new to the flow, inserted 1,294 buffers for slew and fanout, split 23
clock leaves, and estimated:

============  ==========  ==========
item          before      after
============  ==========  ==========
setup at SS   -98.98 ps   -2.15 ps
TNS           -7.96 ns    -2.1 ps
hold at FF    -10.45 ps   +5.19 ps
============  ==========  ==========

The router then failed to finish. ``global_route -end_incremental`` on the
loaded database stayed in ``FastRouteCore::mazeRouteMSMD`` for 35 minutes
in two attempts, with and without ``-allow_congestion`` and with
``-congestion_iterations 5``. A third attempt routed the whole block
globally after the edits instead, which took about 2 minutes. Detailed
routing then began its first iteration over the whole block. At 30% after 9
minutes it counted 8,714 violations and held 33 GB, close to route-e's
10,468 at 30% of its first iteration, which suggests that new guides for
every net made it route every net again. It was stopped to leave the memory
to route-e.

A probe on the same database (repair_design alone, 1,294 buffers) then ran
the incremental router with every layer's capacity adjustment at 0: it
rerouted 2,497 nets in 7 seconds without overflow, and its congestion
report counted only the demand of those nets. The stage now does that.

A fourth attempt (eco-b, 8 threads) ran the whole stage so on route-d. The
repair gave the same estimates as above, and the incremental router
rerouted 2,179 nets in under a minute, leaving 469 gcells of overflow
(allowed). Detailed routing again behaved as a full route: its first
iteration counted 16,238 violations at 70% after 19.5 minutes and held 37
GB, so it was stopped. In a session that loads the database, the router
does not keep the existing wires. The ECO round therefore has to run its
repair and its second detailed routing in the same session as the first
routing, or take a full routing's time; neither has been tried.

Detailed routing of the rebuilt block (route-e)
===============================================

Route-e routes the database of grt-d at 14 threads (commit db33845). Unlike
route-d, it does not converge within this session. The router's counts:

=========  ==========  ==========  =========  ========
iteration  route-d     route-e     elapsed    memory
=========  ==========  ==========  =========  ========
0          32,372      29,808      15.5 min   33 GB
1          7,991       11,134      21.4 min   39 GB
2          6,670       9,849       16.9 min   39 GB
3          1,400       4,201       24.6 min   38 GB
4          695         3,060       21.0 min   38 GB
5          506         2,683       19.5 min   38 GB
=========  ==========  ==========  =========  ========

The router's report after iteration 4 places 2,876 of the 3,060
violations in six 10 um squares along the west and south edges of the
register-file fence, which spans x = 67 to 97 um and y = 37 to 67 um. The
count of each square and its lower-left corner in um::

    1188 at (70, 30)    611 at (60, 50)    478 at (80, 30)
     334 at (60, 40)    148 at (60, 30)    117 at (50, 50)

Most are end-of-line keep-out (1,443), shorts (738) and spacing (334) on
M2 to M4. Within 10 um of the fence, route-e's database holds 1,485
buffers (233 um2) against route-d's 877 (183 um2), at 0.49 against 0.47
cell density: the fanout limit of 24 split the write-data and select nets
of the register file, whose muxes and buffers all stand outside the
exclusive fence, which holds only the flip-flops. The one gcell over by one
after the repair reroute of grt-d lies in the same place (67.3, 42.8).

The fanout limit therefore moves the problem from timing to routing. The
next attempt should keep the register file's own write and read logic
beside its flip-flops, for example by putting every cell of ``u_regfile``
into the fence and sizing it for their area, so that the buffers of the
split nets are not stacked along the fence edges. That needs a new
placement and has not been tried.

A probe (place-h, in a scratch copy) made the fence region INCLUSIVE
instead of EXCLUSIVE. Placement was identical: the same 7,427 cells (779
um2) within 10 um of the fence, no other cell inside it, and the same
+21.07 ps after placement repair. The placer keeps other cells out of
either type, so the region type is not the way to let them in.

What was not run
================

The GDS, the views and a full sign-off run of the rebuilt block, since it
is not routed. The fixes to the pins, the rows, the chain heads and the
clock leaves are therefore measured only on the placed database (own
floorplan check and pin check, early sign-off) and not by sign-off's
routing, drc, lvs, grid, ir and clocks checks. The ECO stage's detailed
routing step has not run on any database.

A second probe (place-i, in a scratch copy) added to the fence group the
single-fanout cone of two levels in front of each register-file flip-flop's
D pin, the 2,048 cells of the write multiplexers, and sized the fence for
45% of their area with the flip-flops (38.88 um square, 3.1% of the core).
In 5.4 um bins within 15 um of the fence, 7 bins are over 0.7 cell density
with a maximum of 0.79, against 9 bins and a maximum of 1.00 in place-g.
Setup after placement repair is +19.8 ps (place-g: +21.1 ps). It has not
been taken to global or detailed routing.

Fence with its write logic (place-j, cts-f, grt-e)
==================================================

The block was rebuilt from synthesis at commit 49e60d2, on a new machine
(every stage from synthesis on; synthesis gives the same 96,722 cells).

Fence group. The floorplan puts into the fence group, besides the 1,024
flip-flops, every cell ahead of their D pins, to two levels, whose every
load is already a member: 2,425 cells (297 um2), the write multiplexers.
The fence is sized for 45% of the members' area, 38.88 um square, 3.1% of
the core. Before each legalisation, ``fence_adopt_buffers`` adds every
buffer or inverter whose loads are all members (clock pins excepted): 474
after the placement repair, 290 after the clock tree's repair (mostly hold
buffers on the flip-flops' D pins) and 54 after the global-route repair.

The placer's check. The first detailed placement with this fence stopped
in ``check_placement``::

    [WARNING DPL-0008] Region placement check failed (44).
    [ERROR DPL-0033] detailed placement checks failed.

All 44 cells were members in the fence's top row (y = 71.01 to 71.28 um),
inside the fence box, which ends at 71.28 um. The lowest row now starts at
0.27 um, since the rows on the die edges were removed, and the check maps
a cell to a row by its height above the core's edge but reads the row's
place from a grid that starts at the lowest row, so it sees each cell one
row higher than it is. A placement blockage over the fence's top row did
not help: the legaliser still placed 45 members and one other cell in the
blocked row, and the check failed them as not in a row as well. With a 1-site row added at y = 0 under a blockage, the same
placement passed the check, before and after a new legalisation. The flow
now adds a blocked 14.04 um row ``DPL_ANCHOR`` on the core's lower edge
before the first legalisation, and removes it before detailed routing and
filling (``common.tcl``). Since the placer's region check was wrong here,
the project's floorplan check now tests itself that every member lies in
the fence and that no other movable cell reaches into it; its self-test
plants a cell in the fence and catches it.

Placement (place-j). Setup +16.1 ps after the placement repair (place-g:
+21.1). Within 10 um outside the fence stand 9,763 cells (971 um2) and
1,486 buffers or inverters; none of these drives members only (1,395 drive
no member, 91 drive members and other cells). Their loads are the read
side of the register file and the lanes, which stay outside the fence.
In 5.4 um bins over the fence and that band, 15 bins are over 0.7 cell
density, all of them inside the fence along its edges (worst 1.01 at the
south-east corner): the placer draws the members towards their loads
outside. This count is not the one of place-i, which looked only outside
the fence.

Clock tree (cts-f). 18 leaves split, setup +0.7 ps, hold -34.7 ps with a
hold TNS of -44.6 ns at FF: repair found 2,101 hold endpoints and inserted
106 buffers before stopping (RSZ-0064). The worst are paths from input
ports, m_axis_tready to u_axis_out.m_axis_tvalid first.

Global routing (grt-e). No overflow. Before repair, setup -113.9 ps: a
select from u_sequencer.iss_dst_a[0] fans out through eight buffers
(wire, place and fanout buffers of the earlier repairs) to the lanes'
multiplier operand registers. The first run of the stage stopped in setup
repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (227, 187) usage=65535 limit=3400

A usage of 65,535 is a count that has wrapped below zero in the router's
incremental update. Setup repair now runs without buffer removal
(``-skip_buffer_removal``), and the stage then ran through: setup -42.4 ps
after setup repair with 45 endpoints left, 1 hold buffer, and after the
reroute -39.6 ps, TNS -1.29 ns, hold -4.2 ps (m_axis_tready to
u_axis_out.read_ptr_q[3]), with no overflow reported. The worst setup path
is now inside a lane's multiplier (x_re[1] to re_re_high_q[20]). A probe
of the stage without the explicit incremental mode was stopped once this
run had passed its setup repair.

Detailed routing with the 38.88 um fence (route-f)
--------------------------------------------------

Route-f routed grt-e at 14 threads (commit 49e60d2) and was stopped in
its third iteration, since it converged more slowly than route-e:

=========  ==========  ==========  ==========  =========
iteration  route-d     route-e     route-f     elapsed
=========  ==========  ==========  ==========  =========
0          32,372      29,808      50,738      17.5 min
1          7,991       11,134      27,480      23.3 min
=========  ==========  ==========  ==========  =========

The router's report after iteration 1 lists 24,419 violations, 22,550 of
them in the 10 um squares over the fence and 10 um round it (x = 50 to
110 um, y = 20 to 80 um), with 4,289 in the square at (60, 60), on the
fence's west edge. Most are end-of-line keep-out (10,000), shorts (6,155),
end-of-line spacing (2,901) and metal spacing (2,863), on M2 to M4.

Fence probes at placement (place-k, place-l, place-m)
-----------------------------------------------------

Three placements, each in a scratch copy at 5 threads from the same
synthesized netlist, were measured with one script over the fence and a
10 um band round it: 5.4 um bins over 0.70 and 0.85 cell density, and the
signal nets with pins both inside and outside the fence box.

=========  ========  =====  =====  ====  ========  ======
placement  fence um  >0.70  >0.85  max   crossing  setup
=========  ========  =====  =====  ====  ========  ======
place-j    38.88     16     12     1.01  2,458     +16.1
place-l    30.24     8      1      0.88  3,105     +13.6
place-m    49.68     34     16     1.00  3,836     +18.0
place-k    47.52     0      0      0.68  2,457     +5.5
=========  ========  =====  =====  ====  ========  ======

Place-j is the placement of route-f (write logic in the group, 45%).
Place-l has the flip-flops alone in a fence at 45% and no fanout limit,
as route-d, which routed. Place-m is place-j with the 3,862 cells that
the flip-flops drive also in the group. Place-k is place-j with the fence
at 30% of its members. Setup is in ps after the placement repair.

The read side of the register file is a chain of AO21 cells for each read
port and bit, each taking one flip-flop's output, so each flip-flop drives
four of them (860 of 1,024). Putting those cells into the fence (place-m)
brought the select lines and chains in and made the edges denser. The
flip-flops-only fence of route-d, which routed, has one bin over 0.85;
place-k has none over 0.70 and the fewest crossing nets per um of edge
(12.9, against 15.8 for place-j and 25.7 for place-l). The flow now sizes
the fence for 30% of its members (commit e861fdc). Setup after placement
repair is 10 ps lower than with the 38.88 um fence.

The 47.52 um fence (cts-g, grt-f, route-g)
------------------------------------------

The flow rebuilt the block from the floorplan at 8 threads with the fence
at 30% (commit e861fdc). Detailed placement gave the same figures as the
probe place-k at 5 threads (+5.53 ps, the same bin and crossing counts),
108,830 cells and 12,135 um2 of standard cells.

Clock tree (cts-g): 22 leaves split; hold repair found 1,802 endpoints and
inserted 1,834 buffers, and left none (cts-f had stopped at -34.7 ps);
setup -0.45 ps on one endpoint. Global routing (grt-f): no overflow;
-70.7 ps before repair (place-j: -113.9), and after repair -28.2 ps, TNS
-0.24 ns, hold +10.2 ps. The worst path runs from a lane's coefficient
register to a multiplier register (g_lane[1] coef_q[38] to
re_re_low_q[21]).

Detailed routing (route-g) routed grt-f at 14 threads to no violation in
20 iterations, in 1 h 43 min of routing (1 h 47 min for the stage, peak
39.7 GB), then found no antenna violation and placed the fill:

=========  ==========  ==========  ==========
iteration  route-d     route-f     route-g
=========  ==========  ==========  ==========
0          32,372      50,738      30,917
1          7,991       27,480      7,447
2          6,670       (stopped)   6,606
3          1,400                   1,498
4          695                     668
5          506                     387
7          432                     312
10                                 154
15                                 8
19         (0 at 20)               0
=========  ==========  ==========  ==========

After iteration 8, 18 of the 220 violations were shorts between west-edge
M4 pins and VSS: each such pin lies on the y of a cell rail, whose via
stack to the core grid's first M5 strap (x = 0.24 to 0.36 um) stands in
the pin's way east. The router cleared them by iteration 19, so no pin
rule was changed; sign-off's routing, drc and lvs checks judge them.

Sign-off of route-g (signoff-c)
-------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=15`` at commit a201389 (the
final stage renames the 22 far-leaf clock buffers, whose names equalled
their nets' and stopped the rtl, structure, crossings and equivalence
checks in a first attempt on the same database, which was stopped). The
run ended::

    SIGNOFF FAIL caliper_img (not signed off): 19 passed; failed: placement, grid, routing, ir, drc, lvs; open: slack, clocks, electrical

Routing, drc, lvs, grid and ir passed every item and failed only on their
open rows ("nothing fails under the pending row: remove the row"): the pin
step off the M5 straps and the removal of the die-edge rows cured the
signoff-a misses. Static IR drop is 0.81% on VDD and 0.78% on VSS.

===============  ================================  ================================
check            signoff-a (route-d)               signoff-c (route-g)
===============  ================================  ================================
setup at SS      -99 ps, 275 endpoints, -7.96 ns   -47.0 ps, 144 endpoints, -1.47 ns
hold at FF       -10 ps, 6 endpoints               -9.2 ps, 25 endpoints, -0.063 ns
slew             1,676 pins at SS                  4 pins at SS, 3 at FF
port skew        54.5 ps at SS                     77.4 ps at SS
clock slew       110 ps at TT, 38 pins             106.7 ps at TT, 19 pins
===============  ================================  ================================

The worst setup path runs from u_sequencer.iss_dst_b[7] to a multiplier
operand of lane 1 (x_im[7]), the worst hold path from
u_sequencer.drop_count[4] to u_axil_regs.s_axil_rdata[4]. The port skew
is on core_rst_regfile, the register file's reset register, at 512 ps
against a mean of 435 ps. The clock slew misses are on leaves of
u_image_acc.old_q, as in signoff-a, although far sinks now have buffers of
their own.

The placement check's legality item fails::

    fail legal: check_placement: region placement (30): load_slew14305, load_slew19086 and 28 more

All 30 are fence members lying wholly inside the fence box, in its top row
(y = 75.33 to 75.60 um), the fault of the placer's check described above
for place-j; the sign-off reads the routed database, which no longer has
the anchor row. This is listed as a ``tool:`` row. The project's floorplan
check on the routed database (3,700 members, each inside the fence, no
other movable cell in it) passes.

The own checks after the run: floorplan, scan shift with its self-test and
the four-state check pass; the register-file slack check, now on the SS
view with its SPEF read back, reads read +281.5 ps and write -31.7 ps (at
u_regfile.g_entry[24].entry_q[25]) and fails.

A second full run with the stale rows removed (signoff-d, commit cf3f4d1,
``signoff run signoff/caliper_img.toml -j 15``) ended::

    SIGNOFF OPEN caliper_img (not signed off): 25 passed; open: placement, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as signoff-c.
