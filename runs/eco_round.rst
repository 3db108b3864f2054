==========================================================
Rows and core, clock-tree balance and the ECO round
==========================================================

These runs rebuilt the block from synthesis after the full sign-off of
route-g (runs signoff-c and signoff-d). Four causes were worked on: the
placer's region check, which the core and rows disagreed on; the late
clock leaves and clock gates behind the port skew and the worst setup
paths; the image-stream pins, whose span left a 142 um output net; and
the missing repair after detailed routing. Stage times are at 8 threads up
to global routing and 14 threads for detailed routing.

Core and rows
=============

The die-edge rows had been removed while the core stayed on the die, so
the lowest row lay 0.27 um above the core's lower edge. The detailed
placer's check counts rows from that edge and read the fence's top row as
outside the fence. The floorplan now makes the core the L inset by one row
along the die's south and north edges and the notch's lower edge, and the
rows fill it exactly::

    [INFO IFP-1002] Added 750 polygon-aware rows for site asap7sc7p5t.
    rows           750 from 0.27 to 202.77 um, core 0.27 to 202.77 um, 49163.8 um2

The first floorplan attempt stopped because the macros stood on the die
edges, outside the new core::

    [ERROR MPL-0034] Cannot place u_grid0.u_ram at (26.352, 118.8) (43.072, 202.8),
    outside of the core (0, 0.27) (324, 202.77).

Each macro row now stands on the first grid line inside the core (south row
at y = 2.16 um, north row 2.40 um below the die edge). The blocked anchor
row of the earlier flow is gone.

Synthesis and placement (synth-c, place-n)
==========================================

