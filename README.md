# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

**Status: not signed off.** `make signoff` runs from a clean checkout to GDS, through the sign-off command and the own checks. Routing, DRC, LVS, antennas, timing, clock and electrical checks still fail, the clock tree misses its insertion-delay, skew and slew limits, and antenna repair is not in the flow. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The layout is the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `cd7596b`: placement place-6 (its inputs unchanged since commit `780beb7`), tree cts-8, global route grt-19, detailed route route-4, and sign-off run signoff-3. Clock figures come from the project's scripts in `scripts/sta/`. Later commits change only documents, a comment of `flow/config.mk` and the antenna-repair wrapper of `flow/route_layers.tcl`, which the flow does not call since it skips the repair. The stage hashes cover both files, so `make` redoes global routing and what follows.

`signoff-3` gives SIGNOFF FAIL: 21 checks pass, 7 are open with their rows in `signoff/pending`, and `record` fails because the figures moved from `signoff-2` (renewed with `--only size,placement,parasitics,slack,routing --record`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.592 ns, 300 of 19,608 endpoints (after repair at global route: -0.038 ns) | signoff-3 |
| setup, approach and shift, ss | slack >= 0 | met (+2.488 and +3.496 ns) | signoff-3 |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.046 ns at ff (14 endpoints), -0.043 ns at tt (9 endpoints), met at ss | signoff-3 |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.648 ns (approach, ss, derated); over in all 6 sessions | signoff-3, `scripts/sta` |
| insertion delay, port to sinks, derated | 3.5 ns | 6.747 ns at ss (approach), 3.764 ns at tt; within the limit at ff | signoff-3, `scripts/sta` |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.185 ns at ss on 25 pins, 0.775 ns at tt on 6 pins; within the limit at ff | signoff-3, `scripts/sta/clock_slew.tcl` |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -54.9 ps worst (clk_scan, ss, shift); 9 of 9 sessions within the limit | signoff-3, `scripts/sta` |
| starting utilization (placeable area) | 44% | 44.19%; 62.17% after the tree and routing | signoff-3, `scripts/sta/utilization.tcl` |
| standard-cell idle power / full load, cruise | 15% | 4.28% (3.298 of 77.138 mW, tt, final netlist with SPEF) | signoff-3, `scripts/power` |
| static IR drop per rail | 3% | 0.35% (6.27 mV) | signoff-3 |
| update latency after a pair's last bin | 800 cycles | 760 | bench `workload`, `dense` |
| bins accepted per 1,000 cycles | 1,000 | 1,000 | bench `workload` |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low at both corners, 7 rate changes each resumed within 64 cycles | signoff-3, `scripts/sim` |
| routing, DRC, LVS, antennas | none | 283 router violations (265 in the sign-off's count, 62 shorts between nets), 92 DRC markers, 41 shorts in LVS, 723 antenna nets | route-4, signoff-3 |
| clock slew at tt, port skew | 150 ps, 0.5 ns | 135.7 ps (passes); 0.794 ns on 34 of 81 port registers | signoff-3 |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL | signoff-3 |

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
| coverage and mutants by `signoff` | lines 99.7%, branches 97.4%; mutants 29 of 30 and 18 of 20 (signoff-3) |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power (154.7 mW), IR drop | pass (signoff-3) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each (signoff-3) |
| `signoff run --early` on the placed database | PARTIAL: lock, placement, sdc, constrained, exceptions pass (CI on commit `ca630c9`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through placement, runs `signoff --early` on the placed database and holds it to the floorplan and scan targets. It ends with a line `N passed, N failed`. The flow through placement takes 22 to 25 minutes on 8 threads, and the whole run took 29 minutes on a clean clone of commit `ca630c9` with an empty home (8 passed, 0 failed).

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with timing repair, detailed route, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow to GDS takes about three and a half hours, of which detailed routing took 2 h 31 min in route-4, the sign-off command 17 minutes and each rate-switch simulation 35.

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

Closed: the specification and review table, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI, the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports and timing repaired after global routing, the replanned clock tree with its spread leaves buffered, `make signoff` from a clean checkout with the sign-off command and all eleven own checks below (run `signoff-3`), and the hand-off views (`make handoff`).

Open, each with its figure in `signoff/pending`:

- Antenna repair is not in the flow. After global routing it now keeps the overflow, but the legalizer inside the repair found no site for 11 diodes on the chip-select net of `u_avg.u_bank_up_a`, although the channel beside that pin has free rows (`runs/flow_antenna.rst`). 723 nets break a rule.
- Routing. Detailed routing ends with 283 violations after 16 passes, almost all in met1 in the south strip above the east bank row and north of the list macro. The routing, DRC (92 markers) and LVS (41 shorts) checks fail on them. Global routing keeps 310 tracks of overflow.
- Timing. Setup misses by 1.592 ns in cruise at ss on 300 endpoints, where the repair at global route reached -0.038 ns. The worst path has 1.2 to 1.6 ns of wire delay on each of three nets driven across the die (`runs/worst_paths.rst`). Hold misses by 46 ps at ff and 43 ps at tt. 797 pins exceed the 0.75 ns slew limit at ss (worst 2.542 ns). An ECO on the routed database with the sign-off's SPEF read the same slack but could not change a net (RSZ-0074, EST-0104, a crash in the global router's callback; `runs/flow_route_macros.rst`), so it is not in the flow.
- Clock tree. Insertion delay is 6.75 ns at ss and 3.76 ns at tt against 3.5 ns, skew 2.65 ns against 0.6 ns, and clock-path slew 1.185 ns at ss against 0.75 ns. Buffering the spread leaves took the registers' clock slew at tt from 1,317.5 ps to 135.7 ps and port skew from 0.872 to 0.794 ns, but not skew or insertion. The latest branches run through local clock gates that hang on leaves of the ungated tree and drive registers spread over hundreds of micrometres (`runs/flow_clock_leaves.rst`). From the output of a root gate to a register the tree takes about 3.6 ns at ss, against 1.6 ns in the budget.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 21, 96 and 106 survive. They change nothing at the ports, and the bench says why.
- CI takes about 31 minutes, not the 20 minutes aimed at, because placement of the full block takes 22 to 25 minutes.
- The sign-off command's `lock` check reads N/A in the clean clone of `signoff-3`, which lies outside the project's parent folder; in the working copy it passes.
