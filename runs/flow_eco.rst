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
