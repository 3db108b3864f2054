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

The picture is the routed design of release 1.4 in run signoff-r (`make
picture`).

## Status

**Release 1.4 is not signed off.** A release is signed off only when one
`make signoff` from a clean checkout, begun with an empty build folder,
ends SIGNOFF PASS and the own checks pass.

Release 1.4 (RTL of 93ebd7f, flow of 70225ec) closes `s_axis_tready` and
the AXI4-Lite readies from the second edge of their reset, counts
`IMAGE_COUNT` when the beat with TLAST is taken, and holds the outline at
its frozen 324.00 x 203.04 um (`flow/outline.tcl`). Its function checks
pass (run function-14, bench run `port_edges` for the two mends). Two
clock stages follow the ECO rounds: they give each register clock pin
over 50 ps of slew at TT its own leaf buffer, and then repair the timing
that those buffers move.

Run signoff-r (`make signoff` at ce485c4, `runs/release_1_4.rst`,
section 2.4) ended SIGNOFF PASS, 29 passed (setup +10.19 ps at SS, hold
+10.07 ps at FF, worst clock slew 51.9 ps at TT), and the own checks
ended 10 passed, 0 failed. It does not count as the sign-off: its build
folder already held the stage databases of earlier runs, and it reused
them by their content stamps. Run signoff-p had built the stages up to
global routing at 93ebd7f, run signoff-q the first detailed route and
the ECO rounds at f5caafe, and the two clock stages had been run by hand
(`make clock-eco`, `make clock-rounds`). signoff-r itself built only the
finish, the GDS, the views and the picture. The figures in this README
marked signoff-r are of that build.

Run signoff-s is `make signoff` at 70225ec in a fresh clone with an empty
build folder, at the default `THREADS` and `ROUTE_THREADS`
(`runs/release_1_4.rst`, section 2.5). The flow of 70225ec differs from
that of ce485c4 only in the header comments of the two clock stage
scripts. It built every stage from synthesis to the ECO rounds
(`10_routed.odb`) in 6 h 1 min, and each of those databases is byte for
byte the one of the same name in signoff-r's build folder. It was ended
during the clock ECO stage by the end of the working session, so its
clock stages, finish, views, sign-off run and own checks have not run.
The flow's stage times add up to about 9 h 30 min on this machine, more
than one working session.

Release 1.3 (commit eafcf9b) is not signed off. Its `make signoff` from a
clean checkout (run signoff-o, run record "Release 1.3", section 4) ended
SIGNOFF FAIL on the record, whose power figure moved from 74.637 to 48.633
mW as the release intends, with the other 28 checks passed.
`runs/signoff.csv` was then recorded again from that build (run
record-1.3), and `signoff run --release` on the same build ended SIGNOFF
PASS (run release-1.3), but that run does not stand in for `make
signoff`. One of the ten own checks, `views-readback`, fails on it: the
timing model reads the hold check of `m_axis_tready` 4.6 ps better than
the netlist at SS against a bar of 2 ps (the model writer is mended in
commit 5e05739, which release 1.4 carries). Release
1.3 gates each SRAM's clock on its chip enable, which takes the block's
workload power from 74.6 to 48.6 mW.

Release 1.2 (commit 4ece770, run signoff-m) was signed off before 1.4
and stays buildable from its commit. The records of the releases are
`runs/release_1_0.rst` to `runs/release_1_4.rst`.

## Targets and measured results

Run names refer to `runs/runs.csv`. The release 1.4 column is run
signoff-r, on a build that reused earlier runs' stages (section Status).

| target | limit | release 1.2 (signoff-m) | release 1.3 (signoff-o) | release 1.4 (signoff-r) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF FAIL on the record (power 48.633 against 74.637 mW), 28 passed; not signed off | SIGNOFF PASS, 29 passed, on reused stages; not signed off |
| setup at SS, core clock 1.0 GHz | slack >= 0 (+5 ps asked of 1.3) | +7.2 ps | +21.7 ps | +10.19 ps |
| hold, every corner | slack >= 0 (+5 ps asked of 1.3) | +6.9 ps at FF | +9.7 ps at FF | +10.07 ps at FF |
| block power, workload at TT | 50.0 mW | 74.6 mW | 48.6 mW (SRAM Liberty 2.35 mW, standard cells 8.79 mW), an estimate on the SRAMs' abstract views | 48.8 mW (standard cells 8.93 mW), an estimate on the SRAMs' abstract views |
| standard-cell power | 7.54 mW (`power_recovery`) | 8.873 mW, not met | 8.785 mW, not met | 8.927 mW, not met |
| cycles per sample | at most 19,500 | 18,604 | 18,604 | 18,604 |
| IR drop, static | at most 3% | 0.81% | 0.47% | 0.49% |
| clocks | port skew 50 ps, clock slew 60 ps | 45.5 ps, 50.3 ps at TT | 29.9 ps, 54.0 ps at TT | 30.0 ps, 51.9 ps at TT |
| SLVT share | at most 35% of cells | 1.4% | 0.6% at the stitched placement | 3.3% of the final cells |
| register-file region | at most 12% of the core | 4.6% | 4.6% (same fence) | 4.6% (same fence) |
| outline | 324.00 x 203.04 um box, 65,784 to 65,785 um2 | 324.00 x 203.04 um | 324.00 x 203.04 um (held by `flow/outline.tcl` from release 1.4 on) | 324.00 x 203.04 um, held by the flow |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass | 99.3% and 97.5%; 27 of 30, 18 of 20, the five survivors proved equivalent (`make mutant-proofs`) | 99.3% and 97.5%; 27 of 30, 18 of 20 |
| timing models | within +2 / -25 ps of the netlist | +1.0 / -0.2 ps at the SDC's drivers and loads | 443 of 444 checks within the bar at SS, TT and FF, and all 444 at the range's far corner; `m_axis_tready` hold +4.6 ps at SS, not met | all 444 checks within the bar at SS, TT and FF and at the range's far corner (`m_axis_tready` within +0.3 ps; own checks `views-readback` and `views-range`) |

