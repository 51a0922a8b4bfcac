Sign-off of release build rel25
===============================

Verdict lines of ``make signoff`` in the clean clone of release build rel25 (signoff-15), as the tools printed them. The clone was made at ``42ad6ef`` in the project's parent folder, so ``lock`` was judged, and brought to ``b36dbcd`` during its detailed route; ``b36dbcd`` changes only the ECO stage's script among the flow's inputs, so the layout is that of a clean clone of ``b36dbcd``: the RTL of ``784def2`` with the flow of ``b36dbcd``. Every flow stage ran at 13 threads: synthesis to global route 40 minutes (0 overflow, 45.04% of the tracks), detailed route passes 0 to 8 in 3 hours 59 minutes (17,184 violations after pass 8). A first ECO stage was stopped when a session ended; the stage ran again from the routed database in the next session, 14:32 to 16:05 (12,004 router violations against 15,290 in the route's report, result kept), then fill and GDS, the sign-off command 38 minutes beside the two rate-switch simulations, and the other own checks, which ended at 17:28. ``make -j 2 handoff HANDOFF_THREADS=2`` ran afterwards at the lowest priority beside release build rel27's detailed route (run handoff-7, 33 minutes): all 19 views read back.

signoff-15::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  bench        18 of 18 items passed, 57 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  crossings    13 of 13 items passed, 183 s
   PASS  placement    4 of 4 items passed, 191 s
   OPEN  antenna      0 of 1 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 385 s
   OPEN  electrical   10 of 28 items passed, 386 s
   OPEN  slack        89 of 90 items passed, 391 s
   PASS  corners      15 of 15 items passed, 392 s
   PASS  macros       11 of 11 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 694 s
   OPEN  clocks       21 of 24 items passed, 694 s
   PASS  constrained  26 of 26 items passed, 694 s
   PASS  sdc          32 of 32 items passed, 695 s
   PASS  power        6 of 6 items passed, 695 s
   PASS  ir           2 of 2 items passed, 788 s
   OPEN  routing      4 of 18 items passed, 870 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  equiv        6 of 6 items passed, 951 s
   PASS  rtl          6 of 6 items passed, 1069 s
   PASS  mutants      2 of 2 items passed, 1143 s
   OPEN  lvs          10 of 11 items passed, 1152 s
   OPEN  drc          3 of 16 items passed, 2277 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       19 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=63108 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.7827e+05 wire_length_um=3.914e+06 power_mw=147.65 period_ns=11.574 setup_slack_ns=-0.58102 hold_slack_ns=0.062436 timed_endpoints=78186 exceptions=22 excepted_endpoints=564 max_delays_ns=68.935
   SIGNOFF OPEN trk (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every failing item is on the pending list, so the verdict is OPEN, not FAIL. Shortened::

   fail setup/cruise/ss_100C_1v60: -0.58102 ns (at least 0), u_report.word_sel[1]$_DFF_PN0_/Q to u_report.fifo_wr_data[35]$_DFFE_PN0P_/D; 14 of 20317 endpoints miss, by 2.304 ns in all
   fail clocks slew/{cruise,approach,shift}/tt_025C_1v80: 150.41 ps (at most 150), u_cfar_up.window[115]$_DFF_PN0_/CLK; 9 of 9721 pins over (9 of 9705 in shift)
   fail slew/cruise/ss_100C_1v60: 758 pins over; worst u_avg.u_bank_up_b.u_macro/web0 2.467 ns (at most 0.75); tt 18 pins, ff 2
   fail capacitance/cruise/ss_100C_1v60: 9 pins over; worst u_detlist.u_list.u_macro/dout1[15] 75.25 fF (at most 27.56); 8 at tt and ff
   fail routing: 11,209 router violations in the sign-off's count (5,523 met1 shorts, 2,506 met1 spacing, 1,928 met2 shorts, 967 met2 spacing, 131 met3 shorts, 111 met3 spacing and fewer); 2,808 shorts between nets
   fail drc: 2,570 markers (1,650 m1.2, 660 m2.2, 90 m1.7, 72 m3.2, 30 ct.2, 29 m2.7, 19 m1.1 and fewer)
   fail lvs shorts: 307 shorts
   fail antenna nets: 796 nets break an antenna rule (worst ratio 1,231.28 on met3 at u_cfar_up.s2_sum[3])
   fail record excepted_endpoints: 564, recorded as 558 (within 0.02)
   fail record setup_slack_ns: -0.58102, recorded as -0.87703 (within 0.231)

Worst slack from the sign-off's slack check (ns): setup in cruise -0.581 (ss), +3.548 (tt), +4.251 (ff); approach +2.502 (ss), +4.012 (tt), +4.525 (ff); shift +3.489 (ss), +4.467 (tt), +4.831 (ff). Hold +0.339 (ss), +0.122 (tt), +0.062 (ff) in every mode. The ECO stage's own timing table read -0.957 ns in cruise at ss on the routed database (208 endpoints, 2,431 slew misses) and -0.574 ns after the stage (14 endpoints, 758 slew misses). Clocks in the sign-off: register clock-pin slew at tt 150.41 ps, port skew 0.290 ns, 1,055 crossings. Power 147.65 mW at tt; IR drop 0.35% (6.28 mV).

Own checks::

   PASS rate_switch_ss: ss, shortest clk_core phase high 5.780 ns, low 5.794 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (4486 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (4302 s)
   FAIL clock_skew: 2 of 6 sessions failed; worst: clk_core skew 0.757 ns with derates below the common point, 0.529 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9625 pins, 3 on the falling edge) (637 s)
   FAIL clock_slew: 3 of 9 sessions failed; worst: worst clock-path slew 0.7647 ns at clk_root_free_5/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 1 of 12507 pins over) (942 s)
   FAIL insertion_delay: 6 of 6 sessions failed; worst: u_avg.u_macro_rst.u_flop/CLK_N is 6 cells below clk_core, and the budget has five (553 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -31.7 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (842 s)
   PASS utilization: starting utilization 43.94%, target 44.0% within 0.5 points, final 61.46% (7 s)
   PASS scan_shift: 8 chains of 94 to 1372 flops shifted intact, standby set before shift (191 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (38 s)
   PASS power_ratio: idle 4.7478 mW over full 70.2537 mW is 6.76%, limit 15% (918 s)
   signoff: 7 of 11 checks passed

The insertion-delay check stopped before it measured: each of the three falling-edge reset copies has, since ``92f60cf``, a clock delay cell of its own below its leaf, a sixth cell under ``clk_core`` where the check's stage budget has five. ``797334c`` counts that cell in the leaf stage. Run again with that check on the same final layout and parasitics (``make signoff-insertion_delay``)::

   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 3.661 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo)

In cruise at ss it reads 3.630 ns, at tt 2.066 ns and at ff 1.341 ns. The latest sink is ``u_tracker.up_range_q[21]``, behind the tracker's gate: root cell 0.631 ns, root buffer 0.532 ns, branch 0.863 ns against its budget of 0.6 ns and leaf 0.638 ns against 0.55 ns, late-derated. The same check on the routed database before the ECO stage, with its own ss extraction (trial lab10), reads 3.583 ns in cruise, the latest sink ``u_host.g_word[11].word[39]`` behind the root buffer ``clk_core_free_buf_1`` at 1.046 ns. The tree stage's balance read its latest sink at 3.353 ns nominal on placement estimates, above the 3.33 ns that 3.5 ns allows under the 5% late derate; rel23 read 3.463 ns at ss after its ECO stage.

Failing setup endpoints in cruise at ss, grouped by endpoint register and start register (worst slack in ns, count), from an OpenSTA session on the sign-off's final database and ss parasitics with the cruise constraints (``find_timing_paths``, one path an endpoint)::

     -0.581     1 u_report.fifo_wr_data <- u_report.word_sel
     -0.236     9 u_tracker.up_range_q <- u_tracker.select_lane
     -0.137     3 u_ingest.u_regs.det_drops <- u_ingest.u_regs.det_drops
     -0.120     1 u_tracker.select_lane <- u_tracker.select_table

Of the paths that missed in rel23, ``u_ingest.u_regs.read_data``, ``u_report.g_entry`` from ``u_clocks.u_rst_wr.ready_q``, ``u_report.fifo_wr_data`` from ``ready_q``, ``u_tracker.down_range_q``, the reset copies, the tracker lanes' ``best_*`` and ``u_ingest.pair_seq`` meet; ``u_tracker.up_range_q`` from ``select_lane`` misses by 0.236 ns (1.152 ns in rel23).

Reading of the worst path and of the tt clock-pin slew, from the routed database (``5_2_route.odb`` with its extraction) and the ECO stage's result (``5_2_eco.odb`` with its extraction), each corner in a session of its own:

- ``u_report.fifo_wr_data[35]`` from ``u_report.word_sel[1]``: -0.093 ns before the ECO stage, -0.574 ns after it. The ECO's repair resized the buffer ``wire1511`` (``buf_4`` to ``buf_6``) after the word multiplexer's ``a221oi_4`` term ``_098036_``; the net between them was routed again at 0.089 pF against 0.036 pF, and the term's delay rose from 0.787 to 1.394 ns (slew 1.555 ns). The capture clock's gate ``u_report.u_gate_write.u_icg_11`` was split by the ECO stage and its sinks' clock came 41 ps earlier. The multiplexer stands at the west end beside its data, and the word select register at the east end, so the path crosses the die twice in one cycle.
- ``u_cfar_up.window[115]``: 109.4 ps at tt on the routed database (leaf net ``clk_leaf_det_301``, a ``clkbuf_4``, at 0.0307 pF, the register an ``sdfrtp_1``) and 150.4 ps after the ECO stage, on the stage's own extraction and on the sign-off's alike (the net at 0.0455 pF, the register an ``sdfrtp_2``). The ECO's repair resized registers on the leaf, and the leaf's net was routed again. The leaf split of ``b36dbcd`` reads the routed database before the repair, so it could not see this; ``526070b`` reads the leaves again after the repair.
