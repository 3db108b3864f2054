Release 1.4
===========

Release 1.4 mends two faults at the ports and holds the outline at its
frozen size. It is a new implementation from synthesis inside the frozen
outline, with the flow scripts of release 1.3. What it changes:

- RTL: the ready registers of ``axis_in`` and ``axil_regs`` load their next
  value through the reset input itself, so ``s_axis_tready`` and the
  AXI4-Lite readies are low from the second edge of their reset, when the
  registered reset already holds the logic behind them (review table, I16);
- RTL: ``axis_out`` registers the handshake of the beat with TLAST, and the
  sequencer counts ``IMAGE_COUNT`` from it one cycle later, in place of the
  end of the last column pass (I17);
- flow: the floorplan stage reads the frozen outline (``flow/outline.tcl``,
  324.00 x 203.04 um) and stops when the starting utilisation leaves 0.48
  to 0.52; the floorplan check compares the die and the core with it and
  holds the utilisation (I18); the sign-off limits hold die width and
  height;
- tests: bench run ``port_edges``; ``both_reset +seed=2`` moves to an extra
  bench, since the bench takes twelve runs.

1. Function
===========

The runs below were made on the release RTL before the layout.

=================  ===============================================================
run                result
=================  ===============================================================
function-14        sign-off ``lock``, ``design``, ``bench``, ``coverage`` and
                   ``mutants``: 5 passed, none failed; 18,604 cycles a sample;
                   lines 99.3%, branches 97.5%; mutants 27 of 30 and 18 of 20
port-edges         ``port_edges`` passes on 93ebd7f and fails on the RTL before
                   each of the two port mends on its own
lanes3-bench       workload at three lanes: 16,300 cycles a sample
proofs-14          ``make mutant-proofs``: every proof passes and every
                   self-test fails; ``make gate-proofs`` passes
=================  ===============================================================

On the RTL before the mends, ``port_edges`` fails at its fifth trial, the
reset first seen at the edge where the beat register empties:

::

    STEP 4 at cycle 132805
    ERROR cycle 134138: read 0x0014: expected 00000000 under mask ffffffff, got 00000001
    ERROR cycle 534140: output stream stuck at beat 2048, waiting for 2560
    BENCH FAIL port_edges

With only the ready mended and ``IMAGE_COUNT`` still counted at the end of
the column pass, it fails on the three reads taken with the sink held:

::

    ERROR cycle 173800: read 0x0018: expected 00000001 under mask ffffffff, got 00000002
    ERROR cycle 195464: read 0x0018: expected 00000002 under mask ffffffff, got 00000003
    ERROR cycle 217116: read 0x0018: expected 00000003 under mask ffffffff, got 00000004
    BENCH FAIL port_edges: 3 errors

The mutant draw keeps release 1.3's five survivors, with the register
file's reset copy numbered 104 in place of 103, and the proof files follow
the new number. The gate proofs compare ``axis_in`` and ``axis_out`` with
release 1.2's with the new reset input of ``axis_in`` held high, since
release 1.2 had none. The three-lane bench fails ``axil`` and
``core_reset`` only where they read the lane count from ``PARAM``, which
the cases expect to be 2.

2. Layout (run signoff-p, not completed)
========================================

``make signoff`` ran with its defaults (``THREADS`` 8, ``ROUTE_THREADS``
14) on a clean clone of 93ebd7f, with ``build/`` linked to an empty folder
under /var/cache (run signoff-p), from 13:39 UTC. During detailed routing
the clone was moved on to ae32656, which changes only test cases, the bench
list and documents, so that the sign-off would run the final bench. The run
was stopped at 18:42 UTC, 5 h 3 min in, during its first ECO round,
because that round, a probable second one and the sign-off could not end
within the session. No routed database, GDS or views of release 1.4 exist.
The stages took:

=====================  ===========  ==========================================
stage                  runtime      result
=====================  ===========  ==========================================
synthesis              202 s        96,435 cells before scan, 11,509 um2
                                    with scan flip-flops counted
floorplan              20 s         frozen outline, starting utilisation 0.497
global placement       1,028 s
detailed placement     293 s
clock tree and repair  2,062 s      setup -0.52 ps, hold +10.93 ps
global route           816 s        +0.94 / +10.03 ps, no overflow
detailed route         168 min      0 violations after 15 iterations
first ECO round        stopped      see below
=====================  ===========  ==========================================

Global placement, the clock tree and the early checks shared the cores with
the mutant proofs and the function checks of section 1, which lengthened
those stages. Detailed routing ran alone. It went from 33,306 violations
after the first iteration to 133 after the tenth, most of them end-of-line
keep-out and spacing errors at the register-file fence near (80, 40) um and
at the west-edge pins, and to 0 in the stubborn-tiles iteration.

The flow's own extraction of the first route read setup -74.72 ps at SS and
hold +2.15 ps at FF (signoff-o: -85.00 / -4.59). The first ECO round
repaired at its margin of 30 ps to an estimate of +30.04 / +10.03 ps with
521 new or changed cells and 1,299 nets to route again. The router's first
iteration on those nets found 11,342 violations, and its second stood at
70% with 5,877 violations after 25 minutes when the run was stopped.

The tree stage left 14 of the 135 ``clk`` port registers more than 25 ps
from the mean, the worst ``s_axis_tready`` at 33.8 ps, after the
port-register step had moved five groups (signoff-o: none over 25 ps). The
one setup miss at the tree stage, -0.52 ps, was an input path from
``s_axis_tvalid`` into the beat register, whose clock arrived at 408.4 ps
against 471.0 ps at the port reference. Port skew and every sign-off figure remain
unmeasured for this layout.

3. What remains
===============

A ``make signoff`` of the release commit must run to its end. Its
databases through ``9_global_route.odb`` depend only on committed files,
and a stage is rerun only when the content of its inputs changes, so a run
in the same build folder starts at the routing stage. On this machine the
routing stage alone needs more than 3 h 30 min (168 min of detailed
routing before the ECO rounds), against 154 min for the whole stage in
signoff-o.
