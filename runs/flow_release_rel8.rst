Release builds rel8 to rel10
============================

These builds ran the redesigned flow from the synthesis of the frozen RTL (``ea1fb63``) in clean clones, at 8 threads, with ``make grt`` and then ``make route``. rel8 used the flow of ``440639a`` (macro edges on gcell boundaries, double spacing on the upper clock nets). rel9 took rel8's placement and built the tree with the hooks of ``ded1cfc`` (balance by slowing, new sector cut). rel10 used the flow of ``7018adb``, which adds the reset and scan-enable trees before the placement repair.

Figures
-------

Setup is the worst slack in cruise at ss as the flow's repair prints it (both corners loaded, placement or global-route parasitics). Clock figures come from ``scripts/sta`` on placement parasitics after the tree, with derates below the common point.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - rel8
     - rel9
     - rel10
   * - repair after global placement
     - 42 min 53 s
     - rel8's placement
     - 2 min 24 s
   * - setup, placed
     - -0.751 ns (59 endpoints)
     - rel8's placement
     - -0.454 ns (20 endpoints)
   * - setup and hold after the tree's repair
     - -0.612 / +0.052 ns
     - -0.459 / +0.059 ns
     - -0.239 / +0.052 ns
   * - insertion at ss, cruise / approach
     - 3.335 / 3.368 ns
     - 3.263 / 3.297 ns (trial 24, same hooks and placement)
     - 3.291 / 3.324 ns
   * - skew at ss (without derates)
     - 0.598 ns (0.449)
     - 0.454 ns (0.247, trial 24)
     - 0.430 ns (0.219)
   * - clock-path slew, worst pin at ss
     - 0.677 ns
     - 0.668 ns (trial 24)
     - 0.668 ns
   * - first global route
     - 0 overflow, 116 clock nets with double spacing
     - 0 overflow, 113 clock nets with double spacing
     - 0 overflow, 114 clock nets with double spacing
   * - setup and hold after the repair at global route
     - -0.206 / +0.051 ns (5 endpoints)
     - -0.014 / +0.051 ns (1 endpoint)
     - -0.370 / +0.051 ns (19 endpoints); the first run stopped after it, the rerun (rel10b) ended the stage (below)
   * - antenna nets left on global routes
     - 10
     - 11
     - 10 (rel10b)
   * - detailed route
     - stopped in its ninth pass (below)
     - not run
     - not run

The first global route of every build had no overflow, in 1 min 35 s to 1 min 52 s. The whole stage, with repair and five antenna rounds, took 46 minutes.

Detailed route of rel8
----------------------

rel8's detailed route started at 01:06 and was stopped at 03:46, in its ninth pass, to free the cores for rel10, since sixteen passes could not end before the session did. It converged more slowly than route-5's::

   pass      rel8       route-5
   0      111,192        87,471
   1       79,630        60,005
   2       72,432        58,056
   3       37,580        24,556
   4       23,134        12,387
   5       17,578         8,154
   6       13,944         5,954
   7       12,431         4,240
   8       10,655         3,230

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing         16      0      3      0      2      0      0
   Metal Spacing        0   2302      0    766      0    146      2
   Short                0   5494      6   1754      0    121     42

Most of the violations are shorts and spacing on met1 and met2. The router wrote no map of them before it was stopped, so where they lie was not found. Candidates to check on the next route, none of them measured: the double spacing of 116 clock nets at the pins of their clock buffers and gates, the 2,417 antenna diodes of the global route (2,158 in route-5), and the rows beside the macro read pins, which now lie in the gcell row above the macro edge.

Global route of rel10
---------------------

The first global route of rel10 had no overflow, but the incremental route of the nets that the setup repair changed stopped the stage::

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

The stock script routes those nets incrementally with no overflow passes of its own. ``flow/route_layers.tcl`` now catches GRT-0116 from an incremental route and routes every net again with the stage's thirty overflow passes, which still stops the stage on any overflow that they cannot remove. In the rerun of rel10's stage (rel10b, same placement and tree) the full route found room::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   route_layers: the incremental route after repair left overflow, so every net is routed again
   Total          1176687        546295           46.43%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:08

The stage then ran its five antenna rounds (2,481 diodes, 10 nets left over the rules on global routes) and ended in 28 min 37 s, with setup at -0.370 ns on 19 endpoints and hold at +0.051 ns after its repair. Its ``5_1_grt.odb`` is the starting point for the next detailed route of the current flow.

Detailed route of rel10b
------------------------

A detailed route of rel10b was started at the end of the session only to read its first passes, since it could not end before the session did. Its first pass left 111,085 violations, as rel8's did (111,192), so at that pass the reset and scan-enable trees and the new tree made no visible difference to what the router had to clear::

   pass      rel10b     rel8
   0        111,085  111,192
   1         75,256   79,630

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0     88      0      5      0     10      0     34      0
   Metal Spacing        0      0  11574      0   5070      0   4561      0    245

