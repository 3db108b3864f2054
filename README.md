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

**The block is not signed off.** The flow runs from synthesis through scan
stitching, both clock trees, global and detailed routing, fill, the GDS and
the hand-off views. The block rebuilt with the fixes of the closure round
(`runs/closure_round.rst`) and with the register-file fence holding its
write logic at 30% density routed to no router violation (run route-g,
commit e861fdc), and the full `signoff run` in both modes at SS, TT and FF
on it (run signoff-c, commit a201389) passes routing, drc, lvs, grid and ir,
which missed in signoff-a, and gate-level simulation. It stays open on
slack (setup -47.0 ps at SS, hold -9.2 ps at FF), clocks (port skew 77.4
ps, clock slew 106.7 ps at TT on 19 pins), electrical (4 pins over the slew
limit) and placement, whose legality item fails on a fault of the detailed
placer's region check (a `tool:` row in `signoff/pending`; the project's
floorplan check of the fence stands in and passes). The flow has no repair
after detailed routing yet. A second run with the stale open rows removed
(run signoff-d, commit cf3f4d1) ended SIGNOFF OPEN with 25 checks passed
and placement, slack, clocks and electrical open.

RTL freeze: the RTL is frozen at commit 4647137. The outline is an L in a
324.00 x 203.04 um box (65,785 um2), and the L die and core are 49,339 um2,
derived in the datasheet's floorplan section from the cell area measured at
the floorplan (see `runs/rtl_freeze.rst`).

The block's supply pins are its M9 straps, and the static IR-drop figures
assume that the chip feeds every M9 strap of `VDD` and `VSS`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, slack >= 0 | -47.0 ps, 144 of 14,376 endpoints, TNS -1.47 ns (sequencer select into a multiplier operand), extracted | signoff-c, commit a201389 |
| hold at FF | slack >= 0 | -9.2 ps, 25 endpoints, TNS -0.063 ns (u_sequencer.drop_count to s_axil_rdata), extracted | signoff-c |
| detailed routing | no violation | 0 router violations after 20 iterations; sign-off's routing check passes | route-g, signoff-c |
| DRC (kit deck) | none | passes; the deck ran on 139 of 693 windows | signoff-c |
| LVS (pins and nets) | clean | passes (metal and vias traced to the cells' pins; the kit has no device deck) | signoff-c |
| IR drop, static | at most 3% | VDD 0.81% (5.7 mV), VSS 0.78% (5.5 mV); the grid check passes | signoff-c |
| power | reported | 74.6 mW on the workload, SRAMs at their stated power | signoff-c |
| electrical | Liberty and SDC limits | 4 pins over 0.32 ns slew at SS (worst 0.368 ns), 3 at FF; none over capacitance | signoff-c |
| clocks | port skew 50 ps, clock slew 60 ps | 77.4 ps skew at SS (core_rst_regfile); 106.7 ps slew at TT on 19 pins of u_image_acc.old_q | signoff-c |
| gate-level simulation | every test, every start | passes, 24 of 24 items, synthesized and routed netlists | signoff-c |
| equivalence, RTL, structure, crossings, size | pass | pass | signoff-c |
| cycles per sample | at most 19,500 | 18,604 | signoff-c |
| cells | 100,000 planned | 96,722 at synthesis; 104,814 routed (taps and fill left out) | signoff-c, route-g (own floorplan check) |
| starting utilisation | 50% | 0.503 stitched, 0.521 routed, over the L core | place-k, route-g (own floorplan check) |
| SLVT share | at most 35% of cells | 0% (the flow loads no SLVT views) | route-g (own check) |
| register-file region | at most 12% of the core | 4.6% (47.52 um fence; all 1,024 flip-flops among 3,700 members, every member inside it) | route-g (own floorplan check) |
| register-file read / write slack | >= 0, no exception | own check on the extracted SS view: read +281.5 ps, write -31.7 ps (fails) | route-g views, `make checks` |
| scan chains | 8, no clock mixed | 7 on clk (911 or 912 flops), 1 on lite_clk (125); shift simulation passes on the routed netlist | `make checks` after route-g |
| four-state reset check | no unknown control output | passes on the routed netlist | `make checks` after route-g |
| coverage | 90% lines and branches | passes (3 of 3 items) | signoff-c, and `make function` in CI |
| mutants | 26 of 30, 14 of 20 | passes | signoff-c |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

Closed: the datasheet, interface and review table; the reference model; the
RTL at full size with `LANES` = 2, frozen; the testbench with coverage and
mutants above their bars; the constraints by mode; the flow from synthesis
to GDS and views; detailed routing without router violations (run
route-g); sign-off's routing, drc, lvs, grid, ir, power and gate-level
simulation checks on the routed block (run signoff-c); the floorplan,
chain and SLVT check, the scan shift simulation and the four-state check
on the routed block.

Open: setup and hold (slack), the clock port skew and clock slew
(clocks) and four slew misses (electrical) of run signoff-c; the
register-file write paths (-31.7 ps, own check); the ECO round (`make eco
ECO=1`), whose repair and incremental global routing work on the route-d
database but whose detailed routing, in a session of its own, routes the
whole block again (runs eco-a and eco-b), so the round has to move into the
routing session; the clock buffers of `split_far_leaves`, named like their
nets, which the final stage renames for the netlist; and the four mutants
that no port can show (listed with their reasons in the verification
notes).

The detailed placer's own region check misreads the fence's top row since
the die-edge rows went (`runs/closure_round.rst`). The flow keeps a
blocked row on the core's lower edge during placement, so that its own
legalisation is checked correctly; sign-off's placement check reads the
routed database without that row and fails 30 fence members in the fence's
top row, which is listed as a `tool:` row, and the project's floorplan
check (`make final-floorplan`), which tests fence membership and
containment itself, stands in for it.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its
built-in SystemVerilog front end, Verilator, Icarus Verilog, KLayout and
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
the routed netlist and the register-file slack check. Other targets: `make
synth`, `floorplan`, `pdn`, `scan`, `place`, `stitch`, `cts`,
`global-route`, `route`, `eco`, `gds`, `views`, `checks`, `bench`,
`function`, `early`, `picture`. Outputs go to `build/`, and a stage is
rerun only when the content of its inputs changes. Stages up to global
routing run on `THREADS` (8); detailed routing and the ECO round on
`ROUTE_THREADS` (14), since the router repeats exactly only at a fixed
count. Detailed routing alone took 3 h 44 min and 38 GB at 10 threads (run
route-d), an iteration 15 to 25 minutes and up to 39 GB at 14 (run
route-e), and the whole stage 1 h 47 min at 14 threads, peak 39.7 GB (run
route-g); `ECO=0`, the default, takes the routed database as the final
one.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `tests/` | case generator and the generated cases |
| `model/` | bit-exact reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | schedule generator, floorplan and chain check, scan shift simulation, four-state check, register-file slack check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
