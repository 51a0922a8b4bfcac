# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

**Status: not signed off.** `make signoff` runs from a clean checkout to GDS, through the sign-off command and the own checks. Routing, DRC, LVS, antennas, timing, clock and electrical checks still fail, and the clock tree misses its insertion-delay, skew and slew limits. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The layout is the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a`: placement place-6 (its inputs unchanged since commit `780beb7`), tree cts-8, global route with antenna repair grt-21, detailed route route-5, and sign-off run signoff-4. Clock figures come from the project's scripts in `scripts/sta/`. Later commits change only documents and add the trial ECO scripts `flow/eco.tcl` and `flow/eco_measure.tcl`, which the flow does not call.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints (after repair at global route: -0.038 ns) | signoff-4 |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | signoff-4 |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | signoff-4 |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derated); over in all 6 sessions | signoff-4, `scripts/sta` |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt; within the limit at ff | signoff-4, `scripts/sta` |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins, 0.788 ns at tt on 6 pins; within the limit at ff | signoff-4, `scripts/sta/clock_slew.tcl` |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift); 9 of 9 sessions within the limit | signoff-4, `scripts/sta` |
| starting utilization (placeable area) | 44% | 44.19%; 62.66% after the tree, the diodes and routing | signoff-4, `scripts/sta/utilization.tcl` |
| standard-cell idle power / full load, cruise | 15% | 4.27% (3.300 of 77.329 mW, tt, final netlist with SPEF) | signoff-4, `scripts/power` |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | signoff-4 |
| update latency after a pair's last bin | 800 cycles | 760 | bench `workload`, `dense` |
| bins accepted per 1,000 cycles | 1,000 | 1,000 | bench `workload` |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low at both corners, 7 rate changes each resumed within 64 cycles | signoff-4, `scripts/sim` |
| routing, DRC, LVS, antennas | none | 394 router violations (370 in the sign-off's count, 87 shorts between nets), 136 DRC markers, 41 shorts in LVS, 233 antenna nets (723 without repair) | route-5, signoff-4 |
| clock slew at tt, port skew | 150 ps, 0.5 ns | 135.8 ps (passes); 0.799 ns on 34 of 81 port registers | signoff-4 |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | signoff-4 |

Synthesized cells: 63,316 including the eight macros (482,963 um2 of standard cells) at `CFAR_REF` = 8 (the flow's delay-oriented mapping; 61,432 at the first synthesis with `CFAR_REF` = 16). The planned 38,000 is an estimate, and the tracker alone is about 30,000 cells. `CFAR_REF` is set to 8, the accepted value nearest the planned count.

## RTL freeze

The RTL is frozen at commit `ea1fb63`, which is the last commit that changed `rtl/`. Later RTL changes need a reason from a report, a review or a failing test.

| item | value |
| --- | --- |
| synthesized cells | 63,316 (eight macros included) |
| synthesized standard-cell area | 482,963 um2 (synthesis report), 483,215 um2 as `scripts/sta/utilization.tcl` counts it |
| die | 2,219.96 x 1,635.30 um, 3,630,300 um2 |
| core | (15.18, 24.48) to (2,204.78, 1,610.24) um |
| starting utilization | 44.2% of the placeable area (1,093,504 um2) |

The outline gives 44% starting utilization with the routing corridors along the list and history macros (`runs/flow_outline.rst`).

## Verification

| check | result |
| --- | --- |
| model self-test (`python3 model/test_model.py`) | 11 passed |
| unit benches (`make unit`) | all pass |
| top-level testbench, 12 runs (`make bench`) | 12 passed, about 6 s |
| coverage and mutants by `signoff` | lines 99.7%, branches 97.4%; mutants 29 of 30 and 18 of 20 (signoff-4) |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power (154.9 mW), IR drop | pass (signoff-4) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each (signoff-4) |
| `signoff run --early` on the placed database | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI on commit `3c157a4`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through placement, runs `signoff --early` on the placed database and holds it to the floorplan and scan targets. It ends with a line `N passed, N failed`. The flow through placement takes 22 to 25 minutes on 8 threads, and the whole run took 30 minutes on a clean clone of commit `3c157a4` with an empty home (8 passed, 0 failed).

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with timing and antenna repair, detailed route, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow from synthesis to GDS takes about four hours, of which detailed routing took 3 h 05 min in route-5; the sign-off command then took 21 minutes and each rate-switch simulation 45 minutes beside it.

Other targets: each flow stage (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`), redone only when the content of its inputs changes; `make handoff` (GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode, see `doc/integration.rst`); `make flow-report` (timing per mode and corner); `make test` (the quick checks only).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `trk.sv` is the top |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, unit benches, bench script |
| `constraints/` | the SDC by mode and interface |
| `flow/` | ORFS settings and the project's hooks |
| `scripts/` | the project's own checks (floorplan, clocks, power, netlist simulations) |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, processing, integration notes, design review |
| `runs/` | run records, the run table and the layout picture |

