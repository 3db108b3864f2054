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

The picture is the routed design of run signoff-h (`make picture`, copied
to `doc/routed.png`), which signoff-j and signoff-m made again byte for
byte; `doc/placed.png` is an earlier placement.

**The block is signed off: SIGNOFF PASS.** Release 1.2 is commit 4ece770.
`make signoff` from a clean checkout of that commit, with `build/` linked
to an empty folder (run signoff-m, `runs/release_1_2.rst`, 3 h 7 min, peak
44.3 GB), printed SIGNOFF PASS with 29 checks passed and the record
compared 15 of 15 with `runs/signoff.csv`, and the ten own checks passed.
`signoff run signoff/caliper_img.toml --release` on that build ended
SIGNOFF PASS as well (run release-1.2).

**Release 1.2 misses its power target.** It was to take 15% off the
standard cells' power on the sign-off workload at TT, at the same clock,
outline and function. Release 1.1's standard cells draw 8.873 mW
(`power_mw` 74.637 less `macro_power_mw` 65.764, which is the SRAMs'
stated 37.5 mW plus their Liberty power of 28.3 mW); the clock tree takes
2.78 mW, the two lanes 4.48 mW (`runs/power_recovery.rst`, split by `make
power-split`). The target, 7.54 mW, is not met and stands in
`signoff/pending` as `power_recovery`. Four changes were judged at the tree
stage with a workload power estimate that reads within 0.2% of sign-off:

- clock trees without balancing load cells (0.16 mW less, 8.58 mW at the
  tree stage, the lowest estimate of a change that met timing at global
  routing): in run signoff-l the first detailed route then missed setup by
  64.5 ps on the register-file read paths into the lanes, against 33.6 ps
  with them, and two ECO rounds left 58.7 ps open;
- smaller clock buffers below the root or larger clusters (up to 0.34 mW
  less) and RVT clock buffers (0.12 mW more): hold repair stopped 10 to
  19 ps short at the tree stage;
- a repair fanout limit of 96 in place of 24 (0.25 mW more): its routed
  read paths missed setup by 74 ps (run signoff-k);
- clock gates on the SRAMs' chip enables (SRAM Liberty power 28.3 to
  2.3 mW, standard cells 8.21 mW at the tree stage): 30 to 48 ps of setup
  open at global routing, so not in the RTL.

Swapping every LVT cell to RVT on the routed design would save at most
0.36 mW (4%) before any timing cost (probe vt-b). What limits the figure:
the largest parts of the standard cells' power are the lanes' datapath
(3.3 mW without their flip-flops) and a clock tree that toggles every cycle above its gates
(1.46 mW), and the changes that touch the tree or the repair buffers move
the routed register-file read paths by tens of ps against a setup margin
of 7.2 ps. No change was kept, so release 1.2's layout and figures are
release 1.1's (section 2 of `runs/release_1_2.rst`): it adds the power
split and estimate, the read-back of the timing models at the edge of
their range, and a guard in the ECO round.

Release 1.1 is commit b2b77be (run signoff-j, `runs/release_1_1.rst`). A
clean checkout of it built through the tree stage on signoff-m's machine
(run rel11-cts) gave every database that it made, synthesis to
`8_cts.odb`, byte for byte that of signoff-m.
Release 1.1 changed only the hand-off views; its layout is that of
release 1.0. What it changed:

- the Liberty models hold the block's derates in every arc, each
  clock-to-output arc has an early twin, and the read-back holds every
  port to within 2 ps better and 25 ps worse than the netlist at SS, TT
  and FF (release 1.0's models read up to 81 ps better on output hold);
- the LEF abstract covers the L on each routing layer M1 to M9 less pin
  access (1,710 obstruction rectangles, where release 1.0 copied 107,091
  shapes of the routed block, implant layers included);
- the abstract and GDS rules also ask that no shape lies outside the
  outline. Release 1.0 had none there: the record's statement that the M9
  straps reach 9 nm past the die was wrong, as they end 9 nm past the
  core's edge.

Release 1.0 (commit 588a154, `runs/release_1_0.rst`) closed the last
setup miss with ECO rounds on fresh extractions (two rounds, -33.6 to -1.1
to +7.2 ps on the extraction), split far register sinks off branch nets
(clock slew at TT 188.85 to 50.3 ps), and kept the taps LOCKED through the
ECO round.

Earlier fixes of the closure, kept: the detailed placer no longer packs the
register-file fence group toward the fence's edges; the core is the L
inset by one row, so rows and core agree; SLVT views for timing repair
(1.4% SLVT cells); the image-stream pins in one span over the output
registers; far sinks of a clock leaf grouped, each group with its own named
buffer; the repair round at the end of the routing session, on parasitics
extracted in a session of its own.

RTL freeze: the RTL is frozen at commit 4647137. The outline is an L in a
324.00 x 203.04 um box (65,785 um2, the locked goal `die_area_um2`), the L
die is 49,339 um2 and the core, one row inside it, 49,164 um2, derived in
the datasheet's floorplan section (see `runs/rtl_freeze.rst`).

The block's supply pins are its M9 straps, and the static IR-drop figures
assume that the chip feeds every M9 strap of `VDD` and `VSS`.

## Targets and measured results

Sign-off figures are those of run signoff-m (`make signoff` from a clean
checkout of commit 4ece770, the release 1.2 commit); every figure equals
that of signoff-j (release 1.1) and of signoff-h and signoff-i before it.
The table names the run of every other figure.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed, record compared 15 of 15 with `runs/signoff.csv`; not applicable: frozen, antenna, rebuilt, levels, faults | signoff-m, commit 4ece770; release-1.2 |
| core clock at SS, setup | 1.0 ns, slack >= 0 | +7.2 ps (func; shift +5.43 ns); met at SS, TT and FF | signoff-m |
| hold | slack >= 0 at every corner | +6.9 ps at FF, +14.3 ps at SS, +14.4 ps at TT | signoff-m |
| repair after routing | setup and hold met | two ECO rounds in the routing session: -33.6 to -1.1 to +7.2 ps setup and +3.4 to +0.9 to +6.9 ps hold on the flow's extraction; 123 and 29 cells, 316 and 73 nets rerouted to 0 violations | route-m in signoff-h, repeated exactly in signoff-j and signoff-m |
| detailed routing | no violation | 0 router violations after 12 iterations (67 min at 14 threads), 0 after each ECO route; stage 138 min, peak 45.6 GB (route-m); 129 min, peak 44.5 GB in signoff-j; 127 min, peak 44.3 GB in signoff-m | route-m; signoff-j; signoff-m |
| DRC (kit deck) | none | passes | signoff-m |
| LVS (pins and nets) | clean | passes | signoff-m |
| antennas | none | 0 net and 0 pin violations (router's check; the kit has no antenna rules for sign-off) | route-m |
| IR drop, static | at most 3% | 0.81% (5.66 mV) on VDD, 0.78% on VSS | signoff-m |
| power | reported | 74.6 mW on the workload at TT: SRAMs 65.8 mW (stated 37.5, Liberty 28.3), standard cells 8.87 mW (clock tree 2.78, lanes 4.48, the rest 1.61) | signoff-m; `make power-split` |
| standard-cell power, release 1.2 | 7.54 mW (15% below release 1.1) | 8.873 mW, not met (`power_recovery` in `signoff/pending`) | signoff-m |
| electrical | Liberty and SDC limits | passes: worst slew 0.294 ns (limit 0.32), worst load 17.7 fF (limit 23.0) | signoff-m |
| clocks | port skew 50 ps, clock slew 60 ps | port skew 45.5 ps (clk, SS), 7.2 ps (lite_clk); clock slew 50.3 ps at TT, 0 of 6,507 pins over | signoff-m |
| placement legality | legal | passes | signoff-m |
| gate-level simulation | every test, every start | passes | signoff-m |
| equivalence, RTL, structure, crossings, size, macros, grid, corners, parasitics, constraints | pass | pass | signoff-m |
| cycles per sample | at most 19,500 | 18,604 | signoff-m |
| die area | at most 65,785 um2 | 65,785 um2 box (324.00 x 203.04 um); the goal passes | signoff-m |
| cells | 100,000 planned | 96,722 at synthesis; 92,107 without buffers and ties (sign-off's count); 105,337 placed cells without fill | signoff-m; own floorplan check of signoff-m |
| starting utilisation | 50% | 0.498 over the core at the floorplan; 0.523 on the final database | place-q; signoff-m (own floorplan check) |
| SLVT share | at most 35% of cells | 1.4% | signoff-m (own floorplan check) |
| register-file region | at most 12% of the core | 4.6% (47.52 um fence, 3,717 members with all 1,024 register-file flops) | signoff-m (own floorplan check) |
| register-file read / write slack | >= 0, no exception | at SS: read +7.2 ps (128 endpoints), write +11.1 ps (1,024), clock-gate enables +36.3 ps; no exception | signoff-m, `make regfile-slack` |
| floorplan, fence and chain check on the final database | pass | passes (taps stay LOCKED) | signoff-m, `make final-floorplan` |
| scan chains | 8, no clock mixed | 7 on clk (911 or 912 flops), 1 on lite_clk (125); shift simulation passes with its self-test | signoff-m |
| four-state reset check | no unknown control output | passes | signoff-m netlist |
| coverage | 90% lines and branches | passes | signoff-m |
| mutants | 26 of 30, 14 of 20 | passes (28 of 30, 18 of 20); the four survivors are proved equivalent, one within an assumed range (`make mutant-proofs`) | signoff-m; proofs at commit f0009cd |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written from the final database; Liberty models with the derates in their arcs, every port and check within +1.0 and -0.2 ps of the netlist at SS, TT and FF (bar +2 / -25 ps, `make views-readback`); abstract with 1,710 obstruction rectangles on M1 to M9 and no other layer; no shape of the abstract or the GDS outside the L or in the notch (`make views-notch`) | signoff-m |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

Closed: the datasheet, interface and review table; the reference model; the
RTL at full size with `LANES` = 2, frozen; the testbench with coverage and
mutants above their bars, and proofs of the four surviving mutants; the
constraints by mode; the flow from synthesis to GDS and views with repair
rounds in the routing session; every sign-off class (SIGNOFF PASS, run
signoff-m) and every own check; the hand-off views with the notch and
outline rules and the model bar; the split of the block's power by unit,
cell class and clock gate, and a power estimate for any stage.

Open: the power target of release 1.2 (`power_recovery` in
`signoff/pending`, see above). Not tried for it: gating the 499
free-running flip-flops (at most 0.65 mW) and operand isolation in the
lanes, which both need RTL changes with their own proofs and a routed run;
the SRAM clock gates' setup miss at global routing has no cause found. The timing models keep their bar only near the SDC's drivers and
loads (inputs up to 1.1 times the SDC driver's slew, outputs up to 1.75
times the SDC load, checked by `make views-range`). Weaknesses found on the
way stay listed in `runs/eco_round.rst`, `runs/views_readback.rst`, the
verification notes (mutant 8 rests on an assumed range) and the
integration notes. The margins are small (setup +7.2 ps at SS, hold
+6.9 ps at FF); hold inside a block can read a few ps worse in flat timing
at a chip's top than in the block alone, so the integration notes ask for
flat timing with the block's SPEF. The timing models hold the block's
derates and must not be derated again, and their early clock-to-output
arcs were read in OpenSTA only (`runs/views_readback.rst`).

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
abstract and GDS, the read-back of the views at the SDC's drivers and loads
and at the edge of the models' range, and the power split of the sign-off
run with its self-test. `flow/scripts/power_estimate.tcl` estimates the
workload's power on any stage's database (`runs/power_recovery.rst`,
section 2.1). Other targets: `make
synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`,
`global-route`, `route`, `final`, `gds`, `views`, `checks`, `bench`,
`function`, `early`, `picture`, `views-range`, `power-split`,
`mutant-proofs` (13 minutes at 4 jobs). Outputs go to `build/`, and a stage is
rerun only when the content of its inputs changes. Stages up to global
routing run on `THREADS` (8); detailed routing and the ECO round on
`ROUTE_THREADS` (14), since the router repeats exactly only at a fixed
count. Detailed routing alone took 3 h 44 min and 38 GB at 10 threads (run
route-d), an iteration 15 to 25 minutes and up to 39 GB at 14 (run
route-e), the whole stage 1 h 47 min at 14 threads, peak 39.7 GB (run
route-g), 1 h 39 min with one repair round, peak 43.5 GB (run route-l,
in signoff-f), and 2 h 18 min with two repair rounds, peak 45.6 GB of the
machine's 47 GB (run route-m, in signoff-h; 2 h 9 min and 44.5 GB in
signoff-j). The routing stage ends with its repair rounds; nothing else
large should run beside it. A whole `make signoff` from a clean checkout
took 3 h 16 min (run signoff-j) and 3 h 7 min (run signoff-m).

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
