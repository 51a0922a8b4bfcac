# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

The picture shows route-5, the last routed layout through the sign-off. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE).

**Status: not signed off.** The last layout through the sign-off is route-5 (signoff-4, SIGNOFF OPEN), built by the flow of commit `973484a`. Since then the floorplan, the unit placement and the clock tree have been redesigned. The redesigned flow now routes globally with the tree and every repair with no overflow (release build rel8, flow of `440639a`), since every macro's top edge lies on a boundary of the global router's gcells (`runs/flow_macro_edges.rst`). No detailed route of the new flow has ended. The current flow's route (rel10) was stopped after ten passes at 8,265 violations, converging about twice as slowly as route-5's, because two hot spots (the tracker's corner beside the history macro and the north mouth of the channel between the history and list macros) hold about 40% of the markers and most of each pass's time (`runs/flow_route_convergence.rst`). No layout of the new flow has been through the sign-off. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The sign-off figures are those of signoff-4: the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a` (placement place-6, tree cts-8, global route grt-21, detailed route route-5). Clock figures come from the project's scripts in `scripts/sta/`. The column "new flow" gives the figures of the redesigned floorplan and tree from the release builds in clean clones (`runs/flow_release_rel8.rst`): rel8 (flow of `440639a`), rel9 (rel8's placement with the current tree hooks, flow of `ded1cfc`) and rel10 (the current flow up to its global route, `7018adb`). They come from placement parasitics and global routes, not from a routed layout.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | new flow, before detailed routing |
| --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | after the repair at global route: -0.370 ns on 19 endpoints (rel10b, current flow); -0.014 ns on 1 (rel9) and -0.206 ns on 5 (rel8), placed without the reset trees |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | not measured |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | +0.051 ns after the repair at global route (rel9, rel10b; cruise, both corners loaded); other modes and each corner alone not measured |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | current flow (rel10): 0.430 ns at ss, 0.260 ns at tt, 0.196 ns at ff; rel8's tree: 0.598, 0.359 and 0.252 ns; derates below the common point |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.291 ns (cruise) and 3.324 ns (approach) at ss (rel10); 3.335 and 3.368 ns (rel8) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.668 ns at ss (rel10), 0.677 ns (rel8), no pin over |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | within 0.075 ns at ss with the current hooks on rel6's placement (trial 22, scratch script) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | unchanged muxes, not measured |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 0 with the tree, every repair and double spacing on the upper clock nets (rel8, rel9, and rel10b after a full route that follows an overflowing incremental one); 261 before the macro edges moved onto gcell boundaries (fpH) |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | 10 nets over the antenna rules on global routes (rel10b); rel10's detailed route stopped after pass 9 at 8,265 violations (rel8: 10,655 after pass 8) |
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
| top-level testbench, 12 runs (`make bench`) | 12 passed, about 9 s |
| coverage and mutants by `signoff` | lines 99.7%, branches 97.5%; mutants 30 of 30 and 18 of 20 (run function-6, gate-level runs included); the SRAM models count their clock edges for the testbench, whose standby clock check catches mutant 21 |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power (154.9 mW), IR drop | pass (signoff-4) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each (signoff-4) |
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci10 on commit `d71c394`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, every macro's top edge on a gcell boundary, eight chains of 9,582 flops (ci10) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | 19 views of route-5 read back, 11 of 11 damaged views caught (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `d71c394` with an empty home it took 13 minutes (8 passed, 0 failed), beside a detailed route. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with timing and antenna repair, detailed route, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow from synthesis to GDS took about four hours for route-5, of which detailed routing took 3 h 05 min. With the new floorplan, placement took about 45 minutes in rel8, most of it in the repair after global placement, and about 10 minutes with the reset and scan-enable trees now in the flow (`runs/flow_reset_tree.rst`); the tree about 9 minutes and the global route with its repairs about 46 minutes (rel8), and 14 min 34 s in trial hA, once the clock nets' double spacing went on after the repairs (`runs/flow_route_convergence.rst`). The sign-off command then took 21 minutes on route-5 and each rate-switch simulation 45 minutes beside it. The detailed route of the new floorplan takes longer than four hours (rel10 ran ten passes in 3 h 36 min) and cannot be resumed once stopped (`runs/flow_route_convergence.rst`).

The ECO stage (`make eco`, `runs/flow_eco.rst`) starts from the detailed route (`5_2_route.odb`), extracts each corner, repairs slew, capacitance, setup and hold, routes the changed nets and fails on any router marker that the detailed route did not have. On route-5 it has not yet passed that check (1,186 router violations after eight passes against 394), so `make signoff` stops there until it does.

Other targets: each flow stage (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), redone only when the content of its inputs changes; `make handoff` (GDS, LEF, netlists with and without power pins, SPEF per corner, a Liberty model per mode and corner, SDC per mode, each read back by its tool, see `doc/integration.rst`); `make flow-report` (timing per mode and corner); `make test` (the quick checks only).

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

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI (mutant 21 now caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout with the sign-off command and all eleven own checks (run `signoff-4` of the earlier flow), the hand-off views read back by their tools (`make handoff`), the floorplan redesigned from the data flow with its units fenced during global placement and every macro edge on a gcell boundary, global routing of the new flow with the tree and every repair with no overflow (rel8, rel9, rel10b), double spacing on the clock nets above the leaves (put on after the repairs at global route, which the global router faulted on otherwise), the clock tree built top down by the project's hooks with skew, insertion and slew within their limits on placement parasitics (trial 24), the skew measurement with derates below the common point, and CI stopped after global placement (13 minutes).

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it:

- Routing, DRC, LVS and antennas of the new flow. rel10's detailed route was stopped after pass 9 at 8,265 violations, mostly met1 and met2 shorts and spacing (route-5 ended at 394). A third of the markers lie at the tracker's corner beside the history macro, where the repair after global placement raises the cell area from 50% to 74%, and a tenth at the north mouth of the channel between the history and list macros; both areas use about 90% of met1 and met3 on global routes. Trial hA keeps the corner at 37% with a partial placement blockage during global placement, but its first two detailed passes were no better than rel10's, and its later passes did not run. Heavier layer adjustments, a second global placement, padding and less met1 outside the strips failed, and a route in rounds that could go on after a session's end was taken out again, because a resumed round routes the design anew (`runs/flow_route_convergence.rst`). The figures in `signoff/pending` are those of route-5.
- Timing after routing. Setup after the repair at global route reads -0.370 ns on 19 endpoints with the current flow (rel10b), -0.014 ns with rel10's tree hooks on rel8's placement (rel9) and -0.983 ns in trial hA, with the worst paths into the report unit's FIFO each time. On rel10's global route with placement parasitics, each mode read alone, hold is +0.319 ns at ss and +0.079 ns at ff in all three modes, and setup at ss is +0.130 ns (cruise), +2.526 ns (approach) and +3.572 ns (shift); tt and routed parasitics are not measured.
- ECO stage. It is in the flow but has not yet passed its own check on added router markers (`runs/flow_eco.rst`), and it repairs hold on the flow's constraints with both corners loaded, then times each mode at each corner alone; reading the three mode files in one session failed (review row RF-7).
- Clock tree. Skew with the current flow is 0.430 ns at ss on placement parasitics (rel10; 0.598 ns with rel8's tree); no routed figure exists. The gate copies are not yet through the sign-off's equivalence check (AR-9), standby power on the new tree is not measured (AR-8), and the SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2).
- Placement repair time and the reset chain are fixed in the flow: buffer trees on the core reset and the scan enable before the repair cut it from 42 min 53 s (rel8) to 2 min 24 s and bound the reset arrival to 4.04 to 4.81 ns (trial rtree-2, `runs/flow_reset_tree.rst`). rel10 was built with them through global route and ten detailed passes; no layout with them is finished.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 96 and 106 survive. The specification (Verification) gives why no port or register shows them.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- The rate-switch and power results, the hand-off views of the final layout, the release run and release 1.0 wait for a final routed layout.
- The sign-off command's `lock` check reads N/A in clean clones outside the project's parent folder; in the working copy it passes.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).
