# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/route_rel16.png)

The picture shows the final layout, release build rel16 after its ECO stage, with the router's remaining markers as white crosses; they lie in the north strip beside the pair and in the tracker's rows at the west end. Release build rel13 (release 1.0) is `runs/route_rel13.png`, rel12 `runs/route_rel12.png`; route-5, the last layout of the earlier flow routed to its end, is `runs/layout.png`. The new floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE), and routed with its passes capped in `runs/route_H.png` (trial H), `runs/route_cRw36.png` (trial cRw36) and `runs/route_hA.png` (trial hA), made by `scripts/gds_image.py`.

**Status: not signed off.** The final layout is release build rel16, release 1.1: rel13's route (`make signoff` in a clean clone of commit `9832387`) with the ECO stage of commit `91b9d46`, which estimates the nets that it changes at twice the wire RC, followed by `make signoff` in a clone at `91b9d46` beside the project's parent folder (`runs/signoff_rel16.rst`, `runs/analysis_rel13.rst`). Its verdicts: `make signoff` (run signoff-10) gives SIGNOFF FAIL, with 23 checks passing, lock, clocks and corners among them, record failing on setup slack against rel13's figures, and routing, antenna, drc, lvs, slack and electrical open with their rows in `signoff/pending`; `signoff run --release` on the same clone, brought to commit `fef44a1` (records and documents only), gives SIGNOFF FAIL with 24 checks passing, record among them, and routing, antenna, drc, lvs, slack and electrical failing, since the release bars admit no pending item. Setup misses by 0.877 ns in cruise at ss only, on 13 endpoints (rel13: 1.529 ns on 264); approach, shift, tt and ff meet it, and hold is met in every mode and corner. The redesigned floorplan does not route clean: the detailed route, capped at passes 0 to 8, leaves 16,806 violations, and the ECO stage's route of its changed nets 12,308, 11,517 in the sign-off's count. No antenna repair runs (774 nets). The clock tree meets skew, insertion and clock-path slew at tt and ff and misses them at ss (0.852 ns, 3.828 ns, 0.818 ns). The rate switches at ss and ff, the power ratio (6.77%), clock_edges, utilization, scan_shift and reset_xcheck pass. All 19 hand-off views of rel16 read back (handoff-5). Release 1.0, marked on rel13, stays as recorded (section Release). The flow has changed once more since release 1.1: from commit `f00dccf` the ECO stage also repairs the nets that drive clock gate enables near the route's markers. On rel13's routed database that stage (trial E4, release build rel17) gives -0.273 ns on 3 endpoints in cruise at ss in its own timing table, with 915 slew misses at ss and hold met; its `make signoff` (run signoff-11, `runs/runs.rst`) gives SIGNOFF FAIL with setup -0.281 ns on 3 endpoints in cruise at ss, hold met in every mode and corner (+0.065 ns at ff), 915 slew and 5 capacitance misses at ss, 11,441 router violations in the sign-off's count, 2,374 DRC markers, 256 LVS shorts and 780 antenna nets, and at ss skew 0.869 ns, insertion 3.855 ns and clock-path slew 0.835 ns. rel17 is the best layout so far, but its record and release runs were not made and it is not marked as a release. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The first column of figures is signoff-4: the RTL of commit `ea1fb63`, built by `make signoff` in a clean clone of commit `973484a` with the earlier floorplan (placement place-6, tree cts-8, global route grt-21, detailed route route-5), which gave SIGNOFF OPEN with 22 checks passing. The second is release build rel13, release 1.0 (RTL of `cb729ed`, `make signoff` in a clean clone of `9832387`, signoff-9, `runs/signoff_rel13.rst`). The last is the final layout, release build rel16, release 1.1 (rel13's route, the ECO stage of `91b9d46`, signoff-10, `runs/signoff_rel16.rst`). Clock figures of the last two columns come from the own checks of `make signoff` (`scripts/sta/`). rel12 (signoff-8) and the routed trials hA, cRw36 and H are kept in `runs/signoff_rel12.rst`, `runs/signoff_hA.rst`, `runs/signoff_cRw36.rst`, `runs/signoff_H.rst` and in `signoff/pending`.

| target | limit | signoff-4 (flow `973484a`) | release build rel13, release 1.0 (signoff-9) | release build rel16, release 1.1 (signoff-10), the final layout |
| --- | --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -1.574 ns, 362 of 19,608 endpoints | -1.529 ns on 264 of 20,112 endpoints (the reset path into the ingest unit's output clock gate enables, lengthened by the ECO stage's new routes) | -0.877 ns on 13 of 20,112 endpoints (-6.47 ns in all; the enables of the ingest unit's output clock gates, the reset path) |
| setup, approach and shift, ss | slack >= 0 | met (+2.490 and +3.496 ns) | met (+2.523 and +3.577 ns) | met (+2.523 and +3.577 ns) |
| hold, every mode, ss, tt and ff | slack >= 0 | -0.212 ns at ss (2 endpoints), -0.194 ns at tt (17), -0.118 ns at ff (25) | met: +0.376 ns at ss, +0.141 ns at tt, +0.062 ns at ff | met: +0.380 ns at ss, +0.156 ns at tt, +0.068 ns at ff |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 2.644 ns (approach, ss, derates over the whole path) | 0.832 ns at ss (0.598 ns without derates); met at tt (0.470) and ff (0.297) | 0.852 ns at ss (0.617 ns without derates); met at tt (0.480) and ff (0.301) |
| insertion delay, port to sinks, derated | 3.5 ns | 6.736 ns at ss (approach), 3.758 ns at tt | 3.807 ns at ss (approach), 3.772 ns (cruise); met at tt (2.111) and ff (1.370) | 3.828 ns at ss (approach), 3.795 ns (cruise); met at tt (2.121) and ff (1.374) |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 1.207 ns at ss on 35 pins | 0.798 ns at ss on 3 pins (`clk_branch_det_23/A`); met at tt (0.539) and ff | 0.818 ns at ss on 3 pins (`clk_branch_det_23/A`, the east roots at 0.793 and 0.791); met at tt and ff |
| register clock-pin slew at tt (sign-off) | 150 ps | 135.8 ps | pass, 132.3 ps | pass, 130.7 ps |
| port registers against their mean clock arrival | 0.5 ns | 0.799 ns on 34 of 81 port registers | pass, 0.215 ns worst (clk_core, ss) | pass, 0.226 ns worst (clk_core, ss) |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | -55.4 ps worst (clk_scan, ss, shift) | pass, -36.7 ps worst (clk_lo, ss, approach) | pass, -37.0 ps worst (clk_lo, ss, approach) |
| global-route overflow before detailed routing | 0 | 310 tracks (grt-21, with `-allow_congestion`) | 0 | 0 (rel13's route) |
| routing, DRC, LVS, antennas | none | 394 router violations, 136 DRC markers, 41 LVS shorts, 233 antenna nets | 10,964 router violations in the sign-off's count (11,730 in the router's), 2,275 DRC markers, 233 LVS shorts, 775 antenna nets (no antenna repair) | 11,517 router violations in the sign-off's count (12,308 in the router's), 2,442 DRC markers, 232 LVS shorts, 774 antenna nets (no antenna repair) |
| standard-cell idle power / full load, cruise | 15% | 4.27% (tt, final netlist with SPEF) | 6.76% (tt, idle 4.65 mW over full 68.75 mW) | 6.77% (tt, idle 4.67 mW over full 68.95 mW) |
| static IR drop per rail | 3% | 0.35% (6.29 mV) | pass, 0.35% (6.23 mV) | pass, 0.35% (6.24 mV) |
| starting utilization | 44% within 0.5 points | 44.2% | pass (43.78%) | pass (43.78%) |
| update latency after a pair's last bin | 800 cycles | 760 (bench `workload`, `dense`) | 760 (RTL of `cb729ed`, bench `workload`) | 760 (RTL of `cb729ed`) |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (bench `workload`) | 1,000 (RTL of `cb729ed`) | 1,000 (RTL of `cb729ed`) |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss and ff: shortest phases 5.781 ns high and 5.793 ns low, 7 rate changes each resumed within 64 cycles | pass at ss (phases 5.779 and 5.795 ns) and ff (5.782 and 5.792 ns), 7 rate changes each resumed within 64 cycles | pass at ss (phases 5.779 and 5.795 ns) and ff (5.782 and 5.792 ns), 7 rate changes each resumed within 64 cycles |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL (`make signoff`); SIGNOFF FAIL (`signoff run --release`) | SIGNOFF FAIL (`make signoff`); SIGNOFF FAIL (`signoff run --release`) |

Synthesized cells: 63,106 including the eight macros (482,933 um2 of standard cells) with the RTL of `cb729ed`, 62,911 (481,039 um2) with that of `a2cbc3c`, 63,316 (482,963 um2) with that of `ea1fb63`, at `CFAR_REF` = 8 (the flow's delay-oriented mapping; 61,432 at the first synthesis with `CFAR_REF` = 16). The planned 38,000 is an estimate, and the tracker alone is about 30,000 cells. `CFAR_REF` is set to 8, the accepted value nearest the planned count.

## RTL freeze

The RTL was frozen at commit `ea1fb63`. Later RTL changes need a reason from a report, a review or a failing test. The report unit changed three times for review rows RF-15 and RF-19 (commits `1192dcc`, `a2cbc3c` and `cb729ed`), each copy equal in every cycle to the signal that it replaces. Commits `b0f3b64`, `ce129fa`, `b457c53`, `c1ed940`, `399b2db` and `784def2` give the design as it stands:

- The interval tag and the tracker's interval are 20 bits wide and saturate at 1,048,575, so the range rate keeps its unit at every `SWEEPS` value (bench run `long_average`, unit benches of the tracker and the ingest unit).
- Each side of the report FIFO takes its own domain's reset at once and the other domain's reset at its own clock edges, and each Gray pointer has a third synchronizer stage. The write side takes both resets through `trk_reset_catch`: two catch flops, which either reset clears at once and which form a two-flop reset synchronizer on `clk_core`, hold the reset until a `clk_core` edge finds the write side in reset, so a host reset that begins and ends while `clk_core` pauses in a rate switch still clears it; the write side leaves reset at the fourth `clk_core` edge after the release. The read side follows the second catch flop on `clk_host` through `trk_reset_follow`, so it leaves reset only after the write side has cleared its pointers. `host_valid` and `host_data` change only on `clk_host` edges, and the registers that the report unit reads only on `clk_core` edges, whichever reset asserts (bench runs `core_reset_host`, `host_reset_core`, `host_reset_pause`). The report unit's ready flag is a copy of the write-side reset flop with a light load, and synthesis keeps the report unit's start and drop decisions as named nets, so that placement labels them with the report unit at the east end beside the FIFO's free count.
- The registers in front of the eight SRAMs take no reset. Their enables clear from a falling-edge copy of the core reset (`trk_reset_fall`, the kit's `dfrtn` cell), so a core reset changes no macro input near the edge at which the macro samples it, and leaves every entry alone or written with its own word. The history macro's ports are registered, so a history read-back is answered one cycle after the list's (bench runs `core_reset_macros`, `core_reset_pending`).

`784def2` is the last commit that changed `rtl/`, and `6ff811d` the last that changed the flow; release build rel23 is laid out with the flow of `399b2db`, which lacks `6ff811d`'s placement labels. The signoff-4 column comes from the RTL of `ea1fb63`, the rel13 and rel16 columns from that of `cb729ed`.

| item | value |
| --- | --- |
| synthesized cells | 63,614 with the RTL of `ce129fa` (rel19), 63,106 with that of `cb729ed` (rel13), 62,911 with that of `a2cbc3c` (trial H's synthesis), 63,316 with that of `ea1fb63`, the eight macros included |
| synthesized standard-cell area | 486,213 um2 with the RTL of `ce129fa`; 482,933 um2 with that of `cb729ed`; 481,039 um2 with that of `a2cbc3c`; 482,963 um2 (synthesis report) with that of `ea1fb63`, 483,215 um2 as `scripts/sta/utilization.tcl` counts it |
| die | 2,219.96 x 1,635.30 um, 3,630,300 um2 |
| core | (15.18, 2.72) to (2,204.78, 1,632.00) um |
| starting utilization | 44.2% of the placeable area (1,093,504 um2) with the floorplan at freeze; 43.78% with the current floorplan (utilization check of `make signoff`, rel16) |

The outline was fixed at freeze from 44% starting utilization with the routing corridors along the list and history macros (`runs/flow_outline.rst`). The current floorplan keeps the outline and the corridors, 36 um high, and adds strips of rows along the outer macro edges (`runs/flow_floorplan_units.rst`, `runs/flow_route_convergence.rst`).

## Verification

| check | result |
| --- | --- |
| model self-test (`python3 model/test_model.py`) | 13 passed |
| unit benches (`make unit`) | all pass; the clock and host benches' 13 mutants are all caught (`tests/unit/run_clocks_host.sh --mutants`, 21 passed) |
| top-level testbench, 18 runs (`make bench`, built with `TRK_PROBES`) | 18 passed, about 29 s; the sign-off runs the first 12 without the probes (Specification, Verification) |
| coverage and mutants by `signoff` | lines 99.7%, branches 97.6%; mutants 29 of 30 and 18 of 20 (run function-8 on `7531c6c`, in CI run ci30); mutants 23, 96 and 105 survive, and the bench run `core_reset_pending` fails on mutant 23's change (function-7's 22) |
| proof of the report FIFO's Gray pointers and stale words with both resets and a paused `clk_core` (`scripts/sim/gray_proof.sh`) | pass on the RTL of `784def2` by induction in 208 s, cover reached in 30 s at step 42; the structure of `6cc518c` (step 7) and a second catch flop tied high (step 11) both fail (`--mutants`, 30-step searches); the model samples no bit part-cleared, so it does not prove what the third synchronizer stages are for, and it reads bit 0 of the stored words only |
| gate-level simulation, equivalence, RTL match, structure, crossings (1,053), power (146.4 mW at tt), IR drop | pass (rel16, signoff-10; rel13, signoff-9) |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on the final netlist, chains of 89 to 1,357 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on the final netlist |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass, 7 rate changes each resumed within 64 cycles, shortest clk_core phase 5.779 ns (rel16, signoff-10; rel13 likewise) |
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci23 on commit `d9f7133`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, every macro's top edge on a gcell boundary, no cell in the two routing corridors, starting utilization 43.6%, eight chains (ci23) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | rel16: 19 of 19 views read back (handoff-5, `runs/signoff_rel16.rst`); rel13: 19 of 19 (handoff-4); rel12: 19 of 19 with the model check's insertion floor at 0.25 ns, 11 of 11 damaged views caught (handoff-3); route-5: 19 of 19 (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `6ff811d` with an empty home it took 15 minutes beside the detailed route of release build rel23 (8 passed, 0 failed, run ci32, `FLOW_THREADS=2` at the lowest priority); `784def2` is the last commit that changed the RTL and `6ff811d` the last that changed the flow (the placement labels), and the later commits change documents and run records. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with no repair between its routes (review row RF-21), detailed route capped at passes 0 to 8 with no antenna repair after it, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). Every flow stage runs at 13 threads (`FLOW_THREADS`), since the detailed route's result depends on the thread count. In release build rel13 synthesis to the global route took 14 minutes, the detailed route 2 h 0 min, the ECO stage 41 minutes (43 with the doubled estimates of `91b9d46`, trial E3), its timing table and the GDS about 5, the sign-off command 16 minutes beside the rate-switch simulations (25 minutes each), and the other own checks about 15; 3 h 31 min in all.

The ECO stage (`make eco`, `runs/flow_eco.rst`) starts from the detailed route (`5_2_route.odb`), extracts each corner, repairs slew, capacitance, setup and hold on the flow's constraints with the three corners loaded, holds the nets of cells near the route's markers out of the slew repair, estimates the nets that it changes at twice the platform's met1 wire resistance and capacitance (their new routes in the congested rows come out up to 2.5 times their Steiner estimates, trial E3), routes the changed nets with the router's passes capped at 0 to 5 and every net's rule off, and keeps its result only when the router's report then lists fewer markers than the route's; otherwise the routed database goes on unchanged and the stage says so. It then extracts and times both databases in every mode at each corner alone (`build/flow/eco/timing.txt`). It repairs no antennas (see `flow/config.mk`).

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

Figures here come from release build rel16 (run signoff-10; rel13's route with the ECO stage of commit `91b9d46`) unless another run is named.

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`, with three cycle-exact changes to the report unit since, for review rows RF-15 and RF-19), the self-checking testbench with coverage and mutants in CI (mutant 21 caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout beside the project's parent folder with the sign-off command and all eleven own checks (rel13, signoff-9, lock judged and passing), a flow that repeats exactly at a fixed thread count (rel12's routed database equals trial H's byte for byte; rel14 repaired exactly as rel13), the floorplan redesigned from the data flow with its units fenced during global placement, every macro edge on a gcell boundary and the routing corridors along the list and history macros, starting utilization within its target (43.78%), global routing with the tree and no overflow, the clock tree built top down by the project's hooks, the sign-off's clocks check (register clock-pin slew at tt, port skew) and the clock ports' fall-minus-rise delay (-37.0 ps), hold in every mode and corner, setup in approach and shift and at tt and ff, the ECO stage on the routed database inside `make signoff`, the rate-switch simulations at ss and ff and the power ratio on the final layout, scan shift and the four-state reset simulation on the final netlist, the hand-off views of the final layout read back (19 of 19), and releases 1.0 and 1.1 marked with their verdicts (below).

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it. Each has had at least three different attempts, listed there and in `runs/runs.rst`:

- Routing, DRC, LVS and antennas. No detailed route of the redesigned floorplan has reached zero violations. Capped at passes 0 to 8 and followed by the ECO stage's passes 0 to 5, rel16 leaves 12,308 router violations (11,517 in the sign-off's count, 3,566 shorts between nets), 2,442 DRC markers and 232 LVS shorts, in the north strip beside the pair and the tracker's rows at the west end, where the band's east-west routes and the densest logic meet (rel13: 10,964, 2,275 and 233). Earlier attempts: rel10 (8,265 after pass 9), trial hA (7,004 after pass 10, the tracker's corner emptied), cRw36 (10,263 after pass 10, routing corridors), cE (met1 reservation), B, G and H2 (the detection list east of the pair, padding of dense squares: overflow), trial H and rel12 (17,477). Every change that emptied one place moved the markers to others; within this floorplan the router's load there falls only with fewer cells or a floorplan in which the pair does not split the band (`runs/flow_route_convergence.rst`). 774 nets break an antenna rule: the repair at global route is off (RF-21), the repair after the capped route would route the whole layout again, and in the ECO stage the repair's new global routes congested the guides so that the detailed router refused them (DRT-0352, trial E).
- Setup in cruise at ss: -0.877 ns on 13 endpoints, the enables of the ingest unit's output clock gates on the path from the core reset synchronizer, one ingest register and two report FIFO inputs. The ECO stage's new routes of the long nets that it changes come out up to 2.5 times their Steiner estimates in the congested rows; rel13's stage expected +0.018 ns and gave -1.529 ns on 264 endpoints, and estimating the changed nets at twice the wire RC (trial E3, in the flow from `91b9d46`) gave -0.877 ns (`runs/analysis_rel13.rst`). Leaving the clock gate enables out of the stage's hold rule as well (trial E4, in the flow from `f00dccf`) gave -0.273 ns on 3 endpoints in the stage's own table; release build rel17 carries it (signoff-11: -0.281 ns on 3 endpoints, not marked as a release). Other attempts: the repair at global route (R1 to R7), the ECO stage as first built (rel12: -2.477 ns), the report unit's own request copy (RF-19, `cb729ed`), the reset nets' wires kept in the stage (trial rel14: its route stopped on reset pins without an access point), a second round of the stage on its own extraction (trial E2: -1.676 ns). 1,110 pins miss the slew limit at ss (247 at tt, 221 at ff), the worst at the enables of the host FIFO's word clock gate copies (7.69 ns at ss), which no stage after the tree repairs; 18 pins miss their capacitance limit.
- Repair between the global routes (RF-21). The incremental route after the slew repair does not end on this netlist, and a route of every net in its place overflows; the cause in the router was not found.
- Clock tree at ss. Skew 0.852 ns with derates below the common point (0.617 ns without) against 0.6 ns, insertion 3.828 ns against 3.5 ns and clock-path slew 0.818 ns at `clk_branch_det_23/A` against 0.75 ns, with the east roots `clk_root_free_4/A` and `clk_root_free_5/A` at 0.793 and 0.791 ns; all three are met at tt and ff. rel13 had 0.832, 3.807 and 0.798 ns, rel12 1.166, 4.031 and 1.342 ns, the last on a trunk net that the global router ran on met1 although its layer range is met3 to met4 (RF-20, `runs/analysis_rel12.rst`). The SRAM clock pins are not aimed at their capture registers (AR-7).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2).
- The synthesized count of 63,106 cells is far above the planned 38,000. The tracker holds most of the excess (about 30,000 cells against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 96 and 106 survive. The specification (Verification) gives why no port or register shows them.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).

## Release

Release 1.1 is commit `fef44a1` (tag `v1.1`), marked on the final layout, release build rel16, with its misses listed; it is not signed off.

| item | value |
| --- | --- |
| layout | release build rel16: rel13's route (`make signoff` in a clean clone of `9832387`), the ECO stage of `91b9d46`, then `make signoff` in that clone at `91b9d46` beside the project's parent folder (`runs/signoff_rel16.rst`); later commits add records and documents only |
| `make signoff` (run signoff-10) | SIGNOFF FAIL: 23 passed; failed: record (setup slack against rel13's figures); open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults. Own checks: 7 of 11 pass; command, clock_skew, clock_slew and insertion_delay fail |
| `signoff run signoff/trk.toml --record` | SIGNOFF OPEN; its figures are `runs/signoff.csv` of `fef44a1` |
| `signoff run signoff/trk.toml --release` (run release-1.1, 15 minutes, 8 jobs) | SIGNOFF FAIL trk (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults |
| hand-off views | 19 of 19 read back (run handoff-5); `doc/integration.rst` names the release |
| continuous integration | run ci27 on a clean clone of `fef44a1` with an empty home: 8 passed, 0 failed in 9 minutes; the later commits change only documents |

Release 1.0 is commit `f4684ea` (tag `v1.0`), marked on release build rel13 with its misses listed; it is not signed off.

| item | value |
| --- | --- |
| layout | release build rel13: `make signoff` in a clean clone of commit `9832387` beside the project's parent folder; `f4684ea` adds records and documents only, and its RTL (`cb729ed`), constraints and flow equal those of `9832387` |
| `make signoff` (run signoff-9) | SIGNOFF FAIL: 23 passed; failed: record (against the figures recorded from an earlier layout); open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults. Own checks: 7 of 11 pass; command, clock_skew, clock_slew and insertion_delay fail (`runs/signoff_rel13.rst`) |
| `signoff run signoff/trk.toml --record` | SIGNOFF OPEN; its figures are `runs/signoff.csv` of `f4684ea` |
| `signoff run signoff/trk.toml --release` (run release-1.0, 14 minutes, 8 jobs) | SIGNOFF FAIL trk (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults |
| hand-off views | 19 of 19 read back (run handoff-4); `doc/integration.rst` names the release |
| continuous integration | run ci26 on a clean clone of `4a1821e` with an empty home: 8 passed, 0 failed in 9 minutes; the later commits change only documents |
