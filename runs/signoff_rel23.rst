Sign-off of release build rel23
===============================

Verdict lines of ``make signoff`` in the clean clone of release build rel23 (signoff-14), as the tools printed them. The clone was made at ``784def2`` in the project's parent folder, so ``lock`` was judged; the flow is that of ``399b2db``. Every flow stage ran at 13 threads: synthesis to global route 28 minutes (0 overflow, 45.42% of the tracks), detailed route passes 0 to 8 in 2 hours 17 minutes (15,496 violations after pass 8), the ECO stage 61 minutes (10,206 router violations against 14,903 in the route's report, result kept), fill and GDS 5 minutes, the sign-off command 21 minutes beside the two rate-switch simulations, then the other own checks. ``make -j 2 handoff HANDOFF_THREADS=2`` ran beside the sign-off (run handoff-6, 10 minutes).

signoff-14::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  bench        18 of 18 items passed, 65 s
   PASS  crossings    13 of 13 items passed, 125 s
   OPEN  antenna      0 of 1 items passed, 157 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 235 s
   OPEN  electrical   13 of 28 items passed, 236 s
   PASS  corners      15 of 15 items passed, 238 s
   OPEN  slack        89 of 90 items passed, 240 s
   PASS  macros       11 of 11 items passed, 439 s
   PASS  power        6 of 6 items passed, 489 s
   OPEN  routing      4 of 18 items passed, 540 s
   PASS  clocks       24 of 24 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 579 s
   PASS  constrained  26 of 26 items passed, 579 s
   PASS  sdc          32 of 32 items passed, 579 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  equiv        6 of 6 items passed, 696 s
   PASS  rtl          6 of 6 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 836 s
   OPEN  lvs          10 of 11 items passed, 839 s
   OPEN  drc          3 of 14 items passed, 1271 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       19 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=63108 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.7857e+05 wire_length_um=3.9302e+06 power_mw=145.97 period_ns=11.574 setup_slack_ns=-3.045 hold_slack_ns=0.064425 timed_endpoints=78157 exceptions=22 excepted_endpoints=564 max_delays_ns=68.935
   SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

No item fails that is off the pending list, except the record's two figures::

   fail excepted_endpoints: 564, recorded as 558 (within 0.02)
   fail setup_slack_ns: -3.045, recorded as -0.87703 (within 0.231)

The recorded figures are rel16's (RTL of ``cb729ed``). Which endpoints joined the exceptions' count was not traced.

Items on the pending list, shortened::

   fail setup/cruise/ss_100C_1v60: -3.045 ns (at least 0), u_ingest.fr_data[0]$_DFF_PN0_/Q to u_ingest.u_regs.read_data[12]$_DFF_PN0_/D; 266 of 20306 endpoints miss, by 218 ns in all
   fail slew/cruise/ss_100C_1v60: 1105 pins over; worst u_detlist.u_list.u_macro/din0[28] 1.514 ns (at most 0.75), wire4149/A 1.488 ns; tt 28 pins (worst wire4153/A 1.008 ns); none at ff
   fail capacitance/cruise/ss_100C_1v60: 2 pins over; worst u_detlist.u_list.u_macro/dout1[13] 49.55 fF (at most 27.56); the same 2 pins at tt and ff
   fail routing: 9,494 router violations in the sign-off's count (4,901 met1 shorts, 2,216 met1 spacing, 1,479 met2 shorts, 721 met2 spacing, 86 met3 shorts, 44 met3 spacing and fewer)
   fail drc: 2,194 markers (1,515 m1.2, 525 m2.2, 61 m1.7, 38 m3.2, 21 m2.7, 14 m1.1, 10 ct.2 and fewer)
   fail lvs shorts: 330 shorts
   fail antenna nets: 783 nets break an antenna rule (worst ratio 2,152.83 on met3 at u_loops.error_slope[8])

Worst slack from the sign-off's slack check (ns): setup in cruise -3.045 (ss), +2.024 (tt), +3.189 (ff); approach +2.185 (ss), +4.002 (tt), +4.518 (ff); shift +3.523 (ss), +4.482 (tt), +4.842 (ff). Hold +0.354 (ss), +0.142 (tt), +0.064 (ff) in every mode. The ECO stage's own timing table read -4.077 ns in cruise at ss on the routed database (581 endpoints, 2,514 slew misses) and -3.037 ns after the stage (267 endpoints, 1,104 slew misses). Clocks in the sign-off: register clock-pin slew at tt 139.3 ps, port skew 0.191 ns, 1,055 crossings. Power 145.97 mW at tt; IR drop 0.35% (6.22 mV).

