# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/route_rel12.png)

The picture shows the final layout, release build rel12 after its ECO stage, with the router's remaining markers as white crosses. route-5, the last layout of the earlier flow routed to its end, is `runs/layout.png`. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE), and routed with its passes capped, its remaining router violations marked as white crosses, in `runs/route_H.png` (trial H), `runs/route_cRw36.png` (trial cRw36) and `runs/route_hA.png` (trial hA), made by `scripts/gds_image.py`.

**Status: not signed off.** The final layout is release build rel12: `make signoff` in a clean clone of commit `dbd757e` beside the project's parent folder, at 13 threads, brought to `d9f7133` while its detailed route ran, so that the ECO stage and everything after it ran with that commit's flow (`runs/flow_route_convergence.rst`, section "Release build rel12"; `runs/signoff_rel12.rst`). Its verdict, run signoff-8, is SIGNOFF FAIL: 23 checks pass, lock and clocks among them; record fails; routing, antenna, drc, lvs, slack and electrical are open with their rows in `signoff/pending`. The redesigned floorplan does not route clean: the flow caps the detailed route at passes 0 to 8 (23,550 violations, 2 h 18 min) and the ECO stage's route of its changed nets at passes 0 to 5, which leaves 18,710 router violations, 17,477 in the sign-off's count, in the north strip beside the pair and in the tracker's top and bottom rows. rel12's routed database is byte for byte that of trial H, routed at 12 threads, so the flow repeats exactly. The repair between the global routes stays off: every way round its incremental route that does not end overflowed (trials R1 to R7, review row RF-21), so the ECO stage on extracted wires is the only repair after the tree. It took the slew misses at ss from 2,681 to 1,511 and the endpoints that miss setup from 571 to 328, but the worst setup path, from the report queue into the pending flag across the die (RF-19), went from -1.661 to -2.477 ns. No antenna repair runs (792 nets). Among the own checks the rate switches at ss and ff, the power ratio (7.00%), clock_edges, utilization, scan_shift and reset_xcheck pass; skew (1.166 ns), insertion (4.031 ns) and clock-path slew (1.342 ns) fail. The hand-off views of rel12 read back except two timing models (`runs/signoff_rel12.rst`). The release run on rel12 (`signoff run --release`) gives SIGNOFF FAIL, so release 1.0 is not marked. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The sign-off figures are those of signoff-4: the RTL of commit `ea1fb63` (frozen, see below), built by `make signoff` in a clean clone of commit `973484a` (placement place-6, tree cts-8, global route grt-21, detailed route route-5). Clock figures come from the project's scripts in `scripts/sta/`. The column "new flow" gives the redesigned floorplan and tree before detailed routing: trial cRw36 (flow of `1b6e33d`) on placement parasitics at its tree and at its global route, trial cE (cRw36's placement with the tree of `fec10d9` and, in its second global route, the met1 reservation of `97ad473`), and the release builds rel8 to rel11 where they are the only figure (`runs/flow_release_rel8.rst`). The last column gives cRw36's layout, routed with the router's passes capped and 10,263 violations left, through the sign-off command (signoff-6) and the own checks; its detours lengthen some nets, so its timing and clock figures bound the routed design from above. The column after it gives trial H (RTL of `a2cbc3c`, flow of `7ac7af4` with the router's passes capped at 0 to 8), through the sign-off command (signoff-7, run in a clone of its trial folder, `runs/signoff_H.rst`) and the own checks; no repair ran on its global routes, so its slew and setup figures show that gap as well as the detours. The last column gives the final layout, release build rel12 after its ECO stage, through `make signoff` (signoff-8, `runs/signoff_rel12.rst`). Trial hA's routed figures (signoff-5, 5b) are kept in `runs/signoff_hA.rst` and `signoff/pending`.

`signoff-4` gives SIGNOFF OPEN: 22 checks pass, including `record` against the figures of `runs/signoff.csv`, and 7 are open with their rows in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | new flow, before detailed routing | trial cRw36 routed, 10,263 router violations left (signoff-6) | trial H routed, 23,550 router violations left, no repair between the global routes (signoff-7) | release build rel12 after the ECO stage (signoff-8), the final layout |
| --- | --- | --- | --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | after the repair at global route: +0.002 ns (cRw36); -0.305 ns on 7 endpoints with the met1 reservation (cE); -0.297 ns on 4 (rel11) | -1.371 ns on 181 endpoints | -1.667 ns on 571 endpoints (report FIFO write data -0.49 ns) | -2.477 ns on 328 endpoints (`u_report.rb_pending`, RF-19) |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | not measured | met (+2.525 and +3.468 ns) | met (+2.499 and +3.525 ns) | met (+2.531 and +3.527 ns) |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | no hold violation under the 0.05 ns margin after the repair at global route (cRw36, cE; cruise, ss and ff loaded) | met in every mode and corner, +0.067 ns worst | -0.012 ns at ff on 5 scan inputs of host FIFO words; met at ss (+0.194) and tt (+0.009) | -0.0136 ns at tt (4 endpoints) and -0.0226 ns at ff (8), scan inputs of host FIFO words; met at ss (+0.135) |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | cRw36's tree: 0.541 ns at ss, 0.323 ns at tt, 0.228 ns at ff; derates below the common point | 0.702 ns at ss (cruise) | 0.996 ns at ss (cruise) | 1.166 ns at ss (cruise; 0.924 ns without derates) |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.315 ns at ss (approach, cRw36's tree) | 3.493 ns at ss (approach) | 3.823 ns at ss (approach) | 4.031 ns at ss (approach) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.668 ns at ss (rel10), no pin over | 0.989 ns at ss on 15 pins, the worst on an antenna diode on a clock net | 1.138 ns at ss on 1 pin (clk_root_free_5/A) | 1.342 ns at ss on 4 pins (clk_root_free_5/A) |
| register clock-pin slew at tt (sign-off) | 150 ps | 135.8 ps | 18 of 9,604 pins over on cE's global route (worst 157.3 ps), 543 on cRw36's (175.9 ps); rel11: 6,152 (435.6 ps) | 163.6 ps on 140 of 9,604 pins | pass, 128.2 ps worst | pass (sign-off's clocks check) |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | within 0.075 ns at ss with the current hooks on rel6's placement (trial 22, scratch script) | pass (sign-off's port skew) | pass (sign-off's port skew, 0.189 ns) | pass (sign-off's clocks check) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | -19.9 ps from clk_scan at ss (cE's tree, own check); cRw36's tree -107.5 ps | -120.0 ps (clk_scan, ss, shift; tree before the fix) | pass, -26.9 ps worst (clk_scan, ff, shift) | pass, -27.2 ps worst (clk_lo, ss, approach) |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 0 (cRw36, and cE with the met1 reservation) | 0 | 0 | 0 |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | 15 nets over the antenna rules on global routes (cRw36), 20 (cE); cE's detailed route, passes 0 to 5 only: 16,010 violations (cRw36 22,633 after the same passes) | 10,263 router violations, DRC markers (1,440 m1.2, 665 m2.2 and more), 240 LVS shorts, 222 antenna nets | 23,550 router violations (21,804 in the sign-off's count), 4,432 DRC markers, 441 LVS shorts, 775 antenna nets (no antenna repair) | 17,477 router violations in the sign-off's count (18,710 in the router's), 3,580 DRC markers, 278 LVS shorts, 792 antenna nets (no antenna repair) |
| standard-cell idle power / full load, cruise | 15% | 4.27% (tt, final netlist with SPEF) | not measured | 6.72% (tt, idle 4.32 mW over full 64.31 mW) | 6.95% (tt, idle 4.73 mW over full 68.05 mW) | 7.00% (tt, idle 4.78 mW over full 68.31 mW) |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | not measured | pass | pass | pass |
| starting utilization | 44% within 0.5 points | 44.2% | 43.79% (cRw36, own check) | pass (43.79%) | pass (43.61%) | pass (43.61%) |
| update latency after a pair's last bin | 800 cycles | 760 (bench `workload`, `dense`) | RTL unchanged | RTL unchanged | RTL of `a2cbc3c`: bench as on the left | RTL of `a2cbc3c`: bench as on the left |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (bench `workload`) | RTL unchanged | RTL unchanged | RTL of `a2cbc3c`: bench as on the left | RTL of `a2cbc3c`: bench as on the left |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low, 7 rate changes each resumed within 64 cycles | not run | ff: pass, phases 5.780 and 5.794 ns, 7 changes resumed within 64 cycles; ss: phases 5.782 and 5.792 ns and every change resumed, but the bench stops on the clk_scan fall-minus-rise delay (-87.0 ps against 60 ps) | pass at ss (phases 5.787 and 5.787 ns) and ff (5.779 and 5.795 ns), 7 rate changes each resumed within 64 cycles | pass at ss (phases 5.781 and 5.793 ns) and ff (5.779 and 5.795 ns), 7 rate changes each resumed within 64 cycles |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | not run | SIGNOFF FAIL | SIGNOFF FAIL | SIGNOFF FAIL |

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
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each resumed within 64 cycles, shortest clk_core phase 5.779 ns (rel12, signoff-8) |
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci23 on commit `d9f7133`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, every macro's top edge on a gcell boundary, no cell in the two routing corridors, starting utilization 43.6%, eight chains (ci23) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | rel12: 17 of 19 views read back, the cruise and approach models at ff fail (handoff-2, `runs/signoff_rel12.rst`); route-5: 19 of 19, 11 of 11 damaged views caught (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `1bd89fe` with an empty home it took 9 minutes (8 passed, 0 failed, run ci24; run ci23 on `d9f7133`, the last commit that changed the flow, likewise); the later commits change only documents. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with no repair between its routes (review row RF-21), detailed route capped at passes 0 to 8 with no antenna repair after it, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). Every flow stage runs at 13 threads (`FLOW_THREADS`), since the detailed route's result depends on the thread count. In release build rel12 synthesis to the global route took 20 minutes, the detailed route 2 h 18 min, the ECO stage 53 minutes, its timing table and the GDS about 15, and the sign-off command 15 minutes beside the rate-switch simulations (25 minutes each); about four hours in all.

The ECO stage (`make eco`, `runs/flow_eco.rst`) starts from the detailed route (`5_2_route.odb`), extracts each corner, repairs slew, capacitance, setup and hold on the flow's constraints with the three corners loaded, holds the nets of cells near the route's markers out of the slew repair, routes the changed nets with the router's passes capped at 0 to 5 and every net's rule off, and keeps its result only when the router's report then lists fewer markers than the route's; otherwise the routed database goes on unchanged and the stage says so. It then extracts and times both databases in every mode at each corner alone (`build/flow/eco/timing.txt`). It repairs no antennas (see `flow/config.mk`).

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

Figures here come from release build rel12 (commits `dbd757e` and `d9f7133`, run signoff-8) unless another run is named.

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`, with two cycle-exact changes to the report unit since, for review rows RF-15 and RF-19), the self-checking testbench with coverage and mutants in CI (mutant 21 caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout beside the project's parent folder with the sign-off command and all eleven own checks (rel12, signoff-8, lock judged and passing), a flow that repeats exactly (rel12's routed database equals trial H's byte for byte), the floorplan redesigned from the data flow with its units fenced during global placement, every macro edge on a gcell boundary and the routing corridors along the list and history macros, starting utilization within its target (43.61%), global routing with the tree and no overflow, the clock tree built top down by the project's hooks, the sign-off's clocks check (register clock-pin slew at tt, port skew) and the clock ports' fall-minus-rise delay (-27.2 ps), the ECO stage on the routed database inside `make signoff`, the rate-switch simulations at ss and ff and the power ratio on the final layout (below the table), scan shift and the four-state reset simulation on the final netlist.

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it:

- Routing, DRC, LVS and antennas. No detailed route of the redesigned floorplan has reached zero violations. Capped at passes 0 to 8 and followed by the ECO stage's passes 0 to 5, rel12 leaves 18,710 router violations (17,477 in the sign-off's count, 5,192 shorts between nets), 3,580 DRC markers and 278 LVS shorts, in the north strip beside the pair and the tracker's top and bottom rows, where the band's east-west routes and the densest logic meet. Earlier attempts: rel10 (8,265 after pass 9), trial hA (7,004 after pass 10, the tracker's corner emptied), cRw36 (10,263 after pass 10, routing corridors), cE (met1 reservation, 30% fewer after pass 5 but overflow on later placements), B, G and H2 (the detection list east of the pair, padding of dense squares: overflow), trial H (the current flow). Every change that emptied one place moved the markers to others; within this floorplan the router's load there falls only with fewer cells or a floorplan in which the pair does not split the band (`runs/flow_route_convergence.rst`). 792 nets break an antenna rule: the repair at global route is off (RF-21), the repair after the capped route would route the whole layout again, and in the ECO stage the repair's new global routes congested the guides so that the detailed router refused them (DRT-0352, trial E).
- Timing after routing. Setup is -2.477 ns in cruise at ss (328 endpoints), met in approach and shift and at tt and ff. The worst paths run from the report queue into `u_report.rb_pending` and the queue's count and entries, whose next state takes the request valid from the ingest unit at the west end (RF-19); the ECO's repair expected -0.029 ns there on placement estimates. Hold misses by 0.014 ns at tt and 0.023 ns at ff on scan inputs of host FIFO words (RF-7: the ECO repairs hold with the three corners loaded on the flow's constraints). 1,511 pins miss the slew limit at ss (65 at tt, 10 at ff), the worst at a driver of the host FIFO's gate enables, since the ECO holds the nets near router markers out of its slew repair.
- Repair between the global routes (RF-21). The incremental route after the slew repair does not end on this netlist, and a route of every net in its place overflows; the cause in the router was not found.
- Clock tree. Skew 1.166 ns at ss against 0.6 ns, insertion 4.031 ns against 3.5 ns and clock-path slew 1.342 ns at `clk_root_free_5/A` against 0.75 ns, on clock nets routed among the router's violations; on trial H's layout before the ECO they were 0.996, 3.823 and 1.138 ns, and on placement parasitics the tree meets all three. The SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2).
- The synthesized count of 62,911 cells is far above the planned 38,000. The tracker holds most of the excess (about 30,000 cells against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 96 and 106 survive. The specification (Verification) gives why no port or register shows them.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- Hand-off views of rel12 (run handoff-2): 17 of 19 read back; the cruise and approach models at ff fail, since their host clock pin carries no insertion delay into the top's clock latency. Not looked into.
- Release 1.0 is not marked. `signoff run signoff/trk.toml --release` on rel12 after its `make signoff` gave SIGNOFF FAIL: 23 passed; failed: routing, antenna, drc, lvs, slack, electrical, record (`runs/signoff_rel12.rst`). The release bars admit no open item, so it cannot pass while the items above are open.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).
