# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Placement](runs/placement.png)

**Status: not signed off.** The design is routed to GDS on its final floorplan, but detailed routing leaves violations on the global router's overflow, and the clock tree misses its insertion-delay and skew limits. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The layout is the RTL of commit `ea1fb63` (frozen, see below) placed, clocked and routed with the flow of commits `f82977f` (floorplan and placement, `place-4`), `4300db1` (tree `cts-5` and global route `grt-6`) and `8a44ddb` (detailed route `route-2`). Clock figures come from the project's scripts in `scripts/sta/`.

ROUTE_TABLE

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
| top-level testbench, 12 runs (`make bench`) | 12 passed, about 5 s |
| `signoff run signoff/trk.toml --only lock,design,bench,coverage,mutants` | PASS: lines 99.5%, branches 96.5%, mutants 29 of 30 and 17 of 20 (run `function-3`) |
| `signoff run --early` on the placed database | PARTIAL (lock, placement taps, sdc, constrained, exceptions pass) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, takes the flow through placement, runs `signoff --early` on the placed database and holds it to the floorplan and scan targets. It ends with a line `N passed, N failed`. The flow through placement takes about 30 minutes on 8 threads, and the whole run took 36 minutes on a clean clone of commit `347a91f`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts` (trial tree), `make flow-report` (timing per mode and corner), `make test` (the quick checks only).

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

Closed: the specification and review table, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper, the self-checking testbench, the constraints for all three modes, the flow through placement on the designed floorplan and power grid with scan chains stitched, and placed timing met in every mode.

Open:

- Clock tree. The trial tree (`cts-3`: a buffered trunk from the test mux, then the stock tree builder below it and below every gate) gives 7.53 ns of derated insertion delay against the 3.5 ns limit and 4.21 ns of skew against 0.6 ns. Cruise setup stays met after it (+0.285 ns at ss), and hold misses by 84 ps at ff on six scan data pins. The legs and muxes (0.75 ns) are within the plan's budget; the trunk, the cluster tree ahead of the gates, the root gates and the tree below them are not. `runs/clock_tree_trial.rst` breaks the delay down and names the changes that the clock plan now needs; the replanned tree is the next work.
- Routing, antenna repair, fill and GDS have not been run, so the full sign-off in every mode, IR drop, DRC and LVS have not been run either. `signoff/trk.toml` already names the routed database and GDS that the flow will write.
- The project's own checks on the final layout (skew, insertion delay and clock-port fall-minus-rise, so far run only on the trial tree; final utilization; the idle-to-full power ratio with parasitics, the scan shift simulation, the four-state reset simulation and the rate-switch netlist simulation with SDF at ss and ff) are written in `scripts/` but have not been run on a final layout. The scan shift, reset and rate-switch simulations pass on the trial tree's netlist (runs/runs.rst), which needed the trunk buffers renamed because the flow names them after their nets. The Gray-pointer proof of the report FIFO (`scripts/sim/gray_proof.sh`, abc pdr with z3) passes on the current RTL. The power ratio of 2.3% is a pre-layout estimate on a synthesized netlist at tt without a clock tree.
- Mutants: four survive (of 30 + 20 drawn). Three change nothing at the ports (a busy flag that only holds a clock gate open, a reciprocal register that settles before it is read, a window mask that cannot change within a pair); the reasons are in comments in `tb/trk_tb.sv`. The fourth (a tie rule in tracker lane 1, seen only when two detections saturate at the top of the range) is testable and has no test yet.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes. See `runs/flow_outline.rst`.
- CI takes about 36 minutes, not the 20 minutes aimed at, because placement of the full block takes about 30 minutes on 8 threads.
- RTL freeze has not been declared.
