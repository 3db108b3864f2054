Release 1.2
===========

Release 1.2 is commit 4ece770. It was to recover standard-cell power at
the same clock, outline and function. The target, 15% less standard-cell
power on the workload at TT (7.54 mW against release 1.1's 8.873 mW), is
not met, and stays open in ``signoff/pending`` as ``power_recovery``
(``runs/power_recovery.rst``). No change that was judged saved power
without losing routed timing, so the layout of release 1.2 is release
1.1's. What release 1.2 adds:

- the split of the sign-off power by unit, cell class and clock gate
  (``make power-split``, with a self-test that feeds it a table with an
  unknown and a missing column), run in every ``make signoff``;
- a power estimate for any stage's database on the workload's activity
  (``flow/scripts/power_estimate.tcl``), within 0.2% of sign-off's figure
  on the final database;
- the read-back of the timing models at the edge of their stated range
  (``make views-range``: 1.1 times the SDC driver's input slews, 1.75
  times the SDC loads, at SS, TT and FF) in every ``make signoff``;
- an ECO round whose setup repair stops on RSZ-0074 repeats the repair
  without rebuffering. The branch acts only on that error and did not run
  in signoff-m.

1. Clean build
==============

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of 4ece770, with ``build/`` linked to an empty folder
under /var/cache (run signoff-m). It took 3 h 7 min (15:17:51 to 18:24:28
UTC). For its first 19 minutes a build of release 1.1 ran beside it
(section 2), and during its sign-off four power-estimate probes (probe
vt-b). The routing stage took 127 min (7,629 s) with a peak of 44.3 GB
(44,321,320 kB). Its sign-off ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 52 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  grid         7 of 7 items passed, 302 s
    PASS  placement    4 of 4 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  electrical   13 of 13 items passed, 435 s
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  slack        36 of 36 items passed, 437 s
    PASS  corners      11 of 11 items passed, 437 s
    PASS  macros       11 of 11 items passed, 447 s
    PASS  power        4 of 4 items passed, 558 s
    PASS  constrained  19 of 19 items passed, 730 s
    PASS  exceptions   3 of 3 items passed, 730 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  sdc          21 of 21 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 737 s
    PASS  ir           2 of 2 items passed, 843 s
    PASS  rtl          6 of 6 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  routing      6 of 6 items passed, 1171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=96722 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12604 wire_length_um=8.5037e+05 power_mw=74.637 period_ns=1 setup_slack_ns=0.007225 hold_slack_ns=0.006904 timed_endpoints=28976 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check now compares three items, since the testbench and its
cases were added to the lock after release 1.1. The figures equal release
1.1's, so ``runs/signoff.csv`` was not recorded again: the record check
compared all 15 of its figures with it and passed.

The ten own checks passed, 0 failed: the floorplan check on the final
database, the scan shift simulation and its self-test, the four-state
check, the register-file slack check with its nine planted faults caught,
the notch and outline rules with their planted faults, the read-back of
the views at the SDC's drivers and loads and at the edge of the models'
range, and the power split with its self-test::

    === views-range
    model      444 checks compared, 0 outside +2.0 / -25.0 ps
    model bar  pass (SS)
    model      444 checks compared, 0 outside +2.0 / -25.0 ps
    model bar  pass (TT)
    model      444 checks compared, 0 outside +2.0 / -25.0 ps
    model bar  pass (FF)
    === views-range passed
    === power-split
    standard cells          internal 4.531 switching 4.251 leakage 0.091 total 8.873 mW
    === power-split passed
    === power-split-selftest
    power split stopped on the unknown column: ... missing ['leakage_w'], unknown ['leak_w']
    power split stopped on the missing column: ... missing ['total_w'], unknown []
    === power-split-selftest passed
    10 passed, 0 failed

The power split of signoff-m equals ``runs/power_split_signoff_j.txt``
line for line, apart from that file's first line, which names its run.

2. Databases against release 1.1
================================

The build of release 1.1 (run signoff-j) was lost with the machine that
made it, and its files' checksums were not recorded. Release 1.1 (a clean
clone of b2b77be) was therefore built again on this machine through the
tree stage (``make cts``, run rel11-cts, at the same thread count), beside
signoff-m. The table compares the two builds and gives signoff-m's
checksums (first 16 hex digits of SHA-256) for later comparisons.

=========================  ==================  ====================================================
file                       SHA-256 (16)        rel11-cts against signoff-m
=========================  ==================  ====================================================
``1_synth.odb``            3767ed5476a5b2ee    equal
``2_floorplan.odb``        7321290cd9dca470    equal
``3_pdn.odb``              722f7d07389bb715    equal
``4_scan.odb``             722fcc3e2e3f9c56    equal
``5_global_place.odb``     602315edb62d1586    equal
``6_placed.odb``           f2fba712c8586e4b    equal
``7_stitched.odb``         9c2cb19eb71879a0    equal
``8_cts_tree.odb``         10007b921b012fef    equal
``8_cts.odb``              e7c87341b802410e    equal
``synth.v``                -                   equal but for the clone's folder in its source paths
``9_global_route.odb``     d6505c69bd7828f7    not built
``10_routed_first.odb``    9365ca7b56379333    not built
``10_routed_eco1.odb``     165de0ec07b137d3    not built
``10_routed_eco2.odb``     39441c7b8ba8f229    not built
``10_routed.odb``          ce25388a354142e6    not built
``final.odb``              ce25388a354142e6    not built
``final.gds``              4dd5c1b5d1043fd8    not built
=========================  ==================  ====================================================

From the tree on, the flows of the two commits differ only in comments
and in the RSZ-0074 branch of ``eco.tcl``, which did not run. Signoff-m
repeated signoff-j's routing stage step for step: global routing at
+1.91 / +5.89 ps, the first detailed route at -33.55 / +3.40 ps, ECO round
1 with 123 cells and 316 nets, round 2 from -1.07 / +0.90 ps with 29 cells
and 73 nets, and the same 15 sign-off figures. The routed picture
(``build/flow/routed.png``) equals ``doc/routed.png`` byte for byte. The
databases of release 1.2 are therefore taken to be release 1.1's; the
routed ones were not compared file for file, since release 1.1's were no
longer there.

3. Release run
==============

``signoff run signoff/caliper_img.toml --release --out
build/signoff/release -j 8`` then ran on the build of signoff-m (run
release-1.2)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 34 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 430 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  slack        36 of 36 items passed, 433 s
    PASS  corners      11 of 11 items passed, 433 s
    PASS  macros       11 of 11 items passed, 504 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  rtl          6 of 6 items passed, 640 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  sdc          21 of 21 items passed, 734 s
    PASS  gatesim      24 of 24 items passed, 887 s
    PASS  ir           2 of 2 items passed, 946 s
    PASS  routing      6 of 6 items passed, 1188 s
    PASS  drc          3 of 3 items passed, 1263 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=96722 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12604 wire_length_um=8.5037e+05 power_mw=74.637 period_ns=1 setup_slack_ns=0.007225 hold_slack_ns=0.006904 timed_endpoints=28976 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 21 minutes (1,271 s) after the own checks of
signoff-m, with nothing else running.

4. Rebuilding
=============

To rebuild release 1.2 from committed files::

    git checkout 4ece770
    make signoff                  # about 3 h 7 min, 45 GB
    signoff run signoff/caliper_img.toml --release --out build/signoff/release -j 8

Release 1.1 rebuilds the same way from b2b77be. The commits after 4ece770
change records and documents only.
