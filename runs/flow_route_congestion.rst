Global route congestion
=======================

The first global route (grt-1) ran on the cts-4 database, with the layer
adjustments 0.45, 0.35, 0.1 and 0.1 on met1 to met4. It did not converge::

   [INFO GRT-0053] Routing resources analysis:
   met1       Horizontal     425449        219066          48.51%
   met2       Vertical       387640        237938          38.62%
   met3       Horizontal     289629        256792          11.34%
   met4       Vertical       190799        161779          15.21%
   [INFO GRT-0101] Running extra iterations to remove overflow.

After 25 of its 30 extra iterations the congestion report still held 19,390
gcells over capacity, with a total overflow of 26,199 tracks, 60% of it
horizontal. 20,290 of those tracks lay on gcells of no capacity, over the macros.
Summed on a 200 um grid, the overflow sat over the list macro (x 1,000 to
1,400 um, y 800 to 1,000 um, 14,000 tracks) and over the north row next to it
(x 600 to 1,600 um, 18,000 tracks).

The nets routed over the macros were the band's own east-west nets, 400 to
700 um long, between the tracker, the averager's read addresses and the
detectors, for example::

   net13080: u_tracker.g_lane[7].u_lane.low_q[13]/D @ 995,566   place13082/X (buf_12) @ 1729,566
   net15334: u_avg.rd_addr_a[6]/D @ 1357,1020                     place15336/X (buf_4) @ 878,1020

The list and history macros, 398 um tall in the middle of the 722 um band, leave
two strips of 162 um for every net that passes them between x = 1,065 and
2,085 um, and the placer had filled those strips to the same 55 to 70% cell
density as the rest of the band. Each strip lacked about 90 of its 480
horizontal tracks per gcell column. Two scratch routes of the same database with
lighter adjustments (0.2, 0.2, 0.1, 0.1 and 0.1, 0.1, 0.05, 0.05) were still over
capacity at their 20th extra iteration and were stopped.

Fix
---

- A routing corridor of 30 um, free of cells, along each long side of the pair of
  list and history macros (outside their 10 um halo).
- The core ten rows (27.2 um) taller, which returns the placeable area that the
  corridors take, so starting utilization stays at 44.2%.
- Layer adjustments of 0.3, 0.3, 0.1 and 0.1.
- Global routing keeps its remaining overflow and goes on (``-allow_congestion``),
  so that the detailed router and the reports show where it lies.

The placement and everything after it were run again on this floorplan (place-4).

Second floorplan
----------------

A scratch global route of the new placement (place-4, no clock tree) ended its
20th extra iteration with 1,635 tracks of overflow, against 26,199 before, most
of it in the south strip at x = 1,400 to 1,800 um. With the tree built (cts-5)
the stage ran as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - grt-2
     - as committed
     - stopped after 116 extra iterations: the router dropped the clock nets'
       non-default rules one net at a time (GRT-0273), each time after another
       round of 30 iterations
   * - grt-3
     - non-default rules cleared before routing
     - 7,300 tracks of overflow, then DPL-0036: 11 wire buffers of the repair
       after routing found no legal site
   * - grt-4
     - no repair after routing
     - GRT-0116 in the stock script's incremental route after power recovery,
       which does not take ``-allow_congestion``
   * - grt-5
     - the incremental route keeps the overflow too
     - DPL-0036 on 11 antenna diodes
   * - grt-6
     - no antenna repair after routing
     - done in 633 s

The final congestion report of grt-6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            296751        188683           63.58%             2 /  1 / 2333
   met2            265847        181314           68.20%             1 /  4 / 3564
   met3            267467        134359           50.23%             3 /  1 / 853
   met4            168813         54633           32.36%             1 /  2 / 550
   Total           998878        558989           55.96%             7 /  8 / 7300

The overflow is spread thinly, at most 8 tracks on any gcell, and met4 carries
only a third of its capacity. The first detailed route, bounded at 20 passes,
ended its first pass with 74,610 violations and took 9 minutes a pass, so it was
stopped and run again with 8 passes and without antenna repair after it.

The 11 cells that could not be legalized, repair buffers in grt-3 and diodes in
grt-5, belong to the same nets. They were not traced further, and the repair
and antenna steps after global routing stay out of the flow until they are.
