Sign-off of release build rel20
===============================

Verdict lines of ``make signoff`` in the clean clone of release build rel20 (signoff-13), as the tools printed them. The clone was made at ``c1ed940`` and brought to ``9b1b934`` during its detailed route; the flow's inputs are the same in both. It ran with 13 threads: synthesis to global route 33 minutes, detailed route passes 0 to 8 in 2 hours 24 minutes, the ECO stage 52 minutes, fill and GDS 5 minutes, the sign-off command 23 minutes beside the two rate-switch simulations (50 minutes), then the other own checks. The clone lay inside the project's parent folder, so ``lock`` was judged.

signoff-13::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  bench        18 of 18 items passed, 71 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  placement    4 of 4 items passed, 129 s
   FAIL  crossings    9 of 12 items passed, 142 s
   OPEN  antenna      0 of 1 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  parasitics   3 of 3 items passed, 274 s
   OPEN  electrical   10 of 28 items passed, 275 s
   PASS  macros       11 of 11 items passed, 275 s
   PASS  corners      15 of 15 items passed, 276 s
   OPEN  slack        89 of 90 items passed, 277 s
   FAIL  clocks       21 of 24 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  constrained  26 of 26 items passed, 476 s
   PASS  sdc          32 of 32 items passed, 476 s
   OPEN  routing      4 of 17 items passed, 529 s
   PASS  power        6 of 6 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  equiv        6 of 6 items passed, 667 s
   PASS  rtl          6 of 6 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 806 s
   OPEN  lvs          10 of 11 items passed, 848 s
   OPEN  drc          3 of 14 items passed, 1351 s
   FAIL  record       19 of 21 items passed, 0 s
   figures: synth_cells=63132 cell_area_um2=6.8337e+05 wire_length_um=3.9956e+06 power_mw=146.88 setup_slack_ns=-4.1414 hold_slack_ns=0.05351 timed_endpoints=78201 exceptions=22 excepted_endpoints=556
   SIGNOFF FAIL trk (not signed off): 21 passed; failed: crossings, clocks, record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Items that fail and are not on the pending list, shortened::

   fail unlisted/cruise: 1 crossings with no [[crossing]] entry: u_clocks.u_rst_wr.caught_n (clk_core) to u_clocks.u_rst_rd.stage1 (clk_host)
   fail reset/rst_core_n: rst_host_n to u_clocks.u_rst_wr.caught_n: stage 1 of 2 (u_clocks.u_rst_wr.caught_n) must feed one flip-flop of its own clock and nothing else, and feeds u_clocks.u_rst_rd.stage1, u_clocks.u_rst_wr.caught_n, u_clocks.u_rst_wr.stage1
   fail slew/cruise/tt_025C_1v80: 170.41 ps (at most 150), u_host.g_word[9].word[61]$_DFF_P_/CLK; 12 of 9720 pins over (the same in approach and shift)
   fail setup_slack_ns: -4.1414, recorded as -0.87703 (within 0.231)
   fail excepted_endpoints: 556, recorded as 558 (within 0.02)

The crossing failures come from the single catch flop of ``c1ed940``'s write-side reset, which the host reset clears and which fed itself, the write side's synchronizer and the read side's synchronizer; ``784def2`` replaces it by a two-flop chain and lists the read side's crossing. The recorded figures are rel16's (RTL of ``cb729ed``); which endpoints left the exceptions' count was not traced.

Items on the pending list, shortened::

   fail setup/cruise/ss_100C_1v60: -4.1414 ns (at least 0), u_host.rd_gray_wr[3]$_DFF_PN0_/Q to u_report.word_sel[2]$_DFF_PN0_/D; 417 of 20323 endpoints miss, by 478.3 ns in all
   fail slew/cruise/ss_100C_1v60: 1067 pins over; worst _067638_/C 1.935 ns (at most 0.75); tt 23 pins, ff 2 pins
   fail capacitance/cruise/ss_100C_1v60: 4 pins over; worst u_detlist.u_list.u_macro/dout1[10] 64.35 fF (at most 27.56)
   fail routing: 11,637 router violations in the sign-off's count (5,958 met1 shorts, 2,602 met1 spacing, 1,880 met2 shorts, 963 met2 spacing and fewer), 2,890 shorts between nets
   fail drc: 2,492 markers (1,620 m1.2, 643 m2.2, 106 m1.7, 46 m3.2 and fewer of seven other rules)
   fail lvs shorts: 220 shorts
   fail antenna nets: 719 nets break an antenna rule

