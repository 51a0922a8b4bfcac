Repeatability and the repair after global placement
===================================================

The tree stage (``do-cts``) builds the top-down tree, balances it, reads the
constraints again with the port budgets counted from the registers' mean clock
arrival, and repairs setup and hold. In the tree trials on floorplan fpE, trial
10 ended its setup repair at -0.896 ns and trial 18 at -0.471 ns
(``clock_tree_topdown.rst``). The repair after global placement
(``3_4_place_resized``) took about 36 of the 41 minutes of placement in release
build rel6.

Repeat of the tree stage
------------------------

The tree stage was run twice, cts-r1 and cts-r2, in work folders of their own at
4 threads. Both runs read the ``3_place.odb`` and ``3_place.sdc`` of trial fpE
that trials 8 to 18 started from, with the flow of commit ``7be4b94``, whose tree
hooks are those of trial 18 apart from one comment. Both runs wrote the same
database as trial 18, byte for byte, at a different machine load.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Stage time
     - Setup / hold after repair
     - ``4_cts.odb`` (md5)
   * - trial 18
     - 4
     - 7 min 49 s
     - -0.471 ns on 30 endpoints / +0.061 ns, 13 hold buffers
     - ``8c354aed``
   * - cts-r1
     - 4
     - 9 min 21 s
     - -0.471 ns on 30 endpoints / +0.061 ns, 13 hold buffers
     - ``8c354aed``
   * - cts-r2
     - 4
     - 9 min 20 s
     - -0.471 ns on 30 endpoints / +0.061 ns, 13 hold buffers
     - ``8c354aed``

The written constraints (``4_cts.sdc``) are also the same, and the logs differ
only in paths and run times::

   [INFO RSZ-0094] Found 278 endpoints with setup violations.
       final |      39 |     111 |       31 |      4 |    35 |    +0.0% |   -0.471 |       -1.6 |       -5.6 |     30 | u_report.fifo_wr_data\[63\]$_DFFE_PN0P_/D

The repair after global placement of place-r1 (below) also repeats across thread
counts. At 1 thread it gave the same counts as the flow's run in rel7 at 8
threads and the same database checksum::

   [INFO RSZ-0039] Resized 3354 instances.
   [INFO RSZ-0038] Inserted 5024 buffers in 2703 nets.
   3_4_place_resized               2515            701 1d9b163967a2105f2721

