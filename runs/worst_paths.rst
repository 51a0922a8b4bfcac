Worst paths
===========

The worst path of each mode from run signoff-3 (route-4 layout, the command's
extracted parasitics, 5% OCV), taken from the sign-off command's timing reports:
setup at ss_100C_1v60 and hold at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack (ns)
     - startpoint
     - endpoint
   * - cruise
     - setup
     - -1.592
     - ``u_tracker.g_lane[2].u_lane.range_dir$_DFF_PN0_``
     - ``u_tracker.g_lane[2].u_lane.far_q$_DFF_PN0_``
   * - cruise
     - hold
     - -0.046
     - ``u_detlist.over_count[2]$_DFF_PN0_``
     - ``u_ingest.u_regs.det_drops[2]$_DFFE_PN0P_``
   * - approach
     - setup
     - +2.488
     - ``u_clocks.u_rst_hi.stage2$_DFF_PN0_``
     - ``u_clocks.en_hi_q$_DFF_N_``
   * - approach
     - hold
     - -0.046
     - ``u_detlist.over_count[2]$_DFF_PN0_``
     - ``u_ingest.u_regs.det_drops[2]$_DFFE_PN0P_``
   * - shift
     - setup
     - +3.496
     - ``u_clocks.en_hi_token_q$_DFFE_PN0P_``
     - ``u_clocks.en_hi_q$_DFF_N_``
   * - shift
     - hold
     - -0.046
     - ``u_detlist.over_count[2]$_DFF_PN0_``
     - ``u_ingest.u_regs.det_drops[2]$_DFFE_PN0P_``

In approach and shift the worst setup path is on ``clk_hi``, between registers of
the rate mux; every ``clk_core`` path meets its period there.

The cruise setup path has 1.18, 1.63 and 1.16 ns of wire delay on three nets,
each driven by a repair buffer across the die::

   5  336.0475    0.1171    0.3341    6.3859 v place18388/X (sky130_fd_sc_hd__buf_16)
   7   38.7598    0.0800    1.1763    7.5622 v place18387/X (sky130_fd_sc_hd__buf_16)
   2  675.3666    0.5166    0.4660    8.3850 v place17120/X (sky130_fd_sc_hd__clkbuf_16)
   1    5.5717    0.0771    1.6266   10.0117 v _053061_/X (sky130_fd_sc_hd__and2_4)
   2  373.7281    0.3438    0.4283   12.8005 ^ place13785/X (sky130_fd_sc_hd__buf_16)
   2   18.0783    0.2299    1.1579   13.9584 v _053159_/Y (sky130_fd_sc_hd__a21oi_4)

The same path ended at -0.970 ns on route-3 and at -0.038 ns after the repair at
global route of grt-19.