Worst slack from the sign-off's slack check (ns): setup in cruise -4.141 (ss), +1.706 (tt), +3.000 (ff); approach +1.511 (ss), +4.024 (tt), +4.532 (ff); shift +3.481 (ss), +4.463 (tt), +4.829 (ff). Hold +0.384 (ss), +0.118 (tt), +0.054 (ff) in every mode. The flow's detailed route left 17,396 violations after pass 8; the ECO stage's route 12,397 markers in its report against the route's 15,374, and the stage kept its result. Its own timing table read -3.048 ns in cruise at ss on the routed database (620 endpoints, 2,607 slew misses) and -4.123 ns after the stage (417 endpoints, 1,067 slew misses).

Own checks::

   PASS rate_switch_ss: ss, shortest clk_core phase high 5.777 ns, low 5.797 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (3006 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.779 ns, low 5.795 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2831 s)
   FAIL clock_skew: 4 of 6 sessions failed; worst: clk_core skew 1.100 ns with derates below the common point, 0.874 ns without, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9624 pins, 3 on the falling edge) (348 s)
   FAIL clock_slew: 3 of 9 sessions failed; worst: worst clock-path slew 0.8637 ns at clk_root_free_5/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 2 of 12518 pins over) (505 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 3.765 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (305 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -31.0 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (442 s)
   PASS utilization: starting utilization 43.92%, target 44.0% within 0.5 points, final 61.92% (4 s)
   PASS scan_shift: 8 chains of 94 to 1372 flops shifted intact, standby set before shift (137 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (11 s)
   PASS power_ratio: idle 4.7466 mW over full 69.4813 mW is 6.83%, limit 15% (576 s)

Failing setup endpoints in cruise at ss, grouped by endpoint register and start register (worst slack in ns, count), from an OpenSTA session on the sign-off's final database and ss parasitics with the cruise constraints (``find_timing_paths``, one path an endpoint)::

     -4.141   10 u_report.word_sel <- u_host.rd_gray_wr
     -2.688   63 u_report.fifo_wr_data <- u_host.rd_gray_wr
     -2.182    4 u_report.word_index <- u_host.rd_gray_wr
     -1.886    1 u_report.fifo_wr_data <- u_report.word_sel
     -1.757  160 u_report.g_entry <- u_clocks.u_rst_wr.ready_q
     -1.401    3 u_ingest.u_regs.det_drops <- u_ingest.u_regs.det_drops
     -1.376    1 u_avg.u_macro_rst.u_flop/D <- u_clocks.u_rst_core.stage2
     -1.361   15 u_tracker.up_range_q <- u_tracker.select_lane
     -1.356    1 u_report.report_active <- u_host.rd_gray_wr
     -1.341    2 u_ingest.u_regs.det_drops <- u_detlist.over_count
     -1.332   16 u_tracker.down_range_q <- u_tracker.select_lane
     -1.218   12 u_ingest.u_regs.read_data <- u_ingest.fr_data
     -1.186   24 u_tracker.far_range <- u_tracker.select_table
     -1.163   16 u_report.drop_count <- u_host.rd_gray_wr
     -0.932    1 u_report.fifo_wr_en <- u_host.rd_gray_wr
     -0.895   23 u_tracker.lead_range <- u_tracker.select_table
     -0.700    1 u_tracker.u_macro_rst.u_flop/D <- u_clocks.u_rst_core.stage2
     -0.605   17 u_tracker.z_q <- u_tracker.select_table
     -0.552    1 u_detlist.u_macro_rst.u_flop/D <- u_clocks.u_rst_core.stage2
     -0.488    8 u_tracker.far_select <- u_tracker.select_table
     -0.294   24 u_tracker.weak_range <- u_tracker.select_table
     -0.268    7 u_ingest.tag_slope <- u_ingest.fr_data
     -0.161    6 u_tracker.weak_select <- u_tracker.select_table
     -0.003    1 u_ingest.gate_det_en <- u_ingest.in_data

Reading of the worst path: the FIFO's free count, formed in the east end from ``u_host.rd_gray_wr``, crosses the die through seven wire buffers (2.8 ns) to the report unit's start decision cells at x = 295 um, which the placement's label vote had given to the loop unit (their one named neighbour is ``u_loops.gain_update``) and fenced at the west end, and the decision comes back east through six more buffers (2.5 ns) before it reaches ``u_report.word_sel``. The report unit's other misses from ``u_host.rd_gray_wr`` (``fifo_wr_data``, ``word_index``, ``drop_count``, ``report_active``) take the same detour. From ``399b2db`` on, synthesis keeps the decisions as named nets of the report unit, so their cells join the east end: at rel21's global route (RTL of ``399b2db``) no endpoint missed in cruise at ss (worst +0.60 ns, OpenSTA on the global routes' parasitics).
