Worst paths
===========

The worst path of each mode from run signoff-4 (route-5 layout, the command's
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
     - -1.574
     - ``u_tracker.g_lane[2].u_lane.range_dir$_DFF_PN0_``
     - ``u_tracker.g_lane[2].u_lane.far_q$_DFF_PN0_``
   * - cruise
     - hold
     - -0.118
     - ``u_report.rb_det_req$_DFF_PN0_``
     - ``u_detlist.rd_en$_DFF_PN0_``
   * - approach
     - setup
     - +2.490
     - ``u_clocks.u_rst_hi.stage2$_DFF_PN0_``
     - ``u_clocks.en_hi_q$_DFF_N_``
   * - approach
     - hold
     - -0.118
     - ``u_report.rb_det_req$_DFF_PN0_``
     - ``u_detlist.rd_en$_DFF_PN0_``
   * - shift
     - setup
     - +3.496
     - ``u_clocks.en_hi_token_q$_DFFE_PN0P_``
     - ``u_clocks.en_hi_q$_DFF_N_``
   * - shift
     - hold
     - -0.118
     - ``u_report.rb_det_req$_DFF_PN0_``
     - ``u_detlist.rd_en$_DFF_PN0_``

In approach and shift the worst setup path is on ``clk_hi``, between registers of
the rate mux; every ``clk_core`` path meets its period there.

Setup in cruise
---------------

The cruise setup path is the one of route-4 (-1.592 ns there, -0.038 ns after
the repair at global route). It has 1.27, 1.45 and 1.24 ns of delay on three
nets, each driven by a repair buffer across the die::

   5  366.1021    0.1153    0.3312    6.2754 v place18388/X (sky130_fd_sc_hd__buf_16)
   7   39.9440    0.0839    1.2711    7.5465 v place18387/X (sky130_fd_sc_hd__buf_16)
   2  685.0730    0.9523    0.6815    8.5372 ^ place17120/X (sky130_fd_sc_hd__clkbuf_16)
   1    6.0752    0.0963    1.4523    9.9896 ^ _053061_/X (sky130_fd_sc_hd__and2_4)
   2  368.4359    0.1170    0.5191   12.8340 v place13785/X (sky130_fd_sc_hd__buf_16)
   2    6.6924    0.0606    1.2382   14.0722 v rebuffer22928/X (sky130_fd_sc_hd__buf_6)

On route-4 these nets were measured against the global route. A session on
the database of grt-19 routed it again and estimated the wires, and a second
read the final database with the SPEF of signoff-3 and summed the routed
length of each net per layer:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins apart
     - wire at global route
     - wire extracted
     - routed length (met1, met2, met3, met4)
   * - ``net18386`` (``place18388``)
     - 650 to 710 um
     - 0.160 pF
     - 0.314 pF
     - 775, 902, 196, 88 um
   * - ``net17118`` (``place17120``)
     - 760 um
     - 0.157 pF
     - 0.669 pF
     - 240, 687, 1,638, 480 um
   * - ``net13783`` (``place13785``)
     - 525 um
     - 0.358 pF
     - 0.359 pF
     - 794, 976, 368, 0 um

All three nets run along the south strip above the east bank row, where the
global router keeps its overflow and the detailed router leaves most of its
violations. The detailed router takes two of them two and four times their
global length, much of it on met1 and met2, and the third was already long at
global route. The repair at global route cannot see the detours, so the path
loses about 1.5 ns between global and detailed routing (review row LR-7).

Hold
----

The hold misses grew with route-5 (-0.046 ns at ff on route-4). The worst
one, into ``u_detlist.rd_en``, has its capture clock on the gated ``clk_det``
branch, 0.91 ns after the launch clock of ``u_report.rb_det_req`` at tt::

   2.5652 ^ u_report.rb_det_req$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   3.1751 ^ u_detlist.rd_en$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
   3.4766 ^ u_detlist.rd_en$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
  -0.1943   slack (VIOLATED)

The repair at global route had left every hold path with at least 0.050 ns, so
the miss comes from the difference between the global-route estimate and the
extracted detailed routes on this path or its clock branches; which of them
moved was not traced.
