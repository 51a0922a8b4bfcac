Clock skew with falling-edge sinks
==================================

The RTL of ``ce129fa`` places three of the kit's falling-edge flops
(``sky130_fd_sc_hd__dfrtn_1`` in ``trk_reset_fall``) on the gated ``clk_core``
trees of the averager, the detection list and the tracker. On release build
rel19's final layout ``scripts/sta/clock_skew.tcl`` refused them at every mode
and corner::

   FAIL clock_skew: u_avg.u_macro_rst.u_flop/CLK_N captures on the falling edge, which this check does not trace

Change
------

The check now times a falling-edge sink from the fall latency of ``clk_core`` at
its pin, and finds the worst pair for each pair of edges (later sink on the
rise or fall edge, earlier sink on the rise or fall edge). At the node where two
clock paths part, a pair on one edge is credited with that edge's late minus
early arrival at the node, as before. A pair of a rising-edge and a
falling-edge sink gets the smaller of the rise and fall credits. Its shared
cells carry a rise to one sink and a fall to the other, so the true credit lies
between the two. Arrivals are read only from the same edge of ``clk_core``, so
a sink behind an inverting cell fails whatever the cell is called. The check by
name for inverters in the tree stays.

``scripts/sta/insertion_delay.tcl`` read every stage of the breakdown on the
rise, also for a falling-edge sink. Its totals were right, but the leaf stage of
such a sink ran from a rise to a fall. It now reads each stage on the sink's
edge and from the same edge of the port clock. ``clock_slew.tcl`` already reads
the rise and fall slew at every pin of the clock nets, the three ``CLK_N`` pins
among them (0.163, 0.103 and 0.179 ns at ss, rise). ``clock_edges.tcl`` measures
only from the ports to ``clk_core``. Neither was changed.

Run skew-1
----------

The check read rel19's ``6_final.odb`` with the parasitics that rel19's
sign-off command wrote, in cruise and approach at ss, tt and ff, 2 threads for
each mode and corner (5 min 27 s in all)::

   STA_WORK=<work> STA_SPEF_DIR=<rel19>/build/signoff/full/parasitics \
     scripts/sta/run_checks.sh clock_skew <rel19>/build/flow/results/sky130hd/trk/base/6_final.odb \
     "ss tt ff" constraints/trk_cruise.sdc constraints/trk_approach.sdc

   FAIL clock_skew: clk_core skew 1.029 ns with derates below the common point, 0.801 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9622 pins, 3 on the falling edge)
   clock_skew: later sink on the rise edge, earlier on the fall edge, with derates 1.029 ns, from u_avg.u_macro_rst.u_flop/CLK_N to u_report.g_entry[1].data[4]$_DFFE_PN0P_/CLK, parting at clk_core_trunk_buf_1/X
   clock_skew: later sink on the rise edge, earlier on the rise edge, with derates 0.819 ns, from u_cfar_dn.s4_thr[26]$_DFF_PN0_/CLK to u_report.g_entry[1].data[4]$_DFFE_PN0P_/CLK, parting at clk_core_trunk_buf_1/X
   clock_skew: later sink on the fall edge, earlier on the fall edge, with derates 0.347 ns, from u_avg.u_macro_rst.u_flop/CLK_N to u_detlist.u_macro_rst.u_flop/CLK_N, parting at clk_core_trunk_buf_1/X
   FAIL clock_skew: 2 of 6 sessions failed; worst: clk_core skew 1.032 ns with derates below the common point, 0.804 ns without, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9622 pins, 3 on the falling edge)

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Cruise, derated / without
     - Approach, derated / without
     - Rising-edge sinks only, derated
   * - rel16
     - ss
     - 0.852 / 0.617 ns
     -
     - (no falling-edge sinks)
   * - rel17
     - ss
     - 0.869 / 0.633 ns
     -
     - (no falling-edge sinks)
   * - rel19
     - ss
     - 1.029 / 0.801 ns, FAIL
     - 1.032 / 0.804 ns, FAIL
     - 0.819 ns
   * - rel19
     - tt
     - 0.592 / 0.463 ns, PASS
     - 0.597 / 0.468 ns, PASS
     - 0.488 ns
   * - rel19
     - ff
     - 0.352 / 0.269 ns, PASS
     - 0.357 / 0.273 ns, PASS
     - 0.311 ns

