Clock-path slew on the final layout
===================================

``scripts/sta/clock_slew.tcl`` reads the late slew, rise and fall, at each pin
of the clock networks and compares it with the limit that the timer applies at
that pin: the 0.75 ns of ``set_max_transition`` in the constraints, or the
pin's Liberty limit where that is lower. The pins are those of every net in the
timer's clock network of each clock in the mode (ports, muxes, gates, buffers
and inverters, register and macro clock pins). A pin that the timer gives no
limit fails the session.

The check ran on the final layout of route-3 with the parasitics that the
sign-off command wrote in signoff-2, from the clean clone of that run, three
corners and three modes, 2 threads a session::

   STA_WORK=build/own_slew STA_SPEF_DIR=<clone>/build/signoff/full/parasitics \
     scripts/sta/run_checks.sh clock_slew <clone>/build/flow/results/sky130hd/trk/base/6_final.odb \
     "ss tt ff" constraints/trk_cruise.sdc constraints/trk_approach.sdc constraints/trk_shift.sdc

The nine sessions took 6 min 26 s in all, and every one fails::

   FAIL clock_slew: worst clock-path slew 1.9030 ns at u_ingest.fr_data[2]$_DFF_PN0_/CLK, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 20 of 13018 pins over)
   FAIL clock_slew: worst clock-path slew 1.3175 ns at u_ingest.fr_data[2]$_DFF_PN0_/CLK, limit 0.7500 ns (tt_025C_1v80, trk_cruise, 1 of 13018 pins over)
   FAIL clock_slew: worst clock-path slew 0.9189 ns at u_ingest.fr_data[2]$_DFF_PN0_/CLK, limit 0.7500 ns (ff_n40C_1v95, trk_cruise, 1 of 13018 pins over)
   FAIL clock_slew: 9 of 9 sessions failed; worst: worst clock-path slew 1.9030 ns at u_ingest.fr_data[2]$_DFF_PN0_/CLK, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 20 of 13018 pins over)

.. list-table::
   :header-rows: 1

   * - Corner
     - Cruise and approach
     - Shift
     - Worst pins
   * - ss
     - 20 of 13,018 over, worst 1.903 ns
     - 22 of 13,037 over, worst 1.903 ns
     - ``u_ingest.fr_data[2]`` clock pin 1.903 ns, the six leaf buffer inputs on
       ``clknet_5_31__leaf_clk_det_regs`` 1.012 to 1.014 ns,
       ``clkbuf_1_0__f_clk_core_free/A`` 1.010 ns, ``clkbuf_0_clk_core_free/X``
       0.931 ns, the clock pins of the up leakage bank and up bank A 0.795 ns;
       in shift also ``place20614/A`` on the ``clk_scan`` net, 0.968 ns
   * - tt
     - 1 of 13,018 over, 1.318 ns
     - 1 of 13,037 over, 1.318 ns
     - ``u_ingest.fr_data[2]`` clock pin only
   * - ff
     - 1 of 13,018 over, 0.919 ns
     - 1 of 13,037 over, 0.919 ns
     - ``u_ingest.fr_data[2]`` clock pin only

Cruise and approach give the same pins and slews, because slew does not depend on
the period. Shift adds the ``clk_scan`` nets and drops the ``clk_host`` ones.

The worst pin is the one that the sign-off command reports at tt (1,317.5 ps on
``clknet_3_6__leaf_u_ingest.clk_frame``). ``report_net`` shows why: the
clkbuf_16 driver sits at (1156, 1103) and this register at (597, 796), about
860 um away, with 0.458 pF of wire on a net of seven loads. At ss the other
misses are leaf buffer inputs at the end of long upper-level nets
(``clknet_5_31__leaf_clk_det_regs``, 0.547 pF of wire, and
``clknet_0_clk_core_free``, 0.603 pF).

Cross-check by hand
-------------------

In a separate session at ss in cruise, four pins were read with
``report_check_types -max_slew -verbose -net``, ``report_net`` and
``get_property`` (``slew_max_rise``, ``slew_max_fall``), and the first with the
clock path of ``report_checks -format full_clock_expanded -fields slew``. The
figures agree with the script to the last digit:

.. list-table::
   :header-rows: 1

   * - Pin
     - Script
     - Timer check
     - Rise / fall
   * - ``u_ingest.fr_data[2]$_DFF_PN0_/CLK``
     - 1.9030
     - 1.9030, limit 0.7500 (path report 1.9030)
     - 1.903037 / 1.761887
   * - ``clkbuf_leaf_245_clk_det_regs/A``
     - 1.0139
     - 1.0139, limit 0.7500
     - 1.013888 / 0.741045
   * - ``u_avg.u_leak_up.u_macro/clk0``
     - 0.7953
     - 0.7953, limit 0.7500
     - 0.795282 / 0.652490
   * - ``clkbuf_0_clk_core_free/X``
     - 0.9307
     - path report 0.9307
     - 0.930704 / 0.617514

Failing and passing on changed inputs
-------------------------------------

Each case ran one session through ``run_checks.sh`` with copies of the cruise
constraints under ``build/own_slew/sdc``.

.. list-table::
   :header-rows: 1

   * - Input
     - Verdict
   * - limit tightened to 0.2 ns, tt
     - FAIL, 1.3175 ns against 0.2000 ns, 666 of 13,018 pins over
   * - limit loosened to 2.0 ns, tt
     - PASS, 1.3175 ns against 1.5000 ns, 0 of 13,018 pins over
   * - limit loosened to 2.0 ns, ss
     - FAIL, 1.9030 ns against 1.5000 ns, 1 of 13,018 pins over
   * - ``set_max_transition`` removed, tt
     - FAIL, 16 of 13,018 clock pins have no slew limit, for example
       ``u_avg.u_bank_up_b.u_macro/clk0``
   * - ``3_place.odb``, no clock tree, placement estimates, ss
     - FAIL, 75.7232 ns at ``u_detlist.u_list.u_macro/clk1``, 9,632 of 9,720
       pins over

With the design limit at 2.0 ns the Liberty limits take over where they are
lower (1.4964 to 1.5067 ns on cell pins and the ports' driving cell at ss), and
only the 16 SRAM clock pins keep 2.0 ns. Without ``set_max_transition`` the SRAM clock pins have
no limit at all, since the SRAM Liberty sets none on inputs. The placed database
is timed with propagated clocks on its unbuffered clock nets, so it fails with
its real figure rather than passing on ideal clocks.

The target ``make signoff-clock_slew`` ran alone on the same files (``FINAL_ODB``,
``SIGNOFF_SPEF`` and ``OWN_WORK`` given on the command line) and ended non-zero in
370 s with the same verdict::

   FAIL clock_slew: 9 of 9 sessions failed; worst: worst clock-path slew 1.9030 ns at u_ingest.fr_data[2]$_DFF_PN0_/CLK, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 20 of 13018 pins over) (370 s)

Not checked here: the check inside a full ``make signoff`` with its summary.
