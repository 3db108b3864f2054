=================================
Run record: cell count and LANES
=================================

1. Runs
=======

The first synthesis of the full RTL was made at ``LANES`` = 2 and at
``LANES`` = 3 with the same settings (OpenROAD-flow-scripts synthesis at the
WC corner, LVT, RVT and SLVT, the stock ABC script). The parameter was
overridden only for these counting runs. The table gives the counts from the
synthesized netlists.

=========  ==============  ==============  ============
LANES      standard cells  cell area       flip-flops
=========  ==============  ==============  ============
2          70,385          8,622 um2       about 6,350
3          86,427          10,401 um2      about 7,070
=========  ==============  ==============  ============

2. Decision
===========

``LANES`` is 2, the count nearer the 50,000-cell estimate. Both counts are
under the limit of 100,000 cells. The third lane adds two complex
multipliers, a read and a write port pair on every register-file entry, and
its pipeline registers, about 16,000 cells.

Two lanes meet the cycle budget: the workload run of the testbench prints
``FIGURE cycles_per_sample 18604`` against the limit of 19,500.

The later change of the ABC script (see the placement record) raised the
two-lane count to 95,415 cells. The three-lane count was not repeated with it.