The SLVT LEF, Liberty and GDS are now part of the platform's lists, so that
timing repair can swap cells to SLVT, while mapping may not use them
(``*_ASAP7_75t_SL`` in the synthesis don't-use list). Synthesis gave the
same 96,722 cells, with 3,893 lines of the netlist differing in drive
strengths only. The image-stream pins now stand in one span centred on the
cells of their nets after the placement without pins::

    image stream pins from 115.7 to 155.9 um

=====================  ==========  ==========
item                   place-k     place-n
=====================  ==========  ==========
setup at SS            +5.53 ps    +19.67 ps
SLVT cells             0           460 (0.4%)
=====================  ==========  ==========

Clock tree (cts-h to cts-m)
===========================

Sign-off of route-g found one leaf of the ungated tree 130 um from its
branch, whose 12 registers arrived 77 ps after the mean: the register-file
reset register (port skew 77.4 ps against 50) and the sequencer's issue
registers that launched the worst setup path. Three steps were added after
the tree. A leaf more than 60 um from its branch or more than 20 ps late
moves to the tree net within 40 um whose arrival brings it nearest the
mean. Late leaves left on one branch get a repeater at their centre if it
helps. A clock gate whose flip-flops arrive more than 20 ps from the mean
moves in the same way. The far-sink step now groups the far sinks of a leaf
within 11 um and names each buffer ``<net>_far<n>_buffer`` on the net
``<net>_far<n>``, so that no instance is named like a net.

Run cts-h tried every candidate net with a full parasitic estimate and was
stopped as too slow. Runs cts-i and cts-k were spoiled: the stage script
was edited while it ran, and OpenROAD reads its script as it goes, so both
stopped with an invalid command at the end (``invalid command name
"tes_moved"``) and their databases were not used. Run cts-l, from a copy of
the script, moved 6 leaves and 33 clock gates and kept one repeater for 11
late leaves (57.2 ps from the mean on average, 24.6 with it)::

    gate u_regfile.g_entry\[4\].u_gate.u_icg       32 registers  +58.5 ps from the mean, now  +16.4 ps
    clock gates moved: 33, mean scan flop clock arrival 423.1 ps

To judge the steps at global routing, four copies of the stage stopped
after the tree, routed globally and read the ``clk`` arrivals with no
repair (probes cts-v0 to cts-v3). The stock builder's ``-balance_levels``
changed nothing, and ``-distance_between_buffers 50`` widened the spread.

==========  ===========================  ========  =========  =========  =========
probe       tree                         p5 (ps)   p95 (ps)   max (ps)   setup
==========  ===========================  ========  =========  =========  =========
cts-v0      stock, far sinks grouped     427.7     485.5      547.5      -305.6 ps
cts-v1      as v0, ``-balance_levels``   427.7     485.5      547.5      -305.6 ps
cts-v2      as v0, buffers every 50 um   421.1     503.4      522.9      -367.5 ps
cts-v3      as cts-l                     430.9     484.2      527.9      -289.9 ps
==========  ===========================  ========  =========  =========  =========

Global routing of cts-l (grt-g) then read worse than grt-f of route-g.
Its worst path was launched at 543.8 ps: three leaves had moved onto one
net of the root's delay chain, whose buffer then drove four loads with
95 ps of delay where 20 ps had been estimated. Run cts-m left the delay
chains out of the candidates. It read better after the tree but worse at
global routing (grt-h), where the worst path was a register-file write
whose multiplexer cells drove 15 fF and 11 fF wires inside the fence.

=======================  =========  =========  =========  =========  =========
item                     cts-g      cts-l      cts-m      grt-g      grt-h
=======================  =========  =========  =========  =========  =========
setup at SS              -0.45 ps   -26.32 ps  -13.74 ps  -78.74 ps  -127.08 ps
TNS                      n/a        -0.184 ns  -0.022 ns  -0.397 ns  -0.909 ns
hold                     met        +13.45 ps  +12.93 ps  +10.02 ps  -4.71 ps
hold buffers             1,834      1,830      n/a        n/a        n/a
before repair            n/a        n/a        n/a        -194.65    -131.37
=======================  =========  =========  =========  =========  =========

Route-h takes grt-g, the better of the two. The cts-m change is kept out of
the flow, since it read worse where it counts.

ECO round in the routing session
================================

A fresh session that loads a routed database keeps each net's wires as
initial routing, and the detailed router's first three passes route only
nets without wires. The session that routed the block keeps the same
state. The round therefore runs at the end of the routing stage
(``eco.tcl``): it writes the routed database, extracts it in a session of
its own, reads the SPEF for SS and FF, repairs slew, capacitance, setup
and hold, legalises only new and changed cells, destroys the wires of every
net on a changed cell or with a changed pin list, and routes again.

Extraction rewrites the wires of the session's database. On route-g's
routed database, a DEF written after ``extract_parasitics`` held 253 of the
router's 183,205 patch rectangles and 248,154 of 2,177,065 path segments
(probe extract-a), which is why extraction never runs in the session that
saves the database.

The repair part was tried on route-g's routed database with its fill
removed and the detailed routing left out (probe eco-c, 4 threads, 278 s)::

    ECO before repair   worst slack max -47.04   min -13.41   tns max -1500.98
    [INFO RSZ-0034] Found 17 slew violations.
    ECO: 463 new or changed cells
    ECO after repair    worst slack max -10.26   min 8.01     tns max -16.13

The setup figure before repair equals sign-off's -47.0 ps for that
database. The figures after repair are estimates, with the rebuilt nets on
global-route parasitics.

Detailed routing of grt-g (route-h)
===================================

Route-h started from grt-g at 14 threads and did not converge, so it was
stopped after three iterations (51 minutes, peak 41.1 GB), before its ECO
round. The router's counts against route-g:

=========  ==========  ==========  ==========
iteration  route-g     route-h     elapsed
=========  ==========  ==========  ==========
0          30,917      67,854      15.6 min
1          7,447       46,145      20.0 min
2          6,606       46,581      15.3 min
=========  ==========  ==========  ==========

The report after iteration 1 (33,203 markers listed, shorts and end-of-line
keep-out capped at 10,000 each) puts 31,462 of them within the fence and
10 um round it, most in 10 um squares at its west edge and corners::

    6260 at (60, 60)    5808 at (60, 30)    3199 at (60, 70)
    2741 at (70, 70)    2260 at (60, 40)    2239 at (70, 30)

The fence metric of the earlier probes (bins of 5.4 um over the fence and
10 um round it, fill left out) shows that the placement, not the tree or
the repair, had changed:

=====================  ===========  ===========  ==========
database               bins > 0.70  bins > 0.85  densest
=====================  ===========  ===========  ==========
route-g, routed        2            0            0.77
place-n, placed        20           9            0.99
grt-g, global route    22           15           1.00
=====================  ===========  ===========  ==========

The densest bins lie inside the fence along its west edge (x = 58.3 to
70 um) and in its corners, and hold members only (write multiplexer cells
and entry flip-flops at 0.94 to 0.99), while the fence as a whole is at 30%.
Every member is now legalised with padding on each side
(``fence_padding`` in the common stage script). The same global placement
legalised with one and with two sites of padding gave:

=====================  ===========  ===========  ==========
placement              bins > 0.70  bins > 0.85  densest
=====================  ===========  ===========  ==========
place-n, no padding    20           9            0.99
place-o, one site      17           3            0.92
place-p, two sites     11           0            0.75
=====================  ===========  ===========  ==========

Setup after placement stayed at +19.67 ps. The flow keeps two sites.

Detailed routing with the fence padding (route-i)
=================================================

Route-i started from grt-i (place-p with the padding, tree cts-n with 22
leaves and 29 clock gates moved; setup -61.25 ps, TNS -0.581 ns and hold
-4.79 ps after repair at global routing). It converged no better than
route-h and was stopped after two iterations (51 minutes, peak 40.5 GB),
before its ECO round:

=========  ==========  ==========  ==========
iteration  route-g     route-h     route-i
=========  ==========  ==========  ==========
0          30,917      67,854      54,955
1          7,447       46,145      34,097
=========  ==========  ==========  ==========

The report after iteration 1 still puts 26,544 of the 28,504 listed
markers within the fence and 10 um round it, most at its west edge::

    5236 at (60, 60)    4389 at (60, 30)    3311 at (60, 40)
    1992 at (60, 50)    1846 at (70, 70)    1699 at (70, 30)

The padding thus cured the packed bins but not the routing at the fence's
west edge. Global routing of grt-i had the same capacity as grt-f of
route-g on every layer but 6.4% more demand (1,533,068 against 1,440,887),
most of it on the clock layers: M5 +26% and M7 3.9 times route-g's, which
points at the clock-tree steps that move leaves and gates onto distant tree
nets. This was not yet confirmed. A probe with the same placement and the
stock tree (no leaf or gate moves), routed for two iterations, was started
to tell the two apart (probe route-j).

No routed database of the changed flow exists yet, so the ECO round has not
run with its routing, and the sign-off figures stay those of signoff-c on
route-g.

Clock tree without the moves (cts-o, grt-j)
===========================================

The same placement (place-p) with the stock tree, the SRAM and lite_clk
steps and the grouped far sinks, but no leaf or gate moves:

=======================  ==========  ==========
item                     grt-i       grt-j
=======================  ==========  ==========
setup before repair      -116.81 ps  -96.20 ps
setup after repair       -61.25 ps   -11.81 ps
TNS after repair         -0.581 ns   -0.063 ns
hold after repair        -4.79 ps    +8.13 ps
routing demand           1,533,068   1,534,606
=======================  ==========  ==========

The demand is the same, so the extra demand over route-g does not come
from the moves, but the moves cost 50 ps of setup at global routing here
and 67 ps on place-n (grt-g). They were taken out of the tree stage. The
far-sink groups stay. After the tree, cts-o read -29.22 ps setup and
-8.20 ps hold (TNS -0.246 ns); hold repair at global routing brought hold
to +8.13 ps.

Detailed routing without the moves (probe route-j)
==================================================

Probe route-j routed grt-j at 14 threads for two iterations:

=========  ==========  ==========  ==========
iteration  route-g     route-i     route-j
=========  ==========  ==========  ==========
0          30,917      54,955      44,119
1          7,447       34,097      21,450
=========  ==========  ==========  ==========

Its report after iteration 1 still puts 19,089 of the 21,329 listed
markers within the fence and 10 um round it, most at the west edge::

    4472 at (60, 60)    2734 at (60, 40)    2420 at (60, 50)
    2092 at (60, 30)     911 at (60, 70)

Taking the moves out helped the router but did not cure the fence's west
edge. The cause therefore lies in what changed between place-k (route-g)
and place-n: the resynthesized netlist (3,893 lines of other drive
strengths, 3,500 more LVT cells after placement), SLVT repair, the core
inset and the macros 2.16 um higher, or the image-stream pins. The next
step is to compare the two placements cell by cell along that edge (pin
density, members and the nets crossing it) and to route the one change at
a time that the comparison points to.

The cause: the detailed placer packed the fence group (dpl-a, dpl-b, place-q)
=============================================================================

Cell density in strips 2.16 um wide over the fence's full height (47.52 um),
from a scratch script that sums cell area per strip, showed that global
placement had spread the members, and that the legalisation of the
placement stage had packed them against the fence's west and east edges:

==========  =================  ============  ============  ===========
strip x um  place-p global     place-p       place-q       route-g
            placement          legalised     legalised     routed
==========  =================  ============  ============  ===========
58.96       0.36               0.81          0.38          0.43
61.12       0.67               0.70          0.55          0.38
63.28       0.52               0.61          0.50          0.36
67.60       0.46               0.48          0.45          0.63
74.08       0.37               0.21          0.38          0.44
80.56       0.39               0.17          0.42          0.41
84.88       0.53               0.18          0.50          0.54
89.20       0.31               0.04          0.30          0.40
==========  =================  ============  ============  ===========

1,823 of the 3,131 members of place-p's global placement stood more than
5 um from their place after the stage: those west of about x = 80 um had
moved west and those east of it had moved east. The detailed placer alone
on the global placement moved none. With the placement stage's repair first,
463 repair buffers joined the fence group and 127 of them stood outside the
fence, where repair had left them beside their drivers. The detailed placer
places a group's cells one by one near where they stand; when one finds no
site, it unplaces the whole group and packs it toward the edges of the
group's region (the brick placement of the OpenROAD detailed placer, read in
its source). That is the pile that route-h, route-i and route-j could not
route, and the padding of place-p only softened it.