Own checks::

   PASS rate_switch_ss: ss, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2816 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.780 ns, low 5.794 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2713 s)
   FAIL clock_skew: 2 of 6 sessions failed; worst: clk_core skew 0.871 ns with derates below the common point, 0.660 ns without, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9625 pins, 3 on the falling edge) (297 s)
   FAIL clock_slew: 1 of 9 sessions failed; worst: worst clock-path slew 0.8085 ns at u_clocks.u_host_mux.u_nand_b/A, limit 0.7500 ns (ss_100C_1v60, trk_shift, 1 of 12476 pins over) (429 s)
   PASS insertion_delay: 6 of 6 sessions passed; largest: insertion delay 3.463 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (297 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -26.0 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (482 s)
   PASS utilization: starting utilization 43.94%, target 44.0% within 0.5 points, final 61.49% (3 s)
   PASS scan_shift: 8 chains of 94 to 1372 flops shifted intact, standby set before shift (159 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (22 s)
   PASS power_ratio: idle 4.8162 mW over full 68.5736 mW is 7.02%, limit 15% (500 s)
   signoff: 8 of 11 checks passed

The own checks ended at 05:28, 4 hours 46 minutes after ``make signoff`` started; 8 of 11 pass.

Failing setup endpoints in cruise at ss, grouped by endpoint register and start register (worst slack in ns, count), from an OpenSTA session on the sign-off's final database and ss parasitics with the cruise constraints (``find_timing_paths``, one path an endpoint)::

     -3.045    11 u_ingest.u_regs.read_data <- u_ingest.fr_data
     -2.752    96 u_report.g_entry.data <- u_clocks.u_rst_wr.ready_q
     -1.318     1 u_report.fifo_wr_data <- u_clocks.u_rst_wr.ready_q
     -1.152    16 u_tracker.up_range_q <- u_tracker.select_lane
     -1.140    17 u_tracker.down_range_q <- u_tracker.select_lane
     -0.798    12 u_report.g_entry.space <- u_clocks.u_rst_wr.ready_q
     -0.704     1 u_avg.u_macro_rst.u_flop <- u_clocks.u_rst_core.stage2
     -0.659     6 u_report.word_sel <- u_clocks.u_rst_wr.ready_q
     -0.639     1 u_tracker.u_macro_rst.u_flop <- u_clocks.u_rst_core.stage2
     -0.397    29 u_tracker.g_lane.u_lane.best_pos <- u_tracker.g_lane.u_lane.dir_q
     -0.380    38 u_tracker.g_lane.u_lane.best_amp <- u_tracker.g_lane.u_lane.dir_q
     -0.308     5 u_ingest.pair_seq <- u_ingest.fr_restart
     -0.289     1 u_detlist.u_macro_rst.u_flop <- u_clocks.u_rst_core.stage2
     -0.256     1 u_tracker.g_lane.u_lane.best_valid <- u_tracker.g_lane.u_lane.dir_q
     -0.181    14 u_report.g_entry.addr <- u_clocks.u_rst_wr.ready_q
     -0.173    15 u_tracker.g_lane.u_lane.best_mag <- u_tracker.g_lane.u_lane.dir_q
     -0.127     1 u_tracker.g_lane.u_lane.best_sign <- u_tracker.g_lane.u_lane.dir_q
     -0.047     1 u_report.fifo_wr_data <- u_report.word_sel

Reading of the two worst groups, from the points of their worst paths on the routed database (``5_2_route.odb`` and its ss extraction, cruise):

- ``u_ingest.u_regs.read_data[12]`` (-2.856 ns before the ECO stage, -3.045 after): the register read-back's select, decoded from ``u_ingest.fr_data`` at the west end (x = 100 to 211 um), runs to an inverter at x = 2,049 um, back west to an ``o22ai`` at x = 284 um, east to the ``a221oi`` that takes the report unit's drop count and the host logic's loss count at x = 2,050 um, and west again to the read-back register at x = 230 um: four crossings of the die in one cycle. The vote labels each term of the AND-OR chain by its register inputs, so the chain alternates between the ends. Trial lab4 labelled every cell that feeds only the read-back registers with the ingest unit and took the loss counter's own increment west with it (-7.303 ns after the clock tree); the chain is not mended.
- ``u_report.g_entry`` from ``u_clocks.u_rst_wr.ready_q`` (-4.077 ns before the ECO stage, -2.752 after): the ready copy at x = 2,046 um feeds the OR with ``scan_mode`` at x = 292 um, labelled with the clock unit from the ready flop and so fenced at the west end; the queue's push, decided at the east end, then runs west to the ``nand2`` gates that select ``u_ingest.u_regs.read_data`` (labelled with the ingest unit) at x = 223 to 291 um, and their outputs return east to the queue's registers. ``6ff811d`` labels both groups of cells with the host and report logic (trial lab3: -0.102 ns at global route on rel23's floorplan, against -0.615 ns).
