# Caliper-IMG

Caliper-IMG is a w-corrected E-field imaging engine for one 50 kHz channel of
a low-frequency array. Each time sample of 256 antenna voltages is gridded
onto four w-layer grids, every layer is transformed by a 32 x 32 FFT on two
butterfly lanes with a standard-cell register file, the three outer layers
are multiplied by their phase screens, and the squared magnitude of the
layer sum is integrated into an image. It is one flat block, `caliper_img`,
on ASAP7 at a 1.0 GHz core clock, with ten SRAM macros, in an L-shaped
outline.

![placed layout](doc/placed.png)

The picture is the placed design (`make picture`, copied to `doc/placed.png`).

**The block is not signed off.** The flow ends at detailed placement, where
setup timing at SS is met with ideal clocks. Scan stitching, the clock trees,
routing, GDS and the full sign-off run are still to come, and every check
that has not run is listed in `signoff/pending`. RTL freeze has not been
declared, so the outline still follows the measured cell area.

Closed so far: the datasheet, interface and review table; the reference
model; the RTL at full size with `LANES` = 2; the testbench, whose twelve
runs pass with coverage and mutants above their bars; the constraints by
mode; and the flow through placement on the L-shaped floorplan, with the
floorplan check and the early sign-off run passing. Open: everything after
placement, the scan shift simulation, and the four mutants that no port can
show (listed with their reasons in the verification notes).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 ns, slack >= 0 | +22 ps worst setup slack, TNS 0, ideal clocks, placement parasitics | place-d, commit 4647137 |
| cycles per sample | at most 19,500 | 18,604 | bench workload, `signoff --only bench`, commit 3d7826e |
| cells | 100,000 planned | 96,722 at synthesis (LANES = 2) | place-d |
| LANES | 1 to 3 accepted | 2 (70,385 cells against 86,427 at 3) | synth-l2-a, synth-l3-a |
| starting utilisation | 50% | 0.496 at the floorplan, 0.507 after placement, over the L core | place-d |
| SLVT share | at most 35% of cells | 0% of cells after placement (LVT 43.9%, RVT 56.1%) | place-d |
| register-file region | at most 12% of the core | 1.4% (25.92 um square, all 1,024 flip-flops) | place-d |
| register-file read / write slack | >= 0, no exception | read +408 ps, write +87 ps, placed | place-d |
| hold at FF, IR drop, DRC, LVS | see limits | not run | no routed database |
| coverage | 90% lines and branches | 99.3% lines, 97.5% branches | `make function` in CI |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make function` in CI |

Run names refer to `runs/runs.csv`; the records in `runs/` give the causes
and fixes.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its
built-in SystemVerilog front end, Verilator and Python 3. The test command,
which CI runs, is

    make ci

It runs the reference model's self-test, the sign-off checks `lock`,
`design`, `bench`, `coverage` and `mutants`, the flow through global
placement with the floorplan check, `signoff run --early` on the placed
database, and the floorplan check's self-test, and ends with a line
`N passed, N failed`. Other targets: `make synth`, `floorplan`, `pdn`,
`scan`, `place`, `bench`, `function`, `early`, `picture`. Outputs go to
`build/`, and a stage is rerun only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `tests/` | case generator and the generated cases |
| `model/` | bit-exact reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | schedule generator, floorplan check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | datasheet, interface, integration notes, design review, verification |
| `runs/` | run table and run records |
