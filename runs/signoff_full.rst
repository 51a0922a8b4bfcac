Sign-off runs
=============

``make signoff`` builds the final layout, runs the sign-off command and then the
project's own checks on the same database, and ends with one line for each::

   signoff run signoff/trk.toml -j 8 --out build/signoff/full

The own checks read the command's parasitics (``build/signoff/full/parasitics``)
where it wrote them, and extract the routed database with the kit's rules where
it did not. Logs and verdicts are in ``build/signoff/own``.

Crossings
---------

The configuration lists every synchronizer of the design. The crossings check
passes on the synthesized netlist and on ``cts-3`` and ``cts-4``, with 1,053
crossings in approach (1,052 in cruise, where the low leg's enable is held by case
analysis and ``u_ack_sync`` sees no crossing):

.. list-table::
   :header-rows: 1

   * - Entry
     - Crossings
   * - ``rst_core_n`` and ``rst_host_n``, reset scheme, cruise and approach
     - 14
   * - ``rate_lo`` into ``u_en_hi_select`` and ``u_en_lo_select``
     - 2
   * - leg tokens into ``u_en_hi_token_sync`` and ``u_en_lo_token_sync``
     - 2
   * - low leg enable into ``u_ack_sync``
     - 1
   * - published write pointer into ``u_wr_sync``
     - 5
   * - free pointer into ``u_rd_sync``
     - 5
   * - FIFO words into ``host_data``, qualified by the published pointer
     - 1,024

Synthesis merges the top bit of the Gray free pointer with the top bit of the
binary one, so ``free_ptr[4]`` is listed with ``rd_gray``. ``u_ready_sync``
samples the write-side FIFO reset, which is a register of ``clk_core`` itself,
so the check sees no clock crossing there. In shift mode the resets are listed
as static, because ``scan_mode`` bypasses every reset synchronizer. The check
does not search shift mode.

Own checks on the trial trees
-----------------------------

No final layout existed yet, so the own checks ran on three clock trees:
``cts-3``, the replanned tree ``cts-4``, and ``cts-5``, the same tree on the
floorplan with routing corridors. Placement wire estimates stand in for
parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - ``cts-3``
     - ``cts-4``
     - ``cts-5``
     - Limit
   * - ``clk_core`` skew, worst over cruise and approach at ss, tt, ff
     - 4.210 ns (ss)
     - 1.114 ns (ss), 0.665 ns (tt), 0.480 ns (ff)
     - 1.375 ns (ss), 0.794 ns (tt), 0.556 ns (ff)
     - 0.6 ns
   * - insertion delay, late-derated
     - 7.560 ns (ss)
     - 4.900 ns (ss), 2.818 ns (tt)
     - 5.044 ns (ss), 2.887 ns (tt)
     - 3.5 ns
   * - fall minus rise, clock ports to ``clk_core``
     - -58.5 ps
     - -35.1 ps
     - -38.9 ps
     - 60 ps
   * - starting utilization (floorplan of each run)
     - 44.13%
     - 44.13%
     - 44.19%
     - 44%
   * - utilization after the tree (cells over the placeable area)
     - 61.00%
     - 60.10%
     - 60.51%
     -
   * - scan shift, eight chains, standby first
     - pass (89 to 1,357 flops)
     -
     -
     -
   * - four-state reset
     - pass
     -
     -
     -
   * - rate switch with SDF at ss and ff
     - pass (phases 5.775 and 5.749 ns)
     -
     -
     - 5.7 ns
   * - idle-to-full standard-cell power
     - 3.66% (2.709 of 73.972 mW)
     -
     -
     - 15%