## Open

- Release 1.4 is not signed off. No `make signoff` has built it from an
  empty build folder to the end: run signoff-s rebuilt the stages up to
  the ECO rounds the same as signoff-r's build and was ended during the
  clock ECO stage by the end of the working session. The flow's stage
  times, about 9 h 30 min on this machine, exceed one session
  (`runs/release_1_4.rst`, section 2.5).
- The clock slew of release 1.4 is met by two stages after routing
  (`clock_eco.tcl`, `clock_eco_rounds.tcl`). The cause lies in the tree
  stage, which times clock wires as M5, and is not mended there: leaf
  sinks 20 to 30 um from their buffer sit behind up to 3.4 kOhm of wire
  (probe cslew-b). The clock stages cost about 2 h 20 min of routing,
  and the tree's upper buffer inputs read up to 133 ps at TT, where no
  limit applies (`runs/release_1_4.rst`, sections 2.4 and 3).
- The first detailed route reads about 75 ps of setup worse than its
  global-route estimate, on single long nets (probe loss-a); the ECO
  round's threshold step now absorbs it with 111 SLVT cells. Their
  leakage counts against the standard-cell power target, though the
  standard cells leak only 0.109 mW in all (run signoff-r).
- The bench cannot observe `s_axis_tready` at the second edge of a reset,
  since its handshake checks start at the third, and no run holds an
  AXI4-Lite valid through the first edges of `s_axil_aresetn`, so the
  readies' reset term in `axil_regs` is exercised by no run
  (`doc/verification.rst`, section 1).
- The bench's ready check allows `s_axis_tready` two cycles before the
  end of the clear after `rst_n`. The exact cycle of its rise is checked
  only through the outcome of the resets that `port_edges` places around
  it (run function-ready), and the rise of `STATUS[0]` only by polling.
- The timing model of release 1.3 reads the hold check of `m_axis_tready`
  up to 4.6 ps better than the netlist, because the SDF reader dropped an
  OA211x2's conditional delays. Commit 5e05739 mends the model writer, and
  release 1.4's views (run signoff-r) read all 444 checks within the bar,
  with `m_axis_tready` within 0.3 ps. A chip top that still uses release
  1.3's views should keep 5 ps of hold margin at that pin.
- The standard-cell power target (7.54 mW) is not met: release 1.4 draws
  8.927 mW (run signoff-r) and release 1.3 8.785 mW, with the clock tree at 2.68 mW and the two lanes at 4.52 mW
  (`runs/power_recovery.rst`, `power_recovery` in `signoff/pending`).
  Clock gates for the free-running flip-flops that have an enable in the
  RTL, and operand isolation in the lanes, were not tried.
- The ECO rounds estimate the nets that they rebuild without their
  routing. In signoff-o the extractions read 28 to 61 ps worse than the
  estimates; in signoff-q and signoff-r, whose rounds rebuilt only slew
  and hold nets and changed the failing paths by threshold flavour, 0.55
  and 0.27 ps.
- The table SRAM's gate stands 37.4 um from the macro's clock pin, since
  the channel beside the table has no row.
- At SS the block misses its own input budgets with 320 ps on every input
  (`s_axis_tlast` by 25.6 ps, `rst_n` by 10.4 ps, on release 1.2's
  database); the models show it.
- The proof of mutant 1 assumes that `cfg_target` holds from a
  configuration read to its merge. `axil_regs` alone does not hold it
  when `cfg_done` arrives while `cfg_req` is low, which `cfg_port` should
  never do at the clock ratio of 2; that has been reasoned, not proved
  (`doc/verification.rst`). The proof of mutant 8 rests on an assumed
  range.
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
(`make checks`). A clean run of release 1.3 took 3 h 45 min at the default
`THREADS` (8) and `ROUTE_THREADS` (14), with a peak of 44.5 GB in the
routing stage, so nothing else large should run beside it. Detailed
routing (`make route-first`, `10_routed_first.odb`) and the ECO rounds
with the fill (`10_routed.odb`) are separate stages; in run signoff-q, on
a slower machine, they took 172 and 91 min (peaks 38.6 and 42.6 GB). Two
clock stages follow: `make clock-eco` (`10_routed_clock.odb`) gives each
register clock pin over 50 ps of slew at TT a leaf buffer of its own, and
`make clock-rounds` (`10_routed_clock_rounds.odb`) runs the ECO rounds
again on that result and stops the flow if a register clock pin is still
over 60 ps at TT. A stage is rerun only when the content of its inputs
changes. `make mutant-proofs` (25 min
at 4 jobs beside a layout run) and `make gate-proofs` (2 min) run the
formal proofs. Release 1.4 is a new implementation from synthesis, so no
ECO script or patch on a frozen database belongs to it; its clock stages
are stages of the flow, which `make` reruns from committed files.
Other targets are the stage names (`synth` to `views`, with `route-first`,
`clock-eco` and `clock-rounds`), `checks`, `bench`,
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
