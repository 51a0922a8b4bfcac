Reset and scan enable trees before the placement repair
=======================================================

The core reset and the scan enable are now built as buffer trees at the end of
global placement (``flow/reset_tree.tcl``, sourced by ``flow/place_global.tcl``
after scan stitching). The core reset is found as the net on the most
``RESET_B`` and ``SET_B`` pins, and the scan enable as the net on the most
``SCE`` pins. Each tree is cut from the leaves up by the partition helpers of the
clock hooks (``clock_split``), so that every net keeps within a load and a
wire length, and a buffer stands at each group's centroid on the nearest row
site. The root is joined to the old driver by a trunk with a repeater at least
every 600 um, the first beside the driver. Detailed placement legalizes the
buffers with every other cell.

.. list-table:: Tree sizes
   :header-rows: 1

   * - Level
     - Cell
     - Net load
     - Estimated wire
   * - leaves
     - ``buf_8``
     - 0.18 pF
     - 400 um
   * - upper levels and trunk
     - ``buf_16``
     - 0.30 pF
     - 1,500 um (trunk repeaters 600 um apart)

Both sizes give about 0.5 ns of slew at ss, inside the 0.75 ns limit less the
10% repair margin. The top two or three buffers of a tree lie too far apart for
any cut within the wire limit, so they share the root.

Cause
-----

In rel8 the repair after global placement (``repair_design`` in
``3_4_place_resized``) took 2,564 s of the stage's 42 min 53 s. The run record
on repeatability found 99% of that time on 968 reset scan flops that it sized
up, at about 2.5 s each, and two other slow nets: the core reset
(``_105733_/X``, 8,455 loads) and the scan enable after its port buffer
(``input116/X``, 9,582 loads). Each of those flops has pins on both nets. On
those whole nets the repair strung chains of up to 31 buffers, so the core
reset reached its flops from 0.9 ns to 11.2 ns on the placed database.

Fix
---

With both nets built as trees before the repair, ``repair_design`` finds no
violation on them and leaves them alone. It still sizes about the same number of
cells (3,479 against 3,481), but the whole repair now takes 137 to 177 s. That
supports the cause proposed in the repeatability record. Whether the time went
to the parasitic reduction of the two nets or to the arrivals that a change on
them sends through every reset flop was not separated.

No ``dont_touch`` is set. The trees are built inside the limits that the repair
checks, so it has nothing to do on them, and the setup repair after detailed
placement stays free to size a tree cell for a recovery path. After both
repairs every tree cell was present with the master it was built with, every
core reset pin was driven by a tree leaf, and no repair buffer loaded a tree
net.

Trial
-----

Two trials ran the placement stages after global placement at 4 threads, beside
an 8-thread detailed route:

- rtree-1 applied the hook to a copy of rel8's ``3_3_place_gp.odb`` in a session
  of its own, then ran ``do-3_4_place_resized do-3_5_place_dp``.
- rtree-2 ran ``do-3_3_place_gp`` from rel8's ``3_2_place_iop.odb`` with the hook
  in ``flow/place_global.tcl``, then the same two steps.

rtree-2 wrote the same ``3_3_place_gp.odb`` as rtree-1, byte for byte, and its
``3_4_place_resized`` and ``3_5_place_dp`` databases carry the same checksums
as those of rtree-1. The hook took 8 s of global placement. Both trees came out as
follows::

   reset_tree: core_reset_tree level 1, 244 buf_8, fanout up to 42
   reset_tree: core_reset_tree level 2, 16 buf_16, fanout up to 18
   reset_tree: core_reset_tree has 269 cells, 4351.7 um2, 3 repeaters over 1428 um to the root
   reset_tree: scan_enable_tree level 1, 311 buf_8, fanout up to 37
   reset_tree: scan_enable_tree has 339 cells, 5440.2 um2, 2 repeaters over 1044 um to the root

The repair after global placement::

   [INFO RSZ-0039] Resized 3479 instances.
   [INFO RSZ-0038] Inserted 4817 buffers in 2845 nets.
   Took 177 seconds: repair_design -verbose -cap_margin 10 -slew_margin 10 -match_cell_footprint

