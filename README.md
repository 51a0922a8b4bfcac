# jacksmelt-trk

jacksmelt-trk is the acquisition and tracking engine of an aircraft FMCW radar altimeter processor. It averages the up- and down-sweep range spectra from the range-FFT block, finds the nearest surface with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes the chirp slope and receiver gain loops. Reports go to the avionics interface on the host clock. It is one flat sky130hd block with eight SRAM macros, built from SystemVerilog with OpenROAD-flow-scripts and the project's own Tcl hooks, for 86.4 MHz at ss_100C_1v60 in three modes (cruise, approach, shift).

![Layout](runs/route_rel25.png)

The picture shows release build rel25, the last finished layout: the RTL as it stands (commit `784def2`) with the flow of `b36dbcd`, after its ECO stage. The flow at the head is not laid out to the end (below). Release build rel23 is `runs/route_rel23.png`; rel16 (release 1.1) is `runs/route_rel16.png`, with the router's remaining markers as white crosses in the north strip beside the pair and in the tracker's rows at the west end; rel20 is `runs/route_rel20.png`, rel13 (release 1.0) `runs/route_rel13.png`, rel12 `runs/route_rel12.png`; route-5, the last layout of the earlier flow routed to its end, is `runs/layout.png`. The floorplan is shown placed, with a legend of units, in `runs/placement.png` (trial fpE), and routed with its passes capped in `runs/route_H.png` (trial H), `runs/route_cRw36.png` (trial cRw36) and `runs/route_hA.png` (trial hA), made by `scripts/gds_image.py`.

