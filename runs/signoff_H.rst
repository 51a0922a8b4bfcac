Sign-off of trial H's routed layout
===================================

Verdict lines of the sign-off command on trial H's routed layout (signoff-7, all checks, 8 jobs, 858 s) and of the own checks on its parasitics, with the main failing items. The layout (RTL of ``a2cbc3c``, the flow of ``7ac7af4`` with no repair between the global routes) was routed with the router's passes capped at 0 to 8 and left 23,550 violations; it was filled and written to GDS without the ECO stage, in a clone of commit ``1adac87`` whose placement hook put the detection list above the pair as ``8dd90ca`` does and whose settings skipped the repairs between the global routes as ``7ac7af4`` does (its hooks differ from ``7ac7af4`` only in comments and in a bound on the incremental route's passes, set on the one incremental route of its global-route step, after a power recovery that was not enabled and changed no net). The record is the route record "Detailed route convergence on the new floorplan", section "Trial H routed". The lock line gives its reason in other words; every other line is as the tools printed it.

signoff-7::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  bench        18 of 18 items passed, 24 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  crossings    12 of 12 items passed, 79 s
   OPEN  antenna      0 of 1 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 162 s
   OPEN  electrical   10 of 28 items passed, 162 s
   PASS  corners      15 of 15 items passed, 163 s
   OPEN  slack        83 of 87 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  constrained  26 of 26 items passed, 307 s
   FAIL  clocks       24 of 25 items passed, 307 s
   PASS  macros       11 of 11 items passed, 307 s
   PASS  sdc          32 of 32 items passed, 307 s
   PASS  exceptions   3 of 3 items passed, 307 s
   PASS  power        6 of 6 items passed, 348 s
   OPEN  routing      4 of 18 items passed, 388 s
   PASS  ir           2 of 2 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 423 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  rtl          6 of 6 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 559 s
   OPEN  lvs          10 of 11 items passed, 569 s
   OPEN  drc          3 of 15 items passed, 852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       18 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=62903 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.666e+05 wire_length_um=3.9754e+06 power_mw=145.45 period_ns=11.574 setup_slack_ns=-1.6671 hold_slack_ns=-0.011756 timed_endpoints=77809 exceptions=22 excepted_endpoints=558 max_delays_ns=68.935
   SIGNOFF FAIL trk (not signed off): 21 passed; failed: clocks, record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Items that fail, shortened to their first entries::

   fail pending/*: nothing fails under the pending row trk:clocks: remove the row
   fail setup/cruise/ss_100C_1v60: -1.6671 ns (at least 0), u_report.queue_head[0]$_DFFE_PN0P_/Q to u_report.rb_pending$_DFF_PN0_/D; 571 of 20102 endpoints miss, by 364.4 ns in all
   fail hold/cruise/ff_n40C_1v95: -0.011756 ns (at least 0), u_host.g_word[13].word[45]$_DFF_P_/Q to u_host.g_word[15].word[41]$_DFF_P_/SCD; 5 of 20087 endpoints miss, by 0.04256 ns in all
   fail slew/cruise/ss_100C_1v60: 2681 pins over; worst u_host.g_word[13].u_gate.u_icg_14/GATE 8.047 ns (at most 0.75)
   fail capacitance/cruise/ss_100C_1v60: 43 pins over; worst _079596_/Y 465.4 fF (at most 115.4)
   fail nets: 775 nets break an antenna rule
   fail shorts: 6562 shorts (routing); 441 shorts (lvs)
   fail rule/m1.2: 2879 (drc); rule/m2.2: 1009; rule/m1.7: 259; rule/m3.2: 147 and more
   fail core_area_um2 3.5675e+06, recorded as 3.4722e+06; power_mw 145.45, recorded as 153.96; wire_length_um 3.9754e+06, recorded as 3.7014e+06 (record)

Own checks (``make signoff-timing`` and the two rate-switch simulations on the command's parasitics)::

   FAIL clock_skew: 4 of 6 sessions failed; worst: clk_core skew 0.996 ns with derates below the common point, 0.765 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9524 pins) (223 s)
   FAIL clock_slew: 6 of 9 sessions failed; worst: worst clock-path slew 1.1376 ns at clk_root_free_5/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 1 of 12387 pins over) (333 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 3.823 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (225 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -26.9 ps from clk_scan to clk_core, limit 60 ps either way (ff_n40C_1v95, trk_shift, no derates) (303 s)
   PASS utilization: starting utilization 43.61%, target 44.0% within 0.5 points, final 60.41% (3 s)
   PASS scan_shift: 8 chains of 89 to 1358 flops shifted intact, standby set before shift (62 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (8 s)
   PASS power_ratio: idle 4.7278 mW over full 68.0491 mW is 6.95%, limit 15% (329 s)
   PASS rate_switch_ss: ss, shortest clk_core phase high 5.787 ns, low 5.787 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1392 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.779 ns, low 5.795 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1312 s)

Against signoff-6 (trial cRw36): the clocks check of the command passes (register clock-pin slew at tt 128.2 ps, port skew 0.189 ns), the clk_scan edges and the rate switch at ss pass, and the report FIFO's write data meets -0.49 ns instead of -1.371 ns; skew, insertion delay, slew, setup and the router's count are worse, since the route stopped after pass 8 with more violations and no repair ran on the global routes.
