Sign-off of release build rel16
===============================

Verdict lines of ``make signoff`` in the clone of release build rel16 (signoff-10): the sign-off command (all checks, 8 jobs) and the own checks on its parasitics, with the main failing items, as the tools printed them. The clone lay beside the project's parent folder, so ``lock`` was judged. Its build folder was seeded from rel13's: synthesis to the detailed route and the route's extraction were skipped, their inputs' content being that of rel13 (RTL of ``cb729ed``, flow of ``9832387``); the ECO stage ran with the flow of ``91b9d46`` (trial E3, ``analysis_rel13.rst``: the changed nets estimated at twice the wire RC), while the clone held that file as a local change of ``8a4f984``; the clone was then brought to ``91b9d46``, whose ``flow/eco.tcl`` is the same file byte for byte, so the stage was skipped, and ``make signoff`` ran fill, GDS, the sign-off and the own checks (31 minutes).

signoff-10::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        18 of 18 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  crossings    12 of 12 items passed, 82 s
   OPEN  antenna      0 of 1 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  macros       11 of 11 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 205 s
   OPEN  electrical   10 of 28 items passed, 214 s
   PASS  corners      15 of 15 items passed, 217 s
   OPEN  slack        86 of 87 items passed, 238 s
   PASS  clocks       24 of 24 items passed, 345 s
   PASS  constrained  26 of 26 items passed, 345 s
   PASS  sdc          32 of 32 items passed, 345 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  power        6 of 6 items passed, 368 s
   OPEN  routing      4 of 17 items passed, 427 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  rtl          6 of 6 items passed, 518 s
   OPEN  lvs          10 of 11 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 596 s
   OPEN  drc          3 of 13 items passed, 867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
   figures: bench_update_latency_cycles=760 bench_bins_per_kcycle=1000 bench_sustained_from_ns=13055 bench_sustained_to_ns=3.686e+05 bench_idle_from_ns=64398 bench_idle_to_ns=2.9061e+05 synth_cells=63106 die_area_um2=3.6303e+06 core_area_um2=3.5675e+06 cell_area_um2=6.7506e+05 wire_length_um=3.9445e+06 power_mw=146.35 period_ns=11.574 setup_slack_ns=-0.87703 hold_slack_ns=0.067645 timed_endpoints=77839 exceptions=22 excepted_endpoints=558 max_delays_ns=68.935
   SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Items that fail, shortened to their first entries and without their pending notes::

   fail nets: 774 nets break an antenna rule: _000012_ on met3 at u_tracker.error_q[5]$_DFF_PN0_/D (ratio 1086.28, at most 400.00), _000082_ on met2 at u_tracker.u_mul.product[15]$_DFF_PN0_/D (ratio 492.11, at most 400.00), _000168_ on met3 at u_cfar_dn.s2_sum[25]$_DFF_PN0_/D (ratio 1341.61, at most 400.00) and 771 more; se
   fail slew/cruise/ss_100C_1v60: 1110 pins over; worst u_host.g_word[12].u_gate.u_icg_13/GATE 7.694 ns (at most 0.75), u_host.g_word[12].u_gate.u_icg_12/GATE 7.694 ns (at most 0.75)
   fail capacitance/cruise/ss_100C_1v60: 18 pins over; worst _105322_/Y 272.8 fF (at most 50.36), _105321_/Y 271.2 fF (at most 50.36)
   fail setup/cruise/ss_100C_1v60: -0.87703 ns (at least 0), u_clocks.u_rst_core.stage2$_DFF_PN0_/Q to u_ingest.u_gate_out.u_icg_1/GATE; 13 of 20112 endpoints miss, by 6.474 ns in all
   fail rules/Short/met1: 5833 in /var/cache/jacksmelt-trk/rel16/signoff/full/routing/violations.txt: VDD and _003063_ at 694.830 1022.720 um, VDD and _004794_ at 1233.030 1131.690 um, VDD and _004794_ at 1233.260 1131.690 um and 5830 more
   fail shorts: 232 shorts: VSS [TAP_TAPCELL_ROW_187_2412/VGND (181.01, 512.72)] with VDD [TAP_TAPCELL_ROW_187_2412/VPWR (181.01, 512.72)] with net3029 [_052934_/A (645.61, 795.60)], _006113_ [_052947_/Y (549.70, 809.20)] with _017740_ [_065317_/Y (543.03, 588.88)], net3815 [_053006_/B (1344.35, 469.20)] with net3805 [_0530
   fail rule/m1.2: 1473 of 'm1.2 : min. m1 spacing : 0.14um' at (1808.20, 1167.82) in trk, (1803.71, 1165.78) in trk, (1804.35, 1165.47) in trk and 1470 more
   fail setup_slack_ns: -0.87703, recorded as -1.5285 (within 0.231)

The router's count in the sign-off is 11,517 (5,833 met1 shorts, 2,104 met2 shorts, 2,231 met1 spacing, 880 met2 spacing and fewer on the other layers and cuts), with 3,566 shorts between nets; the DRC deck's markers add up to 2,442 (1,473 m1.2, 618 m2.2, 158 m1.7, 102 m3.2 and fewer of six other rules).

Worst slack of each mode and corner, from the sign-off's slack check (ns)::

   mode      corner          setup     hold
   cruise    ss_100C_1v60    -0.8770   +0.3798
   cruise    tt_025C_1v80    +4.0228   +0.1564
   cruise    ff_n40C_1v95    +4.5308   +0.0676
   approach  ss_100C_1v60    +2.5231   +0.3798
   approach  tt_025C_1v80    +4.0228   +0.1564
   approach  ff_n40C_1v95    +4.5308   +0.0676
   shift     ss_100C_1v60    +3.5771   +0.3798
   shift     tt_025C_1v80    +4.5030   +0.1564
   shift     ff_n40C_1v95    +4.8560   +0.0676

The 13 setup endpoints that miss are the enables of the ingest unit's output clock gates (``u_ingest.u_gate_out``), one register of ``u_ingest.u_regs`` and two report FIFO data inputs.

Own checks::

   FAIL command: SIGNOFF FAIL trk (not signed off): 23 passed; failed: record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults (873 s)
   FAIL clock_skew: 2 of 6 sessions failed; worst: clk_core skew 0.852 ns with derates below the common point, 0.617 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9524 pins) (228 s)
   FAIL clock_slew: 3 of 9 sessions failed; worst: worst clock-path slew 0.8176 ns at clk_branch_det_23/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 3 of 12421 pins over) (344 s)
   FAIL insertion_delay: 2 of 6 sessions failed; worst: insertion delay 3.828 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (234 s)
   PASS utilization: starting utilization 43.78%, target 44.0% within 0.5 points, final 61.17% (3 s)
   PASS scan_shift: 8 chains of 89 to 1358 flops shifted intact, standby set before shift (75 s)
   PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (9 s)
   PASS rate_switch_ff: ff, shortest clk_core phase high 5.782 ns, low 5.792 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1520 s)
   PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -37.0 ps from clk_lo to clk_core, limit 60 ps either way (ss_100C_1v60, trk_approach, no derates) (311 s)
   PASS rate_switch_ss: ss, shortest clk_core phase high 5.779 ns, low 5.795 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (1545 s)
   PASS power_ratio: idle 4.6679 mW over full 68.9545 mW is 6.77%, limit 15% (341 s)