At every corner the worst pair is ``u_avg.u_macro_rst.u_flop/CLK_N`` on the
falling edge against a report register on the rising edge
(``u_report.g_entry[1].data[4]`` at ss, ``u_report.word_sel[1]`` at tt and ff),
parting at ``clk_core_trunk_buf_1/X``. The falling-edge sinks are early because
the tree passes a fall faster than a rise. At that flop the late latency is
2.861 ns on the fall and 3.217 ns on the rise at ss, and the flow's balance
reads rise arrivals only. Among the rising-edge sinks rel19 gives 0.819 ns at
ss, less than rel16 and rel17. At tt the check passes by 3 to 8 ps.

Cross-check
-----------

A copy of the earlier script that leaves out the three falling-edge sinks gave
0.819 ns (0.588 ns without derates) at ss in cruise, between the same two sinks
as the new rise-to-rise line. The timer's own figures agree with the worst pair.
The arrivals of ``get_property`` at the two sinks are 3.7026 ns (late, rise) and
8.3592 ns (early, fall, that is 2.5722 ns after the fall at 5.787 ns). The
setup check of ``report_checks`` into ``u_avg.u_macro_rst.u_flop/D`` from the
rising-edge ``u_clocks.u_rst_core.stage2`` credits 0.1013 ns of clock
reconvergence pessimism. That equals the script's fall credit at
``clk_core_trunk_buf_1/X``, which is below the rise credit of 0.1170 ns. So
3.7026 - 2.5722 - 0.1013 = 1.029 ns. The same report shows this half-cycle
path at -0.912 ns setup slack in cruise at ss.

Failing inputs
--------------

Each case is a scratch copy of rel19's ``6_final.odb`` with one cell added or
replaced, timed in cruise at ss with rel19's SPEF (the new nets have no
parasitics).

.. list-table::
   :header-rows: 1

   * - Input
     - Verdict
   * - ``clkdlybuf4s50_1`` before ``u_avg.u_macro_rst.u_flop/CLK_N``
     - clock_skew FAIL, 0.962 ns. The delayed sink is the later one of the
       fall-to-fall pair (0.866 ns), but not of the worst pair.
   * - ``dlygate4sd3_1`` before ``u_avg.u_macro_rst.u_flop/CLK_N``
     - clock_skew FAIL, 1.304 ns (1.057 ns without derates), from
       ``u_tracker.u_macro_rst.u_flop/CLK_N`` (fall) to
       ``u_avg.u_macro_rst.u_flop/CLK_N`` (fall)
   * - ``clkinv_1`` before ``u_tracker.u_macro_rst.u_flop/CLK_N``
     - clock_skew FAIL, ``skew_test_inverter inverts clk_core, which this check does not trace``
   * - ``nand2_1`` with both inputs on the clock net before
       ``u_tracker.u_macro_rst.u_flop/CLK_N``
     - clock_skew FAIL, ``no clk_core rise arrival from the rise edge at skew_test_nand/Y``.
       insertion_delay FAIL, the sink is 6 cells below ``clk_core``.
   * - ``clkinv_4`` in place of the ``clkbuf_4`` leaf of
       ``u_tracker.u_macro_rst.u_flop`` (11 pins)
     - clock_skew FAIL on the inverter by name. insertion_delay FAIL,
       ``no clk_core rise arrival from the rise edge at skew_test_leaf_inverter/Y``,
       where the earlier script did not notice it and gave its usual 3.703 ns.

With the breakdown limited to the three falling-edge sinks, the earlier
insertion delay script gave the latest of them (``u_detlist.u_macro_rst.u_flop``,
3.020 ns at ss in cruise) a leaf stage of 0.029 ns and a branch stage of
0.794 ns. The changed script gives 0.431 and 0.649 ns, with the same total. The
insertion delay figures of rel19 are unchanged at every mode and corner (3.703
and 3.721 ns at ss, FAIL), since no falling-edge sink is the latest below its
root cell.

Not checked here: the targets ``make signoff-clock_skew`` and
``make signoff-insertion_delay`` themselves, which run the same
``run_checks.sh`` lines.
