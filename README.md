# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

**Status: not signed off.** The design is routed to GDS on its final floorplan, but detailed routing leaves violations on the global router's overflow, and the clock tree misses its insertion-delay and skew limits. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The layout is the RTL of commit `ea1fb63` (frozen, see below) placed, clocked and routed with the flow of commits `f82977f` (floorplan and placement, `place-4`), `4300db1` (tree `cts-5` and global route `grt-6`) and `8a44ddb` (detailed route `route-2`). Clock figures come from the project's scripts in `scripts/sta/`.

Sign-off run `signoff-1` (`signoff run signoff/trk.toml -j 8 --record`, commit `8a44ddb` for the layout) gives SIGNOFF FAIL: 21 checks pass and 8 fail, all listed in `signoff/pending`. The project's own checks ran on the same layout with the command's parasitics (`make signoff-own`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -10.956 ns, 891 of 19,608 endpoints (placed: +0.275 ns) | signoff-1 (place-4) |
| setup, approach and shift, ss | slack >= 0 | approach -5.169 ns; shift met | signoff-1 |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.069 ns at ff (34 endpoints), -0.042 ns at tt (10 endpoints), met at ss | signoff-1 |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 1.858 ns (approach, ss, derated); over at every corner | signoff-1, `scripts/sta` |
| insertion delay, port to sinks, derated | 3.5 ns | 5.467 ns at ss (approach); within the limit at tt and ff | signoff-1, `scripts/sta` |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -38.3 ps worst (clk_lo, ss); 9 of 9 sessions within the limit | signoff-1, `scripts/sta` |
| starting utilization (placeable area) | 44% | 44.19%; 60.51% after the tree and routing | signoff-1, `scripts/sta/utilization.tcl` |
| standard-cell idle power / full load, cruise | 15% | 3.69% (2.817 of 76.424 mW, tt, final netlist with SPEF) | signoff-1, `scripts/power` |
| static IR drop per rail | 3% | 0.35% (6.28 mV) | signoff-1 |
| update latency after a pair's last bin | 800 cycles | 760 | bench `workload`, `dense` |
| bins accepted per 1,000 cycles | 1,000 | 1,000 | bench `workload` |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | fail at ss and ff: phases of at least 5.785 ns, but 20 corrupted detections after the switches and resets in each run, on a layout that misses setup at ss and hold at ff | signoff-1, `scripts/sim` |
| routing, DRC, LVS, antennas | none | 5,808 router violations, 4,276 DRC markers, 54 shorts in LVS, 775 antenna nets | route-2, signoff-1 |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL | signoff-1 |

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
| coverage and mutants by `signoff` | lines 99.7%, branches 97.4%; mutants 29 of 30 and 18 of 20 (signoff-1) |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power, IR drop | pass (signoff-1) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| `signoff run --early` on the placed database | PARTIAL: lock, placement, sdc, constrained, exceptions pass (CI on commit `0fda56c`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through placement, runs `signoff --early` on the placed database and holds it to the floorplan and scan targets. It ends with a line `N passed, N failed`. The flow through placement takes 22 to 25 minutes on 8 threads, and the whole run took 28 minutes on a clean clone of commit `0fda56c` (8 passed, 0 failed).

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global and detailed route, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full`, then the project's own checks, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). The flow to GDS takes about two hours on 8 threads, the sign-off command 17 minutes and the two rate-switch simulations about 40 minutes each.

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

Closed: the specification and review table, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI, the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched, the replanned clock tree, `make signoff` with the sign-off command and every own check, and the hand-off views (`make handoff`).

Open, each with its figure in `signoff/pending`:

- Routing. The first detailed route (`route-2`) ends with 5,808 violations after 8 passes, on the 7,300 tracks of overflow that global routing leaves in the east half of the band. The routing, DRC, LVS and antenna checks fail on it, and its long detours carry up to 12.7 ns of slew, which gives -10.956 ns of setup slack in cruise at ss. Repair and antenna repair after global routing are out of the flow, because 11 cells of the same nets found no legal site (`runs/flow_route_congestion.rst`, `runs/flow_route_detail.rst`). Placed and clocked timing was met in every mode (cruise +0.068 ns at ss after the tree).
- Clock tree. Insertion delay is 5.47 ns at ss against 3.5 ns, and skew 1.86 ns against 0.6 ns. The trunk (0.47 ns) and the buffered root gates (0.43 ns) are within their budgets, but the tree below the gates needs four to five clkbuf_16 stages of 0.4 to 0.55 ns at ss to reach 9,500 sinks across the die (`runs/clock_tree_replan.rst`). Four trees were built and measured; the target stays open with these figures.
- Hold at ff and tt misses by 69 and 42 ps on 34 and 10 endpoints, because the flow repairs hold with both corners loaded.
- The rate-switch netlist simulations with SDF of the routed layout fail at both corners with 20 corrupted detections, as expected from a layout that misses setup by 10.956 ns at ss and hold by 69 ps at ff. Their shortest `clk_core` phases (5.785 and 5.789 ns) meet the 5.7 ns floor, but came out the same at ss and ff, which was not explained. On the trial tree's netlist with placement estimates both corners passed (`runs/runs.rst`).
- The routed layout was built before the last placement fixes: it was placed with `flow/place_repair.tcl` and `flow/tapcell.tcl` of commit `f82977f`, routed with the settings of commit `8a44ddb`, and the stages were run by hand on those databases. Commit `0fda56c` cuts the rows under the routing corridors and clears the channels after each legalization, which the CI run on a clean clone checks at placement (floorplan check and `signoff --early` pass). A clean `make signoff` has not been run on those commits.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 21, 96 and 106 survive. They change nothing at the ports, and the bench says why.
- CI takes about 28 minutes, not the 20 minutes aimed at, because placement of the full block takes 22 to 25 minutes.