On the later trees the latest sink is a report FIFO word register
(``u_host.g_word[8].word[10]`` on ``cts-5``), which has no root gate and sits
4.28 ns of nominal trunk and tree after ``clk_core``. Behind the root gates the
tree below each gate takes 3.1 to 3.2 ns against its budget of 1.6 ns, so every
group is over 3.5 ns at ss. The skew at ss runs from 3.67 ns at a divider
register of the up detector to that FIFO word::

   stage      budget  latest              gate_avg            gate_det            no root gate        gate_trk
   legs        0.300  0.099/0.104         0.099/0.104         0.099/0.104         0.099/0.104         0.099/0.104
   rate mux    0.200  0.235/0.247 over    0.235/0.247 over    0.235/0.247 over    0.235/0.247 over    0.235/0.247 over
   test mux    0.200  0.192/0.201         0.192/0.201         0.192/0.201         0.192/0.201         0.192/0.201
   trunk       0.600  4.278/4.492 over    0.479/0.503         0.479/0.503         4.278/4.492 over    0.479/0.503
   root gate   0.400  -                   0.424/0.445 over    0.424/0.445 over    -                   0.426/0.447 over
   tree        1.600  -                   3.243/3.405 over    3.206/3.366 over    -                   3.135/3.291 over
   total       3.300  4.804/5.044 over    4.671/4.905 over    4.635/4.867 over    4.804/5.044 over    4.565/4.793 over

The utilization script first took the cells of the floorplan database, where
the flops are already scan flops, and read 48.70%. The specification counts the
synthesized cells, so it now takes their area from the synthesized database and
the placeable area from the floorplan.

Final layout
------------

Run signoff-1 read the layout of route-2 (``6_final.odb`` and ``6_final.gds``)
with ``--record``, which wrote ``runs/signoff.csv``. It took 17 minutes on 8
jobs::

   SIGNOFF FAIL trk (not signed off): 21 passed; failed: placement, routing, antenna, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, grid, equiv, crossings, coverage, parasitics, corners, macros, constrained, sdc, exceptions, power, gatesim, ir, rtl, mutants, goals
     - pass; lines 99.7%, branches 97.4%, mutants 96.7% and 90%, 1,053 crossings, IR drop 0.35% (6.28 mV), 153.96 mW on the workload
   * - placement
     - 3 buffers up to 27.6 um from a tap
   * - routing
     - 5,808 router violations, 410 shorts between nets
   * - antenna
     - 775 nets, worst ratio 1,636 against 400
   * - drc
     - 4,276 markers, most of them m1.2 (2,043) and m2.2 (1,673)
   * - lvs
     - 54 shorts; 10,155 and 13,154 wires touching the macros' inner met1
   * - slack
     - setup -10.956 ns in cruise at ss (891 endpoints), -5.169 ns in approach at ss, -1.300 ns in cruise at tt; hold -0.069 ns at ff (34 endpoints), -0.042 ns at tt
   * - clocks
     - leg enable registers on the port clocks without a tree, clock slew 239 ps at tt on 100 pins (limit 150), port skew 0.505 ns on 2 port registers (limit 0.5)
   * - electrical
     - 2,238 pins over the slew limit at ss (worst 12.71 ns), 106 over their capacitance limit

The worst paths of each mode and corner are in ``build/signoff/full/timing``. The
worst setup path in cruise at ss runs from ``u_tracker.u_mul.product[14]`` to
``u_tracker.track_word[355]`` through nets that the router detoured around the
overflow and that no repair after global routing buffered.

Own checks on the final layout (``make signoff-own``, with the command's SPEF
except for the rate-switch SDF, which extracts the routed database itself):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock skew
     - FAIL, 1.858 ns in approach at ss with derates; over in all 6 sessions
   * - insertion delay
     - FAIL, 5.467 ns from clk_lo in approach at ss; within 3.5 ns at tt and ff
   * - clock edges
     - PASS, worst -38.3 ps (clk_lo, ss)
   * - utilization
     - PASS, 44.19% at the floorplan, 60.51% final
   * - scan shift
     - PASS, eight chains of 89 to 1,357 flops
   * - four-state reset
     - PASS
   * - idle-to-full power
     - PASS, 3.69% (2.817 of 76.424 mW at tt)
   * - rate switch at ss and ff
     - FAIL at both corners, 20 corrupted detections in each run; shortest
       phases 5.785 and 5.789 ns at ss and the same at ff, which was not
       explained (the two SDF files differ)

