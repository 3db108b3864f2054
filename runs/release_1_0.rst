Release 1.0
===========

Release 1.0 is commit 588a154. Its build is that of run signoff-h, ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit
a367044 with ``build/`` linked to an empty folder under /var/cache. Commit
588a154 differs from a367044 only in ``signoff/pending`` (emptied) and
``runs/signoff.csv`` (the figures of signoff-h), which no flow stage reads.
``make signoff`` at 588a154 on that clone found every stage up to date by
the content of its inputs, ran the full sign-off and the own checks (run
signoff-i: SIGNOFF PASS, 28 passed; own checks 7 passed, 0 failed). Then
``signoff run signoff/caliper_img.toml --release --out
build/signoff/release`` ran on the same build (run release-1.0), whose
verdict lines were::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 45 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  crossings    2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 168 s
    PASS  grid         7 of 7 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  macros       11 of 11 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 483 s
    PASS  parasitics   3 of 3 items passed, 487 s
    PASS  slack        36 of 36 items passed, 488 s
    PASS  corners      11 of 11 items passed, 488 s
    PASS  power        4 of 4 items passed, 494 s
    PASS  rtl          6 of 6 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 563 s
    PASS  ir           2 of 2 items passed, 735 s
    PASS  drc          3 of 3 items passed, 736 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  exceptions   3 of 3 items passed, 737 s
    PASS  clocks       16 of 16 items passed, 737 s
    PASS  sdc          21 of 21 items passed, 737 s
    PASS  routing      6 of 6 items passed, 1085 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=18604 synth_cells=96722 die_area_um2=65785 core_area_um2=65610 cell_area_um2=12604 wire_length_um=8.5037e+05 power_mw=74.637 period_ns=1 setup_slack_ns=0.007225 hold_slack_ns=0.006904 timed_endpoints=28976 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS caliper_img: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the figures of the build with
``runs/signoff.csv`` (written by signoff-h and committed in 588a154) and
passed 15 of 15. The release run took 18 minutes on 8 cores beside the own
checks of signoff-i.

To rebuild release 1.0 from committed files::

    git checkout 588a154
    make signoff THREADS=8 SIGNOFF_ARGS=--record     # about 3 h 20 min, 46 GB
    signoff run signoff/caliper_img.toml --release --out build/signoff/release
