Antenna repair after global routing
===================================

The sign-off counts 696 nets that break an antenna rule on route-3. The flow
leaves antenna repair out, because in grt-10 the global router's incremental
route after the diodes stopped with GRT-0232 on the overflow that the first route
had kept. This OpenROAD takes ``-allow_congestion`` on ``repair_antennas`` too,
so ``flow/route_layers.tcl`` wrapped the stock call to add it, and the stage was
run again on the tree of cts-8.

Runs
----

grt-18 (flow ``7c9b265``, ratio margin 30%) and grt-20 (flow ``85f54ad``, the
stock margin) both stopped in the legalization inside ``repair_antennas``::

   [INFO GRT-0012] Found 686 antenna violations.
   [INFO GRT-0302] Inserted 145 jumpers for 142 nets.
   [INFO GRT-0012] Found 557 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   Total Placement Failures:         11
   [ERROR DPL-0036] Detailed placement failed.

grt-18 found 1,095 violations and failed on 12 diodes. grt-12, on the tree of
cts-7, had placed all of its 1,543 diodes.

A trial (ant-1) on the database of grt-19 routed the block again and ran the
repair, which inserted 1,376 diodes and again stopped on 11. The diodes that it
then listed, on the chip select ``csb0`` of ``u_avg.u_bank_up_a``, were taken by
their numbers from the log of grt-20, but the numbers differ from run to run, and
those eleven had in fact been placed. The earlier reading that all failures sit
on that net was wrong.

Diodes without a site
---------------------

A second trial (ant-2) repeated ant-1 and wrote the database after the stop. The
eleven diodes that the placer named all belong to the net of
``u_avg.u_leak_up.u_macro/din0[23]``::

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [INFO DPL-0035]  ANTENNA_970
   ...
   ANTENNA_970 at 449.02 1632.88 orient R0 status PLACED net net21400:
     u_avg.u_leak_up.u_macro/din0[23] wire21403/X

The upper leak macro stands in the north-west corner at R180, so its port 0 pins
face the core's top edge, 1.74 um away, with no row between. The pin lies at
x = 449 um, 259 um from the rows of the channel east of the macro, and the macro
reaches 416 um below it. The repair starts each diode at its macro pin and
legalizes it with the placer's default reach of 500 sites (230 um) and 100 rows
(272 um), which the repair's call does not let a user change, so no site lies
within reach.

Fix
---

``flow/route_layers.tcl`` now runs the repair one round at a time. After a
round that stops on DPL-0036, the diodes outside the rows are removed, every
other cell gets back its placement status, and the nets that got diodes are
routed again incrementally, so that the other nets keep their jumpers. A first
version routed the whole block again after each stop, which dropped every jumper
and took 23 minutes for five rounds, leaving 196 nets over the limit with 3,637
diodes.

On the database of grt-19 (ant-2, 8 threads, ``973484a``):

.. list-table::
   :header-rows: 1

   * - round
     - violations found
     - after jumpers
     - diodes kept
     - diodes removed (pin)
   * - 1
     - 698
     - 552
     - 1,469
     - 11 (``din0[23]``)
   * - 2
     - 81
     - 75
     - 339
     - 12 (``din0[23]``, ``din0[29]``)
   * - 3
     - 27
     - 27
     - 183
     - 12
   * - 4
     - 20
     - 19
     - 130
     - 12
   * - 5
     - 14
     - 14
     - 90
     - 12

``check_antennas`` then found 8 nets (8 pins) over the limit, with 2,211 diodes
in the block. The first route took 264 s and the five rounds 163 s. The figures
are the global router's, on global routes; the detailed routes that follow
differ, and only the sign-off's antenna check on the final layout counts. The
repair went into the flow with ``SKIP_ANTENNA_REPAIR = 0`` and five rounds.
Repair after detailed routing stays out, because each of its rounds routes the
block again.

Release run
-----------

``make signoff`` in a clean clone of ``973484a`` ran the stage on the tree of
cts-8 (grt-21). The rounds went as in ant-2, with the diodes of one pin of the
same macro, ``din0[19]``, removed in each::

   [INFO GRT-0012] Found 698 antenna violations.
   route_layers: antenna round 1 stopped on DPL-0036; kept 1472 new diodes,
     removed 11 with no site, on {u_avg.u_leak_up.u_macro/din0[19]}
   ...
   route_layers: antenna round 5 stopped on DPL-0036; kept 57 new diodes,
     removed 11 with no site, on {u_avg.u_leak_up.u_macro/din0[19]}
   [INFO ANT-0002] Found 6 net violations.

The stage took 18 min 43 s on 8 threads (grt-19 took 13 min 35 s) and kept
2,158 diodes. The sign-off on the routed layout (route-5, signoff-4) counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (no repair)
     - signoff-4 (repair at global route)
   * - nets over an antenna rule
     - 723
     - 233
   * - router violations after 16 passes
     - 283
     - 394
   * - DRC markers
     - 92
     - 136
   * - hold at ff
     - -0.046 ns, 14 endpoints
     - -0.118 ns, 25 endpoints

The 233 nets that remain break the rule on the detailed routes, which differ
from the global ones that the repair judged. Repair after detailed routing
would take them on, at the cost of a detailed route for each round, and was not
run. The router left more violations in the same two strips, the south strip
above the east bank row and north of the list macro, where 126 and 55 of the
diodes stand. Which share of the increase the diodes cause was not measured. The worst hold path, from ``u_report.rb_det_req`` to ``u_detlist.rd_en``,
has its capture clock 0.91 ns after its launch clock at tt (run record "Worst
paths"); the repair at global route had left it with hold met.
