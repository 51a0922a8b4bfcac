Routes over the macros
======================

The first detailed route (route-2) ended with 5,808 violations. Sorted by where
they lie, 5,276 of them sit over four macros, and all but 378 of those are shorts
against the macro itself::

   Short          over bank_dn_b   1,334 with the macro    360 between nets
   Short          over list        1,128                   206
   Short          over hist        1,025                   203
   Short          over bank_up_a     413                   125
   Short          elsewhere            0                   351
   Metal spacing  elsewhere            0                   181

The SRAMs block met1 to met4 over their whole area (the LEF obstructions cover
184,000 of the 190,700 um2 of a 256x32 macro on met3 and met4), so no route can
cross them. The global route of grt-6 had nevertheless taken 134 nets over the
macros, and 6,500 of its 7,146 tracks of overflow lay on their zero-capacity
gcells. The detailed router keeps to the guides and cannot clear such a short.
The same wires are the 10,155 and 13,154 wires that LVS found touching the macros'
inner met1, and the long detours behind the worst setup path.

Cause
-----

The nets over bank_dn_b and bank_up_a are not nets of those macros. They are
east-west nets of the south and north strips beside the list and history pair,
for example::

   net12619: u_tracker.g_lane[5].u_lane.far_q/D @ 1423,571   place12621/X @ 1927,571

At the grt-6 reservations (0.3, 0.3, 0.1 and 0.1 on met1 to met4) each strip had
about 590 horizontal tracks, and 470 to 580 guides crossed a cut at x = 1,300 or
1,800 um in each. The overflow that the router could not place in the strips went
into the macro gcells next to them.

The nets over the list and history macros were mostly repair buffers in the
channel between the pair (its soft blockage let buffers in), which drove loads
west of the list macro at the same height::

   net17473: place17474/A @ 1010,728   place17475/X @ 1556,726

Trials
------

