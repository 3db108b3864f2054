====================================
Run record: placed timing at SS
====================================

1. First placement
==================

The first placement at ``LANES`` = 2 (flow through detailed placement with
scan flip-flops, clock gates, 5% derates and 30 ps uncertainty, ideal clocks,
placement parasitics) missed setup by 202 ps, with a TNS of -26.6 ns. The
worst paths, from the stage log::

    u_image_acc.img_wdata[72]$_SDFF_PP0_/D  941.72  1144.05  -202.33 (VIOLATED)
    g_lane[1].u_lane.g_mult[1].im_re_high_q[23]$_DFF_P_/D   -121.22 (VIOLATED)

Both paths were long chains of MAJx2 cells: the 33-bit image add and the
16 x 8 partial products had been mapped as ripple carries. At synthesis,
with no wires, they still met by 3 ps, so placement took the rest. The
``m_axis_tready`` port also ran through the output buffer's counter logic
(+10 ps at synthesis).

2. Fix
======

Synthesis moved to the platform's ABC script that maps for delay
(``ABC_AREA`` = 1) and maps to LVT and RVT only, so that SLVT cells come only
from timing repair. ``axis_out`` now forms both outcomes of a cycle from
flip-flops and lets ``m_axis_tready`` select between them. The table gives
the figures before and after.

=========================  ==========  ==========
item                       before      after
=========================  ==========  ==========
standard cells             70,385      95,415
cell area                  8,622 um2   10,666 um2
SLVT share of cells        14.1%       0.0%
worst slack, synthesis     +3 ps       +10 ps
worst slack, placed        -202 ps     -131 ps
TNS, placed                -26.6 ns    -4.1 ns
=========================  ==========  ==========

3. Second placement
===================

The worst paths moved. One is the core reset: a single flip-flop drove about
6,000 loads through 17 buffers and missed by 98 ps. The other is the
squared magnitude in ``image_acc``, whose 8 x 8 products start at the layer
sum register, which also drives the ``u_sum`` write data, and missed by
131 ps. The reset is now registered once for each unit, with the copies kept
apart in synthesis, and placement repair now covers every failing endpoint
with a 20 ps margin in place of the worst path alone.

4. Third placement
==================

With the reset copies and the wider repair, the TNS fell from -4.1 to
-1.6 ns and only 15 endpoints still fail, all at the 33-bit saturating image
add in ``image_acc``. The worst path runs from ``power_q`` through a chain of
AO21 carry cells and about 400 ps of buffered wire into ``img_q``::

    u_image_acc.img_wdata[3]$_SDFF_PP0_/D  901.89  1052.09  -150.20 (VIOLATED)

=========================  ==========  ==========
item                       place-b     place-c
=========================  ==========  ==========
worst setup slack          -131 ps     -150 ps
TNS                        -4.1 ns     -1.6 ns
failing endpoints          about 40    15
register-file read slack   +424 ps     +442 ps
register-file write slack  +174 ps     +60 ps
utilisation (L core)       0.527       0.507
=========================  ==========  ==========

The image add still needs a pipeline cut or a faster adder structure; it is
open. Hold, the clock tree and routing were not run.

5. Fourth placement
===================

At synthesis the image add met by 365 ps, and after placement it missed by
150 ps, so the cycle was lost to wires and buffers between the power
register, the add and the write data that runs to ``u_image``. The add and
its saturation now take a cycle each. ``u_image`` is read one cycle earlier
(r + 3) and written two later (r + 8), which keeps reads and writes on
opposite parities; every testbench run passed on the change.

=========================  ==========  ==========
item                       place-c     place-d
=========================  ==========  ==========
worst setup slack          -150 ps     +22 ps
TNS                        -1.6 ns     0
register-file read slack   +442 ps     +408 ps
register-file write slack  +60 ps      +87 ps
SLVT share of cells        0%          0%
utilisation (L core)       0.507       0.507
=========================  ==========  ==========

The early sign-off run on this database passes ``lock``, ``placement``
(taps), ``constrained``, ``exceptions`` and ``sdc`` in both modes. Slack
here has ideal clocks and placement parasitics; hold, the clock tree and
routing were not run.
