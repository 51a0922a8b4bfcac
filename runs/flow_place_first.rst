First placement
===============

The first placement ran the stock ORFS placement with the project's floorplan,
scan replacement and stitching, at a density of 0.60 with the routability mode
on. It took 25 minutes in global placement. The routability mode never reached
its target and inflated the cells by two thirds::

   [INFO GPL-0057] Target density at minimum routing congestion: 0.9314
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1014] Final placement area: 983049.36 (+66.49%)

Timing after placement (cruise, ss_100C_1v60, 5% OCV, no setup repair yet) failed
in the tracker only: 843 endpoints, all inside ``u_tracker``. The worst path runs
from the track index register through the eight-way track select and about 25
levels of compare logic::

   Startpoint: u_tracker.index_p[0]$_DFF_PN0_
   Endpoint: u_tracker.weak_range[15]$_DFFE_PN0P_
     12.11   data arrival time
     10.55   data required time
     -1.56   slack (VIOLATED)

The floorplan check failed on four logic cells at the mouths of the macro
channels, where rows straddle the end of a soft blockage.

The following changes came out of this run:

- The routability mode is off and the density is 0.55, so that the cells of a
  unit stay together. Routability is judged at global routing, which this flow
  does not reach.
- A setup repair runs after detailed placement, so that the placed timing is
  read after the same optimization that the tree step starts from.
- The soft blockages reach 10 um past the channel ends, as far as the halo.
- The tracker paths went back to the RTL, which was changed before the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - global placement time
     - 25 min
     - 27.5 min
   * - cell area after placement (um2)
     - 666,984
     - 642,117
   * - placement inflation
     - +66%
     - +11%
   * - setup WNS / TNS, cruise, ss (ns)
     - -1.557 / -365.98
     - +0.755 / 0
   * - hold WNS, cruise, ff (ns)
     - not read
     - +0.020

The second placement used a later RTL, so the change in slack is mostly the
RTL's. The scan replacement of this run also showed that the report FIFO's 1,024
storage flip-flops were enable flops (``edfxtp``), which had no scan twin in the
map; they are now swapped for ``sedfxtp``.