Clock-tree pins over the slew limit at ss in cruise: ``clk_branch_det_23/A`` 0.818 ns, ``clk_root_free_4/A`` 0.793 ns, ``clk_root_free_5/A`` 0.791 ns (rel13: 0.798, 0.779, 0.777 ns). Skew at ss is 0.852 ns with derates below the common point and 0.617 ns without (rel13: 0.832 and 0.598 ns); which of the ECO stage's 1,312 re-routed nets moved the clock figures was not read.

Hand-off views of the same layout (``make -j 2 handoff HANDOFF_THREADS=3`` in the clone, run handoff-5, 6 min 39 s; lines shortened)::

   ok   trk.gds: 120,233,410 bytes, KLayout: top cell trk, 2219.960 x 1635.300 um, 516 cells
   ok   trk.lef: 49,376 bytes, met5 obstructed at 128 straps (11.8% of the outline); OpenROAD with the kit's tech LEF: BLOCK 2219.960 x 1635.300 um, 159 signal pins (68 east on met3, 34 north on met2, 57 west on met3), supply pins VDD 118 on met5 and VSS 120 on met5 at west and east
   ok   trk.v: 9,507,666 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 68252 instances, 159 ports
   ok   trk.pg.v: 25,370,270 bytes, OpenSTA with the cell and SRAM Liberty: linked trk, 185914 instances, 161 ports, 117662 fill and tap cells without a timing view
   ok   trk_ss_100C_1v60.spef: 99,808,179 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_tt_025C_1v80.spef: 98,432,010 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_ff_n40C_1v95.spef: 97,416,916 bytes, OpenSTA on the linked trk.v: every loaded net annotated, none in part (341 drivers without a load have none)
   ok   trk_cruise.sdc: 5,163 bytes, ss_100C_1v60: read against trk_cruise_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 3.656 ns, hold 0.644 ns; tt_025C_1v80: read against trk_cruise_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 5.002 ns, hold 0.291 ns; ff_n40C_1v95: read against trk_cruise_ff_
   ok   trk_approach.sdc: 5,167 bytes, ss_100C_1v60: read against trk_approach_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 5.298 ns, hold 0.646 ns; tt_025C_1v80: read against trk_approach_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 7.330 ns, hold 0.292 ns; ff_n40C_1v95: read against trk_appr
   ok   trk_shift.sdc: 5,194 bytes, ss_100C_1v60: read against trk_shift_ss_100C_1v60.lib in a top, check_setup clean, port slack setup 25.281 ns, hold 0.644 ns; tt_025C_1v80: read against trk_shift_tt_025C_1v80.lib in a top, check_setup clean, port slack setup 27.325 ns, hold 0.290 ns; ff_n40C_1v95: read against trk_shift_ff_n4
   ok   trk_cruise_ss_100C_1v60.lib: 141,985 bytes, OpenSTA: library trk_cruise_ss_100C_1v60, insertion delay at the clock pins clk_hi 3.95, clk_host 1.43 ns
   ok   trk_cruise_tt_025C_1v80.lib: 141,962 bytes, OpenSTA: library trk_cruise_tt_025C_1v80, insertion delay at the clock pins clk_hi 2.21, clk_host 0.77 ns
   ok   trk_cruise_ff_n40C_1v95.lib: 141,963 bytes, OpenSTA: library trk_cruise_ff_n40C_1v95, insertion delay at the clock pins clk_hi 1.47, clk_host 0.51 ns
   ok   trk_approach_ss_100C_1v60.lib: 141,987 bytes, OpenSTA: library trk_approach_ss_100C_1v60, insertion delay at the clock pins clk_host 1.43, clk_lo 4.08 ns
   ok   trk_approach_tt_025C_1v80.lib: 141,964 bytes, OpenSTA: library trk_approach_tt_025C_1v80, insertion delay at the clock pins clk_host 0.77, clk_lo 2.27 ns
   ok   trk_approach_ff_n40C_1v95.lib: 141,965 bytes, OpenSTA: library trk_approach_ff_n40C_1v95, insertion delay at the clock pins clk_host 0.51, clk_lo 1.50 ns
   ok   trk_shift_ss_100C_1v60.lib: 142,063 bytes, OpenSTA: library trk_shift_ss_100C_1v60, insertion delay at the clock pins clk_scan 3.54 ns
   ok   trk_shift_tt_025C_1v80.lib: 142,038 bytes, OpenSTA: library trk_shift_tt_025C_1v80, insertion delay at the clock pins clk_scan 1.96 ns
   ok   trk_shift_ff_n40C_1v95.lib: 142,039 bytes, OpenSTA: library trk_shift_ff_n40C_1v95, insertion delay at the clock pins clk_scan 1.27 ns
   handoff views: all 19 read back in build/handoff/views