Fix (commit 9ff5bcf): each buffer that joins the fence group is first moved
to the mean position of its loads inside the fence, and every legalisation
(fence_legalise) notes the members' positions and stops the stage if more
than 1% of them moved more than 5 um.

- Probe dpl-a, place-p's inputs with the move: 0 members moved more than 5 um.
- Probe dpl-b, the same with the move left out (a bad input for the check):
  ``fence_legalise: the detailed placer packed the fence members toward the
  fence edges (2132 of 3594 moved more than 5 um)``, and the stage stopped.
- place-q, the flow at commit 9ff5bcf, 8 threads: every legalisation of the
  placement, stitching, tree and global-route stages reported 0 members
  moved; setup +19.67 ps after placement; over the fence and 10 um round it
  2 bins of 5.4 um over 0.70, none over 0.85, densest 0.77.

Global routing on the unpacked fence (cts-p, grt-k)
===================================================

=======================  ==========  ==========  ==========
item                     grt-f       grt-j       grt-k
                         (route-g)
=======================  ==========  ==========  ==========
setup after repair       -28 ps      -11.81 ps   +4.38 ps
TNS after repair         -0.24 ns    -0.063 ns   0.000 ns
hold after repair        +10 ps      +8.13 ps    +10.10 ps
routing demand           1,440,887   1,534,606   1,471,317
overflow                 0           0           0
=======================  ==========  ==========  ==========

