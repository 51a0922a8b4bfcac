Timing ECO on the routed database
=================================

The ECO stage takes the routed database of route-4 (``6_final.odb`` and
``6_final.sdc``), reads the sign-off's parasitics of signoff-3 for the slow and
fast corners, repairs setup and then hold, legalizes the new and resized cells
around fixed neighbours, routes the changed nets globally and in detail, and
writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` for the final report and the GDS.
The script is ``flow/eco.tcl``, which the flow does not call yet. It is run
from a checkout of the repository as::

   ECO_SPEF_SLOW=SIGNOFF/parasitics/ss_100C_1v60.spef \
   ECO_SPEF_FAST=SIGNOFF/parasitics/ff_n40C_1v95.spef \
   ECO_SETUP_MARGIN=0 ECO_MAX_PASSES=10000 ECO_ROUTE=1 \
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=WORK NUM_CORES=4 TRK_VIEWS=$PWD/build/flow/views \
     run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=eco

where ``SIGNOFF`` is the sign-off command's output folder and ``WORK`` holds a
copy of the final database in ``results/sky130hd/trk/base``.

With ``ECO_ROUTE=0`` it stops after the repair and reports the slack that the
session reads, which is how each trial was judged before it was routed.

Why eco-2 could not change a net
--------------------------------

The session reads the sign-off's slack exactly, as eco-2 did::

   eco: before repair
   worst slack max -1.592
   worst slack min -0.046
   tns max -112.560

All three of eco-2's failures have one cause. ``repair_timing`` switches the
parasitics source of a routed design to detailed routing before it starts
(its Tcl body holds ``if { [design_is_routed] } { est::set_parasitics_src
"detailed_routing" }``). With that source the repair rebuilds each changed net
from the global router's routes, and every edit goes through an incremental
global route:

- The global router holds no routes of a routed database. After
  ``global_route -start_incremental`` or a full ``global_route`` it has only
  the guides of the nets it routed, so the tree that rebuffering builds from
  them misses pins (RSZ-0074, ``found route to 1 pins, expected 2``).
- With no global route in the session, the incremental route that the repair
  opens has no nets, and its callback dereferences a missing net on the first
  edit. Trial eco3-a set the source to placement by hand and still crashed
  there, because the repair switched it back::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# odb::dbITerm::disconnect()
      4# rsz::SwapPinsMove::swapPins(...)

- ``estimate_parasitics -placement`` registers the estimator's callbacks, and
  the next repair refuses to start while any net is marked changed (EST-0104).
  The filler cells that eco-2 removed after the estimate are the likely
  source, through their supply pins. This was not run again, since the stage
  no longer calls the estimate.

The fix is to remove the fill before anything times the design, to set the
parasitics source to placement, and to report the design as unrouted while
``repair_timing`` runs. Every net that repair leaves alone keeps the
sign-off's SPEF, and each net that it changes gets a Steiner estimate on the
platform's met1 resistance and capacitance. No global router runs during the
repair.

Trial eco3-b repaired that way and stopped before legalization::

   [INFO RSZ-0059] Removed 13 buffers.
   [INFO RSZ-0040] Inserted 17 buffers.
   [INFO RSZ-0051] Resized 62 instances: 62 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 9 instances.
   [INFO RSZ-0032] Inserted 170 hold buffers.
   eco: after repair, on placement estimates of the changed nets
   worst slack max 0.008
   worst slack min 0.050
   tns max 0.000

Routing the changes
-------------------

Trial eco3-c opened an incremental global route before the repair, so that
its callbacks would mark every touched net. It stopped on the first removed
buffer, because the router cannot merge the routes of two nets that it never
routed::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage therefore legalizes first, with every unchanged cell LOCKED and a
free site kept on each side of the 249 new and resized cells, takes the wires
off each net whose pins changed, and runs a full ``global_route``. On a routed
database the global router routes only the nets without wires and writes
guides for those alone, so every other net keeps its wires and guides
(eco3-d: 520 nets in 1 min 47 s, 22 tracks of overflow).

The detailed route of eco3-d stopped at the start of its first pass::

   [ERROR DRT-1231] Pin u_cfar_dn.u_div.rem_in\[120\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_ingest.in_data\[6\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_ingest.u_regs.slope_target\[10\]$_DFFE_PN0P_/RESET_B does not have access point

None of these flops or their reset nets was changed. Taking the wires off the
three nets and routing again (eco3-f) gave two other reset pins of untouched
flops in the next round, and each round costs the 5 to 6 minutes of pin
access. The pins of a net lose the error once the net's own wires are gone,
which suggests that the pin access, run with the old wires in place, finds no
free access point on these small reset pins. A ``pin_access`` run in the session
reported an access point on every pin (eco3-g), so the pins cannot be found
ahead from the database. The stage now takes the wires off all 514 nets that
reach a RESET_B or SET_B pin and lets the router route them again from their
guides (eco3-h). It keeps a retry of up to three rounds for any other pin.

eco3-h then stopped on open nets after its third pass::

   Error: net22891 1 pin not visited #guides = 12
   [ERROR DRT-0206] checkConnectivity error.

Seven nets had kept their wires although their pins had changed. A removed
buffer leaves the surviving net with as many pins as before, on cells that
are not changed, and a pin swap moves a net to another pin of the same cell.
The stage now compares the pin names of every net, not their count.

Result
------

Trial eco3-i ran the whole stage on 4 threads. It changed 249 cells and 546
nets, took the wires off 359 nets and off the 514 reset nets, routed the 546
nets globally (23 tracks of overflow) and routed in detail without a stop::

   [INFO DRT-0199]   Number of violations = 12871.
   [INFO DRT-0199]   Number of violations = 2115.
   [INFO DRT-0199]   Number of violations = 1674.
   [INFO DRT-0199]   Number of violations = 676.
   ...
   [INFO DRT-0199]   Number of violations = 100.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 733 net violations.
   [INFO ANT-0001] Found 895 pin violations.

The figures below come from OpenROAD's own extraction with the platform's
rules (``rcx_patterns.rules``), read in one session for each corner with the
cruise constraints (``flow/eco_measure.tcl``). They are not the
sign-off's figures. The sign-off extracts with the PDK's rule decks and its own
via resistances, and on route-4 it read -1.592 ns of setup where this
extraction reads -0.836 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco3-i
   * - setup at ss, worst (ns)
     - -0.836
     - -22.495
   * - setup at ss, total (ns), endpoints
     - -41.844, 194
     - -2327.560, 457
   * - hold at ff, worst (ns)
     - -0.139
     - -0.079
   * - hold at ff, total (ns), endpoints
     - -6.786, 144
     - -1.432, 61
   * - hold at tt, worst (ns)
     - -0.084
     - -0.036
   * - hold at tt, total (ns), endpoints
     - -1.278, 43
     - -0.090, 4
   * - router violations
     - 283
     - 92
   * - antenna nets, pins (check_antennas)
     - 723, 880
     - 733, 895

Hold improved as the session predicted, and the router left fewer violations
than route-4, but setup broke down. The worst path now runs through
``_099869_`` (nand2_1), which drives 0.927 pF with a slew of 14.8 ns. Its net
``_047539_`` spans 117 um between its pins and had 9 guide boxes on route-4.
After the ECO's global route it has 130, and ``_047541_`` behind it went from
44 to 102. The full global route of the changed nets takes long detours in its 50
extra iterations against overflow. Run again on the stage's own checkpoint
(``objects/.../eco_global_route.odb``) with ``-congestion_iterations 0``, the
same 546 nets routed in 2 s with 81,571 um of wire instead of 190,115 um, and
``_047539_`` and ``_047541_`` got 15 and 23 guide boxes. That route was not
taken on to detailed routing. The session's own reading (+0.008 ns of setup on
Steiner estimates) cannot see a detour, so it has to be checked on the routed
result.

Run times on 4 threads (eco3-i, 56 min in all): loading, the sign-off's SPEF,
the repair of setup and hold and the legalization about 2 min,
global route 1 min 52 s, pin access 5 min 16 s, detailed route 46 min 52 s
in all (16 passes). Extraction and timing at ss take about 2 minutes.

Global route without overflow iterations
----------------------------------------

Trial eco3-j ran the same stage with ``-congestion_iterations 0`` on the global
route of the changed nets, on 4 threads (1 h 38 min, beside the release run).
The router kept its overflow there instead of detouring round it::

   [INFO GRT-0096] Final congestion report:
   Total           540980          9509            1.76%             6 /  6 / 1460
   ...
   [INFO DRT-0199]   Number of violations = 401.
   [INFO DRT-0199]   Number of violations = 374.
   [INFO DRT-0198] Complete detail routing.

On OpenROAD's extraction (``flow/eco_measure.tcl``, cruise constraints), which
is not the sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - eco3-i
     - eco3-j
   * - setup at ss, worst (ns)
     - -0.836
     - -22.495
     - -0.528
   * - setup at ss, total (ns), endpoints
     - -41.844, 194
     - -2327.560, 457
     - -6.411, 53
   * - hold at ff, worst (ns), endpoints
     - -0.139, 144
     - -0.079, 61
     - -0.077, 58
   * - hold at tt, worst (ns), endpoints
     - -0.084, 43
     - -0.036, 4
     - -0.035, 4
   * - router violations
     - 283
     - 92
     - 374

Without the detours the stage gains 0.31 ns of worst setup slack and removes
85% of the total negative slack on this extraction, but it leaves more router violations
than route-4, where the overflow that it keeps lies. Neither result went
through the sign-off. The stage stays out of the flow until both the detours
and the extra violations are dealt with.

Open items
----------

- Neither ECO database is usable as it stands: eco3-i because of the
  detoured nets, eco3-j because of the router violations in the overflow that
  its global route kept. ``flow/eco.tcl`` is the script of eco3-i; eco3-j
  differs in ``-congestion_iterations 0`` on that one global route.
- The 514 reset nets are routed again in every run. A narrower set would need
  the router's own pin access result, which the database does not show.
- Antenna violations were counted, not repaired, as in the flow
  (``SKIP_ANTENNA_REPAIR_POST_DRT``).
- Sign-off was not run on the ECO database, and ``make do-6_report`` and the
  GDS were not run on it.
- Two runs of eco3-e stopped on mistakes in the script itself (an option
  that takes STA objects, and a command list that was not substituted).
  ``flow/eco.tcl`` is the script of eco3-i with its comments revised.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - eco3-a
     - parasitics source set to placement
     - signal 11 in addDirtyNet on the first pin swap
   * - eco3-b
     - design reported unrouted during repair, stop before legalization
     - setup -1.592 to +0.008 ns, hold -0.046 to +0.050 ns (session)
   * - eco3-c
     - incremental global route opened before repair
     - GRT-0703 on the first removed buffer
   * - eco3-d
     - full global route of the changed nets after legalization
     - DRT-1231 on three reset pins after pin access
   * - eco3-f
     - a free site beside each changed cell, and a retry that takes the wires
       off the reported nets
     - DRT-1231 on the same three pins, then on two more in the next round
   * - eco3-g
     - ``pin_access`` and a scan for pins without access points
     - no pin found, DRT-1231 again
   * - eco3-h
     - wires taken off all 514 reset nets
     - first pass clean, DRT-0206 on seven nets with swapped or merged pins
   * - eco3-i
     - changed nets found by their pin names
     - routed, 92 violations, setup broken by detoured nets
   * - eco3-j
     - ``-congestion_iterations 0`` on the global route of the changed nets
     - routed, 374 violations, setup -0.528 ns on OpenROAD's extraction

The ECO as a flow stage
-----------------------

The ECO now runs inside the flow as ``make eco``, between the detailed route
and the fill, so ``make final`` and ``make signoff`` include it. It starts from
``5_2_route.odb``, the detailed route before fill cells, and writes
``5_2_eco.odb``. The route stage stops at ``5_2_route.odb`` and the ECO never
writes that file, so after a change to an ECO script the stage starts again
from the same detailed route. Each step has a stamp of its own and is redone
only when the content of its inputs or of the step before it changes. The
stage takes no settings from the environment, so the command line at the top
of this record no longer applies.

.. list-table::
   :header-rows: 1

   * - Step (stamp)
     - Script
     - Reads
     - Writes
   * - ``eco_extract``
     - ``flow/eco_extract.tcl``
     - ``5_2_route.odb``
     - ``5_2_route_ss.spef``, ``5_2_route_tt.spef``, ``5_2_route_ff.spef``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``5_2_route.odb`` and its SPEF, the route stage's ``5_route_drc.rpt``
     - ``5_2_eco.odb``, ``5_2_eco_drc.rpt``, ``5_2_eco_antennas.log``
   * - ``eco_check``
     - ``flow/eco_extract.tcl``
     - ``5_2_eco.odb``
     - ``5_2_eco_ss.spef``, ``5_2_eco_tt.spef``, ``5_2_eco_ff.spef``
   * - (timing table)
     - ``flow/eco_measure.tcl``
     - both databases and their SPEF
     - ``build/flow/eco/timing.txt``
   * - ``final``
     - ``flow/eco_fill.tcl``, then ORFS from ``do-5_route`` to ``do-gds``
     - ``5_2_eco.odb``
     - ``5_3_fillcell.odb``, ``5_route.odb`` and the ``6_*`` files

The ``eco`` step is also redone when ``flow/route_layers.tcl``,
``flow/cell_padding.tcl`` or a constraint file changes. The timing table is
made again whenever the ECO's result is extracted again.

Extraction and timing
~~~~~~~~~~~~~~~~~~~~~

The stage extracts each corner with the kit's OpenRCX rules
(``rules.openrcx.sky130A.max.calibre`` at ss, ``nom`` at tt, ``min`` at ff) and
the technology LEF's via resistances, in a session that never writes the
database, because ``extract_parasitics`` drops the router's patches. The three
corners take 1 min 25 s on 4 threads. The timing table comes from one session
for each mode and corner, with that corner's Liberty alone and the mode's own
constraint file, which takes about 30 s a session. On route-5 these sessions
read within 20 ps of signoff-4:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - signoff-4
     - ``flow/eco_measure.tcl`` on route-5
   * - setup, cruise, ss, worst and endpoints
     - -1.574, 362
     - -1.554, 359
   * - setup, approach and shift, ss
     - +2.490, +3.496
     - +2.490, +3.496
   * - hold at ss, tt and ff (every mode alike)
     - -0.212, -0.194, -0.118
     - -0.214, -0.197, -0.123

Repair in one mode
~~~~~~~~~~~~~~~~~~

The repair session loads ss, tt and ff together and reads
``constraints/trk_flow.sdc``, the cruise constraints with the scan ports left
free, so that hold repair also sees the shift paths of every chain. Two ways
of repairing the three mode files in one session failed:

- OpenSTA's scenes (``define_scene`` for each mode and corner, each mode read
  by ``read_sdc -mode``) gave every cell and wire a delay of 0.00 in the
  session's reports, on the routed database without SPEF.
- Reading the mode files in turn, with the clocks deleted in between, aborted
  in the second mode::

     [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
     ...
     sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

  With the port delays unset before the clocks, the second file stopped in the
  constraints' own helper::

     host_ready already has an input delay with a reference pin, which OpenSTA
     can't replace or unset: leave the port out of the earlier set_input_delay

On route-5 hold reads the same worst slack, total and count of endpoints in
every mode at each corner, so one repair on the flow's constraints can cover
them, and the timing table checks each mode and
corner alone afterwards.

Routing the changes
~~~~~~~~~~~~~~~~~~~

The stage keeps eco3-j's steps: changed cells are legalized with every other
cell LOCKED, the wires of changed nets and of all reset nets are taken off,
and the global router routes the changed nets. After the detailed route, the
stage repairs antennas while a changed net breaks a rule (one round, followed
by another detailed route), and then compares the router's markers with the
route stage's report. A marker is the route's when one of the same rule on the
same layer lies within 1 um of it there. Any other marker fails the stage,
which then writes its database to ``5_2_eco_rejected.odb`` under ``objects``
instead of ``5_2_eco.odb``.

Trial eco4-b ran the stage with ``-congestion_iterations 0`` on the global
route, as eco3-j did. Slew and capacitance repair (``repair_design``) now
comes first, and the change is far larger than eco3-j's::

   [INFO RSZ-0034] Found 580 slew violations.
   [INFO RSZ-0036] Found 32 capacitance violations.
   [INFO RSZ-0039] Resized 392 instances.
   [INFO RSZ-0038] Inserted 111 buffers in 406 nets.
   [INFO RSZ-0094] Found 266 endpoints with setup violations.
   [INFO RSZ-0051] Resized 53 instances: 53 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.
   eco: after repair, on placement estimates of the changed nets: setup 0.052 0.000, hold 0.050 0.000
   eco: 754 new or resized cells
   eco: 1857 nets changed
   Total           571824         48267            8.44%            11 / 13 / 6885
   eco: took the wires off 486 reset nets
   [INFO DRT-0199]   Number of violations = 32056.
   [INFO DRT-0199]   Number of violations = 11103.
   [INFO DRT-0199]   Number of violations = 9789.
   [INFO DRT-0199]   Number of violations = 6565.
   [INFO DRT-0199]   Number of violations = 5297.
   [INFO DRT-0199]   Number of violations = 4748.

The global route kept 6,885 tracks of overflow, and the passes after the first
took 5 to 10 minutes each. The run was stopped in the seventh pass, at 4,497
violations, because sixteen passes would not have ended in the time at hand.

Trial eco4-c takes ten overflow iterations instead, which kept 1,106 tracks of
overflow for 39% more wire on the changed nets (565,931 um against 407,210 um
in eco4-b)::

   Total           571824         66525           11.63%             9 /  9 / 1106
   [INFO DRT-0199]   Number of violations = 24877.
   [INFO DRT-0199]   Number of violations = 5982.
   [INFO DRT-0199]   Number of violations = 4792.
   [INFO DRT-0199]   Number of violations = 2492.
   [INFO DRT-0199]   Number of violations = 1811.
   [INFO DRT-0199]   Number of violations = 1444.
   [INFO DRT-0199]   Number of violations = 1309.
   [INFO DRT-0199]   Number of violations = 1199.
   [INFO DRT-0199]   Number of violations = 1186.

In eco4-c the loading, the repair, legalization and global route took 7
minutes on 4 threads, pin access 7 minutes, and the first detailed pass 6
minutes. It was stopped in its ninth detailed pass, 1 h 08 min after it started,
to free the cores for the detailed route of release build rel8. Its passes took
about 8 minutes each and gained little, and 1,186 violations after the eighth
pass are three times route-5's 394, so the stage would likely have failed its
own check on added markers. Its antenna round,
the comparison of markers and the timing table after the ECO had not run, and
no figure after the ECO exists yet.

The comparison of markers was seen to fail on a bad input: with route-5's own
report as both the baseline and the result it counted 0 added markers, and
with two markers appended to the result, one a short on met2 far from any
marker of route-5 and one a spacing marker 0.3 um from an old one, it counted
the short alone::

   eco: added marker Short on met2 at (100.0000, 200.0000) - (100.1000, 200.1000)
   eco: 396 router violations against 394 after the detailed route, 1 added

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No run has yet reached the end of the stage, so the ECO's timing after
  routing, its router violations and its antennas are not known. Every
  figure after repair above is the repair session's own, on Steiner estimates
  of the changed nets.
- Hold is repaired on the flow's constraints, not on each mode file, for the
  reasons above. Each mode is only checked, one corner a session, by the
  timing table.
- The fill and final steps after the ECO (``flow/eco_fill.tcl``, then
  ``do-5_route`` to ``do-gds``) have not run, and neither has ``make signoff``
  on an ECO database.
- The extraction takes the technology LEF's via resistances, and the sign-off
  sets its own. On route-5 the two agree within 20 ps all the same.
- ``repair_antennas`` has no list of nets, so when a changed net breaks a rule
  it repairs every net that does. Route-5 was routed without antenna repair
  after detailed routing (233 nets), so on route-5 the round also repairs nets
  that the ECO never touched. The route stage of the current flow repairs them
  itself.
- The 486 reset nets are still routed again in every run, as in eco3-h.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - eco4-a
     - the three mode files read in turn in the repair session, clocks deleted
       in between; then with the port delays unset first
     - aborted in the second mode (ORD-2018); then stopped by the constraints'
       helper on ``host_ready``
   * - eco4-b
     - the stage in the flow, flow constraints, slew and capacitance repair,
       ``-congestion_iterations 0``
     - 754 cells, 1,857 nets, 6,885 tracks of overflow; stopped at 4,497
       violations in the seventh detailed pass
   * - eco4-c
     - ``-congestion_iterations 10``
     - 1,106 tracks of overflow; 1,186 violations after eight detailed
       passes, stopped in the ninth

Convergence of the routing
--------------------------

Trial eco5-a repeated eco4-c on route-5 for four detailed passes, with the
router's report written after each. It made the same changes (754 cells,
1,857 nets, 1,106 tracks of overflow) and the same marker counts, so the stage
is deterministic. Its report shows two causes.

The first is the way the router treats a routed design. In its first three
passes it routes only the nets that have no wires, and every net that still has
wires stays fixed (OpenROAD's ``FlexDR`` turns these passes into incremental ones
as soon as any net has its initial routing). Each changed net therefore has to
fit between untouched wires. After the third pass 4,204 of the 4,792 markers lay
on met1 and met2, and 3,844 of those were against an untouched net or cell,
while route-5's global route had left met3 and met4 at 40% and 22% of their
capacity. The global router cannot see this crowding, because it counts the
old wires of a routed design as blockages but skips their vias, so with the
flow's small adjustments on met1 and met2 it still routes changed nets there.

The second is where the changes go. Route-5's own 394 markers lie in two
strips, and the global route of the changed nets overflowed in the same places.
From the fourth pass on the router may move untouched nets too, and outside the
strips it cleared nearly everything in one pass::

   eco5-a, after the fourth pass: 2,492 markers, 2,191 not near a marker of route-5
     north strip (x 900-1200 um, y 900-1200 um):   615 added, 157 near route-5's
     south strip (x 1400-1800 um, y 300-700 um):   837 added, 139 near route-5's
     x 900-1200 um, y 400-700 um:                  328 added
     x 2000-2200 um, y 900-1100 um:                125 added
     elsewhere:                                    286 added

.. list-table::
   :header-rows: 1

   * - Area
     - route-5 markers
     - eco5-a global-route overflow (tracks)
   * - north strip
     - 174
     - 229
   * - south strip
     - 213
     - 652
   * - x 900-1200 um, y 400-700 um
     - 1
     - 88
   * - x 2000-2200 um, y 900-1100 um
     - 3
     - 81
   * - elsewhere
     - 3
     - 56

Two thirds of eco5-a's cells came from slew and capacitance repair (392
resized, 111 buffers), which aimed 10% inside the limits of the constraints.
Legalization moved 31 of its new buffers by 50 to 278 um, most of them
long-wire buffers (``wire*``).

The reset nets are not the cause. They took part in 125 of eco5-a's 2,492
markers after the fourth pass. Route-5's own pin access already left four pins
without an access point (``#stdCellPinNoAp = 4`` in its log and in every ECO
run), so the ECO does not make them. The router raises DRT-1231 when no
access point of a pin lies inside the worker (``FlexDRWorker::initNet_term``),
and in the incremental passes that happens only for nets that keep their wires.
Each stop names only the few pins that the threads reached, so the set of nets
cannot be found ahead, and the stage keeps taking the wires off all of them.

The fixes
~~~~~~~~~

Each of the following is in ``flow/eco.tcl``:

- Slew and capacitance are repaired to the limits of the constraints
  (``-slew_margin 0 -cap_margin 0``), since every net other than the changed
  ones keeps its extracted parasitics. Hold is repaired to 20 ps instead of 50.
- The nets driven by cells within 30 um of one of route-5's markers are held
  (``setDoNotTouch``) during slew and capacitance repair. Timing repair cannot
  run with them held: setup repair stopped on a held net (ODB-0372) and slew
  repair on held cells (RSZ-3006).
- The reset nets lose their wires before the global route and are routed with
  the changed nets, so that neither set is planned into the space that the
  other takes.
- The global route of the ECO sets met1 and met2 to an adjustment of 0.6, so
  that the changed nets run on met3 and met4.

Trial eco5-b had all but the hold in the strips, and eco5-c all of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco5-a (eco4-c)
     - eco5-b
     - eco5-c
   * - slew and capacitance repair: resized, buffers
     - 392, 111
     - 164, 58
     - 145, 58
   * - setup repair: resized, buffers in, out
     - 53, 9, 13
     - 65, 8, 14
     - 66, 9, 15
   * - hold buffers
     - 189
     - 63
     - 63
   * - cells new or resized, nets changed
     - 754, 1,857
     - 358, 878
     - 341, 825
   * - reset nets routed again
     - 486
     - 500
     - 501
   * - global route overflow (tracks), wire of the routed nets (um)
     - 1,106, 565,931 (reset nets kept their guides)
     - 1,913, 516,948
     - 1,743, 492,922
   * - markers after passes 1 to 5
     - 24,877, 5,982, 4,792, 2,492 (eco4-c: 1,811)
     - 17,514, 4,334, 3,908, 2,564, 2,052
     - 16,243, 4,150, 3,427, 1,997, 1,628
   * - markers after passes 6 to 9
     - (eco4-c: 1,444, 1,309, 1,199, 1,186)
     - stopped
     - 1,494, 1,407, 1,293, 1,278
   * - not near a marker of route-5
     - 2,191 after pass 4
     - 1,753 after pass 5
     - 1,287 after pass 5, 1,041 after pass 9

The session's own reading after repair was +0.055 ns of setup and +0.021 ns
of hold in eco5-b and eco5-c, on Steiner estimates of the changed nets.
Eco5-c took 7 min to repair, legalize and route globally, 6 min for pin
access, and 4 min 49 s, 3 min 11 s, 1 min 54 s, 8 min 46 s and 5 min 5 s for
its first five passes on 4 threads.

The fixes halve the change and clear the first passes faster, but by the
eighth pass eco5-c is no better than eco4-c, and it was stopped in its tenth
pass. Its report after the ninth pass places the markers that it added like
this::

   1,278 markers, 1,041 not near a marker of route-5
     south strip 523, north strip 152, x 900-1200 um y 400-700 um 153, elsewhere 202
     against a macro: 428 (u_avg.u_bank_dn_b 183, u_detlist.u_list 166, u_tracker.u_hist 79)
     against VDD or VSS: 141
     between signal nets: 459

None of route-5's own markers touches a macro, so the ECO's wires now end in
shorts at the edges of the east bank, list and history macros, and the grid's
met3 and met4 take the next share. Those are the markers that do not converge.
Which changed nets run there, and why the router keeps them against the macro
edges, has not been read yet. The next step is to list the changed nets at the
three macros (for example buffers that slew and capacitance repair put on SRAM
outputs, one of which route-5 loads with 206 fF against a limit of 27.56 fF)
and to keep them out of the macros' blockage in the global route.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No run reached the end of the stage. The antenna round, the comparison of
  markers and the timing table after the ECO did not run, so no timing after
  routing exists. The hold margin of 20 ps and the slew repair without margin
  are judged on the session's own reading only.
- The effects of the four fixes were not separated. Eco5-b changed three of
  them at once, and the layer adjustment of 0.6 and the 30 um halo were not
  varied.
- Two starts of eco5-c stopped in the repair: with the cells in the strips
  held, slew repair stopped with RSZ-3006, and with their nets held through
  setup repair, setup repair stopped with ODB-0372.
- The comments of ``flow/eco.tcl`` were revised after eco5-c started. The
  commands are those that eco5-c ran.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - eco5-a
     - eco4-c again, the router's report after every pass, four passes
     - the same changes and markers as eco4-c; markers in the congested strips
       and on met1 and met2 against untouched nets
   * - eco5-b
     - repair without the 10% slew and capacitance margins, hold to 20 ps,
       reset nets in the global route, met1 and met2 at 0.6
     - 358 cells, 878 nets, 2,052 markers after five passes; stopped
   * - eco5-c
     - slew and capacitance repair held off the nets of cells within 30 um of
       route-5's markers
     - 341 cells, 825 nets, 1,628 markers after five passes and 1,278 after
       nine, 1,041 of them added, most at the edges of three macros; stopped
       in the tenth pass

On a layout with thousands of router violations
-----------------------------------------------

The redesigned floorplan's detailed route, capped at passes 0 to 8, leaves
about 23,550 violations, so a check that the ECO adds no marker at all could
never pass there. The stage now keeps its result when the router's report
lists fewer markers than the route's, and passes the routed database on
unchanged otherwise; its route of the changed nets is capped at passes 0 to 5,
runs with every net's rule off, and no antenna repair follows it. Trial E (on
trial H's layout) and release build rel12 (inside ``make signoff``) are
recorded in the route record "Detailed route convergence on the new
floorplan", sections "The ECO stage on trial H's layout (trial E)" and
"Release build rel12".