Record run on the same clone after ``make signoff`` (``signoff run signoff/trk.toml --record -j 8 --out build/signoff/record``, 16 minutes), last line as printed::

   SIGNOFF OPEN trk (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures are ``runs/signoff.csv`` of commit ``fef44a1``. Release run on the same clone, brought to ``fef44a1`` (records and documents only) (``signoff run signoff/trk.toml --release -j 8 --out build/signoff/release``, run release-1.1, 15 minutes), verdict lines as printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        18 of 18 items passed, 25 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  crossings    12 of 12 items passed, 92 s
   FAIL  antenna      0 of 1 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  macros       11 of 11 items passed, 214 s
   FAIL  electrical   10 of 28 items passed, 217 s
   PASS  corners      15 of 15 items passed, 220 s
   FAIL  slack        86 of 87 items passed, 246 s
   PASS  constrained  26 of 26 items passed, 385 s
   PASS  clocks       24 of 24 items passed, 385 s
   PASS  sdc          32 of 32 items passed, 385 s
   PASS  exceptions   3 of 3 items passed, 385 s
   PASS  power        6 of 6 items passed, 456 s
   FAIL  routing      4 of 17 items passed, 467 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  equiv        6 of 6 items passed, 501 s
   PASS  rtl          6 of 6 items passed, 539 s
   FAIL  lvs          10 of 11 items passed, 602 s
   PASS  mutants      2 of 2 items passed, 610 s
   FAIL  drc          3 of 13 items passed, 886 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL trk (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars the pending rows do not hold items open, so routing, antenna, drc, lvs, slack and electrical fail; record passes against the figures recorded from this layout. Release 1.1 is marked on this layout with these verdicts (README, section Release).

Each rate switch of the two netlist simulations on rel16's SDF (own checks rate_switch_ss and rate_switch_ff), as their logs give it: the time of the switch, the clock switched to, the stream's state then, the time from the switch to ``rate_ack`` and the sweeps cut so far. The runs reset the core between most switches and check each cut count against the sweep error count before the reset; each run makes eight switches, of which its summary counts 7 rate changes, and the seventh switch falls just before a reset and awaits no acknowledge. Both runs end with the sweep error count equal to the cut sweeps (41 pair reports at ss, 42 at ff).

ss::

   time (ns)    to      stream at the switch                 rate_ack after   cut
     64101.617  clk_lo  at bin 141 of an up sweep                  109.0 ns   1
    218759.408  clk_hi  at bin 78 of a down sweep                   93.0 ns   1
    327260.120  clk_lo  between the sweeps of a pair               109.0 ns   0
    483662.507  clk_hi  at bin 353 of an up sweep                   96.0 ns   1
    588500.981  clk_lo  at bin 64 of an up sweep                    99.0 ns   1
    636379.981  clk_hi  between the sweeps of a pair                86.0 ns   1
    663829.981  clk_lo  just before the reset                   not awaited   -
    757515.231  clk_hi  between pairs                               96.0 ns   0

ff::

   time (ns)    to      stream at the switch                 rate_ack after   cut
     64101.617  clk_lo  at bin 141 of an up sweep                  109.0 ns   1
    218759.408  clk_hi  at bin 78 of a down sweep                   93.0 ns   1
    327250.120  clk_lo  between the sweeps of a pair               101.0 ns   0
    483645.146  clk_hi  at bin 353 of an up sweep                  102.0 ns   1
    597132.270  clk_lo  at bin 191 of a down sweep                  96.0 ns   1
    643898.270  clk_hi  between the sweeps of a pair                91.0 ns   1
    684341.270  clk_lo  just before the reset                   not awaited   -
    778724.351  clk_hi  at bin 41 of an up sweep                    90.0 ns   1

The power ratio (``scripts/power/power_ratio.sh``, own check power_ratio) is the standard cells' power at tt_025C_1v80 on the sign-off's tt SPEF of rel16, with the activity of netlist simulations of the final netlist at the cruise rate: the full-load window of the workload run from 13,055 to 368,597 ns and the idle window of the idle run from 64,398 to 290,612 ns, every pin of 238,862 annotated from the VCD (4.668 mW idle over 68.955 mW full, 6.77%, against the specification's 15%).