The setup repair after detailed placement started at -4.657 ns (rel8: -12.622 ns
on ``u_report.fifo_wr_data[9]`` ``RESET_B``) and ended::

       final |      55 |     193 |       38 |     14 |    13 |    +0.0% |   -0.454 |       -2.4 |       -2.5 |     20 | u_ingest.u_regs.det_drops\[13\]$_DFFE_PN0P_/D

Timing on the placed database (``3_5_place_dp.odb``) was read in sessions of
its own, at ss on placement estimates with ideal clocks, with the flow's
constraints unless a row says otherwise. Both placed databases met shift-mode
setup (+3.754 ns in rel8, +3.763 ns in rtree-1) under sign-off's shift constraints.
The scan enable is held by case analysis there, so its own row below lifts the
case analysis on ``scan_en`` and times it against ``clk_scan``.

.. list-table:: rel8 against the trials
   :header-rows: 1

   * - Figure
     - rel8 (8 threads)
     - rtree-1 / rtree-2 (4 threads)
   * - ``repair_design``
     - 2,564 s
     - 177 s / 137 s
   * - ``3_4_place_resized``
     - 42 min 53 s
     - 3 min 05 s / 2 min 24 s
   * - ``3_5_place_dp``
     - 2 min 48 s
     - 5 min 18 s / 5 min 16 s
   * - buffers inserted by ``repair_design``, instances after it
     - 5,574 in 2,847 nets, 84,660
     - 4,817 in 2,845 nets, 84,511
   * - setup WNS / TNS at the end of the repair (stage log)
     - -0.751 / -3.7 ns, 59 endpoints
     - -0.454 / -2.4 ns, 20 endpoints
   * - setup WNS / TNS read on the written database (cruise constraints agree)
     - -0.841 / -23.828 ns
     - -0.525 / -3.815 ns
   * - buffers between the reset's ``or2`` and a core reset pin
     - 0 to 31
     - 8 on every pin
   * - core reset arrival at its 8,438 reset pins
     - 0.911 to 11.204 ns
     - 4.040 to 4.812 ns
   * - worst recovery / removal slack through the core reset
     - +0.339 / +0.034 ns
     - +6.654 / +1.186 ns
   * - ``scan_en`` to the scan enables, shift mode with ``scan_en`` free
     - arrival 28.659 ns, slack +10.753 ns, hold +0.955 ns
     - arrival 14.335 ns, slack +25.018 ns, hold +3.519 ns
   * - tree cells and area
     - none
     - 608 cells, 9,791.9 um2 (269 and 339, above)
   * - design area with the macros
     - 2,756,635 um2
     - 2,750,407 um2
   * - pins over the slew limit
     - 14, worst -0.35 ns
     - 19, worst -0.34 ns, none on a tree net

The arrivals include the 0.65 ns clock-to-output of the reset synchronizer and,
for ``scan_en``, the 10 ns input delay of shift mode. Legalization moved the tree
buffers from their sites by 7.3 um on average and by 68.9 um at most (13 of 608
by more than 20 um).

The repair after global placement repeats byte for byte on the same input (the
repeatability record, and rtree-1 against rtree-2), so its time and figures do
not carry run-to-run spread. The setup repair is greedy, though, and the
repeatability record shows 0.425 ns between two slightly different inputs to
the tree stage. So the 0.30 ns setup gain should not be credited to the trees.
What the trial shows is that placed setup got no worse. The stage time
fell by a factor of 14 to 18 while the trials ran at half the threads. The hook
is therefore in the flow.

The detailed placement step took twice as long as in rel8, in its setup repair
(275 s against 132 s). Those steps ran at 4 threads against 8, on a loaded
machine, and the cause was not looked at further.

Not checked
-----------

- The tree stage, global routing and detailed routing on this placement. The
  reset's arrival on a global route (10.93 ns in rel8, through about 30
  ``buf_16`` strung by repair) was not measured with the trees.
- Hold and slew at the fast corner, and the tree's slews after global routing.
- ``signoff run --early`` on the new ``3_3_place_gp.odb`` was not run.
  ``scripts/check_floorplan.tcl`` passed on it, as on rel8's.
- The five extra pins over the slew limit (on ``_096393_/Y`` and ``_087479_/Y``,
  0.79 ns) are not on a tree net and were not traced.
- A ``make place-global`` or ``make ci`` run with the new inputs. The placement
  stamps now hash ``flow/reset_tree.tcl`` and ``flow/clock_groups.tcl``, so a
  change to the clock grouping helpers also redoes placement.