The demand came back to within 2.1% of route-g's. The tree stage (cts-p)
split 26 leaves and added 48 far-sink buffers, and its repair left -14.65 ps
of setup with 1,872 hold buffers; repair at global routing met setup and hold
on estimated wires. The full flow from a clean checkout was then started
from this state (run signoff-e).

Full run from a clean checkout (signoff-e, signoff-f)
=====================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started on a fresh
clone of main with ``build/`` linked to an empty folder under /var/cache
(run signoff-e, commit aef0d4c). Its placement, stitched, tree and
global-route databases were byte for byte those of place-q, cts-p and
grt-k (compared with ``cmp``).

Detailed routing (route-k) at 14 threads reached no violation after
iteration 11 in 67 minutes, against route-g's 19 iterations:

=========  ==========  ==========
iteration  route-g     route-k
=========  ==========  ==========
0          30,917      30,261
1          7,447       6,163
2          6,606       5,355
3          1,498       578
4          668         155
last       0 (19)      0 (11)
=========  ==========  ==========

The ECO round then ran in the same session on the extracted block:

=====================  ============  ============================
item                   before        after repair (estimated)
=====================  ============  ============================
setup at SS            -43.13 ps     +10.41 ps
TNS                    -1.517 ns     0
hold at FF             -11.53 ps     +8.06 ps
slew over 320 ps       22 nets       0
=====================  ============  ============================