The runs grt-7 to grt-10 and the trial route started from the cts-5 database of
route-2. grt-11 started from a clean build with the list channel under a hard
blockage (place-5 and cts-6), and grt-12 to grt-16 from the clean build of
commit ``f50545c`` and later (place-6 and cts-7), see the run table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from grt-6
     - Result
   * - grt-7
     - reservations 0.15, 0.2, 0, 0
     - overflow 126 tracks, no guide over a macro, 373 s
   * - grt-8
     - 0.1 on met1 and 0 on met3 in the two strips only
     - still over capacity at the 19th extra iteration, stopped
   * - grt-9
     - as grt-7, with repair and antenna repair after global routing
     - DPL-0036: 12 of 579 wire buffers from repair_design found no site within
       500 sites and 100 rows
   * - grt-10
     - as grt-9, with legalization reach raised to 1,000 by 500 um
     - repair legal; 1,431 antenna diodes placed, then the router's incremental
       route for them ended with GRT-0232 (congestion too high) after 40 minutes
   * - trial route
     - detailed route of grt-7, 6 threads beside other runs
     - 85,967, 57,660, 55,063, 23,442, 12,632 and 8,484 violations after passes
       0 to 5, 80% of them met1 shorts and spacing in the south strip and at the
       north-west corner of the list macro; stopped
   * - grt-11
     - as grt-10, list channel under a hard blockage
     - setup repaired to -0.052 ns and hold to +0.050 ns, then DPL-0036 on 14
       antenna diodes of the macro pins that face the channel
   * - grt-12
     - as grt-10, list channel soft again
     - setup repaired to 0.000 ns, hold to +0.051 ns, 1,543 diodes placed, then
       stopped, since grt-10 showed the GRT-0232 that follows
   * - grt-13
     - as grt-7 (global route only)
     - overflow 183 tracks, no guide over a macro
   * - grt-14, grt-15
     - reservations 0.3 and 0.25 on met1 (global route only)
     - overflow 2,503 tracks with 57 nets over the macros, and 717 with 17
   * - grt-16
     - as grt-12 without antenna repair (the flow's stage)
     - overflow 183 tracks; setup 0.000 ns and hold +0.051 ns after repair; 4
       nets over the history macro after the repair's incremental routes

The final congestion report of grt-7::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            360865        191911           53.18%             1 /  0 /  2
   met2            311464        165408           53.11%             0 /  1 / 19
   met3            301601        119718           39.69%             2 /  1 / 93
   met4            199723         45550           22.81%             1 /  1 / 12
   Total          1173653        522587           44.53%             4 /  3 / 126

The met1 reservation cannot go back up: at 0.25 and 0.3 the strips run short
again and the router returns to the macros (grt-14, grt-15). The met1 shorts of
the trial route are the price of the lower reservation, so detailed routing gets
16 passes instead of 8.

Fix
---

- Global-route reservations of 0.15, 0.2, 0 and 0 on met1 to met4.
- Repair after global routing, back in the flow, with the legalizer allowed to
  move a cell up to 1,000 um across and 500 um up or down.
- Antenna repair out of global routing, because of GRT-0232 (open item).
- 16 detailed-route passes.
- The channel between the list and history macros stays soft. A hard blockage
  there kept the repair buffers out, but left the diodes of the macro pins on its
  sides no site.

An ECO stage on the routed database was tried and left out of the flow. On the
route-2 database it extracted the wires, repaired 2,013 slew and 106 capacitance
misses, setup from -8.914 ns and hold with 225 buffers, legalized the 1,380 new
and resized cells around fixed neighbours and routed the 2,856 touched nets
globally. Its detailed route then stopped on its first pass with DRT-1010
("Unsupported non-orthogonal wire" on nets that were not marked for routing).
Where those wires came from was not found. A first try had
failed earlier with GRT-0029, because the session did not exclude the platform's
don't-use cells and repair_design used a probe cell as a buffer.

A second trial (eco-2) ran on the final database of route-3, with the sign-off's
SPEF of signoff-2 read for the slow and fast corners, and the fill removed. It
read the same worst slack as the sign-off (setup -0.970 ns, hold -0.052 ns, total
negative setup slack -35.146 ns), but its setup repair could not change a net:

- After ``global_route -start_incremental`` the repair stops with RSZ-0074
  ("Failed to build tree from global routes"), since the global router holds no
  routes of a routed database. A full ``global_route`` first gives the same
  error on ``net12958`` ("found route to 1 pins, expected 2").
- With ``estimate_parasitics -placement`` ahead of the SPEF it stops with
  EST-0104 ("inconsistent parasitics state").
- With neither, the first resized cell crashes the session (signal 11 in the
  global router's callback ``addDirtyNet``).

No detailed route was reached, so eco-2 leaves the ECO stage out of the flow.

Result
------

The clean build of commit ``780beb7`` (place-6, cts-7, grt-16) was routed in
route-3 with 16 passes on 8 threads, in 2 h 42 min::

   [INFO DRT-0199]   Number of violations = 86881.
   [INFO DRT-0199]   Number of violations = 58315.
   [INFO DRT-0199]   Number of violations = 53728.
   [INFO DRT-0199]   Number of violations = 23930.
   ...
   [INFO DRT-0199]   Number of violations = 1093.
   [INFO DRT-0199]   Number of violations = 811.
   [INFO DRT-0199]   Number of violations = 680.
   [INFO DRT-0199]   Number of violations = 652.
   [INFO DRT-0199]   Number of violations = 596.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - global-route overflow
     - 7,300 tracks
     - 183 tracks
   * - nets routed globally over a macro
     - 134
     - 4 (after the repair's incremental routes)
   * - router violations after the last pass
     - 5,808 after 8 passes
     - 596 after 16 passes
   * - of them over a macro
     - 5,276
     - 0
   * - shorts, spacing
     - 5,174, 634
     - 365, 231
   * - on met1
     - 1,532
     - 524

The 596 that remain are met1 shorts and spacing in two places: at the
north-west corner of the list macro (252 in the square from 1,000 to 1,200 um in
x and y) and in the south strip above the east bank row (279 between x = 1,400
and 1,800 um). The count still fell by about 10% a pass at the end.
