Sign-off of release build rel12
===============================

Verdict lines of ``make signoff`` in the clean clone of release build rel12 (signoff-8): the sign-off command (all checks, 8 jobs) and the own checks on its parasitics, with the main failing items, as the tools printed them. The clone, of commit ``dbd757e``, lay beside the project's parent folder, so ``lock`` was judged; it was brought to ``d9f7133`` while its detailed route ran, so the ECO stage and everything after it ran with that commit's flow (route record "Detailed route convergence on the new floorplan", section "Release build rel12"). The RTL is that of ``a2cbc3c``. The layout is the routed database of trial H, byte for byte, after the ECO stage.

signoff-8::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        18 of 18 items passed, 25 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  placement    4 of 4 items passed, 87 s
   PASS  crossings    12 of 12 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 102 s
   OPEN  antenna      0 of 1 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 169 s
   OPEN  electrical   10 of 28 items passed, 170 s
   PASS  corners      15 of 15 items passed, 171 s
   OPEN  slack        80 of 87 items passed, 183 s
   PASS  macros       11 of 11 items passed, 265 s
   PASS  constrained  26 of 26 items passed, 331 s
   PASS  clocks       24 of 24 items passed, 331 s
   PASS  sdc          32 of 32 items passed, 332 s
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  power        6 of 6 items passed, 370 s
   PASS  ir           2 of 2 items passed, 438 s
   OPEN  routing      4 of 18 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  rtl          6 of 6 items passed, 537 s
   OPEN  lvs          10 of 11 items passed, 543 s
   PASS  mutants      2 of 2 items passed, 600 s
   OPEN  drc          3 of 14 items passed, 892 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=62903 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.6873e+05 wire_length_um=4.0211e+06 power_mw=145.7 period_ns=11.574 setup_slack_ns=-2.4772 hold_slack_ns=-0.022618 timed_endpoints=77809 exceptions=22 excepted_endpoints=558 max_delays_ns=68.935
   SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Items that fail, shortened to their first entries::

   fail nets: 792 nets break an antenna rule: _000079_ on met3 at u_tracker.u_mul.product[12]$_DFF_PN0_/D (ratio 434.61, at most 400.00), _000089_ on met3 at u_tracker.u_mul.product[21]$_DFF_PN0_/D (ratio 677.28, at most 400.00), _000150_ on met3 at u_cfar_dn.s2_sum[27]$_DFF_PN0_/D (ratio 416.72, at most 400.00) and 789 mor
   fail slew/cruise/ss_100C_1v60: 1511 pins over; worst _079597_/B 5.721 ns (at most 0.75), _079596_/Y 5.505 ns (at most 0.75)
   fail capacitance/cruise/ss_100C_1v60: 11 pins over; worst _079596_/Y 451.7 fF (at most 115.4), _077749_/Y 110.4 fF (at most 50.36)
   fail setup/cruise/ss_100C_1v60: -2.4772 ns (at least 0), u_report.queue_head[0]$_DFFE_PN0P_/Q to u_report.rb_pending$_DFF_PN0_/D; 328 of 20102 endpoints miss, by 264.9 ns in all
   fail hold/cruise/tt_025C_1v80: -0.013566 ns (at least 0), u_host.g_word[3].word[28]$_DFF_P_/Q to u_host.g_word[12].word[28]$_DFF_P_/SCD; 4 of 20087 endpoints miss, by 0.0328 ns in all
   fail hold/cruise/ff_n40C_1v95: -0.022618 ns (at least 0), u_host.g_word[3].word[28]$_DFF_P_/Q to u_host.g_word[12].word[28]$_DFF_P_/SCD; 8 of 20087 endpoints miss, by 0.1136 ns in all
   fail rules/Short/met1: 8992 in /var/cache/jacksmelt-trk/rel12/signoff/full/routing/violations.txt: VDD and _000242_ at 1272.130 1115.200 um, VDD and _000243_ at 1270.290 1120.640 um, VDD and _001667_ at 665.850 571.200 um and 8989 more
   fail shorts: 278 shorts: VSS [TAP_TAPCELL_ROW_186_2334/VGND (194.81, 510.00)] with VDD [TAP_TAPCELL_ROW_186_2334/VPWR (194.81, 510.00)] with net3207 [_052926_/A (773.49, 1092.08)], net3117 [_052487_/A (617.09, 499.12)] with _012849_ [_059935_/Y (615.48, 515.44)] with _012850_ [_059936_/Y (619.39, 531.76)], u_tracker.g_la
   fail rule/m1.2: 2178 of 'm1.2 : min. m1 spacing : 0.14um' at (1824.44, 1143.84) in trk, (1821.49, 1134.93) in trk, (1821.26, 1134.93) in trk and 2175 more
   fail core_area_um2: 3.5675e+06, recorded as 3.4722e+06 (within 6.94e+04)
   fail power_mw: 145.7, recorded as 153.96 (within 3.08)
   fail setup_slack_ns: -2.4772, recorded as -1.5919 (within 0.231)
   fail wire_length_um: 4.0211e+06, recorded as 3.7014e+06 (within 7.4e+04)