The rate-switch errors came from the SDF, not from the layout. ``write_sdf.sh``
extracted the routed wires but did not read them back before ``write_sdf``, so
all 173,700 wire delays in both files were zero. Without them the list macro's
clock arrived after some of its write-port inputs had changed (margins of
-0.387 ns at ss and -0.170 ns at ff), and the macro model, which has no hold
time, wrote the up detection into the down slot. The same bench passes on the
RTL, and fails with the same 20 errors on an RTL copy with the list direction bit
inverted. ``write_sdf.sh`` now writes and reads the SPEF before the SDF (margins
+0.548 and +0.108 ns), and ``rate_switch.sh`` refuses an SDF whose wire delays are
all zero. The equal phases at ss and ff are what the simulation's own figures give: the
shortest phase is half the period of clk_hi (5.787 ns) shifted by the difference
of fall and rise delay through the muxes, and that difference was -2 ps from
clk_hi and -6 ps from clk_lo at both corners.

Scan shift and the four-state reset ran on the final netlist without delays.
The idle-to-full power uses the tt SPEF of the command and the activity of the
bench's idle and sustained runs on the final netlist.

Second run (signoff-2)
----------------------

``make signoff`` ran in a clean clone of commit ``6714be5`` on the layout of
route-3 (flow of commit ``780beb7``). The command took 17 minutes::

   SIGNOFF FAIL trk (not signed off): 20 passed; failed: placement, record;
   open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable:
   lock, frozen, rebuilt, levels, faults

``lock`` reads N/A there because the clone lies outside the project's parent
folder. ``placement`` fails only on its pending row for the taps, which now have
nothing to cover (the row is removed), and ``record`` on the figures that moved
since signoff-1 (setup slack and wire length, renewed with
``--only slack,routing,parasitics --record``).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1
     - signoff-2
   * - routing
     - 5,808 router violations, 410 shorts
     - 559 router violations in the command's count, 110 shorts
   * - antenna
     - 775 nets
     - 696 nets
   * - drc
     - 4,276 markers
     - 158 markers
   * - lvs
     - 54 shorts and wires touching the macros' inner met1
     - 34 shorts
   * - slack
     - setup -10.956 ns (cruise, ss), -5.169 ns (approach); hold -0.069 ns (ff)
     - setup -0.970 ns (cruise, ss), approach and shift met; hold -0.052 ns (ff)
   * - clocks
     - leg registers with no tree; slew 239 ps at tt; port skew 0.505 ns
     - tree check passes; slew 1,317.5 ps at tt on 143 pins; port skew 0.872 ns
   * - electrical
     - 2,238 slew and 106 capacitance misses at ss
     - 718 slew and 25 capacitance misses at ss; 5 scan ports without a port
       buffer

Own checks of the same ``make signoff``. The two rate-switch simulations ran
beside the command on parasitics that ``write_sdf.sh`` extracted. The other checks
were started by hand as soon as the command ended, because the recipe of that
commit waited for the simulations first; ``make signoff`` ran them again after
the simulations.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock skew
     - FAIL, 2.671 ns in approach at ss with derates; over in all 6 sessions
   * - insertion delay
     - FAIL, 6.472 ns from clk_lo in approach at ss, 3.737 ns at tt; within
       3.5 ns at ff
   * - clock edges
     - PASS, worst -54.7 ps (clk_scan to clk_core, ss, shift)
   * - utilization
     - PASS, 44.19% at the floorplan, 61.47% final
   * - scan shift
     - PASS, eight chains of 89 to 1,357 flops
   * - four-state reset
     - PASS
   * - idle-to-full power
     - PASS, 3.91% (2.959 of 75.667 mW at tt)
   * - rate switch at ss and ff
     - PASS at both corners: shortest phases 5.782 and 5.792 ns at ss, 5.780
       and 5.794 ns at ff; 7 rate changes, each resumed within 64 cycles

