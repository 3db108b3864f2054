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

The picture is the routed design (`make picture`, copied to
`doc/routed.png`, run route-g); `doc/placed.png` is the placed one.

**The block is not signed off.** The last full `signoff run` in both
modes at SS, TT and FF (run signoff-c, commit a201389, on the routed
database of run route-g) passes routing, drc, lvs, grid, ir, power and
gate-level simulation, and stays open on slack, clocks, electrical and
placement. A second run with the stale open rows removed (run signoff-d,
commit cf3f4d1) ended SIGNOFF OPEN with 25 checks passed.

Since then the flow has changed, and the changed flow has not yet finished a
routed database or a sign-off run (`runs/eco_round.rst`):

- the core is the L inset by one row, so that rows and core agree and the
  detailed placer's region check can pass without the anchor row of the
  earlier flow;
- SLVT views are in the database for timing repair only (0.5% SLVT after
  placement, run place-p);
- the image-stream pins stand in one span over the output registers;
- far sinks of a clock leaf are grouped, each group with its own named
  buffer (moving far leaves and clock gates after the tree was tried and
  taken out again, since it cost 50 to 67 ps of setup at global routing);
- a repair round (ECO) runs at the end of the detailed-routing session, on
  parasitics extracted in a session of its own;
- the register-file fence's members are legalised with two sites of padding.

The first route of the changed flow (route-h) kept 46,581 router violations
at the fence's west edge after three iterations and was stopped; the fence
padding cured the packed bins there (place-p holds every bin under 0.75). Route-i, with the
padding, kept 34,097 violations after two iterations at the same place and was
stopped. Global routing without the clock leaf and gate moves (probe grt-j)
read -11.8 ps setup and +8.1 ps hold after repair, against -61.3 ps and
-4.8 ps with them, at the same routing demand, and the moves were taken
out. Its detailed routing (probe route-j) still kept 21,450 violations at
the fence's west edge after two iterations (route-g: 7,447), so the cause
lies in the placement change since route-g, which the next round compares
along that edge.

RTL freeze: the RTL is frozen at commit 4647137. The outline is an L in a
324.00 x 203.04 um box (65,785 um2, the locked goal `die_area_um2`), the L
die is 49,339 um2 and the core, one row inside it, 49,164 um2, derived in
the datasheet's floorplan section (see `runs/rtl_freeze.rst`).

The block's supply pins are its M9 straps, and the static IR-drop figures
assume that the chip feeds every M9 strap of `VDD` and `VSS`.

## Targets and measured results

Sign-off figures are those of run signoff-c on route-g; the table names the
run of every other figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, slack >= 0 | -47.0 ps, 144 of 14,376 endpoints, TNS -1.47 ns, extracted | signoff-c, commit a201389 |
| hold at FF | slack >= 0 | -9.2 ps, 25 endpoints (u_sequencer.drop_count to s_axil_rdata) | signoff-c |
| repair after routing | setup and hold met | on route-g's extracted block, repair alone estimated -47.0 to -10.3 ps setup and -13.4 to +8.0 ps hold (463 cells); not yet run with its routing | probe eco-c |
| detailed routing | no violation | 0 router violations after 20 iterations | route-g |
| DRC (kit deck) | none | passes | signoff-c |
| LVS (pins and nets) | clean | passes | signoff-c |
| IR drop, static | at most 3% | VDD 0.81%, VSS 0.78% | signoff-c |
| power | reported | 74.6 mW on the workload | signoff-c |
| electrical | Liberty and SDC limits | 4 pins over 0.32 ns slew at SS (worst 0.368 ns on a 142 um output net), 3 at FF | signoff-c |
| clocks | port skew 50 ps, clock slew 60 ps | 77.4 ps skew at SS (core_rst_regfile); 106.7 ps slew at TT on 19 pins | signoff-c |
| placement legality | legal | fails on 30 fence members in the fence's top row (core and rows disagreed); the changed floorplan puts the core on the rows | signoff-c |
| gate-level simulation | every test, every start | passes | signoff-c |
| equivalence, RTL, structure, crossings, size | pass | pass | signoff-c |
| cycles per sample | at most 19,500 | 18,604 | signoff-c |
| die area | at most 65,785 um2 | 324.00 x 203.04 um box | floorplan of place-p |
| cells | 100,000 planned | 96,722 at synthesis | synth-c |
| starting utilisation | 50% | 0.498 over the core at the floorplan; 0.506 stitched | place-p (own floorplan check) |
| SLVT share | at most 35% of cells | 0.5% | place-p (own floorplan check) |
| register-file region | at most 12% of the core | 4.6% (47.52 um fence) | place-p (own floorplan check) |
| register-file read / write slack | >= 0, no exception | widened own check at SS: read -47.0 ps (33 endpoints), write -31.7 ps (75 endpoints), clock-gate enables +79.7 ps; no exception | route-g views, `make regfile-slack` |
| scan chains | 8, no clock mixed | 7 on clk (911 or 912 flops), 1 on lite_clk (125) | place-p (own floorplan check); shift simulation on route-g |
| four-state reset check | no unknown control output | passes | synth-c netlist; route-g netlist |
| coverage | 90% lines and branches | passes | signoff-c |
| mutants | 26 of 30, 14 of 20 | passes (28 of 30, 18 of 20); the four survivors are proved equivalent, one within an assumed range (`make mutant-proofs`) | signoff-c; proofs at commit f0009cd |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; abstract and GDS free of the notch; read back in fresh sessions | route-g views (`runs/views_readback.rst`) |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

Closed: the datasheet, interface and review table; the reference model; the
RTL at full size with `LANES` = 2, frozen; the testbench with coverage and
mutants above their bars, and proofs of the four surviving mutants; the
constraints by mode; the flow from synthesis to GDS and views, now with a
repair round in the routing session; routing, drc, lvs, grid, ir, power and
gate-level simulation on route-g; the hand-off views with the notch rules.

Open (`signoff/pending` and the table above): setup and hold; the clock
port skew and slew; the slew misses; placement legality until a routed
database of the changed floorplan is signed off; the register-file read
and write paths; a routed, repaired and signed-off database of the changed
flow; a clean-checkout `make signoff` and release 1.0. The weaknesses found
on the way are listed in `runs/eco_round.rst`, `runs/views_readback.rst`,
the verification notes (mutant 8 rests on an assumed range) and the
integration notes.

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
route-e), and the whole stage 1 h 47 min at 14 threads, peak 39.7 GB (run
route-g). The routing stage ends with its repair round.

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
