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
`doc/routed.png`, run route-d); `doc/placed.png` is the placed one.

**The block is not signed off.** The flow runs from synthesis through scan
stitching, both clock trees, global and detailed routing (0 router
violations, run route-d), fill, the GDS and the hand-off views. The first
full `signoff run` in both modes at SS, TT and FF on that database (run
signoff-a, commit 6891e6b, `runs/signoff_first.rst`) ended SIGNOFF OPEN
with 20 checks passed once stale open rows were removed (run signoff-b,
commit f5a18a1). Nine checks missed there. Gate-level simulation now passes
from every start after a testbench fix (`signoff run --only gatesim` on the
route-d netlists, commit 678899c). The causes of the other eight are traced
and fixed in the flow (`runs/closure_round.rst`): pins off the M5 straps,
no cell rail on the outline, a fanout limit and slew margin in repair,
chain heads on the ungated clock and buffers for far clock sinks. The block
rebuilt with those fixes has not yet routed cleanly, so they are not yet
measured by sign-off, and the open rows in `signoff/pending` keep the
figures of signoff-a. Two rebuilds kept their violations along the
register-file fence (route-e: 2,683 after six iterations; route-f: 27,480
after two, with the write logic in the fence at 45% density). The fence
group now holds the flip-flops, their write multiplexers and the repair
buffers on their nets, in a fence sized for 30% density (47.52 um, 4.6% of
the core), which leaves no 5.4 um bin over 0.70 density at and round the
fence (probe place-k); that block (grt-f: -28.2 ps, no overflow) is in
detailed routing (run route-g, see `runs/runs.csv` for how far it came).

RTL freeze: the RTL is frozen at commit 4647137. The outline is an L in a
324.00 x 203.04 um box (65,785 um2), and the L die and core are 49,339 um2,
derived in the datasheet's floorplan section from the cell area measured at
the floorplan (see `runs/rtl_freeze.rst`).

The block's supply pins are its M9 straps, and the static IR-drop figures
assume that the chip feeds every M9 strap of `VDD` and `VSS`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, slack >= 0 | -99 ps, 275 endpoints, TNS -7.96 ns (register-file write enable), extracted | signoff-a, commit 6891e6b |
| hold at FF | slack >= 0 | -10 ps on 6 SRAM data inputs, extracted | signoff-a |
| detailed routing | no violation | 0 router violations after 21 iterations; sign-off finds 4 pin-to-strap shorts | route-d, signoff-a |
| DRC (kit deck) | none | 4 of M5.AUX.3 at the same pins; the deck ran on 139 of 693 windows | signoff-a |
| LVS (pins and nets) | clean | 1 short (the same pins) | signoff-a |
| IR drop, static | at most 3% | VDD 0.81% (5.7 mV); VSS not judged (grid not in one piece) | signoff-a |
| power | reported | 74.6 mW on the workload, SRAMs at their stated power | signoff-a |
| electrical | Liberty and SDC limits | 1,676 pins over 0.32 ns slew at SS; 1 over capacitance | signoff-a |
| clocks | port skew 50 ps, clock slew 60 ps | 54.5 ps skew at SS; 110 ps slew at TT on 38 pins | signoff-a |
| gate-level simulation | every test, every start | passes, 24 of 24 items, synthesized and routed netlists (all tests failed from the third random start in signoff-a) | `--only gatesim` on route-d, commit 678899c |
| equivalence, RTL, structure, crossings, size | pass | pass | signoff-a |
| cycles per sample | at most 19,500 | 18,604 | signoff-a |
| cells | 100,000 planned | 96,722 at synthesis; 102,512 routed | signoff-a |
| starting utilisation | 50% | 0.501 stitched, 0.518 routed, over the L core | place-e, route-d (own floorplan check) |
| SLVT share | at most 35% of cells | 0% (the flow loads no SLVT views) | route-d (own check) |
| register-file region | at most 12% of the core | 4.6% (47.52 um fence; all 1,024 flip-flops among 3,553 members) on the stitched database; 1.9% (30.24 um) routed in route-d | place-k (own check) |
| register-file read / write slack | >= 0, no exception | own check: read +535 ps, write +329 ps, read without wire load (the views stage now reads its SPEF back; not rerun); sign-off's worst setup path is a write path at -99 ps | signoff-a views |
| scan chains | 8, no clock mixed | 7 on clk (911 or 912 flops), 1 on lite_clk (125); shift simulation passes on the routed netlist | `make checks` after route-d |
| four-state reset check | no unknown control output | passes on the routed netlist | `make checks` after route-d |
| coverage | 90% lines and branches | passes (3 of 3 items) | signoff-a, and `make function` in CI |
| mutants | 26 of 30, 14 of 20 | passes | signoff-a |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

Closed: the datasheet, interface and review table; the reference model; the
RTL at full size with `LANES` = 2, frozen; the testbench with coverage and
mutants above their bars; the constraints by mode; the flow from synthesis
to GDS and views; detailed routing without router violations after the
placement was spread (`runs/placement_spread.rst`,
`runs/detailed_route.rst`); the floorplan, chain and SLVT check, the scan
shift simulation and the four-state check on the routed block.

Open: eight sign-off checks (routing, drc, lvs, grid, ir, slack,
electrical, clocks), fixed in the flow but not yet measured, because no
rebuilt block has routed cleanly yet (runs route-e and route-f stopped;
route-g on the 47.52 um fence not finished); the routing congestion along
the register-file fence, whose cure at 30% density is judged so far only
at placement and global routing; setup at global routing (-28.2 ps, run
grt-f), for which no repair after detailed routing exists yet;
the ECO round (`make eco ECO=1`), whose repair and incremental global
routing work on the route-d database but whose detailed routing, in a
session of its own, routes the whole block again (runs eco-a and eco-b),
so the round has to move into the routing session;
the register-file slack check and the SS and FF timing models, which for
route-d were written without wire load and are to be written again; and
the four mutants that no port can show (listed with their
reasons in the verification notes).

The detailed placer's own region check misreads the fence's top row since
the die-edge rows went (`runs/closure_round.rst`); the flow works round it
with a blocked row on the core's lower edge during placement, and the
project's floorplan check tests fence membership and containment itself.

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
route-d), and an iteration 15 to 25 minutes and up to 39 GB at 14 (run
route-e); `ECO=0`, the default, takes the routed database as the final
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