The summary of that ``make signoff``::

   signoff: summary
     FAIL command: SIGNOFF FAIL trk (not signed off): 20 passed; failed: placement, record; ...
     PASS rate_switch_ss: ss, shortest clk_core phase high 5.782 ns, low 5.792 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2078 s)
     PASS rate_switch_ff: ff, shortest clk_core phase high 5.780 ns, low 5.794 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2077 s)
     FAIL clock_skew: 6 of 6 sessions failed; worst: clk_core skew 2.671 ns, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9513 pins) (245 s)
     FAIL insertion_delay: 4 of 6 sessions failed; worst: insertion delay 6.472 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (257 s)
     PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -54.7 ps from clk_scan to clk_core, limit 60 ps either way (ss_100C_1v60, trk_shift, no derates) (361 s)
     PASS utilization: starting utilization 44.19%, target 44.0% within 0.5 points, final 61.47% (3 s)
     PASS scan_shift: 8 chains of 89 to 1357 flops shifted intact, standby set before shift (94 s)
     PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (11 s)
     PASS power_ratio: idle 2.9586 mW over full 75.6671 mW is 3.91%, limit 15% (389 s)
   signoff: 7 of 10 checks passed

Third run (signoff-3)
---------------------

``make signoff`` ran in a clean clone of commit ``cd7596b`` on the layout of
route-4 (tree cts-8 with the leaf and scan port buffers, global route grt-19).
The command took 17 minutes, and the whole target 38::

   SIGNOFF FAIL trk (not signed off): 21 passed; failed: record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels, faults

``record`` fails on the figures that moved since signoff-2 (cell area and setup
slack); they were renewed with
``--only size,placement,parasitics,slack,routing --record``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2
     - signoff-3
   * - routing
     - 559 router violations in the command's count, 110 shorts
     - 265 router violations in the command's count, 62 shorts
   * - antenna
     - 696 nets
     - 723 nets
   * - drc
     - 158 markers
     - 92 markers (m1.2 81, m2.2 9, m1.7 2)
   * - lvs
     - 34 shorts
     - 41 shorts
   * - slack
     - setup -0.970 ns (cruise, ss); hold -0.052 ns (ff)
     - setup -1.592 ns (cruise, ss), approach and shift met; hold -0.046 ns (ff)
   * - clocks
     - slew 1,317.5 ps at tt on 143 pins; port skew 0.872 ns
     - slew passes (135.7 ps at tt); port skew 0.794 ns on 34 of 81 registers
   * - electrical
     - 718 slew and 25 capacitance misses at ss; 5 scan ports without a port
       buffer
     - 797 slew misses at ss (worst 2.542 ns, against 4.636) and 22
       capacitance misses; every switching port has its buffer

The summary of that ``make signoff``::

   signoff: summary
     FAIL command: SIGNOFF FAIL trk (not signed off): 21 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults (1013 s)
     PASS rate_switch_ss: ss, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2277 s)
     PASS rate_switch_ff: ff, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2126 s)
     FAIL clock_skew: 6 of 6 sessions failed; worst: clk_core skew 2.648 ns, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9513 pins) (269 s)
     FAIL clock_slew: 6 of 9 sessions failed; worst: worst clock-path slew 1.1854 ns at clkbuf_leaf_229_clk_trk_regs/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 25 of 13796 pins over) (409 s)
     FAIL insertion_delay: 4 of 6 sessions failed; worst: insertion delay 6.747 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (272 s)
     PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -54.9 ps from clk_scan to clk_core, limit 60 ps either way (ss_100C_1v60, trk_shift, no derates) (382 s)
     PASS utilization: starting utilization 44.19%, target 44.0% within 0.5 points, final 62.17% (3 s)
     PASS scan_shift: 8 chains of 89 to 1357 flops shifted intact, standby set before shift (96 s)
     PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (11 s)
     PASS power_ratio: idle 3.2980 mW over full 77.1382 mW is 4.28%, limit 15% (411 s)
   signoff: 7 of 11 checks passed

