Antenna repair after global routing
==================================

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

A trial (ant-1) on the database of grt-19 routed the block again, ran the repair
and listed the diodes. It inserted 1,376 diodes and failed on the same 11. All 11
sit on one net, the chip select ``csb0`` of ``u_avg.u_bank_up_a``, driven by the
repair buffer ``wire21381``::

   ANTENNA_610 at 747.04 1577.6 status PLACED net net21378: ANTENNA_620/DIODE ...
     ANTENNA_610/DIODE u_avg.u_bank_up_a.u_macro/csb0 wire21381/X

The pin lies at (758.8, 1568.2) on the west edge of the macro, 40 um below the
core's top edge. West of it is the 60 um channel to ``u_avg.u_leak_up``, under a
soft blockage, where 40 rows of 39.6 um reach above y = 1,500 um. Above
y = 1,450 um the channel holds 145 cells with 1,343 of its 6,260 um2 of rows, so
free sites lie within the legalizer's default reach of 500 sites and 100 rows.
Why the legalizer inside the repair found none for these eleven diodes was not
found. The macro pins have a gate area of only 0.06 um2 in the flow's LEF copy,
so a long wire to such a pin needs many diodes.

Antenna repair stays out of the flow (``SKIP_ANTENNA_REPAIR = 1``). A driver next
to each SRAM input pin, which keeps the wire on the gate side short, would need
one diode at most, but it was not tried.
