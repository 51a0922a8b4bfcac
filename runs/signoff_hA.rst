Sign-off of trial hA's routed layout
====================================

Verdict lines of the sign-off command on trial hA's routed layout (signoff-5, all checks), of the checks that read the netlist after the tree nets were renamed (signoff-5b, ``--only``), and of the own checks on signoff-5b's parasitics. The record is ``flow_route_convergence.rst``. The lock line gives its reason in other words; every other line is as the tools printed it.

signoff-5::

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   ERROR rtl          0 of 1 items passed, 12 s
   ERROR structure    0 of 1 items passed, 12 s
   ERROR crossings    0 of 1 items passed, 12 s
   ERROR equiv        0 of 1 items passed, 12 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        18 of 18 items passed, 23 s
   PASS  placement    4 of 4 items passed, 61 s
   ERROR power        0 of 1 items passed, 82 s
   ERROR ir           0 of 1 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 96 s
   OPEN  antenna      0 of 1 items passed, 120 s
   PASS  grid         7 of 7 items passed, 125 s
   FAIL  parasitics   0 of 3 items passed, 178 s
   OPEN  electrical   16 of 28 items passed, 181 s
   PASS  corners      15 of 15 items passed, 182 s
   OPEN  slack        77 of 87 items passed, 208 s
   PASS  macros       11 of 11 items passed, 253 s
   PASS  constrained  26 of 26 items passed, 305 s
   OPEN  clocks       21 of 24 items passed, 305 s
   PASS  exceptions   3 of 3 items passed, 305 s
   PASS  sdc          32 of 32 items passed, 305 s
   ERROR gatesim      12 of 13 items passed, 328 s
   OPEN  routing      4 of 17 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 517 s
   OPEN  lvs          10 of 11 items passed, 572 s
   OPEN  drc          3 of 12 items passed, 959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 20 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 13 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

signoff-5b::

   PASS  structure    6 of 6 items passed, 24 s
   PASS  crossings    12 of 12 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 163 s
   OPEN  electrical   16 of 28 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 173 s
   OPEN  slack        77 of 87 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 313 s
   PASS  rtl          6 of 6 items passed, 318 s
   OPEN  clocks       21 of 24 items passed, 322 s
   PASS  power        6 of 6 items passed, 338 s
   PASS  ir           2 of 2 items passed, 386 s
   FAIL  record       3 of 5 items passed, 0 s
   figures: power_mw=138.38 period_ns=11.574 setup_slack_ns=-2.3658 hold_slack_ns=-0.18912
   SIGNOFF FAIL trk (not signed off): 8 passed; failed: record; open: slack, clocks, electrical; not run: lock, design, bench, coverage, mutants, size, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults

Own checks::

   FAIL clock_skew: 4 of 6 sessions failed; worst: clk_core skew 1.501 ns with derates below the common point, 1.241 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9513 pins) (267 s)
   FAIL clock_slew: 9 of 9 sessions failed; worst: worst clock-path slew 1.5933 ns at clk_branch_avg_8/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 17 of 11624 pins over) (406 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 4.344 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (269 s)
   FAIL utilization: starting utilization 40.85%, target 44.0% within 0.5 points, final 56.33% (3 s)
   PASS scan_shift: 8 chains of 89 to 1357 flops shifted intact, standby set before shift (89 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (18 s)
   FAIL clock_edges: 1 of 9 sessions failed; worst: fall minus rise -106.0 ps from clk_scan to clk_core, limit 60 ps either way (ss_100C_1v60, trk_shift, no derates) (372 s)
   PASS power_ratio: idle 4.3326 mW over full 60.9864 mW is 7.10%, limit 15% (421 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.780 ns, low 5.794 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2058 s)
   FAIL rate_switch_ss: ss, 1 errors, shortest phase high 5.782 ns, low 5.792 ns (limit 5.7 ns), see build/signoff/own/netsim/rate_switch_ss/sim.log (2081 s)
