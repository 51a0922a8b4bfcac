# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/layout.png)

The picture shows route-5, the last layout of the flow routed to its end through the sign-off. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE), and routed with its passes capped, its remaining router violations marked as white crosses, in `runs/route_H.png` (trial H), `runs/route_cRw36.png` (trial cRw36) and `runs/route_hA.png` (trial hA), made by `scripts/gds_image.py`.

**Status: not signed off.** The last layout of the flow routed to its end and signed off is route-5 (signoff-4, SIGNOFF OPEN), built by the flow of commit `973484a`. Since then the floorplan, the unit placement and the clock tree have been redesigned, and no detailed route of the redesigned flow has reached zero violations. Trial cRw36 (flow of `1b6e33d`, routing corridors along the list and history macros) was routed with the router's passes capped at 0 to 10 and left 10,263 violations; its layout went through the sign-off (run signoff-6, SIGNOFF FAIL, `runs/signoff_cRw36.rst`) and gives the last column of the targets table. Its markers lie mostly in the north strip beside the pair, in 50 um squares of the up detector's running sums at about 90% cell area that never clear. Since then (`1192dcc` to `7ac7af4`): the report unit selects the words of a pair report with a registered one-hot copy of its word index and registers its pending flag from the queue's next count (review rows RF-15 and RF-19, cycle-exact, checked each cycle by the report unit bench); the report FIFO's reset synchronizers sit with the host logic, so that the host clock's root net no longer crosses the die (RF-20); 0.15 of met1 is reserved at global route again (RF-18); and the repair and the antenna repair between the global routes are skipped, because their incremental global routes did not end on the new netlist (RF-21). Trial H, that flow, meets setup after placement and after the tree and has no register clock pin over 150 ps at tt on its global routes; routed with passes 0 to 8 it left 23,550 violations against cRw36's 14,797 after the same passes, with cruise setup at ss -1.661 ns and 2,681 slew misses at ss, since no repair ran on the global routes (`runs/flow_route_convergence.rst`, `runs/route_H.png`). What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The sign-off figures are those of signoff-4: the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a` (placement place-6, tree cts-8, global route grt-21, detailed route route-5). Clock figures come from the project's scripts in `scripts/sta/`. The column "new flow" gives the redesigned floorplan and tree before detailed routing: trial cRw36 (flow of `1b6e33d`) on placement parasitics at its tree and at its global route, trial cE (cRw36's placement with the tree of `fec10d9` and, in its second global route, the met1 reservation of `97ad473`), and the release builds rel8 to rel11 where they are the only figure (`runs/flow_release_rel8.rst`). The last column gives cRw36's layout, routed with the router's passes capped and 10,263 violations left, through the sign-off command (signoff-6) and the own checks; its detours lengthen some nets, so its timing and clock figures bound the routed design from above. The column after it gives trial H (RTL of `a2cbc3c`, flow of `7ac7af4` with the router's passes capped at 0 to 8), through the sign-off command (signoff-7, run in a clone of its trial folder, `runs/signoff_H.rst`) and the own checks; no repair ran on its global routes, so its slew and setup figures show that gap as well as the detours. Trial hA's routed figures (signoff-5, 5b) are kept in `runs/signoff_hA.rst` and `signoff/pending`.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | new flow, before detailed routing | trial cRw36 routed, 10,263 router violations left (signoff-6) | trial H routed, 23,550 router violations left, no repair between the global routes (signoff-7) |
| --- | --- | --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | after the repair at global route: +0.002 ns (cRw36); -0.305 ns on 7 endpoints with the met1 reservation (cE); -0.297 ns on 4 (rel11) | -1.371 ns on 181 endpoints | -1.667 ns on 571 endpoints (report FIFO write data -0.49 ns) |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | not measured | met (+2.525 and +3.468 ns) | met (+2.499 and +3.525 ns) |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | no hold violation under the 0.05 ns margin after the repair at global route (cRw36, cE; cruise, ss and ff loaded) | met in every mode and corner, +0.067 ns worst | -0.012 ns at ff on 5 scan inputs of host FIFO words; met at ss (+0.194) and tt (+0.009) |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | cRw36's tree: 0.541 ns at ss, 0.323 ns at tt, 0.228 ns at ff; derates below the common point | 0.702 ns at ss (cruise) | 0.996 ns at ss (cruise) |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.315 ns at ss (approach, cRw36's tree) | 3.493 ns at ss (approach) | 3.823 ns at ss (approach) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.668 ns at ss (rel10), no pin over | 0.989 ns at ss on 15 pins, the worst on an antenna diode on a clock net | 1.138 ns at ss on 1 pin (clk_root_free_5/A) |
| register clock-pin slew at tt (sign-off) | 150 ps | 135.8 ps | 18 of 9,604 pins over on cE's global route (worst 157.3 ps), 543 on cRw36's (175.9 ps); rel11: 6,152 (435.6 ps) | 163.6 ps on 140 of 9,604 pins | pass, 128.2 ps worst |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | within 0.075 ns at ss with the current hooks on rel6's placement (trial 22, scratch script) | pass (sign-off's port skew) | pass (sign-off's port skew, 0.189 ns) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | -19.9 ps from clk_scan at ss (cE's tree, own check); cRw36's tree -107.5 ps | -120.0 ps (clk_scan, ss, shift; tree before the fix) | pass, -26.9 ps worst (clk_scan, ff, shift) |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 0 (cRw36, and cE with the met1 reservation) | 0 | 0 |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | 15 nets over the antenna rules on global routes (cRw36), 20 (cE); cE's detailed route, passes 0 to 5 only: 16,010 violations (cRw36 22,633 after the same passes) | 10,263 router violations, DRC markers (1,440 m1.2, 665 m2.2 and more), 240 LVS shorts, 222 antenna nets | 23,550 router violations (21,804 in the sign-off's count), 4,432 DRC markers, 441 LVS shorts, 775 antenna nets (no antenna repair) |
| standard-cell idle power / full load, cruise | 15% | 4.27% (tt, final netlist with SPEF) | not measured | 6.72% (tt, idle 4.32 mW over full 64.31 mW) | 6.95% (tt, idle 4.73 mW over full 68.05 mW) |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | not measured | pass | pass |
| starting utilization | 44% within 0.5 points | 44.2% | 43.79% (cRw36, own check) | pass (43.79%) | pass (43.61%) |
| update latency after a pair's last bin | 800 cycles | 760 (bench `workload`, `dense`) | RTL unchanged | RTL unchanged | RTL of `a2cbc3c`: bench as on the left |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (bench `workload`) | RTL unchanged | RTL unchanged | RTL of `a2cbc3c`: bench as on the left |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low, 7 rate changes each resumed within 64 cycles | not run | ff: pass, phases 5.780 and 5.794 ns, 7 changes resumed within 64 cycles; ss: phases 5.782 and 5.792 ns and every change resumed, but the bench stops on the clk_scan fall-minus-rise delay (-87.0 ps against 60 ps) | pass at ss (phases 5.787 and 5.787 ns) and ff (5.779 and 5.795 ns), 7 rate changes each resumed within 64 cycles |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | not run | SIGNOFF FAIL | SIGNOFF FAIL |

Synthesized cells: 62,911 including the eight macros (481,039 um2 of standard cells) with the RTL of `a2cbc3c`, 63,316 (482,963 um2) with that of `ea1fb63`, at `CFAR_REF` = 8 (the flow's delay-oriented mapping; 61,432 at the first synthesis with `CFAR_REF` = 16). The planned 38,000 is an estimate, and the tracker alone is about 30,000 cells. `CFAR_REF` is set to 8, the accepted value nearest the planned count.

## RTL freeze

The RTL was frozen at commit `ea1fb63`. Later RTL changes need a reason from a report, a review or a failing test. Since then the report unit has changed twice, for review rows RF-15 and RF-19 (commits `1192dcc` and `a2cbc3c`): it selects the words of a pair report with a one-hot register copy of its word index, and its pending flag is a register loaded from the queue's next count. Both copies equal the signals that they replace in every cycle, the report unit bench checks them each cycle, and no port or register changes its behaviour; `a2cbc3c` is now the last commit that changed `rtl/`. The figures of the sign-off columns below come from the RTL of `ea1fb63`.

| item | value |
| --- | --- |
| synthesized cells | 62,911 with the RTL of `a2cbc3c` (trial H's synthesis), 63,316 with that of `ea1fb63`, the eight macros included |
| synthesized standard-cell area | 481,039 um2 with the RTL of `a2cbc3c`; 482,963 um2 (synthesis report) with that of `ea1fb63`, 483,215 um2 as `scripts/sta/utilization.tcl` counts it |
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
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci22 on commit `ebeeb30`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, every macro's top edge on a gcell boundary, no cell in the two routing corridors, starting utilization 43.6%, eight chains (ci22) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | 19 views of route-5 read back, 11 of 11 damaged views caught (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `ebeeb30` with an empty home it took 9 minutes (8 passed, 0 failed, run ci22); the later commits change only documents. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route (its timing and antenna repairs are skipped since `7ac7af4`, review row RF-21), detailed route with antenna repair at its end, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). On 8 threads the flow from synthesis to GDS took about four hours for route-5, of which detailed routing took 3 h 05 min. With the new floorplan, placement took about 45 minutes in rel8, most of it in the repair after global placement, and about 10 minutes with the reset and scan-enable trees now in the flow (`runs/flow_reset_tree.rst`); the tree about 9 minutes and the global route with its repairs about 46 minutes (rel8), and 14 min 34 s in trial hA, once the clock nets' double spacing went on after the repairs (`runs/flow_route_convergence.rst`). The sign-off command then took 21 minutes on route-5 and each rate-switch simulation 45 minutes beside it. The detailed route of the new floorplan takes longer than four hours (rel10 ran ten passes in 3 h 36 min on 8 threads, trial hA eleven in 3 h 41 min on 10 threads and left 7,004 violations) and cannot be resumed once stopped (`runs/flow_route_convergence.rst`). Trial hA capped the passes with ORFS's `DETAILED_ROUTE_END_ITERATION = 10` on the route target run directly, so that the route ended inside a session with a database to time and sign off; the flow itself routes until no violation is left.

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

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`, with two cycle-exact changes to the report unit since, for review rows RF-15 and RF-19), the self-checking testbench with coverage and mutants in CI (mutant 21 now caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout with the sign-off command and all eleven own checks (run `signoff-4` of the earlier flow), the hand-off views read back by their tools (`make handoff`), the floorplan redesigned from the data flow with its units fenced during global placement, every macro edge on a gcell boundary and the routing corridors along the list and history macros, starting utilization within its target again (43.79%, signoff-6), global routing of the new flow with the tree and no overflow (with every repair up to trial cRw36; trial H without the repairs between the global routes), double spacing on the clock nets above the leaves (put on after the repairs at global route, which the global router faulted on otherwise), the clock tree built top down by the project's hooks, the insertion delay within 3.5 ns on a routed layout (3.493 ns, signoff-6), hold in every mode and corner on that layout, the sign-off's clocks check (register clock-pin slew at tt 128.2 ps, port skew 0.189 ns) and the clk_scan fall-minus-rise delay (-26.9 ps) on trial H's routed layout (signoff-7), the skew measurement with derates below the common point, the reset and scan-enable trees' nets named apart from their buffers so that the final netlist is legal Verilog, and CI stopped after global placement.

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it:

- Routing, DRC, LVS and antennas of the new flow. No detailed route of the new flow has reached zero violations. rel10's was stopped after pass 9 at 8,265; trial hA, routed in one run with the passes capped, left 7,004 after pass 10, and trial cRw36, with the routing corridors back, 10,263 (route-5 ended at 394). The corridors give the band's east-west nets met1 tracks beside the pair, but the detectors' strips lost 36 um of rows each, and cRw36's north strip at 79% cell area holds 5,742 of its markers, in 50 um squares of the up detector's running sums at 91% with 0.85 pins per um2 that did not clear after pass 5. Reserving 0.4 of met1 for pin access at global route (trial cE) cut the violations after pass 5 from 22,633 to 16,010 on that placement, but left those squares, and on the later placements it overflowed, so the flow reserves 0.15 again. Moving the detection list east of the pair (trials B and G) lowered the north strip's cell area from 71% to 65% but cost setup across the die and overflowed; padding the densest squares for one legalization (H2) overflowed too. Trial H left 23,550 violations after pass 8, 8,915 of its report's 16,180 markers in the north strip and 6,539 in the tracker's region. The repair buffers on the east-west nets (track words, bank read data, host register traffic) stand in the same squares as the up detector's arithmetic; a plan for those nets, not the strip's targets, is the next step (`runs/flow_route_convergence.rst`).
- Timing after routing. On cRw36's routed layout setup is -1.371 ns in cruise at ss (181 endpoints) and met in approach and shift and at tt and ff; hold is met in every mode and corner. Its worst path ran from the report unit's word index at the east end through the track-word multiplexer at the west and back into the report FIFO; the registered word select (RF-15) brings it to -0.49 ns on trial H's routed layout. H's worst endpoints are the new pending flag (-1.661 ns, whose next count takes the request valid from the west end, RF-19), the ingest unit's clock-gate enables (-1.60 ns), the register read-back (-1.57 ns) and the report queue's entries (-1.42 ns), with 571 endpoints and 2,681 slew misses at ss, since no repair ran on its global routes; hold misses by 0.011 ns at ff on 5 scan inputs.
- ECO stage. It is in the flow but has not yet passed its own check on added router markers (`runs/flow_eco.rst`), and it repairs hold on the flow's constraints with both corners loaded, then times each mode at each corner alone (review row RF-7).
- Repairs at global route. The incremental global routes after the slew repair and after the first antenna round did not end on the netlist of `a2cbc3c` (20 and 8 minutes in the router's maze passes, also with the passes bounded), where cRw36's took 19 seconds; the flow skips both repairs since `7ac7af4`, and the cause in the router was not found (review row RF-21). Without them trial H's routed layout has five times cRw36's slew misses and 775 antenna nets.
- Clock tree. On cRw36's routed layout skew is 0.702 ns at ss against 0.6 ns, the worst clock-path slew 0.989 ns at an antenna diode that the global route's repair put on a clock net, and the sign-off's clock-pin slew at tt 163.6 ps on 140 of 9,604 pins against 150 ps. The flow's tree since then holds the sinks to 0.18 ns at ss and the gate copies to 0.03 pF (18 pins over on cE's global route, all behind gate copies, before the gate leaves changed), and gives the scan clock's host leg a buffer of its own, which brings the fall-minus-rise delay from clk_scan from -107.5 ps to -19.9 ps at ss on the tree (-120.0 ps on cRw36's routed layout, which came before the fix). Trial H has these changes and the FIFO reset synchronizers east of the pair: no register clock pin over 150 ps at tt on its global routes (worst 136.8 ps), and on its routed layout (signoff-7) the sign-off's clocks check and the own clock_edges check pass, but skew is 0.996 ns at ss, insertion 3.823 ns and the worst clock-path slew 1.138 ns at a root buffer's input (`clk_root_free_5/A`), on clock nets routed among 23,550 router violations. The SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1), and with the corridors global placement raises their targets to 0.69 and 0.65 (GPL-0302). The averager at the west end reads the B banks across the die (AR-2).
- The synthesized count of 63,316 cells is far above the planned 38,000 even at `CFAR_REF` = 8. The tracker holds most of the excess (about 30,000 cells in a hierarchical count against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 96 and 106 survive. The specification (Verification) gives why no port or register shows them.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- The rate-switch and power results were measured on trial routed layouts, not on a final layout: on trial H (signoff-7) the power ratio is 6.95% at tt and the rate switches pass at ss (phases 5.787 ns) and ff (5.779 and 5.795 ns), each of 7 changes resumed within 64 cycles; on cRw36 (signoff-6) 6.72%, and the switch at ss stopped on the clk_scan edges that the flow has since fixed. The results on a final layout, its hand-off views, the release run and release 1.0 wait for a final routed layout.
- The sign-off command's `lock` check reads N/A in clean clones outside the project's parent folder; in the working copy it passes.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).