## Open items

Closed: the specification and review table, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI, the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports and timing repaired after global routing, the replanned clock tree with its spread leaves buffered, antenna repair after global routing, `make signoff` from a clean checkout with the sign-off command and all eleven own checks below (run `signoff-4`), and the hand-off views (`make handoff`).

Open, each with its figure in `signoff/pending`:

- Antennas. The repair after global routing runs in five single rounds and took the global router's count from 698 nets to 6, with 2,158 diodes (`runs/flow_antenna.rst`). Diodes for inputs of the upper leak macro that face the core's top edge, more than 230 um from any row, find no site and are left out (one pin in grt-21). On the detailed routes the sign-off still counts 233 nets over a rule (723 without the repair). Repair after detailed routing is not run.
- Routing. Detailed routing ends with 394 violations after 16 passes (283 on route-4 without diodes), almost all on met1 in the south strip above the east bank row and north of the list macro, where 126 and 55 of the diodes stand. The routing, DRC (136 markers) and LVS (41 shorts) checks fail on them. Global routing keeps 310 tracks of overflow.
- Timing. Setup misses by 1.574 ns in cruise at ss on 362 endpoints, where the repair at global route reached -0.038 ns. The worst path runs through three nets that the detailed router takes up to four times their global length through the crowded south strip (`runs/worst_paths.rst`, review row LR-7). Hold misses by 0.212 ns at ss, 0.194 ns at tt and 0.118 ns at ff, into `u_detlist.rd_en`. 1,118 pins exceed the 0.75 ns slew limit at ss (worst 2.352 ns).
- ECO on the routed database. A trial stage (`flow/eco.tcl`, `runs/flow_eco.rst`) now repairs on the sign-off's SPEF, reaching +0.008 ns of setup and +0.050 ns of hold on the estimates of the changed nets, and routes the changes to 92 router violations. Its global route of the changed nets took long detours, so OpenROAD's own extraction read -22.5 ns of setup on the result. Without the router's overflow iterations on that route, the same extraction read -0.528 ns (-0.836 ns on route-4) but the router left 374 violations, so the stage is not in the flow.
- Clock tree. Insertion delay is 6.74 ns at ss and 3.76 ns at tt against 3.5 ns, skew 2.64 ns against 0.6 ns, and clock-path slew 1.207 ns at ss against 0.75 ns. Buffering the spread leaves took the registers' clock slew at tt from 1,317.5 ps to 135.7 ps and port skew from 0.872 to 0.794 ns, but not skew or insertion. The latest branches run through local clock gates that hang on leaves of the ungated tree and drive registers spread over hundreds of micrometres (`runs/flow_clock_leaves.rst`). From the output of a root gate to a register the tree takes about 3.6 ns at ss, against 1.6 ns in the budget.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 21, 96 and 106 survive. They change nothing at the ports, and the bench says why.
- CI takes about 31 minutes, not the 20 minutes aimed at, because placement of the full block takes 22 to 25 minutes.
- The sign-off command's `lock` check reads N/A in the clean clone of `signoff-4`, which lies outside the project's parent folder; in the working copy it passes.
