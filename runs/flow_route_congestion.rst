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
