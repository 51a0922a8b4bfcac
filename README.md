# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

The picture shows route-5, the last routed layout. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE).

**Status: not signed off.** The last layout through the sign-off is route-5 (signoff-4, SIGNOFF OPEN), built by the flow of commit `973484a`. Since then the floorplan, the unit placement and the clock tree have been redesigned; the new flow is judged at placement, the trial tree and global route, and has not yet been routed in detail or signed off. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The sign-off figures are those of signoff-4: the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a` (placement place-6, tree cts-8, global route grt-21, detailed route route-5). Clock figures come from the project's scripts in `scripts/sta/`. The column "new flow" gives the figures of the redesigned floorplan and tree where they have been measured, with their run; they come from placement, trial trees and global routes, not from a routed layout.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | new flow, before detailed routing |
| --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | placed: -0.151 ns on 32 endpoints (rel6, report unit with the host); global route with repair not yet measured |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | not measured |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | +0.052 ns after the tree's repair (trial 19, both corners loaded); +0.146 (ss), +0.113 (tt), +0.057 ns (ff) each corner alone on place-6 (cts-t6) |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | 0.767 ns at ss, 0.464 ns at tt, 0.327 ns at ff on the rel6 placement (tree trial 19); 0.498 ns at ss on fpE (trial 18); derates below the common point |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.426 ns (cruise) and 3.461 ns (approach) at ss on rel6 (trial 19); 3.286 and 3.321 ns on fpE (trial 18) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.681 ns at ss, no pin over (trial 19) |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | within 0.225 ns at ss (trial 19, scratch script) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | unchanged muxes, not measured |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 671 tracks with the tree and repair (rel6a), around the 60 um channel between the history and list macros; 273 in rel7, at the two macros' read edges; 261 with the 120 um channel now in the flow (trial fpH), all in the gcell row on the pair's read edge; 0 in the scratch route of fpE without a tree |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | not routed |
| standard-cell idle power / full load, cruise | 15% | 4.27% (tt, final netlist with SPEF) | not measured |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | not measured |
| update latency after a pair's last bin | 800 cycles | 760 (bench `workload`, `dense`) | RTL unchanged |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (bench `workload`) | RTL unchanged |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low, 7 rate changes each resumed within 64 cycles | not run |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | not run |

Synthesized cells: 63,316 including the eight macros (482,963 um2 of standard cells) at `CFAR_REF` = 8 (the flow's delay-oriented mapping; 61,432 at the first synthesis with `CFAR_REF` = 16). The planned 38,000 is an estimate, and the tracker alone is about 30,000 cells. `CFAR_REF` is set to 8, the accepted value nearest the planned count.

## RTL freeze

The RTL is frozen at commit `ea1fb63`, which is the last commit that changed `rtl/`. Later RTL changes need a reason from a report, a review or a failing test.

| item | value |
| --- | --- |
| synthesized cells | 63,316 (eight macros included) |
| synthesized standard-cell area | 482,963 um2 (synthesis report), 483,215 um2 as `scripts/sta/utilization.tcl` counts it |
| die | 2,219.96 x 1,635.30 um, 3,630,300 um2 |
| core | (15.18, 2.72) to (2,204.78, 1,632.00) um |
| starting utilization | 44.2% of the placeable area (1,093,504 um2) with the floorplan at freeze; 41.0% (1,177,867 um2) with the current floorplan |

The outline was fixed at freeze from 44% starting utilization with the routing corridors along the list and history macros (`runs/flow_outline.rst`). The current floorplan keeps the outline, drops the corridors and adds strips of rows along the outer macro edges (`runs/flow_floorplan_units.rst`).

## Verification

| check | result |
| --- | --- |
| model self-test (`python3 model/test_model.py`) | 12 passed |
| unit benches (`make unit`) | all pass |
| top-level testbench, 12 runs (`make bench`) | 12 passed, about 6 s |
| coverage and mutants by `signoff` | lines 99.7%, branches 97.4%; mutants 29 of 30 and 18 of 20 (signoff-4, and again with the `validation` case) |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power (154.9 mW), IR drop | pass (signoff-4) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each (signoff-4) |
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci8 on commit `21ab683`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, eight chains of 9,582 flops (ci8) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | 19 views of route-5 read back, 11 of 11 damaged views caught (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `21ab683` with an empty home it took 10 minutes (8 passed, 0 failed; global placement 206 s); later commits change only documents. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with timing and antenna repair, detailed route, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow from synthesis to GDS took about four hours for route-5, of which detailed routing took 3 h 05 min; with the new floorplan, placement takes about 40 minutes, most of it in the repair after global placement; the sign-off command then took 21 minutes and each rate-switch simulation 45 minutes beside it.

Other targets: each flow stage (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`), redone only when the content of its inputs changes; `make handoff` (GDS, LEF, netlists with and without power pins, SPEF per corner, a Liberty model per mode and corner, SDC per mode, each read back by its tool, see `doc/integration.rst`); `make flow-report` (timing per mode and corner); `make test` (the quick checks only).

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

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI, the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout with the sign-off command and all eleven own checks (run `signoff-4` of the earlier flow), the hand-off views read back by their tools (`make handoff`), the floorplan redesigned from the data flow with its units fenced during global placement (`runs/flow_floorplan_units.rst`; its global route with the tree still overflows, see below), the clock tree built top down by the project's hooks, the skew measurement with derates below the common point, and CI stopped after global placement (9 minutes).

Open, each with its figure in `signoff/pending`:

- Routing, DRC, LVS and antennas of the new flow. Its global route with the tree and the repair after placement stopped on 671 tracks of overflow around the channel between the history and list macros (rel6a, `runs/flow_floorplan_units.rst`). The flow routes globally without `-allow_congestion` and fails on any overflow, routes in detail without a pass limit and repairs antennas after detailed routing, but no detailed route of it has been run. The figures in `signoff/pending` are those of route-5.
- Timing. On the new placement, setup reads -0.151 ns after the repair on placement estimates in rel6 (-0.649 ns in fpE, before the report unit moved east). Approach, shift and hold at tt and ff on the new flow are measured only on the trial tree. The ECO stage on the routed database (`flow/eco.tcl`, `runs/flow_eco.rst`) is still a trial and not in the flow.
- Clock tree. The top-down tree (`runs/clock_tree_topdown.rst`) takes insertion from 6.74 to 3.426 ns in cruise and 3.461 ns in approach at ss and its clock-path slew to 0.681 ns on the rel6 placement (trial 19), but skew there is 0.767 ns at ss against 0.6 ns (0.498 ns on fpE, trial 18). The worst pair parts at the ungated tree's root buffer, whose early sector is already at the smallest size the balance offers. The trials ran the tree stage on placement estimates; no routed figure exists. The gate copies are not yet through the sign-off's equivalence check (AR-9), standby power on the new tree is not measured (AR-8), and the SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2); moved into the tracker's region it made the placed slack worse (-1.647 ns in rel7 against -0.151 ns in rel6), so it stays at the west end. The channel between the history and list macros is now 120 um after rel6a overflowed at the 60 um one; in trial fpH that removed the overflow in the channel, and 261 tracks remain in the gcell row on the pair's read edge, whose cause was not found.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 21, 96 and 106 survive. They change nothing at the ports: 21 only changes clock activity in standby, 96's live and held M-of-N masks differ only while the tracker is idle (the `validation` case checks the rule it breaks), and 106 changes the reciprocal only before it is used.
- The rate-switch and power results, the release run and release 1.0 wait for a signed-off layout.
- The sign-off command's `lock` check reads N/A in clean clones outside the project's parent folder; in the working copy it passes.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).