**Status: not signed off.** The last finished layout is release build rel25: the RTL of `784def2`, which carries every change to the RTL since release 1.1 (section RTL freeze), with the flow of `b36dbcd`, built by `make signoff` in a clean clone beside the project's parent folder, every stage at 13 threads (`runs/signoff_rel25.rst`). Its sign-off (run signoff-15) gives SIGNOFF OPEN: 22 checks pass, crossings, gatesim, equiv, rtl and lock among them; routing, antenna, drc, lvs, slack, clocks, electrical and record are open, and every failing item has its row in `signoff/pending`. `runs/signoff.csv` now holds rel25's figures (`signoff run --record`, run record-rel25). Setup misses by 0.581 ns in cruise at ss on 14 of 20,317 endpoints, from the report unit's word select through the word multiplexer to the FIFO word register, where rel17 (RTL of `cb729ed`, before the changes to the RTL) missed by 0.281 ns on 3. Of the paths that missed in rel23 (-3.045 ns), all meet but the tracker's `up_range_q` from `select_lane` (-0.236 ns on 9). Approach, shift, tt and ff meet setup, and hold is met in every mode and corner. The register clock-pin slew at tt is 150.41 ps against 150 ps on 9 pins (worst `u_cfar_up.window[115]`); the clock skew at ss is 0.757 ns, the clock-path slew at ss 0.765 ns and the insertion delay at ss 3.661 ns, against 0.6, 0.75 and 3.5 ns (own checks, 7 of 11 pass). rel25 routes with 11,209 router violations in the sign-off's count, 2,570 DRC markers, 307 LVS shorts and 796 antenna nets. Its rate-switch simulations, scan shift, four-state reset simulation and power ratio (6.76%) pass, and all 19 of its hand-off views read back (run handoff-7). A clean checkout of `42ad6ef` (the flow of `e072833`) gave setup -0.515 ns and 150.68 ps at the same pin on two other machines; those figures were reported from there and not reproduced here. **The head is not laid out to the end.** Its flow (`c5c167a` to `526070b`) mends the causes that rel25 and its global route show, where they lie in the flow: a cell whose outputs reach only one unit's registers, and which has an input from that unit, is placed with that unit (the report FIFO word's enable term had been placed 1.2 mm from its decision and its register); the repair after the clock tree aims 0.5 ns inside the period; the tree holds its leaves to 0.15 ns at ss and a gate's leaf to 0.025 pF; and the ECO stage splits again, after its repair, each clock leaf whose registers the repair resized. Release build rel27 (`make signoff` in a clean clone of `cffc1af`, brought to `797334c` during its detailed route, which changes only the ECO stage's script among the flow's inputs) reached its global route with no overflow. On a global route of its tree database in an analysis session, cruise at ss reads -0.450 ns on 31 endpoints (rel25's database, read the same way: -0.730 ns on 129), and no register clock pin reads over 129.6 ps at tt. Its detailed route ended after pass 8 with 18,848 violations (rel25: 17,184), 4 h 2 min at 13 threads, and its routed database is saved; the run was then stopped, so its ECO stage, sign-off and own checks have not run. Release 1.1 (rel16, RTL of `cb729ed`) and release 1.0 (rel13, the same RTL) stay as recorded (section Release); their RTL lacks the changes of section RTL freeze, so their netlists and GDS give a wrong range rate from `SWEEPS` 5 in approach and 6 in cruise, and can give the host part-cleared or stale words after a reset. What is closed and what is open is listed at the end.

## Targets

Figures come from the runs in `runs/runs.rst`. The first column of figures is release build rel16, release 1.1 (RTL of `cb729ed`: rel13's route, the ECO stage of `91b9d46`, signoff-10, `runs/signoff_rel16.rst`). The second is rel17 (RTL of `cb729ed`: rel13's route, the ECO stage of `f00dccf`, signoff-11), the best setup slack so far. The third is release build rel23 (RTL of `784def2` with the flow of `399b2db`, `make signoff` in a clean clone of `784def2`, signoff-14, `runs/signoff_rel23.rst`). The last is release build rel25 (RTL of `784def2` with the flow of `b36dbcd`, `make signoff` in a clean clone, signoff-15, `runs/signoff_rel25.rst`), the last finished layout. Clock figures come from the own checks of `make signoff` (`scripts/sta/`). Earlier layouts are kept in `runs/signoff_*.rst` and in `signoff/pending`.

| target | limit | release build rel16, release 1.1 (signoff-10) | rel17 (signoff-11) | release build rel23 (signoff-14), the RTL at `784def2` | release build rel25 (signoff-15), the flow of `b36dbcd` |
| --- | --- | --- | --- | --- | --- |
| setup, cruise, ss_100C_1v60 with OCV | slack >= 0 | -0.877 ns on 13 of 20,112 endpoints (-6.47 ns in all; the enables of the ingest unit's output clock gates, the reset path) | -0.281 ns on 3 of 20,112 endpoints (`u_ingest.fr_data[3]` to `u_ingest.u_regs.read_data[1]`) | -3.045 ns on 266 of 20,306 endpoints (-218.0 ns in all; `u_ingest.fr_data[0]` to `u_ingest.u_regs.read_data[12]`, then the read-back queue from `u_clocks.u_rst_wr.ready_q` at -2.752 ns on 96) | -0.581 ns on 14 of 20,317 endpoints (-2.304 ns in all; `u_report.word_sel[1]` to `u_report.fifo_wr_data[35]`, then `u_tracker.up_range_q` from `select_lane` at -0.236 ns on 9) |
| setup, approach and shift, ss | slack >= 0 | met (+2.523 and +3.577 ns) | met | met (+2.185 and +3.523 ns) | met (+2.502 and +3.489 ns) |
| setup, cruise, tt and ff | slack >= 0 | met (+4.023 and +4.531 ns) | met | met (+2.024 and +3.189 ns) | met (+3.548 and +4.251 ns) |
| hold, every mode, ss, tt and ff | slack >= 0 | met: +0.380 ns at ss, +0.156 ns at tt, +0.068 ns at ff | met: +0.376, +0.154, +0.065 ns | met: +0.354 ns at ss, +0.142 ns at tt, +0.064 ns at ff | met: +0.339 ns at ss, +0.122 ns at tt, +0.062 ns at ff |
| clk_core skew, cruise and approach, every corner | 0.6 ns | 0.852 ns at ss (0.617 ns without derates); met at tt (0.480) and ff (0.301) | 0.869 ns at ss (0.633 ns without derates) | 0.871 ns at ss (approach from clk_lo, with the three falling-edge sinks; 0.660 ns without derates), 0.867 ns in cruise; met at tt (0.480) and ff (0.295) | 0.757 ns at ss (0.529 ns without derates); met at tt (0.491) and ff (0.313) |
| insertion delay, port to sinks, derated | 3.5 ns | 3.828 ns at ss (approach), 3.795 ns (cruise); met at tt (2.121) and ff (1.374) | 3.855 ns at ss (approach) | pass: 3.463 ns at ss (approach), 3.444 ns (cruise); 1.917 ns at tt, 1.256 ns at ff | fail: 3.630 ns at ss (cruise) and 3.661 ns (approach), the latest sink `u_tracker.up_range_q[21]` behind a branch of 0.863 ns against its 0.6 ns budget; met at tt (2.066) and ff (1.341); read by the check of `797334c`, since that of `b36dbcd` stopped on the falling-edge sinks' delay cells |
| clock-path slew at every clock-tree pin, every mode | 0.75 ns (SDC) | 0.818 ns at ss on 3 pins (`clk_branch_det_23/A`); met at tt and ff | 0.835 ns at ss (`clk_branch_det_23/A`) | 0.809 ns at ss in shift on 1 pin (`u_clocks.u_host_mux.u_nand_b/A`, the clk_scan input of the host clock's multiplexer); 0.684 ns at ss in cruise and approach (`clk_root_free_4/A`, no pin over); met at tt and ff | 0.765 ns at ss on 1 pin (`clk_root_free_5/A`); met at tt (0.527) and ff (0.358) |
| register clock-pin slew at tt (sign-off) | 150 ps | pass, 130.7 ps | pass | pass, 139.3 ps | fail, 150.41 ps on 9 pins (`u_cfar_up.window[115]`) |
| port registers against their mean clock arrival | 0.5 ns | pass, 0.226 ns worst (clk_core, ss) | pass | pass, 0.191 ns worst | pass, 0.290 ns worst |
| fall-minus-rise delay, clock ports to clk_core | 60 ps | pass, -37.0 ps worst (clk_lo, ss, approach) | pass, -37.0 ps | pass, -26.0 ps worst (clk_lo, ss, approach) | pass, -31.7 ps worst (clk_lo, ss, approach) |
| global-route overflow before detailed routing | 0 | 0 (rel13's route) | 0 (rel13's route) | 0 (45.42% of the tracks) | 0 (45.04% of the tracks) |
| routing, DRC, LVS, antennas | none | 11,517 router violations in the sign-off's count (12,308 in the router's), 2,442 DRC markers, 232 LVS shorts, 774 antenna nets (no antenna repair) | 11,441 router violations in the sign-off's count, 2,374 DRC markers, 256 LVS shorts, 780 antenna nets | 9,494 router violations in the sign-off's count (15,496 after the detailed route's pass 8, 10,206 after the ECO stage in the router's), 2,194 DRC markers, 330 LVS shorts, 783 antenna nets (no antenna repair) | 11,209 router violations in the sign-off's count (17,184 after the detailed route's pass 8, 12,004 after the ECO stage in the router's), 2,570 DRC markers, 307 LVS shorts, 796 antenna nets (no antenna repair) |
| slew and capacitance at every pin | SDC and Liberty limits | 1,110 slew misses at ss (247 at tt, 221 at ff), 18 capacitance misses | 915 slew misses at ss (34 at tt, 6 at ff), 5 capacitance misses | 1,105 slew misses at ss (worst 1.514 ns at the list macro's `din0[28]`), 28 at tt, none at ff; 2 capacitance misses at the list macro's outputs in every corner | 758 slew misses at ss (worst 2.467 ns at the bank macro's `web0`), 18 at tt, 2 at ff; 9 capacitance misses at the list macro's outputs at ss, 8 at tt and ff |
| standard-cell idle power / full load, cruise | 15% | 6.77% (tt, idle 4.67 mW over full 68.95 mW) | 6.77% (idle 4.670 mW over full 68.966 mW) | 7.02% (tt, idle 4.82 mW over full 68.57 mW) | 6.76% (tt, idle 4.75 mW over full 70.25 mW) |
| static IR drop per rail | 3% | pass, 0.35% (6.24 mV) | pass | pass, 0.35% (6.22 mV) | pass, 0.35% (6.28 mV) |
| starting utilization | 44% within 0.5 points | pass (43.78%) | pass (43.78%) | pass (43.94%) | pass (43.94%) |
| update latency after a pair's last bin | 800 cycles | 760 (RTL of `cb729ed`) | 760 | 760 (RTL of `784def2`, sign-off's bench) | 760 (RTL of `784def2`, sign-off's bench) |
| bins accepted per 1,000 cycles | 1,000 | 1,000 (RTL of `cb729ed`) | 1,000 | 1,000 (RTL of `784def2`, sign-off's bench) | 1,000 (RTL of `784def2`, sign-off's bench) |
| netlist rate-switch simulation, shortest clk_core phase, recovery within 64 cycles | 5.7 ns, no corrupted bins | pass at ss (phases 5.779 and 5.795 ns) and ff (5.782 and 5.792 ns), 7 rate changes each resumed within 64 cycles | pass, phases as rel16's | pass at ss (phases 5.781 and 5.793 ns) and ff (5.780 and 5.794 ns), 7 rate changes each resumed within 64 cycles | pass at ss (phases 5.780 and 5.794 ns) and ff (5.781 and 5.793 ns), 7 rate changes each resumed within 64 cycles |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL (`make signoff`); SIGNOFF FAIL (`signoff run --release`) | SIGNOFF FAIL (`make signoff`) | SIGNOFF FAIL (`make signoff`); no release run | SIGNOFF OPEN (`make signoff`); no release run |

Synthesized cells: 63,108 including the eight macros with the RTL of `784def2` (the sign-off's count; 678,570 um2 of cells placed), 63,106 (482,933 um2 of standard cells) with the RTL of `cb729ed`, 62,911 (481,039 um2) with that of `a2cbc3c`, 63,316 (482,963 um2) with that of `ea1fb63`, at `CFAR_REF` = 8 (the flow's delay-oriented mapping; 61,432 at the first synthesis with `CFAR_REF` = 16). The planned 38,000 is an estimate, and the tracker alone is about 30,000 cells. `CFAR_REF` is set to 8, the accepted value nearest the planned count.

## RTL freeze

The RTL was frozen at commit `ea1fb63`. Later RTL changes need a reason from a report, a review or a failing test. The report unit changed three times for review rows RF-15 and RF-19 (commits `1192dcc`, `a2cbc3c` and `cb729ed`), each copy equal in every cycle to the signal that it replaces. Commits `b0f3b64`, `ce129fa`, `b457c53`, `c1ed940`, `399b2db` and `784def2` give the design as it stands:

- The interval tag and the tracker's interval are 20 bits wide and saturate at 1,048,575, so the range rate keeps its unit at every `SWEEPS` value (bench run `long_average`, unit benches of the tracker and the ingest unit).
- Each side of the report FIFO takes its own domain's reset at once and the other domain's reset at its own clock edges, and each Gray pointer has a third synchronizer stage. The write side takes both resets through `trk_reset_catch`: two catch flops, which either reset clears at once and which form a two-flop reset synchronizer on `clk_core`, hold the reset until a `clk_core` edge finds the write side in reset, so a host reset that begins and ends while `clk_core` pauses in a rate switch still clears it; the write side leaves reset at the fourth `clk_core` edge after the release. The read side follows the second catch flop on `clk_host` through `trk_reset_follow`, so it leaves reset only after the write side has cleared its pointers. `host_valid` and `host_data` change only on `clk_host` edges, and the registers that the report unit reads only on `clk_core` edges, whichever reset asserts (bench runs `core_reset_host`, `host_reset_core`, `host_reset_pause`). The report unit's ready flag is a copy of the write-side reset flop with a light load, and synthesis keeps the report unit's start and drop decisions as named nets, so that placement labels them with the report unit at the east end beside the FIFO's free count.
- The registers in front of the eight SRAMs take no reset. Their enables clear from a falling-edge copy of the core reset (`trk_reset_fall`, the kit's `dfrtn` cell), so a core reset changes no macro input near the edge at which the macro samples it, and leaves every entry alone or written with its own word. The history macro's ports are registered, so a history read-back is answered one cycle after the list's (bench runs `core_reset_macros`, `core_reset_pending`).

`784def2` is the last commit that changed `rtl/`, and `526070b` the last that changed the flow. Release build rel25, the last finished layout, is laid out with the flow of `b36dbcd`, which lacks the flow changes of `c5c167a` to `526070b`; release build rel23 with the flow of `399b2db`. Release build rel26 (the flow of `c5c167a`) stopped at its global route, which overflowed, and release build rel27 (the flow of `cffc1af`, brought to `797334c` before its ECO stage) was stopped after its detailed route (section Open items). The rel16 and rel17 columns of the targets come from the RTL of `cb729ed`, the rel23 and rel25 columns from that of `784def2`.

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
| gate-level simulation, equivalence, RTL match, structure, crossings (1,055), power (147.65 mW at tt), IR drop | pass on rel25 (signoff-15) and rel23 (signoff-14), the RTL of `784def2`; rel20 (RTL of `c1ed940`, signoff-13) failed crossings on its single catch flop, which `399b2db` and `784def2` replace |
| scan shift through all eight chains, standby set first (`scripts/sim/scan_shift.sh`) | pass on rel25's and rel23's netlists (signoff-15, signoff-14), chains of 94 to 1,372 flops |
| four-state reset simulation (`scripts/sim/reset_xcheck.sh`) | pass on rel25's and rel23's netlists (signoff-15, signoff-14) |
| rate-switch simulation with SDF of the routed layout at ss and ff (`scripts/sim/rate_switch.sh`) | pass on rel25 (signoff-15), 7 rate changes each resumed within 64 cycles, shortest clk_core phase 5.780 ns (ss) and 5.781 ns (ff); pass on rel23 (signoff-14), 7 rate changes each resumed within 64 cycles, shortest clk_core phase 5.780 ns (ff) and 5.781 ns (ss); rel16 and rel13 likewise |
| `signoff run --early` on the globally placed database (`3_3_place_gp.odb`) | PARTIAL: placement, sdc, constrained, exceptions pass; lock N/A in the clean clone (CI run ci23 on commit `d9f7133`) |
| floorplan and scan targets on the globally placed database (`scripts/check_floorplan.tcl`) | pass, every macro's top edge on a gcell boundary, no cell in the two routing corridors, starting utilization 43.6%, eight chains (ci23) |
| supply connection of the macros and cells in CI | not judged: the early run leaves out the macros and grid checks, and the floorplan check reads only the VDD and VSS ports; `make signoff` judges them on the final layout |
| hand-off views read back by their tools (`make handoff`) | rel25: 19 of 19 views read back (handoff-7, `runs/signoff_rel25.rst`); rel23: 19 of 19 views read back (handoff-6, `runs/signoff_rel23.rst`); rel16: 19 of 19 views read back (handoff-5, `runs/signoff_rel16.rst`); rel13: 19 of 19 (handoff-4); rel12: 19 of 19 with the model check's insertion floor at 0.25 ns, 11 of 11 damaged views caught (handoff-3); route-5: 19 of 19 (`runs/handoff.rst`) |

## Running

Tools needed: the `signoff` command of this machine (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit with its SRAM macros in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout and Python 3 with numpy.

The test command is

    make ci

which runs the model self-test, checks that the committed cases equal the generator's output, runs the unit benches and the top-level testbench, runs `signoff` on lock, design, bench, coverage and mutants, and takes the flow through global placement (`make place-global`, which ends with `3_3_place_gp.odb` after the macro channels are cleared and the scan chains stitched). It then runs `signoff --early` on that database (`make early-global`) and holds it to the floorplan and scan targets (`make check-floorplan-global`). It ends with a line `N passed, N failed`. On a clean clone of commit `1482ebf` with an empty home it took 25 minutes beside release build rel27's detailed route (8 passed, 0 failed, run ci38, `FLOW_THREADS=2` at the lowest priority); the later commits change documents and run records. `784def2` is the last commit that changed the RTL and `526070b` the last that changed the flow. `make place-global` keeps a stamp of its own, so a later `make place` still runs every placement step.

`make signoff` rebuilds the layout from a clean checkout to GDS (`make final`: synthesis, floorplan, placement, clock tree, global route with no repair between its routes (review row RF-21), detailed route capped at passes 0 to 8 with no antenna repair after it, the ECO stage, fill cells, GDS), runs `signoff run signoff/trk.toml -j 8 --out build/signoff/full` beside the two rate-switch simulations, then the other own checks on the command's parasitics, and lists one verdict line for each. The own checks can also run alone (`make signoff-own`, or `make signoff-NAME`). Every flow stage runs at 13 threads (`FLOW_THREADS`), since the detailed route's result depends on the thread count. On the current machine release build rel25 took 40 minutes to the global route, 3 h 59 min for the detailed route, 93 minutes for the ECO stage and 83 minutes from fill to the last own check (the rate-switch simulations 72 and 75 minutes beside the sign-off command and the other own checks), so a full run takes about seven hours. In release build rel23, on an earlier machine, synthesis to the global route took 28 minutes, the detailed route 2 h 17 min, the ECO stage 61 minutes, fill and GDS 5, the sign-off command 21 minutes beside the rate-switch simulations (47 minutes each), and the other own checks 22 minutes beside them; 4 h 46 min in all. In release build rel13 synthesis to the global route took 14 minutes, the detailed route 2 h 0 min, the ECO stage 41 minutes (43 with the doubled estimates of `91b9d46`, trial E3), its timing table and the GDS about 5, the sign-off command 16 minutes beside the rate-switch simulations (25 minutes each), and the other own checks about 15; 3 h 31 min in all.

The ECO stage (`make eco`, `runs/flow_eco.rst`) starts from the detailed route (`5_2_route.odb`) and extracts each corner. It splits each clock leaf with a register clock pin over 135 ps at tt, giving the farther half of the leaf's sinks a copy of its driver. It then repairs slew, capacitance, setup and hold, splits in the same way each leaf whose registers the repair resized and that then reads over 120 ps at tt on the repair's estimates, and repairs setup and hold again. It repairs on the flow's constraints with the three corners loaded, holds the nets of cells near the route's markers out of the slew repair, estimates the nets that it changes at twice the platform's met1 wire resistance and capacitance (their new routes in the congested rows come out up to 2.5 times their Steiner estimates, trial E3), routes the changed nets with the router's passes capped at 0 to 5 and every net's rule off, and keeps its result only when the router's report then lists fewer markers than the route's; otherwise the routed database goes on unchanged and the stage says so. It then extracts and times both databases in every mode at each corner alone (`build/flow/eco/timing.txt`). It repairs no antennas (see `flow/config.mk`).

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

Figures here come from release build rel25 (run signoff-15; the RTL of `784def2` with the flow of `b36dbcd`), the last finished layout, unless another run is named. The flow at the head (`526070b`) is laid out only to the end of the detailed route (rel27).

Closed: the specification and review tables, the reference model and cases, the full RTL at full size with every SRAM, clock mux, clock gate and synchronizer behind its wrapper (frozen at `ea1fb63`, with three cycle-exact changes to the report unit since, for review rows RF-15 and RF-19, and the changes of section RTL freeze up to `784def2`, whose report FIFO proof passes), the self-checking testbench with coverage and mutants in CI (mutant 21 caught), the constraints for all three modes, the flow from synthesis to GDS with scan chains stitched and buffered at their ports, `make signoff` from a clean checkout beside the project's parent folder with the sign-off command and all eleven own checks (rel13, signoff-9, lock judged and passing), a flow that repeats exactly at a fixed thread count (rel12's routed database equals trial H's byte for byte; rel14 repaired exactly as rel13), the floorplan redesigned from the data flow with its units fenced during global placement, every macro edge on a gcell boundary and the routing corridors along the list and history macros, starting utilization within its target (43.94%, rel23), global routing with the tree and no overflow, the clock tree built top down by the project's hooks, the sign-off's crossings check (rel25 and rel23; rel20 failed it) and its clocks check in rel23 (rel25 misses its slew at tt, below), the insertion delay at every corner in rel23 (rel25 misses it at ss, below), the clock ports' fall-minus-rise delay (-31.7 ps, rel25), hold in every mode and corner, setup in approach and shift and at tt and ff, the ECO stage on the routed database inside `make signoff`, the layout of the RTL as it stands (rel25, `make signoff` in a clean clone, the flow of `b36dbcd`) with its rate-switch simulations at ss and ff, power ratio (6.76%), scan shift and four-state reset simulation passing and its hand-off views read back (19 of 19, handoff-7), and releases 1.0 and 1.1 marked with their verdicts (below).

Open, each with its figure in `signoff/pending` where the sign-off or an own check judges it. Each has had at least three different attempts, listed there and in `runs/runs.rst`:

- Routing, DRC, LVS and antennas. No detailed route of the redesigned floorplan has reached zero violations. rel25 leaves 17,184 violations after pass 8 and 12,004 after the ECO stage, 11,209 in the sign-off's count (7,593 shorts and 3,613 spacing violations), 2,570 DRC markers, 307 LVS shorts and 796 antenna nets; its detailed route took 3 h 59 min at 13 threads, and rel27's passes 0 to 8 left 112,381, 82,233, 80,629, 50,454, 35,787, 28,958, 24,929, 21,501 and 18,848 violations in 4 h 2 min. rel23 leaves 15,496 violations after pass 8 and 10,206 after the ECO stage, 9,494 in the sign-off's count (6,466 shorts and 2,981 spacing violations on met1 to met3), 2,194 DRC markers, 330 LVS shorts and 783 antenna nets, the fewest router violations so far. Capped at passes 0 to 8 and followed by the ECO stage's passes 0 to 5, rel16 leaves 12,308 router violations (11,517 in the sign-off's count, 3,566 shorts between nets), 2,442 DRC markers and 232 LVS shorts, in the north strip beside the pair and the tracker's rows at the west end, where the band's east-west routes and the densest logic meet (rel13: 10,964, 2,275 and 233). Earlier attempts: rel10 (8,265 after pass 9), trial hA (7,004 after pass 10, the tracker's corner emptied), cRw36 (10,263 after pass 10, routing corridors), cE (met1 reservation), B, G and H2 (the detection list east of the pair, padding of dense squares: overflow), trial H and rel12 (17,477). Every change that emptied one place moved the markers to others; within this floorplan the router's load there falls only with fewer cells or a floorplan in which the pair does not split the band (`runs/flow_route_convergence.rst`). 774 nets break an antenna rule: the repair at global route is off (RF-21), the repair after the capped route would route the whole layout again, and in the ECO stage the repair's new global routes congested the guides so that the detailed router refused them (DRT-0352, trial E).
- Setup in cruise at ss: -0.581 ns on 14 of 20,317 endpoints (-2.304 ns in all) in rel25, against -0.281 ns on 3 for the RTL before the changes of section RTL freeze (rel17) and -3.045 ns on 266 in rel23. The flow of `b9622e4` to `e072833` mends rel23's causes where they lie (the register read-back multiplexer labelled with the ingest unit, the read-back queue and its ready flag with the host and report logic, the core reset's own net to the falling-edge reset copies with a clock delay cell for each, the tracker's select registers at the median of their loads), and in rel25 every path that missed in rel23 meets except `u_tracker.up_range_q` from `select_lane` (-0.236 ns on 9, against -1.152 ns). rel25's worst path runs from the report unit's word select register at the east end to the word multiplexer at the west end and back to the FIFO word register `u_report.fifo_wr_data[35]`: -0.093 ns on the routed database and -0.581 ns after the ECO stage, whose repair resized a buffer behind the multiplexer and whose route of that net came out at 0.089 pF against 0.036 pF (`runs/signoff_rel25.rst`). The other misses are `u_ingest.u_regs.det_drops` (-0.137 ns) and `u_tracker.select_lane` from `select_table` (-0.120 ns). The setup figure of a layout depends on the ECO stage, which repairs on estimates of the nets that it changes and then routes them through the congested rows: rel25's stage reached +0.053 ns on its estimates and -0.574 ns on its extraction. At rel25's global route, timed on a global route of its tree database in an analysis session, the misses were the report FIFO's word data from its free count (-0.730 ns; an `o41ai_4` term of the word multiplexer placed 1.2 mm west of its enable decision and its register), the ingest unit's pair sequence (-0.540 ns, through a chain of 8 buffers on one net), the tracker lanes' best-candidate registers (-0.441 ns on 81) and the read-back queue from its head pointer (-0.333 ns on 39). `cffc1af` gives a cell whose outputs reach only one unit's registers, and which has an input from that unit, that unit's label (86 cells, 15 of them moved from the tracker to the report unit), and `c5c167a` has the repair after the tree aim 0.5 ns inside the period. On rel27's tree database, timed the same way, cruise at ss reads -0.450 ns on 31 endpoints: the ingest unit's `tag_slope` from `pair_log2` (-0.450 ns on 11, new), the word select from the free count (-0.380 ns), the best-candidate registers (-0.334 ns on 16), the word data (-0.117 ns) and `up_range_q` (-0.036 ns); the pair sequence and the read-back queue meet. Earlier attempts on the RTL of `cb729ed` are in `signoff/pending`: the repair at global route (R1 to R7), the ECO stage as first built (rel12: -2.477 ns), the reset nets' wires kept in the stage (rel14), a second round of the stage (E2), the changed nets estimated at twice the wire RC (E3, rel16: -0.877 ns) and the clock gate enables out of the stage's hold rule (E4, rel17: -0.281 ns). In rel25, 758 pins miss the slew limit at ss (worst 2.467 ns at a bank macro's `web0`), 18 at tt and 2 at ff; 9 pins at the list macro's outputs miss their capacitance limit at ss.
- Repair between the global routes (RF-21). The incremental route after the slew repair does not end on this netlist, and a route of every net in its place overflows; the cause in the router was not found.
- Clock tree at ss. Skew 0.757 ns in rel25 with derates below the common point (0.529 ns without) against 0.6 ns, with the three falling-edge reset copies and their clock delay cells among the sinks (0.871 ns in rel23 without them), and clock-path slew 0.765 ns at `clk_root_free_5/A` against 0.75 ns (rel23: 0.809 ns at the clk_scan input of the host clock's multiplexer); both are met at tt and ff. The insertion delay at ss is 3.630 ns in cruise and 3.661 ns in approach in rel25 with the late derate, against 3.5 ns (3.463 ns in rel23): its latest sink, `u_tracker.up_range_q[21]`, sits behind a branch of 0.863 ns against the budget's 0.6 ns. On rel25's routed database, before the ECO stage, the same check reads 3.583 ns in cruise, the latest sink `u_host.g_word[11].word[39]` behind a root buffer of 1.046 ns: the tree's latest sink read 3.353 ns nominal on placement estimates when it was built, above the 3.33 ns that 3.5 ns leaves under the 5% late derate, and rel27's tree reads 3.364 ns the same way. The insertion check on the tree databases with placement estimates reads 3.507 ns for rel25 and 3.488 ns for rel27 in cruise at ss; rel25's rose by 0.076 ns on its routed database and 0.047 ns more in its ECO stage, so rel27 is likely to miss the limit too. No change to the tree for it is made yet. The check of `b36dbcd` stopped there before it measured, on the falling-edge reset copies' delay cells, a sixth cell below `clk_core`; `797334c` counts such a cell in the leaf stage. rel16 had 0.852, 3.828 and 0.818 ns, rel12 1.166, 4.031 and 1.342 ns, the last on a trunk net that the global router ran on met1 although its layer range is met3 to met4 (RF-20, `runs/analysis_rel12.rst`). The SRAM clock pins are not aimed at their capture registers (AR-7).
- Register clock-pin slew at tt and the record. rel25 reads 150.41 ps at tt at `u_cfar_up.window[115]` against the sign-off's 150 ps, on 9 register clock pins (a clean checkout of `42ad6ef` gave 150.68 ps at the same pin on two other machines; rel23 had 139.3 ps). The pin read 109.4 ps on rel25's routed database: the ECO stage's repair resized registers on its leaf `clk_leaf_det_301` (a `clkbuf_4`), and the leaf's net, routed again, came out at 0.0455 pF against 0.0307 pF. The split of `b36dbcd` reads the leaves before the repair and so split three others. `526070b` reads them again after the repair and splits each leaf with a resized register over 120 ps at tt; on rel25's routed database it reads that leaf at 142.1 ps and splits it with 10 others (trial lab10). `c5c167a` holds the tree's leaves to 0.15 ns at ss on placement estimates (0.18 ns before) and a gate's leaf to 0.025 pF (0.03 pF); rel27's tree database reads no register clock pin over 129.6 ps at tt on a global route, against 147.7 ps on rel25's. None of these is in a finished layout. In signoff-15 the record check failed on setup slack (-0.581 ns against rel16's -0.877 ns) and on excepted endpoints (564 against 558), since `runs/signoff.csv` held rel16's figures; `signoff run --record` on rel25's layout (run record-rel25) renewed it, so the file now holds rel25's figures and the two pending rows are removed. An OpenSTA count per exception on the synthesized netlists (558 at `cb729ed`, 562 at `784def2`) finds the pins of the report FIFO's reset catch chain and its read-side follower added under the existing crossing and reset-port exceptions, and four synchronizer reset pins gone from the crossing exceptions; no exception widened, and the other 2 of the sign-off's 564 were not found (`runs/runs.rst`, exc-1).
- Floorplan. The detector strips are above the placement density with the fixed cells counted (AR-1). The averager at the west end reads the B banks across the die (AR-2).
- The synthesized count of 63,108 cells (RTL of `784def2`) is far above the planned 38,000. The tracker holds most of the excess (about 30,000 cells against 11,000 planned), because of the per-track, per-direction association state that the plan fixes (`runs/flow_outline.rst`).
- Mutants 23, 96 and 105 survive the sign-off's mutant check (signoff-14). The specification (Verification) gives why no port or register shows them; it names the first of them 22, its number in run function-7.
- The SRAM models carry the same clock-count package, behind one guard, in both model files, because the sign-off and the unit benches compile each model file alone.
- CI does not judge the supply connections of macros and cells before the full sign-off (see Verification).

## Release

Release 1.1 is commit `fef44a1` (tag `v1.1`), marked on release build rel16 with its misses listed; it is not signed off. Its RTL is that of `cb729ed`, without the changes of section RTL freeze; rel25, the last layout of the RTL as it stands, is not marked as a release; its record run was made (record-rel25), its release run was not.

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