168 cells were new or changed and 421 nets lost their wires. The
incremental detailed route went 5,168, 300, 135, 17, 3, 3, 0 violations.
The stage then stopped: the command that the round passes to ``tee`` (to
keep the router's messages for a DRT-1231 retry) was written in braces, so
``$reports`` reached the router unsubstituted, and writing its report failed
(ODB-0269). Nothing of the round was saved. The command is now built as a
list (commit b987120), tried first in a scratch session with a variable
path.

Before restarting, the steps after the round were run in scratch sessions
on the routed block that signoff-e had saved before its round
(``10_routed_first.odb``): the filler placement stopped with
``[ERROR DPL-0050] No fillers found for SLVTN``, since repair now places
SLVT cells and the filler list held only LVT and RVT fillers. SLVT fillers
were added (commit 63beca5). With them, the fill, the finish stage, the SS
views, the floorplan check, the scan shift simulation, the four-state check
and the notch check on the cut GDS passed on that block, and the platform's
stream step wrote the merged GDS with no orphan cell (its make target then
failed on a log folder that the scratch work area lacked). Its register-file report read -43.1 ps on the read
group and -27.4 ps on the write group before the round.

Run signoff-f repeated ``make signoff`` in the same clone after pulling
those two commits; the stages before routing were reused by their content
stamps.

Result of signoff-f (route-l)
=============================

Route-l repeated route-k's iterations exactly (30,261 to 0 in twelve
iterations) and its ECO round (-43.13 ps and -11.53 ps before, an
estimated +10.41 ps and +8.06 ps after, 168 cells, 421 nets). The ECO route
went 5,168, 300, 135, 17, 3, 3, 0, and the router's antenna check found no
net and no pin violation after either route. The stage took 98.8 minutes
at 14 threads, peak 43.5 GB. 544,493 fillers went in.

