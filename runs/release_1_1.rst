Release 1.1
===========

Release 1.1 is commit b2b77be. It changes the hand-off views only: timing
models with the block's derates in their arcs, an abstract with one
obstruction cover per routing layer, and rules that no shape lies outside
the outline (``runs/views_readback.rst``, "Views of release 1.1").

1. Clean build
==============

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of b2b77be, with ``build/`` linked to an empty folder
under /var/cache (run signoff-j). It took 3 h 16 min (11,739 s) with a
peak of 44.5 GB, in the routing stage (129 min). Its sign-off ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 48 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  crossings    2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 492 s
    PASS  parasitics   3 of 3 items passed, 493 s
    PASS  slack        36 of 36 items passed, 494 s
    PASS  corners      11 of 11 items passed, 494 s
    PASS  power        4 of 4 items passed, 518 s
    PASS  grid         7 of 7 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 740 s
    PASS  exceptions   3 of 3 items passed, 740 s
    PASS  clocks       16 of 16 items passed, 740 s
    PASS  sdc          21 of 21 items passed, 740 s
    PASS  macros       11 of 11 items passed, 942 s
    PASS  gatesim      24 of 24 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  rtl          6 of 6 items passed, 1056 s
    PASS  routing      6 of 6 items passed, 1382 s
    PASS  drc          3 of 3 items passed, 1414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=96722 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12604 wire_length_um=8.5037e+05 power_mw=74.637 period_ns=1 setup_slack_ns=0.007225 hold_slack_ns=0.006904 timed_endpoints=28976 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The seven own checks passed, 0 failed: the floorplan check on the final
database, the scan shift simulation and its self-test, the four-state
check, the register-file slack check (read +7.2 ps, write +11.1 ps,
enables +36.3 ps at SS), the notch and outline rules with their planted
faults, and the read-back of the views, in which the models met the bar at
every corner::

    model      444 checks compared, 0 outside +2.0 / -25.0 ps
    model bar  pass (SS)
    model bar  pass (TT)
    model bar  pass (FF)
    planted  model bar caught the short hold arcs
    abstract   obstructions by layer: M1 637 M2 637 M3 2 M4 174 M5 70 M6 118 M7 2 M8 34 M9 36
    gds extent       x 0 to 324, y 0 to 203.04 um, 0 shapes outside the die box
    7 passed, 0 failed

2. Databases against release 1.0
================================

Release 1.0's build is that of run signoff-h (a clean checkout of a367044,
whose flow inputs equal those of 588a154). The table compares the files of
the two builds.

======================================  ============================================
file                                    signoff-j against signoff-h
======================================  ============================================
``1_synth.odb`` to ``7_stitched.odb``   equal, byte for byte
``8_cts.odb`` (tree)                    equal
``9_global_route.odb``                  equal
``10_routed_first.odb``, ECO rounds     equal (route iteration 0 at 30,383
                                        violations, ECO rounds at -33.55, -1.07 and
                                        +7.23 ps setup)
``10_routed.odb``, ``final.odb``        equal
``final.gds``                           equal but for 175 date records (library and
                                        structure headers)
``synth.v``                             equal but for the source paths in its
                                        attributes (the clone's folder)
======================================  ============================================

No flow stage up to the GDS reads a file that release 1.1 changed, and the
flow repeats exactly at fixed thread counts, so the layout, the sign-off
figures and the routed picture are release 1.0's. Only the views stage and
the own checks ran new code. The sign-off report's items are equal to
signoff-i's in every text but the run folder, and the figures equal
``runs/signoff.csv``.

3. Release run
==============

``signoff run signoff/caliper_img.toml --release --out
build/signoff/release`` then ran on the build of signoff-j (run
release-1.1)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 42 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 54 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 221 s
    PASS  placement    4 of 4 items passed, 261 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  grid         7 of 7 items passed, 463 s
    PASS  power        4 of 4 items passed, 493 s
    PASS  gatesim      24 of 24 items passed, 499 s
    PASS  electrical   13 of 13 items passed, 503 s
    PASS  parasitics   3 of 3 items passed, 506 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  corners      11 of 11 items passed, 507 s
    PASS  macros       11 of 11 items passed, 570 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  exceptions   3 of 3 items passed, 788 s
    PASS  constrained  19 of 19 items passed, 788 s
    PASS  clocks       16 of 16 items passed, 788 s
    PASS  sdc          21 of 21 items passed, 788 s
    PASS  routing      6 of 6 items passed, 1175 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=96722 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12604 wire_length_um=8.5037e+05 power_mw=74.637 period_ns=1 setup_slack_ns=0.007225 hold_slack_ns=0.006904 timed_endpoints=28976 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 20 minutes (1,184 s) after the own checks of
signoff-j, with nothing else running.

4. Rebuilding
=============

To rebuild release 1.1 from committed files::

    git checkout b2b77be
    make signoff                  # about 3 h 16 min, 45 GB
    signoff run signoff/caliper_img.toml --release --out build/signoff/release

The commits after b2b77be change records and documents only.