Own checks::

   FAIL command: SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults (898 s)
   PASS rate_switch_ss: ss, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1511 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.779 ns, low 5.795 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1382 s)
   FAIL clock_skew: 4 of 6 sessions failed; worst: clk_core skew 1.166 ns with derates below the common point, 0.924 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9524 pins) (222 s)
   FAIL clock_slew: 6 of 9 sessions failed; worst: worst clock-path slew 1.3419 ns at clk_root_free_5/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 4 of 12387 pins over) (340 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 4.031 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (233 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -27.2 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (305 s)
   PASS utilization: starting utilization 43.61%, target 44.0% within 0.5 points, final 60.60% (3 s)
   PASS scan_shift: 8 chains of 89 to 1358 flops shifted intact, standby set before shift (58 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (8 s)
   PASS power_ratio: idle 4.7835 mW over full 68.3054 mW is 7.00%, limit 15% (347 s)

Hand-off views of the same layout (``make -j 4 handoff HANDOFF_THREADS=3`` in the clone, run handoff-2; lines shortened)::

   ok   trk.gds: 121,445,082 bytes, KLayout: top cell trk, 2219.960 x 1635.300 um, 510 cells
   ok   trk.lef: 49,376 bytes, met5 obstructed at 128 straps (11.8% of the outline); OpenROAD with the kit's tech LEF: BLOCK 2219.960 x 1635.300 um, 159 signal pins (68 east on met3, 34 north on met2, 57 west on met3), supply pins VDD 118 on met5 and VS
   ok   trk.v: 9,475,936 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 67941 instances, 159 ports
   ok   trk.pg.v: 25,367,333 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 186080 instances, 161 ports, 118139 fill and tap cells without a timing view
   ok   trk_ss_100C_1v60.spef: 100,989,530 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_tt_025C_1v80.spef: 99,544,839 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_ff_n40C_1v95.spef: 98,491,729 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_cruise.sdc: 5,163 bytes, ss_100C_1v60: read against trk_cruise_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 3.805 ns, hold 0.628 ns; tt_025C_1v80: read against trk_cruise_tt_025C_1v80.lib in a top, check_setup clean, port s
   ok   trk_approach.sdc: 5,167 bytes, ss_100C_1v60: read against trk_approach_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 5.839 ns, hold 0.625 ns; tt_025C_1v80: read against trk_approach_tt_025C_1v80.lib in a top, check_setup clean, 
   ok   trk_shift.sdc: 5,194 bytes, ss_100C_1v60: read against trk_shift_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 25.827 ns, hold 0.625 ns; tt_025C_1v80: read against trk_shift_tt_025C_1v80.lib in a top, check_setup clean, port sla
   ok   trk_cruise_ss_100C_1v60.lib: 141,977 bytes, OpenSTA: library trk_cruise_ss_100C_1v60, insertion delay at the clock pins clk_hi 4.29, clk_host 1.41 ns
   ok   trk_cruise_tt_025C_1v80.lib: 141,962 bytes, OpenSTA: library trk_cruise_tt_025C_1v80, insertion delay at the clock pins clk_hi 2.49, clk_host 0.77 ns
   FAIL trk_cruise_ff_n40C_1v95.lib: 141,962 bytes, pin clk_host carries no insertion delay into the top's clock latency (0.52 ns of latency at the pin, 0.50 ns of it inside)
   ok   trk_approach_ss_100C_1v60.lib: 141,979 bytes, OpenSTA: library trk_approach_ss_100C_1v60, insertion delay at the clock pins clk_host 1.41, clk_lo 4.38 ns
   ok   trk_approach_tt_025C_1v80.lib: 141,964 bytes, OpenSTA: library trk_approach_tt_025C_1v80, insertion delay at the clock pins clk_host 0.77, clk_lo 2.53 ns
   FAIL trk_approach_ff_n40C_1v95.lib: 141,964 bytes, pin clk_host carries no insertion delay into the top's clock latency (0.52 ns of latency at the pin, 0.50 ns of it inside)
   ok   trk_shift_ss_100C_1v60.lib: 142,053 bytes, OpenSTA: library trk_shift_ss_100C_1v60, insertion delay at the clock pins clk_scan 3.76 ns
   ok   trk_shift_tt_025C_1v80.lib: 142,037 bytes, OpenSTA: library trk_shift_tt_025C_1v80, insertion delay at the clock pins clk_scan 2.14 ns
   ok   trk_shift_ff_n40C_1v95.lib: 142,038 bytes, OpenSTA: library trk_shift_ff_n40C_1v95, insertion delay at the clock pins clk_scan 1.42 ns
   handoff views: FAIL, 2 of 19 views missing, unreadable or incomplete in build/handoff/views

Against signoff-7 (trial H's layout without the ECO stage): ``lock`` is judged and passes, and the clocks check passes with no pending row; the ECO stage took the slew misses at ss from 2,681 to 1,511 (tt 1,095 to 65, ff 1,022 to 10), the endpoints that miss setup from 571 to 328 and the router's count from 21,804 to 17,477, but the worst setup path, from the report queue into the pending flag (review row RF-19), went from -1.667 to -2.477 ns, and hold misses by 0.014 ns at tt and 0.023 ns at ff on scan inputs of host FIFO words. Skew (1.166 ns), insertion (4.031 ns) and clock-path slew (1.342 ns) are worse than on H's layout (0.996, 3.823 and 1.138 ns); the ECO stage took every net's rule off and routed 1,140 nets again, and which clock nets changed was not read. The power ratio is 7.00% at tt and the rate switches pass at ss and ff. Two of the nineteen hand-off views, the cruise and approach models at ff, fail their read-back: the host clock pin carries no insertion delay into the top's clock latency; the cause was not looked into.

The power ratio (``scripts/power/power_ratio.sh``, own check power_ratio) is the standard cells' power at tt_025C_1v80 on the sign-off's tt SPEF, with the activity of netlist simulations of the final netlist at the cruise rate: the full-load window of the workload run from 13,055 to 368,597 ns and the idle window of the idle run from 64,398 to 290,612 ns, every pin annotated from the VCD (4.783 mW idle over 68.305 mW full, 7.00%).

Release run on the same clone after ``make signoff`` (``signoff run signoff/trk.toml --release -j 8 --out build/signoff/release``, 860 s), verdict lines as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  bench        18 of 18 items passed, 24 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  crossings    12 of 12 items passed, 89 s
   FAIL  antenna      0 of 1 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 162 s
   FAIL  electrical   10 of 28 items passed, 168 s
   PASS  corners      15 of 15 items passed, 175 s
   FAIL  slack        80 of 87 items passed, 177 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  constrained  26 of 26 items passed, 300 s
   PASS  clocks       24 of 24 items passed, 300 s
   PASS  exceptions   3 of 3 items passed, 300 s
   PASS  sdc          32 of 32 items passed, 300 s
   PASS  power        6 of 6 items passed, 347 s
   PASS  ir           2 of 2 items passed, 401 s
   FAIL  routing      4 of 18 items passed, 443 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 510 s
   FAIL  lvs          10 of 11 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 575 s
   FAIL  drc          3 of 14 items passed, 860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Under the release bars the pending rows do not hold items open, so routing, antenna, drc, lvs, slack and electrical fail. Release 1.0 is not marked.
