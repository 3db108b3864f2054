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

The picture is the routed design of run signoff-f (`make picture`, copied
to `doc/routed.png`); `doc/placed.png` is an earlier placement.

**The block is not signed off.** The last full run, `make signoff` from a
clean checkout of commit 63beca5 with `build/` linked to an empty folder
(run signoff-f, `runs/eco_round.rst`), ended SIGNOFF FAIL with 24 checks
passed. Its two failed checks, placement and electrical, failed only
because their open rows had become stale: both items now pass, and the rows
are removed. The same build, run again with the rows removed (run
signoff-g, commit 9dc07ae), ended SIGNOFF OPEN with 27 checks passed. Still open are setup at SS (-12.7 ps on ten register-file read
paths) and clock slew at TT (188.85 ps on four clock pins of registers that
the tree builder left on a branch net). Of the own checks, the register-file
slack check fails on the same read paths, and the floorplan check fails
because the ECO round left the taps unlocked (fixed since, commit fd28dff,
not yet rerun through routing). Release 1.0 has not been made.

What changed since the previous full run (signoff-c, route-g):

- the detailed placer no longer packs the register-file fence group toward
  the fence's edges: each repair buffer that joins the group is first moved
  to its loads, and every legalisation stops the stage if the members moved
  (this was why routes route-h to route-j stalled at the fence's west edge);
- the core is the L inset by one row, so that rows and core agree
  (placement legality now passes);
- SLVT views are in the database for timing repair only (1.4% SLVT cells);
- the image-stream pins stand in one span over the output registers
  (electrical now passes);
- far sinks of a clock leaf are grouped, each group with its own named
  buffer (port skew now passes);
- a repair round (ECO) runs at the end of the detailed-routing session, on
  parasitics extracted in a session of its own, and routes only the nets it
  changed (setup -47.0 to -12.7 ps, hold -9.2 to +7.9 ps).

RTL freeze: the RTL is frozen at commit 4647137. The outline is an L in a
324.00 x 203.04 um box (65,785 um2, the locked goal `die_area_um2`), the L
die is 49,339 um2 and the core, one row inside it, 49,164 um2, derived in
the datasheet's floorplan section (see `runs/rtl_freeze.rst`).

The block's supply pins are its M9 straps, and the static IR-drop figures
assume that the chip feeds every M9 strap of `VDD` and `VSS`.

## Targets and measured results

Sign-off figures are those of run signoff-f (clean checkout of commit
63beca5, routed database of route-l); the table names the run of every
other figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, slack >= 0 | -12.7 ps, 10 of 14,376 endpoints, 0.073 ns in all, all on register-file read paths; open | signoff-f, commit 63beca5 |
| hold at FF | slack >= 0 | +7.9 ps; met at every corner | signoff-f |
| repair after routing | setup and hold met | ECO round in the routing session: -43.1 ps to an estimated +10.4 ps setup, -11.5 to +8.1 ps hold, 168 cells, 421 nets rerouted to 0 violations; sign-off then read -12.7 ps setup | route-l in signoff-f |
| detailed routing | no violation | 0 router violations after 12 iterations (67 min at 14 threads in route-k, the same sequence in route-l), 0 after the ECO route | route-l |
| DRC (kit deck) | none | passes | signoff-f |
| LVS (pins and nets) | clean | passes | signoff-f |
| antennas | none | 0 net and 0 pin violations (router's check; the kit has no antenna rules for sign-off) | route-l |
| IR drop, static | at most 3% | 0.81% (5.66 mV), worst of VDD and VSS | signoff-f |
| power | reported | 74.6 mW on the workload | signoff-f |
| electrical | Liberty and SDC limits | passes | signoff-f |
| clocks | port skew 50 ps, clock slew 60 ps | port skew passes; clock slew 188.85 ps at TT on 4 of 6,507 pins (u_gridder.s3_read_sel[3] on a branch net); open | signoff-f |
| placement legality | legal | passes | signoff-f |
| gate-level simulation | every test, every start | passes | signoff-f |
| equivalence, RTL, structure, crossings, size, macros, grid, corners, parasitics, constraints | pass | pass | signoff-f |
| cycles per sample | at most 19,500 | 18,604 | signoff-f |
| die area | at most 65,785 um2 | 65,785 um2 box (324.00 x 203.04 um); the goal passes | signoff-f |
| cells | 100,000 planned | 96,722 at synthesis; 105,424 placed cells without fill | signoff-f; own floorplan check on its final database |
| starting utilisation | 50% | 0.498 over the core at the floorplan | place-q (own floorplan check) |
| SLVT share | at most 35% of cells | 1.4% | signoff-f (own floorplan check) |
| register-file region | at most 12% of the core | 4.6% (47.52 um fence) | signoff-f (own floorplan check) |
| register-file read / write slack | >= 0, no exception | widened own check at SS: read -12.7 ps (10 endpoints), write +10.1 ps, clock-gate enables +41.1 ps; no exception; open | signoff-f views, `make regfile-slack` |
| floorplan, fence and chain check on the final database | pass | fails: the ECO round left the 4,396 taps PLACED, and 176 inside the fence read as non-members; fixed in commit fd28dff, not yet rerun | signoff-f, `make final-floorplan` |
| scan chains | 8, no clock mixed | 7 on clk (911 or 912 flops), 1 on lite_clk (125); shift simulation passes with its self-test | signoff-f |
| four-state reset check | no unknown control output | passes | signoff-f netlist |
| coverage | 90% lines and branches | passes | signoff-f |
| mutants | 26 of 30, 14 of 20 | passes (28 of 30, 18 of 20); the four survivors are proved equivalent, one within an assumed range (`make mutant-proofs`) | signoff-f; proofs at commit f0009cd |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written from the final database; abstract and GDS free of the notch (`make views-notch` passes); read back in fresh sessions (`make views-readback` passes) | signoff-f |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

Closed: the datasheet, interface and review table; the reference model; the
RTL at full size with `LANES` = 2, frozen; the testbench with coverage and
mutants above their bars, and proofs of the four surviving mutants; the
constraints by mode; the flow from synthesis to GDS and views with a repair
round in the routing session; on signoff-f: routing, drc, lvs, grid, ir,
power, gate-level simulation, hold, port skew, electrical and placement
legality; the hand-off views with the notch rules.

Open (`signoff/pending` and the table above): setup at SS on ten
register-file read paths from the sequencer's issue registers; clock slew
on four registers left on a branch net (the tree stage now splits such
registers off, probe grt-l, not yet routed); the register-file slack check on
the same read paths; the floorplan check on the final database until the
tap fix is routed again; release 1.0. The weaknesses found on the way are
listed in `runs/eco_round.rst`, `runs/views_readback.rst`, the verification
notes (mutant 8 rests on an assumed range) and the integration notes.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off, and only a run that ends SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its
built-in SystemVerilog front end, SymbiYosys (for `make mutant-proofs`),
Verilator, Icarus Verilog, KLayout and
Python 3. The test command,
which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the flow through scan
stitching with the floorplan and chain check, `signoff run --early` on the
stitched database, the floorplan check's self-test and the four-state check
on the synthesized netlist, and ends with a line `N passed, N failed`.

    make signoff

rebuilds everything from a clean checkout to the GDS and the hand-off views
(LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC in
`build/flow/views/`), runs the full `signoff run` and then the own checks:
the floorplan, chain and SLVT check on the routed database, the scan shift
simulation through every chain with its self-test, the four-state check on
the routed netlist, the register-file slack check, the notch rules of the
abstract and GDS and the read-back of the views. Other targets: `make
synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`,
`global-route`, `route`, `final`, `gds`, `views`, `checks`, `bench`,
`function`, `early`, `picture`, `mutant-proofs` (13 minutes at 4 jobs). Outputs go to `build/`, and a stage is
rerun only when the content of its inputs changes. Stages up to global
routing run on `THREADS` (8); detailed routing and the ECO round on
`ROUTE_THREADS` (14), since the router repeats exactly only at a fixed
count. Detailed routing alone took 3 h 44 min and 38 GB at 10 threads (run
route-d), an iteration 15 to 25 minutes and up to 39 GB at 14 (run
route-e), the whole stage 1 h 47 min at 14 threads, peak 39.7 GB (run
route-g), and 1 h 39 min with its repair round, peak 43.5 GB (run route-l,
in signoff-f). The routing stage ends with its repair round.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `tests/` | case generator and the generated cases; formal proofs of the surviving mutants (`tests/formal/`) |
| `model/` | bit-exact reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | schedule generator, floorplan, chain and notch check, scan shift simulation, four-state check, register-file slack check, hand-off view post-processing and read-back, mutant proof driver |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
