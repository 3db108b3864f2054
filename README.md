# Caliper-IMG

Caliper-IMG is a w-corrected E-field imaging engine for one 50 kHz channel of
a low-frequency array. Each time sample of 256 antenna voltages is gridded
onto four w-layer grids, every layer is transformed by a 32 x 32 FFT on two
butterfly lanes with a standard-cell register file, the three outer layers
are multiplied by their phase screens, and the squared magnitude of the
layer sum is integrated into an image. It is one flat block, `caliper_img`,
on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros, in an L-shaped
outline.

![routed layout](doc/routed.png)

The picture is the routed design of release 1.2 (run signoff-m, `make
picture`); `doc/routed_1_3.png` is that of release 1.3's candidate run
signoff-n.

## Status

**The signed-off release is 1.2, commit 4ece770** (run signoff-m: `make
signoff` from a clean checkout ended SIGNOFF PASS with every own check
passing, and `signoff run --release` on its build passed;
`runs/release_1_2.rst`). It stays buildable from that commit.

**Release 1.3 is not signed off.** The main branch gates each SRAM's clock
on its chip enable, with the cause of the setup miss that kept the gates
out of release 1.2 found and fixed (`runs/sram_clock_gates.rst`), and its
timing models follow input slew and output load over the range that their
pins state. Its candidate run, a clean `make signoff` of commit bff840e
(run signoff-n, `runs/release_1_3.rst`), ended SIGNOFF FAIL on three
checks: one endpoint misses setup at SS by 7.7 ps, the port registers'
clocks spread 82 ps against the 50 ps allowed, and the record's power
figure moved from 74.6 to 48.5 mW, as the change intends. Every other check
passed.

The records of the earlier releases are `runs/release_1_0.rst`,
`runs/release_1_1.rst` and `runs/release_1_2.rst`.

## Targets and measured results

The table gives the signed-off figures of release 1.2 and what release 1.3
has measured so far. Run names refer to `runs/runs.csv`.

| target | limit | release 1.2 (signoff-m) | release 1.3 (main) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed, record 15 of 15 | SIGNOFF FAIL, 26 passed; failed slack, clocks, record (signoff-n, commit bff840e) |
| setup at SS, core clock 1.0 GHz | slack >= 0 | +7.2 ps | -7.7 ps, 1 of 14,386 endpoints (signoff-n) |
| hold, every corner | slack >= 0 | +6.9 ps at FF | +4.3 ps at FF (signoff-n) |
| block power, workload at TT | reported | 74.6 mW (SRAMs 65.8, standard cells 8.87) | 48.5 mW (SRAM Liberty 2.35 mW, standard cells 8.70 mW; signoff-n), an estimate on the SRAMs' abstract views; target 50.0 mW met |
| standard-cell power | 7.54 mW (`power_recovery`) | 8.873 mW, not met | 8.700 mW, not met (signoff-n) |
| cycles per sample | at most 19,500 | 18,604 | 18,604 (signoff-n) |
| IR drop, static | at most 3% | 0.81% | 0.40% on VDD, 0.47% on VSS (signoff-n) |
| clocks | port skew 50 ps, clock slew 60 ps | 45.5 ps, 50.3 ps at TT | port skew 82.0 ps at SS, not met; clock slew 54.7 ps at TT (signoff-n) |
| SLVT share | at most 35% of cells | 1.4% | 0.6% at the stitched placement |
| register-file region | at most 12% of the core | 4.6% | 4.6% (same fence) |
| die area | at most 65,785 um2 | 65,785 um2 box | unchanged outline |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | 99.3% and 97.5%; 27 of 30, 18 of 20, the five survivors proved equivalent (`make mutant-proofs`) |
| timing models | within +2 / -25 ps of the netlist | +1.0 / -0.2 ps at the SDC's drivers and loads, up to 1.1 times the slews and 1.75 times the loads | 444 checks within +1.5 / -0.7 ps from 5 to 320 ps and 1 fF to each output's limit, on release 1.2's database (probe model-b) |

## Open

- Release 1.3 is not signed off (run signoff-n): a register-file read path
  into lane 1 misses setup by 7.7 ps after three ECO rounds, whose
  extractions read 18 to 22 ps worse than their estimates, and the port
  registers' clocks spread 82 ps at SS. Both need work before the next
  clean run (`runs/release_1_3.rst`, section 3). Hold is +4.3 ps at FF.
  The record of `runs/signoff.csv` still holds release 1.2's figures.
  Its own checks passed 7 of 10: the register-file slack check shows the
  same setup miss, and the views read back 110 `clk` input checks up to
  2.5 ps better than the netlist (bar +2 ps), cause not yet found.
- The standard-cell power target (7.54 mW) is not met: the best figure is
  8.700 mW at sign-off in run signoff-n, and what limits it is
  the lanes' datapath and the tree above the gates
  (`runs/power_recovery.rst`, `power_recovery` in `signoff/pending`).
  Clock gates for the free-running flip-flops that have an enable in the
  RTL, and operand isolation in the lanes, were not tried.
- The table SRAM's gate stands 37.4 um from the macro's clock pin, since
  the channel beside the table has no row, and its clock pin sees 108.6 ps
  of slew at SS at global routing.
- At SS the block misses its own input budgets with 320 ps on every input
  (`s_axis_tlast` by 25.6 ps, `rst_n` by 10.4 ps, on release 1.2's
  database); the models show it.
- The proof of mutant 1 assumes that `cfg_target` holds from a
  configuration read to its merge, and the proof of mutant 8 rests on an
  assumed range (`doc/verification.rst`).
- Weaknesses found on the way stay listed in the run records and in the
  integration notes.

## Building and testing

The project needs the machine's tools: the `signoff` command (the project's
sign-off; only a run that ends SIGNOFF PASS counts as signed off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in
SystemVerilog front end, SymbiYosys with Yices (for the proofs), Verilator,
Icarus Verilog, KLayout and Python 3. The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the flow through scan
stitching with the floorplan and chain check, `signoff run --early` on the
stitched database, the floorplan check's self-test and the four-state check
on the synthesized netlist, and ends with a line `N passed, N failed`.

    make signoff

rebuilds everything from a clean checkout to the GDS and the hand-off views
in `build/flow/views/`, runs the full `signoff run` and then the own checks
(`make checks`). A clean run of release 1.2 took 3 h 7 min at the default
`THREADS` (8) and `ROUTE_THREADS` (14), with a peak of 44.3 GB in the
routing stage, so nothing else large should run beside it. A stage is
rerun only when the content of its inputs changes. `make mutant-proofs`
(13 min at 4 jobs) and `make gate-proofs` (2 min) run the formal proofs.
Other targets are the stage names (`synth` to `views`), `checks`, `bench`,
`function`, `early`, `picture`, `power-split` and `views-range`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `tests/` | case generator and the generated cases; formal proofs (`tests/formal/`) |
| `model/` | bit-exact reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | own checks, view post-processing and read-back, proof drivers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
