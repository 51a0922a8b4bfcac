Sign-off of release build rel13
===============================

Verdict lines of ``make signoff`` in the clean clone of release build rel13 (signoff-9): the sign-off command (all checks, 8 jobs) and the own checks on its parasitics, with the main failing items, as the tools printed them. The clone, of commit ``9832387``, lay beside the project's parent folder, so ``lock`` was judged, and ran every stage from synthesis to GDS with that commit's RTL and flow (13 threads). The reading of its setup miss is in ``analysis_rel13.rst``.

signoff-9::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        18 of 18 items passed, 23 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  crossings    12 of 12 items passed, 91 s
   OPEN  antenna      0 of 1 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 184 s
   OPEN  electrical   10 of 28 items passed, 185 s
   PASS  corners      15 of 15 items passed, 185 s
   OPEN  slack        86 of 87 items passed, 186 s
   PASS  macros       11 of 11 items passed, 222 s
   PASS  constrained  26 of 26 items passed, 335 s
   PASS  clocks       24 of 24 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  sdc          32 of 32 items passed, 335 s
   PASS  power        6 of 6 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  ir           2 of 2 items passed, 431 s
   OPEN  routing      4 of 16 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 600 s
   OPEN  lvs          10 of 11 items passed, 661 s
   OPEN  drc          3 of 14 items passed, 940 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=63106 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.703e+05 wire_length_um=3.9175e+06 power_mw=146.14 period_ns=11.574 setup_slack_ns=-1.5285 hold_slack_ns=0.061891 timed_endpoints=77839 exceptions=22 excepted_endpoints=558 max_delays_ns=68.935
   SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Items that fail, shortened to their first entries and without their pending notes::

   fail nets: 775 nets break an antenna rule: _000012_ on met3 at u_tracker.error_q[5]$_DFF_PN0_/D (ratio 1086.28, at most 400.00), _000082_ on met2 at u_tracker.u_mul.product[15]$_DFF_PN0_/D (ratio 492.11, at most 400.00), _000151_ on met3 at u_cfar_dn.s2_sum[0]$_DFF_PN0_/D (ratio 1198.61, at most 400.00) and 772 more; see
   fail slew/cruise/ss_100C_1v60: 1377 pins over; worst u_host.g_word[11].u_gate.u_icg_14/GATE 7.648 ns (at most 0.75), u_host.g_word[11].u_gate.u_icg_13/GATE 7.648 ns (at most 0.75)
   fail capacitance/cruise/ss_100C_1v60: 18 pins over; worst _105321_/Y 271 fF (at most 50.36), _105322_/Y 270.8 fF (at most 50.36)
   fail setup/cruise/ss_100C_1v60: -1.5285 ns (at least 0), u_clocks.u_rst_core.stage2$_DFF_PN0_/Q to u_ingest.u_gate_out.u_icg_9/GATE; 264 of 20112 endpoints miss, by 81.24 ns in all
   fail rules/Short/met1: 5588 in /var/cache/jacksmelt-trk/rel13/signoff/full/routing/violations.txt: VDD and _003063_ at 694.830 1022.720 um, VDD and _004794_ at 1233.030 1131.690 um, VDD and _004794_ at 1233.260 1131.690 um and 5585 more
   fail shorts: 3339 shorts: _043447_ to net433 on met1 at 331.890 1085.790 um, _036849_ to _043505_ on met1 at 332.350 1086.470 um, _043341_ to _043569_ on met1 at 332.580 1133.062 um, _039025_ to _039538_ on met1 at 341.780 711.790 um, _040926_ to net373 on met1 at 350.757 485.690 um and 3334 more
   fail shorts: 233 shorts: VSS [TAP_TAPCELL_ROW_187_2412/VGND (181.01, 512.72)] with VDD [TAP_TAPCELL_ROW_187_2412/VPWR (181.01, 512.72)] with net3029 [_052934_/A (645.61, 795.60)], _006113_ [_052947_/Y (549.70, 809.20)] with _017740_ [_065317_/Y (543.03, 588.88)], net3815 [_053006_/B (1344.35, 469.20)] with net3805 [_0530
   fail rule/m1.2: 1383 of 'm1.2 : min. m1 spacing : 0.14um' at (1806.48, 1165.53) in trk, (1760.27, 1157.33) in trk, (1802.62, 1146.47) in trk and 1380 more
   fail core_area_um2: 3.5675e+06, recorded as 3.4722e+06 (within 6.94e+04)
   fail power_mw: 146.14, recorded as 153.96 (within 3.08)
   fail timed_endpoints: 77839, recorded as 76305 (within 1.53e+03)
   fail wire_length_um: 3.9175e+06, recorded as 3.7014e+06 (within 7.4e+04)

The router's count in the sign-off is 10,964 (5,588 met1 shorts, 2,032 met2 shorts, 2,123 met1 spacing, 839 met2 spacing and fewer on the other layers and cuts); the DRC deck's markers add up to 2,275 (1,383 m1.2, 590 m2.2, 139 m1.7, 80 m3.2 and fewer of seven other rules).

Worst slack of each mode and corner, from the sign-off's slack check (ns)::

   mode      corner          setup     hold
   cruise    ss_100C_1v60    -1.5285   +0.3759
   cruise    tt_025C_1v80    +4.0225   +0.1415
   cruise    ff_n40C_1v95    +4.5307   +0.0619
   approach  ss_100C_1v60    +2.5228   +0.3759
   approach  tt_025C_1v80    +4.0225   +0.1415
   approach  ff_n40C_1v95    +4.5307   +0.0619
   shift     ss_100C_1v60    +3.5771   +0.3759
   shift     tt_025C_1v80    +4.5029   +0.1415
   shift     ff_n40C_1v95    +4.8559   +0.0619

Own checks::

   FAIL command: SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults (946 s)
   FAIL clock_skew: 2 of 6 sessions failed; worst: clk_core skew 0.832 ns with derates below the common point, 0.598 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9524 pins) (227 s)
   FAIL clock_slew: 3 of 9 sessions failed; worst: worst clock-path slew 0.7978 ns at clk_branch_det_23/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 3 of 12421 pins over) (341 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 3.807 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (223 s)
   PASS utilization: starting utilization 43.78%, target 44.0% within 0.5 points, final 60.74% (3 s)
   PASS scan_shift: 8 chains of 89 to 1358 flops shifted intact, standby set before shift (69 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.782 ns, low 5.792 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1474 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (10 s)
   PASS rate_switch_ss: ss, shortest clk_core phase high 5.779 ns, low 5.795 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1563 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -36.7 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (308 s)
   PASS power_ratio: idle 4.6491 mW over full 68.7466 mW is 6.76%, limit 15% (350 s)

Hand-off views of the same layout (``make -j 2 handoff HANDOFF_THREADS=3`` in the clone, run handoff-4, 6 min 48 s; lines shortened)::

   ok   trk.gds: 119,806,368 bytes, KLayout: top cell trk, 2219.960 x 1635.300 um, 513 cells
   ok   trk.lef: 49,376 bytes, met5 obstructed at 128 straps (11.8% of the outline); OpenROAD with the kit's tech LEF: BLOCK 2219.960 x 1635.300 um, 159 signal pins (68 east on met3, 34 north on met2, 57 west on met3), supply pins VDD 118 on met5 and VSS 120 on met5 at west and east
   ok   trk.v: 9,485,452 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 67951 instances, 159 ports
   ok   trk.pg.v: 25,336,553 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 185684 instances, 161 ports, 117733 fill and tap cells without a timing view
   ok   trk_ss_100C_1v60.spef: 99,331,527 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_tt_025C_1v80.spef: 97,958,772 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_ff_n40C_1v95.spef: 96,952,508 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_cruise.sdc: 5,163 bytes, ss_100C_1v60: read against trk_cruise_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 3.662 ns, hold 0.652 ns; tt_025C_1v80: read against trk_cruise_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 5.006 ns, hold 0.298 ns; ff_n40C_1v95: read against trk_cruise_ff_
   ok   trk_approach.sdc: 5,167 bytes, ss_100C_1v60: read against trk_approach_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 5.583 ns, hold 0.654 ns; tt_025C_1v80: read against trk_approach_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 7.499 ns, hold 0.298 ns; ff_n40C_1v95: read against trk_appr
   ok   trk_shift.sdc: 5,194 bytes, ss_100C_1v60: read against trk_shift_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 25.572 ns, hold 0.654 ns; tt_025C_1v80: read against trk_shift_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 27.497 ns, hold 0.298 ns; ff_n40C_1v95: read against trk_shift_ff_n4
   ok   trk_cruise_ss_100C_1v60.lib: 141,984 bytes, OpenSTA: library trk_cruise_ss_100C_1v60, insertion delay at the clock pins clk_hi 3.93, clk_host 1.42 ns
   ok   trk_cruise_tt_025C_1v80.lib: 141,962 bytes, OpenSTA: library trk_cruise_tt_025C_1v80, insertion delay at the clock pins clk_hi 2.19, clk_host 0.77 ns
   ok   trk_cruise_ff_n40C_1v95.lib: 141,963 bytes, OpenSTA: library trk_cruise_ff_n40C_1v95, insertion delay at the clock pins clk_hi 1.46, clk_host 0.51 ns
   ok   trk_approach_ss_100C_1v60.lib: 141,987 bytes, OpenSTA: library trk_approach_ss_100C_1v60, insertion delay at the clock pins clk_host 1.42, clk_lo 4.07 ns
   ok   trk_approach_tt_025C_1v80.lib: 141,964 bytes, OpenSTA: library trk_approach_tt_025C_1v80, insertion delay at the clock pins clk_host 0.77, clk_lo 2.26 ns
   ok   trk_approach_ff_n40C_1v95.lib: 141,965 bytes, OpenSTA: library trk_approach_ff_n40C_1v95, insertion delay at the clock pins clk_host 0.51, clk_lo 1.50 ns
   ok   trk_shift_ss_100C_1v60.lib: 142,061 bytes, OpenSTA: library trk_shift_ss_100C_1v60, insertion delay at the clock pins clk_scan 3.52 ns
   ok   trk_shift_tt_025C_1v80.lib: 142,038 bytes, OpenSTA: library trk_shift_tt_025C_1v80, insertion delay at the clock pins clk_scan 1.96 ns
   ok   trk_shift_ff_n40C_1v95.lib: 142,039 bytes, OpenSTA: library trk_shift_ff_n40C_1v95, insertion delay at the clock pins clk_scan 1.27 ns
   handoff views: all 19 read back in build/handoff/views

Record run on the same clone after ``make signoff`` (``signoff run signoff/trk.toml --record -j 8 --out build/signoff/record``, 16 minutes), last line as printed::

   SIGNOFF OPEN trk (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are ``runs/signoff.csv`` of commit ``f4684ea``. Release run on the same clone, brought to ``f4684ea`` (records and documents only) (``signoff run signoff/trk.toml --release -j 8 --out build/signoff/release``, run release-1.0, 14 minutes), verdict lines as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        18 of 18 items passed, 20 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  crossings    12 of 12 items passed, 78 s
   FAIL  antenna      0 of 1 items passed, 90 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 193 s
   FAIL  electrical   10 of 28 items passed, 203 s
   PASS  corners      15 of 15 items passed, 204 s
   FAIL  slack        86 of 87 items passed, 228 s
   PASS  macros       11 of 11 items passed, 242 s
   PASS  power        6 of 6 items passed, 278 s
   PASS  clocks       24 of 24 items passed, 329 s
   PASS  constrained  26 of 26 items passed, 329 s
   PASS  sdc          32 of 32 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 330 s
   PASS  ir           2 of 2 items passed, 390 s
   FAIL  routing      4 of 16 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 478 s
   PASS  rtl          6 of 6 items passed, 504 s
   FAIL  lvs          10 of 11 items passed, 532 s
   PASS  mutants      2 of 2 items passed, 596 s
   FAIL  drc          3 of 14 items passed, 827 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars the pending rows do not hold items open, so routing, antenna, drc, lvs, slack and electrical fail; record passes against the figures recorded from this layout. Release 1.0 is marked on this layout with these verdicts (README, section Release).