Every ``flow/*.tcl`` file was read for walks whose order could change from run to
run. The hooks walk database lists (instances, terminals, rows, blockages) in
database order, Tcl dictionaries in insertion order, and sort with ``lsort
-index`` or ``-stride``, whose merge sort keeps ties in input order. No hook
iterates over a Tcl array or sorts object handles for an order that is used
(``lsort -unique $sector_nets`` in ``flow/clock_branches.tcl`` only counts them).
The only ``glob`` is in ``flow/report_modes.tcl``, which reads the two SRAM
views in directory order for a report, and their cells differ.

Cause of the two results
~~~~~~~~~~~~~~~~~~~~~~~~

Trials 10 and 18 did not build the same tree. Trial 10 ran the hooks of its time,
in which the three ungated root cells shared the six ungated sectors by equal
estimated wire. Trial 18 ran the split for the lightest root-cell net. The
gated trees and the ranges of arrivals at each level agree, and that was read as
the same tree, but the ungated tree and the cells that the balance left off its
target differ:

.. list-table::
   :header-rows: 1

   * - Figure, from the stage log
     - Trial 10
     - Trial 18
   * - legalized HPWL after the tree
     - 3,220,734.0 um
     - 3,220,663.6 um
   * - cells more than 50 ps off target, levels 0 to 3
     - 6, 17, 53, 143
     - 5, 16, 45, 210
   * - register that the port budgets count from
     - ``u_host.g_word[2].word[60]``
     - ``u_tracker.u_mul.partial_q[70]``
   * - setup endpoints violating before repair
     - 283
     - 278
   * - WNS at repair iterations 3 and 65
     - -1.318, -1.233 ns
     - -1.329, -1.132 ns
   * - WNS after repair
     - -0.896 ns (58 endpoints)
     - -0.471 ns (30 endpoints)

Trial 10 lists ``clk_core_free_buf_2`` 52 ps off target at level 0 and
``clk_root_free_5`` at level 1, and trial 18 neither::

   clock_balance:   more than 50 ps off: clk_core_free_buf_2 clkbuf_16 3.017 (clkbuf_16 3.017)

The repair is greedy along the worst paths, so a change of a few tens of
picoseconds in the clock arrivals of the ungated tree sends it along other moves.
Both trials ended on the cross-die paths into ``u_report.fifo_wr_data``,
0.425 ns apart. The spread of -0.896 to -0.471 ns is therefore the
sensitivity of the repair to the tree and not a fault of repeatability. A
comparison of two placements on one tree repair each (rel6 against rel7) carries
that spread. Compare trees by their written database and by the arrivals at every
sink, not by the ranges of each level.

Time of the repair after global placement
-----------------------------------------

Run place-r1 ran ``do-3_4_place_resized`` at 1 thread on a copy of
``3_3_place_gp.odb`` of the clean clone, which now holds the placement of rel7
(flow ``5c926eb``). A ``PRE_RESIZE_TCL`` hook of the run, outside the
repository, wrote a table of every net (driver, loads, bounding box) and set the
resizer's debug level, so that ``repair_design`` printed one line for every driver
it visits (``repair net <pin>``). Each line was given its time as it arrived.
``repair_design`` took 2,501 s (2,105 s in the flow's run at 8 threads).

.. list-table:: Time per net in ``repair_design`` (place-r1)
   :header-rows: 1

   * - Nets, in the order visited
     - Count
     - Time
   * - every driver visited
     - 61,477
     - 2,484 s
   * - the first 51,343 visited
     - 51,343
     - 26 s
   * - nets of more than 1 s each (2.53 s mean, 4.3 s at most)
     - 970
     - 2,457 s
   * - every other net, each under 0.2 s but one
     - 60,507
     - 27 s
   * - the last 2,000 visited, 465 of them slow
     - 2,000
     - 1,153 s (46%)

Every one of the 970 slow nets had its driver resized, and no other reset flop
was resized. 968 are the Q nets of reset scan flops, sized up from sdfrtp_1 to
sdfrtp_4 (573) or sdfrtp_2 (388), or from sdfstp_1 (7). The other two are the core
reset (``_105733_/X``, or2_2, 8,455 loads, 2,809 um, 4.3 s) and the scan enable
after its port buffer (``input116/X``, 9,582 loads, 2,883 um, 2.6 s). The 2,384
combinational drivers that were resized took a few milliseconds each. The slow
nets are not the long cross-die nets as such: their median is 4 loads and 452 um,
and 239 of the 970 exceed 1 mm. They come last because register outputs lie at
the lowest levels, which the repair visits last.

.. list-table:: Slowest units and nets (place-r1)
   :header-rows: 1

   * - Unit or net
     - Slow nets
     - Time
     - Example
   * - ``u_avg``
     - 325
     - 860 s
     - ``u_avg.cap_dn_b[19]``, 4 loads, 1,053 um along the lower bank row, 3.9 s
   * - ``u_tracker``
     - 245
     - 658 s
     - ``u_tracker.g_lane[0].u_lane.low_q[1]``, 7 loads, 227 um, 3.8 s
   * - ``u_cfar_dn``, ``u_report``, ``u_detlist``, ``u_cfar_up``
     - 266
     - 667 s
     - ``u_detlist.trk_det_word[8]``, 4 loads, 1,408 um, 3.5 s; ``u_report.fifo_wr_data[37]``, 18 loads, 118 um, 3.5 s
   * - ``u_ingest``, ``u_loops``, ``u_host``
     - 132
     - 265 s
     - ``u_loops.delta_limited[15]``, 21 loads, 105 um, 3.3 s

A profile of 15 s in that phase (``perf``) spent its largest shares in the
parasitic reductions of the delay calculator (``ReduceToPi::reducePiDfs`` 7.8%,
``ReduceToPiElmore::reduceElmoreDfs`` 5.9%, ``parasiticNodeResistorMap`` 3.3%),
in recursion many levels deep. A reset scan flop has pins on the largest nets of
the placed design: the reset (8,455 loads), the scan enable (9,582) and the ideal
gated clocks (``clk_det`` 3,361, ``clk_trk`` 3,037). Swapping its master changes
its pin loads on those nets, and each following delay update reduces their
parasitics again. That is the likely cause of the 2.5 s, but it is not proven. In
a separate session on the same database, repairing six of the slow nets alone
took 0.2 to 0.5 s each (one 5.0 s), and six others took 0.45 to 1.45 s after the
reset and scan enable nets had been repaired first. The state inside
``repair_design`` that makes each resize cost 2.5 s was not reproduced.

Proposed fixes, none of them made or run:

- Buffer the reset and scan enable nets as a planned tree before the repair, for
  example in the floorplan or a resize hook, so that no net of thousands of loads
  reaches ``repair_design``. This removes the two nets' own 7 s and, if the cause
  above holds, most of the 2.5 s per flop. It must be judged by a full repair run.
- Take fewer long nets from reset scan flops. The averager's 325 slow nets are
  mostly the write-data registers of the banks (64) and the capture registers of
  their read pins, whose nets run along the bank rows (review row AR-2).
- More threads do not help: the flow's run at 8 threads used 124% CPU, and
  place-r1 at 1 thread took 2,501 s on a machine with a load of about 11.

Not checked
-----------

- Repeats of the tree stage at 8 threads, as the release builds run it, and of the
  placement stages before the repair.
- The first attempt to repeat the tree stage on the clean clone's ``3_place.odb``
  (rel7) was stopped after 15 minutes in the setup repair (iteration 2,520, WNS
  -1.814 ns), so that placement was not compared.
- The clock arrivals of trials 10 and 18 at each sink; the difference is shown
  only by the stage logs.
- The cause of the 2.5 s per resized flop, and whether buffering the large nets
  first shortens ``repair_design``.