Fourth run (signoff-4)
----------------------

``make signoff`` ran in a clean clone of commit ``973484a`` on the layout of
route-5 (tree cts-8, global route grt-21 with antenna repair). The flow from
global routing to GDS took 3 h 27 min, the command 21 minutes and the whole
sign-off target 45::

   SIGNOFF OPEN trk (not signed off): 22 passed; open: routing, antenna, drc,
   lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

``record`` passes against the figures of signoff-3 in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - signoff-4
   * - routing
     - 265 router violations in the command's count, 62 shorts
     - 370 router violations in the command's count, 87 shorts
   * - antenna
     - 723 nets
     - 233 nets
   * - drc
     - 92 markers (m1.2 81, m2.2 9, m1.7 2)
     - 136 markers (m1.2 105, m2.2 28, m2.7 2, via.2 1)
   * - lvs
     - 41 shorts
     - 41 shorts
   * - slack
     - setup -1.592 ns (cruise, ss), approach and shift met; hold -0.046 ns (ff)
     - setup -1.574 ns (cruise, ss, 362 endpoints), approach and shift met;
       hold -0.212 ns (ss), -0.194 ns (tt), -0.118 ns (ff)
   * - clocks
     - slew passes (135.7 ps at tt); port skew 0.794 ns on 34 of 81 registers
     - slew passes (135.8 ps at tt); port skew 0.799 ns on 34 of 81 registers
   * - electrical
     - 797 slew misses at ss (worst 2.542 ns) and 22 capacitance misses
     - 1,118 slew misses at ss (worst 2.352 ns) and 24 capacitance misses

The summary of that ``make signoff``::

   signoff: summary
     FAIL command: SIGNOFF OPEN trk (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults (1233 s)
     PASS rate_switch_ss: ss, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2688 s)
     PASS rate_switch_ff: ff, shortest clk_core phase high 5.781 ns, low 5.793 ns (limit 5.7 ns), 7 rate changes each resumed within 64 cycles (2697 s)
     FAIL clock_skew: 6 of 6 sessions failed; worst: clk_core skew 2.644 ns, limit 0.600 ns (ss_100C_1v60, trk_approach from clk_lo, 9513 pins) (277 s)
     FAIL clock_slew: 6 of 9 sessions failed; worst: worst clock-path slew 1.2071 ns at clkbuf_leaf_229_clk_trk_regs/A, limit 0.7500 ns (ss_100C_1v60, trk_cruise, 35 of 13818 pins over) (411 s)
     FAIL insertion_delay: 4 of 6 sessions failed; worst: insertion delay 6.736 ns with the late derate, limit 3.500 ns (ss_100C_1v60, trk_approach from clk_lo) (271 s)
     PASS clock_edges: 9 of 9 sessions passed; largest: fall minus rise -55.4 ps from clk_scan to clk_core, limit 60 ps either way (ss_100C_1v60, trk_shift, no derates) (388 s)
     PASS utilization: starting utilization 44.19%, target 44.0% within 0.5 points, final 62.66% (3 s)
     PASS scan_shift: 8 chains of 89 to 1357 flops shifted intact, standby set before shift (117 s)
     PASS reset_xcheck: no control output unknown after reset (rate_ack 0, slope_word 100000, gain_word 80, host_valid 0) (12 s)
     PASS power_ratio: idle 3.3003 mW over full 77.3292 mW is 4.27%, limit 15% (429 s)
   signoff: 7 of 11 checks passed