The full run then read::

    SIGNOFF FAIL caliper_img (not signed off): 24 passed; failed: placement,
    electrical; open: slack, clocks
    fail pending/*: nothing fails under the pending row caliper_img:placement: remove the row
    fail pending/*: nothing fails under the pending row caliper_img:electrical: remove the row
    fail setup/func/SS: -0.012683 ns (at least 0), u_sequencer.iss_dst_b[5]$_DFF_P_/QN to
      g_lane[1].u_lane.g_mult[1].x_im[14]$_DFF_P_/D; 10 of 14376 endpoints miss, by 0.07262 ns in all
    fail slew/func/TT: 188.85 ps (at most 60), u_gridder.s3_read_sel[3]$_SDFF_PP0_/CLK; 4 of 6507 pins over

==========================  ===================  ===================
item                        signoff-c (route-g)  signoff-f (route-l)
==========================  ===================  ===================
setup at SS                 -47.0 ps, 144 ends   -12.7 ps, 10 ends
TNS                         -1.47 ns             -0.073 ns
hold at FF                  -9.2 ps, 25 ends     +7.9 ps
port skew                   77.4 ps              passes
clock slew at TT            106.7 ps, 19 pins    188.85 ps, 4 pins
electrical                  4 pins at SS, 3 FF   passes
placement legality          30 cells             passes
drc, lvs, grid, ir, power   pass                 pass (IR 0.81%)
register-file read / write  -47.0 / -31.7 ps     -12.7 / +10.1 ps
wire length                 833,539 um           850,960 um
==========================  ===================  ===================

Causes of what is left, read from the reports and the database:

- Setup: the ten failing endpoints are the register-file read paths of
  lane 1's multiplier operands, launched by the sequencer's issue
  registers through the read multiplexer selects. The round's estimate
  (+10.41 ps) was 23 ps above sign-off's figure: after ``read_spef`` the
  nets that repair rebuilds have no parasitics, and repair timed them with
  wire-load models (EST-0027 in the log), so its margin of 10 ps did not
  cover them. A second round on a fresh extraction, or per-lane copies of
  the issue registers beside their lanes, are the next steps.
- Clock slew: ``u_gridder.s3_read_sel[3]`` hangs directly on
  ``clknet_2_1_0_clk_regs``, a second-level branch net of the register
  tree that drives 11 leaf buffers, 91 um from its driver; the far-sink
  step handles only leaf nets. A scratch scan of the final database lists
  the registers that share a net with clock buffers; registers on a branch
  net need to move to the nearest leaf net after the tree.
- Own floorplan check: the ECO round set every LOCKED cell PLACED after its
  legalisation, including the 4,396 taps, which the floorplan locks; the
  check then read 176 taps in the fence as non-members standing in it
  (``TAP_TAPCELL_ROW_103_1_2832 is not a member but stands in the fence``).
  The round now releases only the cells it locked (commit fd28dff); that
  has not yet run through routing.
- Placement and electrical failed only on their stale open rows; the rows
  are removed.

The same build was run through ``signoff run`` again from commit 9dc07ae,
whose open rows no longer hold placement and electrical (run signoff-g)::

    SIGNOFF OPEN caliper_img (not signed off): 27 passed; open: slack, clocks

Registers on branch nets (probes cts-q, grt-l)
==============================================

The far-sink step of the tree stage looked only at leaf nets. It now also
takes the register sinks of branch nets (nets that drive clock buffers),
and leaves the buffer loads where they are. A scan of signoff-f's final
database found 17 registers more than 45 um from the driver of their clock
net (among them ``u_gridder.s3_read_sel[3]`` at 91 um and
``g_lane[1].u_lane.partial_store_q`` at 118 um); on the probe's
global-routed database there were none.

=======================  ==========  ==========
item                     grt-k       grt-l
=======================  ==========  ==========
nets split, buffers      26, 48      38, 63
setup after repair       +4.38 ps    +1.91 ps
hold after repair        +10.10 ps   +5.89 ps
routing demand           1,471,317   1,470,648
=======================  ==========  ==========

The change has not been routed or signed off yet. The clock slew at TT,
which only sign-off reads, is therefore still the figure of signoff-f.

Rounds on fresh extractions (probes measure-a, eco2-a, ecotest-a)
=================================================================

signoff-f's round estimated +10.4 ps of setup after its repair, and
sign-off read -12.7 ps. The flow's own extraction of signoff-f's routed
database (``spef.tcl`` on its ``10_routed.odb``, then the routing stage's
constraints and both corners, probe measure-a) reads the same figure and
the same worst path as sign-off::

    worst slack max -12.68
    worst slack min 7.94
    ... u_sequencer.iss_dst_b[5]$_DFF_P_/CLK ... fanout7324/Y -> place4774/A:
        slew 177.3 ps, wire 58.6 ps ... g_lane[1].u_lane.g_mult[1].x_im[14]$_DFF_P_/D
    -12.7   slack (VIOLATED)

The 58.6 ps wire on ``fanout7324``'s net is one that the round rebuilt:
repair timed it with wire-load models (EST-0027), not with its routing.
The error therefore lies on the nets that a round changes, and the next
extraction sees them. Repair on that extraction (probe eco2-a, the round's
margins, no routing) reached +15.2 ps setup and +8.0 ps hold by resizing 63
cells and inserting 1 buffer and 1 hold buffer, a far smaller change than
the first round's 168 cells and 421 nets.

The ECO stage is now a loop: each round extracts
the routed block in a session of its own, times it, and stops once setup
and hold are met at both loaded corners with no slew or capacitance
violator; otherwise it repairs, legalises and routes the changed nets in
the routing session, up to three rounds (``ECO_ROUNDS``). Probe ecotest-a
ran the loop's Tcl on signoff-f's routed block with the two routers
stubbed out and one round allowed, to check its logic before a full route.
In ecotest-a the round changed 32 cells and 87 nets to an estimate of
+10.1 ps, legalised with no fence member moved, extracted again and left
the loop; its second extraction holds the unrouted nets and gives no
figure. The loop has not yet run with the real routers.

Full run signoff-h
==================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit a367044, with ``build/`` linked to an empty folder under /var/cache;
3 h 19 min wall time, peak 45.6 GB (in the routing stage). Its placement,
tree and global-route databases were byte for byte those of place-q, cts-q
and grt-l. The routing stage (route-m, 138 min at 14 threads):

=============================  ==========  =========  =========  ==========
step                           setup (ps)  TNS (ns)   hold (ps)  elapsed
=============================  ==========  =========  =========  ==========
detailed route, 12 iterations                                    67 min
round 1 extraction             -33.55      -1.490     +3.40
round 1 estimate after repair  +10.18      0          +8.00
round 1 ECO route                                                28 min
round 2 extraction             -1.07       -0.002     +0.90
round 2 estimate after repair  +10.05      0          +8.02
round 2 ECO route                                                28 min
round 3 extraction             +7.23       0          +6.90
=============================  ==========  =========  =========  ==========

Round 1 changed 123 cells and 316 nets, round 2 29 cells and 73 nets; each
legalisation moved no fence member, and each ECO route ended with 0
violations. Round 1's extraction also had 4 slew violators, which its
repair removed. Round 3 found everything met and left the loop. The
router's violations ran 4,552, 249, 109, 2, 0 in round 1's route and
1,305, 76, 46, 13, 5, 1, 1, 0 in round 2's; the full route started at
30,383. Each ECO route's first two passes still visit the whole block
(about 11 minutes each), as in signoff-f.

Sign-off (tool lines)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
    FAIL  clocks       16 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL caliper_img (not signed off): 26 passed; failed: slack, clocks

The one failed item of each was the open row itself: "nothing fails under
the pending row caliper_img:slack: remove the row", and the same for
``caliper_img:clocks``. Every measured item passed:

=======================  ======================  ======================
item                     signoff-f               signoff-h
=======================  ======================  ======================
setup, func, SS          -12.7 ps (10 endpts)    +7.2 ps
hold, FF                 +7.9 ps                 +6.9 ps
clock slew, TT           188.85 ps (4 pins)      50.3 ps (0 over 60)
port skew, clk, SS       passes                  45.5 ps (limit 50)
IR drop, VDD             0.81%                   0.81% (5.66 mV)
power, workload          74.6 mW                 74.6 mW
wire length              850,960 um              850,368 um
cell area                12,607.7 um2            12,603.7 um2
=======================  ======================  ======================

The own checks (``make checks``) passed, 7 of 7: the floorplan check on the
final database (fence 3,717 members with all 1,024 register-file flops,
1.4% SLVT of 105,337 cells, utilisation 0.523, the taps no longer read
as non-members), scan shift on all eight chains with its self-test, the
four-state check, the register-file slack check (read +7.2 ps over 128
endpoints, write +11.1 ps over 1,024, clock-gate enables +36.3 ps, no
exception), and the notch and read-back checks of the views.

All open rows were removed (commit 588a154). The clone was then pulled to
that commit. A dry run (``make -n signoff``) in it executed the recipe line
of the synthesis stage that calls make, whose output overwrote
``logs/1_synth.log`` of signoff-h's build; the stage did not run again
(``synth.v`` and ``1_synth.odb`` kept their times from 18:52). The
synthesis figures stand in sign-off's own report (96,722 cells).

``make signoff`` at commit 588a154 on that build (run signoff-i) ended::

    SIGNOFF PASS caliper_img: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its own checks passed, 7 of 7. The release run on the same build is
recorded in ``runs/release_1_0.rst`` (run release-1.0, SIGNOFF PASS, 29
passed).
