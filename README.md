# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

The picture shows route-5, the last layout of the flow routed to its end through the sign-off. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE), and routed with its passes capped, its remaining router violations marked as white crosses, in `runs/route_hA.png` (trial hA, made by `scripts/gds_image.py`).

**Status: not signed off.** The last layout of the flow routed to its end and signed off is route-5 (signoff-4, SIGNOFF OPEN), built by the flow of commit `973484a`. Since then the floorplan, the unit placement and the clock tree have been redesigned. The redesigned flow routes globally with the tree and every repair with no overflow (rel8 to rel11; `runs/flow_macro_edges.rst`). No detailed route of the new flow has reached zero violations: they converge about half as fast as route-5's, and a route to the end would take longer than a working session. Trial hA (the new flow with a placement blockage at the tracker's corner) was routed in one run with the router's passes capped at 0 to 10, which left 7,004 violations after 3 h 41 min, and that layout went through the sign-off (runs signoff-5 and, with the tree nets renamed, signoff-5b, in a clone of commit `011277b` with the trial's blockage and the route stage of `d626130`; SIGNOFF FAIL). Its markers lie in the band's rows level with the two detector strips, where the east-west routes and the densest logic meet; relieving one place moved them to others (`runs/flow_route_convergence.rst`). Its clock tree misses skew, insertion delay and the sign-off's clock-pin slew at tt on the routed wires, and its worst setup path crosses the die four times between the report unit and the tracker. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The sign-off figures are those of signoff-4: the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a` (placement place-6, tree cts-8, global route grt-21, detailed route route-5). Clock figures come from the project's scripts in `scripts/sta/`. The column "new flow" gives the figures of the redesigned floorplan and tree from the release builds in clean clones (`runs/flow_release_rel8.rst`): rel8 (flow of `440639a`), rel9 (rel8's placement with the current tree hooks, flow of `ded1cfc`) and rel10 (the current flow up to its global route, `7018adb`). They come from placement parasitics and global routes, not from a routed layout. The last column gives trial hA's layout, routed with the router's passes capped and 7,004 violations left, through the sign-off command (signoff-5, and signoff-5b for the checks that read the netlist, after the tree nets were renamed) and the own checks; its detours lengthen some nets, so its timing and clock figures bound the routed design from above.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | new flow, before detailed routing | trial hA routed, 7,004 router violations left (signoff-5, 5b) |
| --- | --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | after the repair at global route: -0.297 ns on 4 endpoints (rel11, current flow), -0.370 ns on 19 (rel10b); -0.014 ns on 1 (rel9) and -0.206 ns on 5 (rel8), placed without the reset trees | -2.366 ns on 223 endpoints |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | not measured | met (+2.525 and +3.588 ns) |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | +0.063 ns after the repair at global route (rel11), +0.051 ns (rel9, rel10b; cruise, both corners loaded); other modes and each corner alone not measured | -0.087 ns at ss (2), -0.189 ns at tt (21), -0.118 ns at ff (24), every mode |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | current flow (rel10): 0.430 ns at ss, 0.260 ns at tt, 0.196 ns at ff; rel8's tree: 0.598, 0.359 and 0.252 ns; derates below the common point | 1.501 ns at ss, 0.883 ns at tt, 0.550 ns at ff |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.291 ns (cruise) and 3.324 ns (approach) at ss (rel10); 3.335 and 3.368 ns (rel8) | 4.344 ns at ss (approach) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.668 ns at ss (rel10), 0.677 ns (rel8), no pin over | 1.593 ns at ss on 17 pins; sign-off's clock-pin slew at tt 433.4 ps against 150 ps on 5,167 pins |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | within 0.075 ns at ss with the current hooks on rel6's placement (trial 22, scratch script) | pass (sign-off's port skew) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | unchanged muxes, not measured | -106.0 ps (clk_scan, ss, shift) |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 0 with the tree, every repair and double spacing on the upper clock nets (rel8, rel9, and rel10b after a full route that follows an overflowing incremental one); 261 before the macro edges moved onto gcell boundaries (fpH) | 0 |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | 10 nets over the antenna rules on global routes (rel10b); rel10's detailed route stopped after pass 9 at 8,265 violations (rel8: 10,655 after pass 8) | 7,004 router violations, DRC markers (1,273 m1.2 and more), 262 LVS shorts, 204 antenna nets |
| standard-cell idle power / full load, cruise | 15% | 4.27% (tt, final netlist with SPEF) | not measured | 7.10% (tt, idle 4.33 mW over full 60.99 mW) |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | not measured | pass |
| update latency after a pair's last bin | 800 cycles | 760 (bench `workload`, `dense`) | RTL unchanged | RTL unchanged |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (bench `workload`) | RTL unchanged | RTL unchanged |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low, 7 rate changes each resumed within 64 cycles | not run | ff: pass, phases 5.780 and 5.794 ns, 7 changes resumed within 64 cycles; ss: phases 5.782 and 5.792 ns and every change resumed, but the bench stops on the clk_scan fall-minus-rise delay (-77.0 ps against 60 ps) |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | not run | SIGNOFF FAIL |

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

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with timing and antenna repair, detailed route, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow from synthesis to GDS took about four hours for route-5, of which detailed routing took 3 h 05 min. With the new floorplan, placement took about 45 minutes in rel8, most of it in the repair after global placement, and about 10 minutes with the reset and scan-enable trees now in the flow (`runs/flow_reset_tree.rst`); the tree about 9 minutes and the global route with its repairs about 46 minutes (rel8), and 14 min 34 s in trial hA, once the clock nets' double spacing went on after the repairs (`runs/flow_route_convergence.rst`). The sign-off command then took 21 minutes on route-5 and each rate-switch simulation 45 minutes beside it. The detailed route of the new floorplan takes longer than four hours (rel10 ran ten passes in 3 h 36 min on 8 threads, trial hA eleven in 3 h 41 min on 10 threads and left 7,004 violations) and cannot be resumed once stopped (`runs/flow_route_convergence.rst`). Trial hA capped the passes with ORFS's `DETAILED_ROUTE_END_ITERATION = 10` on the route target run directly, so that the route ended inside a session with a database to time and sign off; the flow itself routes until no violation is left.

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

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`), the self-checking testbench with coverage and mutants in CI (mutant 21 now caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout with the sign-off command and all eleven own checks (run `signoff-4` of the earlier flow), the hand-off views read back by their tools (`make handoff`), the floorplan redesigned from the data flow with its units fenced during global placement and every macro edge on a gcell boundary, global routing of the new flow with the tree and every repair with no overflow (rel8, rel9, rel10b), double spacing on the clock nets above the leaves (put on after the repairs at global route, which the global router faulted on otherwise), the clock tree built top down by the project's hooks with skew, insertion and slew within their limits on placement parasitics (trial 24), the skew measurement with derates below the common point, the reset and scan-enable trees' nets named apart from their buffers so that the final netlist is legal Verilog (signoff-5b's netlist checks pass), and CI stopped after global placement (13 minutes).

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it:

- Routing, DRC, LVS and antennas of the new flow. No detailed route of the new flow has reached zero violations. rel10's was stopped after pass 9 at 8,265, and trial hA, routed in one run with the passes capped, left 7,004 after pass 10 (route-5 ended at 394). The markers lie in the band's rows level with the two detector strips, across the whole band: in the strips and in the tracker's top and bottom rows, where the east-west routes run on into the tracker and the repairs' buffers on the track-word multiplexer selects stand. Holding the corner beside the history macro empty (hA) moved its markers to other rows of the same height, keeping global routes out of those rows overflowed (gA), and so did placement without fences (uF). Route-5 had more pins and more nets across the pair but half the markers, which none of the measures read explains. The load in those rows can only fall with fewer nets or pins there, or a floorplan in which the pair does not split the band (`runs/flow_route_convergence.rst`). The figures in `signoff/pending` are route-5's, with hA's added.
- Timing after routing. On hA's routed layout, each mode at each corner alone, setup is -2.366 ns in cruise at ss (223 endpoints) and met in approach and shift and at tt and ff; hold is -0.087 ns at ss, -0.189 ns at tt and -0.118 ns at ff in every mode, on a scan input. The worst setup path crosses the die four times between the report unit's word index at the east end and the tracker's multiplexer at the west, because the select decoding is split between the two units. Trial rS put the report unit back at the west end, and setup after the repair at global route fell to -2.798 ns, since the unit also reads the host FIFO's state at the east end; the path needs a register between the tracker's multiplexer and the report unit, an RTL change (`runs/flow_route_convergence.rst`). After the repair at global route setup reads -0.297 ns on 4 endpoints with the current flow (rel11).
- ECO stage. It is in the flow but has not yet passed its own check on added router markers (`runs/flow_eco.rst`), and it repairs hold on the flow's constraints with both corners loaded, then times each mode at each corner alone; reading the three mode files in one session failed (review row RF-7).
- Clock tree. On hA's routed layout skew is 1.501 ns at ss, 0.883 ns at tt and 0.550 ns at ff against 0.6 ns, insertion delay 4.344 ns at ss against 3.5 ns (3.297 ns on placement parasitics), the worst clock-path slew 1.593 ns, and the fall-minus-rise delay from clk_scan -106.0 ps against 60 ps. The sign-off's clock-pin slew at tt is 433.4 ps against 150 ps on 5,167 of 9,604 register clock pins, a limit that the tree's own checks (0.75 ns at ss) do not judge; the tree misses it already on rel11's global route (6,152 of 10,048 pins over, worst 435.6 ps). The tree's gate copies now pass the sign-off's equivalence check (AR-9, signoff-5b); standby power of the standard cells on the new tree is 4.33 mW at tt against route-5's 3.30 mW (power_ratio on hA, 7.10% of full load), about the 1 mW more that AR-8 expected, and the SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2).
- Placement repair time and the reset chain are fixed in the flow: buffer trees on the core reset and the scan enable before the repair cut it from 42 min 53 s (rel8) to 2 min 24 s and bound the reset arrival to 4.04 to 4.81 ns (trial rtree-2, `runs/flow_reset_tree.rst`). rel10 was built with them through global route and ten detailed passes; no layout with them is finished.
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 96 and 106 survive. The specification (Verification) gives why no port or register shows them.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- The rate-switch and power results were measured on trial hA's routed layout (power ratio 7.10% at tt; rate switches pass at ff and stop at ss on the clk_scan edge difference), not on a final layout. They, the hand-off views of the final layout, the release run and release 1.0 wait for a final routed layout.
- Starting utilization is 40.85% against 44.0% within 0.5 points (own check, hA): the outline was fixed at freeze for 44% with routing corridors that the current floorplan dropped.
- The sign-off command's `lock` check reads N/A in clean clones outside the project's parent folder; in the working copy it passes.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).
