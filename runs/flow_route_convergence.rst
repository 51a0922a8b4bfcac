Detailed route convergence on the new floorplan
===============================================

The detailed route of the new floorplan converges about twice as slowly as
route-5's. rel8's router counted 17,578 violations after its fifth pass, where
route-5's counted 8,154, and rel10 repeats rel8's passes within a few percent. This record
finds where the violations lie, what the global router leaves the detailed
router there, and which changes were tried.

Where the violations lie
------------------------

rel8's router wrote 15,358 markers to its report after pass 5
(``5_route_drc.rpt-5.rpt``). Nearly all of them are on met1 and met2:

.. list-table::
   :header-rows: 1

   * - rule and layer
     - markers
   * - short, met1
     - 7,634
   * - spacing, met1
     - 3,791
   * - short, met2
     - 2,179
   * - spacing, met2
     - 1,405
   * - met3 and met4, cut rules
     - 349

Summed on a 100 um grid, the densest squares are the tracker's north-east
corner beside the history macro's top-left corner (x 800 to 1,000 um, y 1,000
to 1,100 um, 4,114 markers), the mouth of the channel between the history and
list macros at the north strip (x 1,500 to 1,600 um, y 1,000 to 1,200 um,
1,655) and the rest of the north strip and the tracker's top rows. The rest is
spread over the logic areas at about one or two markers per 10 um square. Clock nets are among the sources of 799 markers
(446 on nets of the trunk, roots and branches, which carry the double spacing,
and 353 on leaf nets), so the clock rule is not the cause.

Markers follow the local pin count and cell density. On rel8's global-route
database, counted per 10 um square:

.. list-table::
   :header-rows: 1

   * - cell area in the square
     - squares
     - markers per square
   * - 30 to 40%
     - 906
     - 0.50
   * - 50 to 60%
     - 1,984
     - 1.06
   * - 70 to 80%
     - 1,815
     - 1.79
   * - 90 to 100%
     - 624
     - 2.98
   * - over 100% (cells straddling the square)
     - 367
     - 3.82

Squares with 100 to 120 cell pins have 5.5 markers each, against 0.3 for
squares with 20 to 40.

What the global router leaves
-----------------------------

The global router reports 52% of met1 used over the whole die, but the logic
areas are far fuller. Usage against the router's own capacity, read from the
gcell grid of rel10's ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - area
     - met1
     - met2
     - met3
     - met4
   * - north strip above the history macro
     - 92%
     - 70%
     - 83%
     - 24%
   * - tracker's top rows (y 1,000 to 1,181 um)
     - 92%
     - 80%
     - 85%
     - 43%
   * - west mouth of the north strip (x 860 to 955 um)
     - 95%
     - 95%
     - 91%
     - 75%
   * - south strip below the history macro
     - 90%
     - 64%
     - 77%
     - 18%
   * - tracker, y 452 to 1,000 um
     - 86%
     - 82%
     - 66%
     - 49%
   * - west end (x 15 to 330 um)
     - 71%
     - 68%
     - 23%
     - 36%
   * - east end (x 2,045 to 2,205 um)
     - 78%
     - 79%
     - 31%
     - 57%

The horizontal layers carry the load. In the strips and the tracker's top rows
both met1 and met3 are near full, since every east-west net of the band must
pass the pair there, and the detectors themselves are 1,100 um long. In the
west end, the east end and the tracker's lower part the router still puts most
horizontal wiring on met1, although met3 is a quarter to two thirds used.

The placement adds to it. Global placement packs each unit to the 0.55 target
inside its region, and the repair after it adds 17% of cell area over the die
(545,423 to 639,489 um2, 4,817 buffers and 3,479 resized cells for 3,485 slew
and 466 capacitance violations). In the tracker's north-east corner the cell
area grows from 50% to 74%, mostly buffers on the high-fanout select nets of
the track-word multiplexers (63 buf_16, 106 buf_6 and 43 buf_8 in 25,000 um2).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - pG
     - layer adjustments 0.5, 0.4, 0.1 and 0.1 on met1 to met4, against the
       flow's 0.15, 0.2, 0 and 0 (the platform's default is 0.2 on every layer)
     - stopped: 70,708 tracks of overflow after ten of the extra rounds, 64,501 of them on
       gcells of no capacity over the history and list macros. The strips
       cannot carry the band's east-west nets with less met1.
   * - pA, pB
     - global placement again after the repair, from the legal placement,
       without the unit fences (density 0.60 and 0.65)
     - the 10 um squares over 80% cell area fell from 1,394 to 543 (pA), but the
       placer first pulled the design together (overflow up to 0.76) and then
       spread it again, and setup fell from -0.454 to -3.585 ns (pA) and
       -3.499 ns (pB)
   * - pC
     - one free site beside each cell in squares over 70% (26,058 cells) at
       the last legalization
     - setup -0.565 ns placed (-0.454 before). The global route used 1% more
       met1 and stopped in its repair on a router fault (GRT-0183, heap
       underflow, right after the router dropped a clock net's rule)
   * - pR
     - met1 reduced by 0.45 in the west and east ends and by 0.3 in the
       tracker's lower part, the strips left as they are
     - the first global route had no overflow, with met1 demand 160,506
       against 185,276 and met3 163,834 against 141,220. The repair after it
       then took 60 minutes instead of 6, since its incremental routes met the
       smaller met1, and stopped in the setup repair on the same router fault
       (GRT-0183 on ``clk_det_branch_3``), after 90 minutes in all

rel10's own markers after five passes (15,004) lie in the same places as
rel8's: 4,734 in the squares x 700 to 1,000 um, y 1,000 to 1,100 um, and 1,724
at the north mouth of the channel between the history and list macros.

The clock rule and the router fault
-----------------------------------

Three trials (pC, pR and hA) stopped in the repair at global route on the same
router fault, each time on or right after a clock net with the double-spacing
rule that the router had just dropped to relieve congestion::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_avg_root_8
   [ERROR GRT-0183] Net clk_det_branch_3: heap underflow during 3D maze routing.

The rule now goes on after the repairs, in a hook that runs once the global
route and its antenna rounds are done (``flow/route_clock_rule.tcl``), and the
stage clears every rule before it routes. The global routes of these nets
(102 in hA) are thus planned without the extra spacing, and the detailed router
keeps the spacing inside their guides. hA's global route stage then ran to its
end in 14 min 34 s, where its first attempt had stopped after 29 min 35 s. The
repair after the first route took 75 s against 841 s, since its incremental
routes no longer met ruled nets:

.. list-table::
   :header-rows: 1

   * - hA global route stage
     - rule before the route
     - rule after the repairs
   * - repair of slew and capacitance
     - 841 s
     - 75 s
   * - setup repair
     - stopped on GRT-0183
     - 265 s, from -1.395 to -0.983 ns (17 endpoints)
   * - hold after the repair
     - not reached
     - +0.050 ns (27 hold buffers)
   * - overflow, antenna nets left
     - not reached
     - 0, 12

Setup after this repair is worse than rel10b's -0.370 ns. The worst paths end
in the report unit's FIFO at the east end, as in rel10, and start at -1.395 ns
on global-route parasitics where the tree's repair read -0.356 ns on placement
parasitics; hA's tracker corner lies further from the east end.

Why the passes take so long
---------------------------

rel10's detailed route ran ten passes before it was stopped to free its
threads, ahead of rel8 from pass 6 on:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - rel10
     - 111,085
     - 75,256
     - 69,774
     - 37,087
     - 23,386
     - 16,932
     - 14,225
     - 11,392
     - 9,569
     - 8,265
   * - rel8
     - 111,192
     - 79,630
     - 72,432
     - 37,580
     - 23,134
     - 17,578
     - 13,944
     - 12,431
     - 10,655
     -

Pass 8 took 22 min 43 s on 8 threads with 1 h 17 min of processor time, so
the threads were busy only 43% of the time. The router works the die in
squares, and the few squares at the two hot spots keep it waiting: in pass 9
the step from 20% to 30% of the squares took 11 minutes of the pass's 23.
More threads would therefore gain little, and the hot spots set both the
marker count and the run time.

Trial hA held global placement to 35% cell area at the tracker's corner (x 700
to 955 um, y 1,000 to 1,181 um) with a partial placement blockage, removed
right after global placement. OpenROAD's global placer honours such a
blockage: on ``gcd`` a 20% blockage over the core's middle ninth took that
area from 48% to 13%. In hA the corner came out at 18% after global placement
and 37% after the repair (rel10: 50% and 74%), placed setup improved from
-0.454 to -0.347 ns, and setup after the tree's repair read -0.356 ns (rel10
-0.239 ns). Its detailed route (in the trial rounds below, three passes a
round, 8 threads) counted 111,178 and 81,340 violations after passes 0 and 1,
against rel10's 111,085 and 75,256, so the emptier corner did not help the
first passes. Its third pass was still running at the landing, and the passes
that would show the hot spot clearing were not reached.

Markers by rows
---------------

Mapped on 50 um squares, rel10's 15,004 markers after pass 5 lie in the rows
of the band that are level with the two strips, across the whole band: in the
strips beside the pair and in the tracker's top rows (y 1,000 to 1,190 um) and
bottom rows (y 450 to 650 um) as far west as x = 400 um. The tracker's middle
rows (y 700 to 950 um) hold almost none, nor do the west and east ends:

.. list-table::
   :header-rows: 1

   * - area (um)
     - rel10, pass 5
     - hA, pass 5
   * - tracker's corner, x 700 to 1,000, y 1,000 to 1,100
     - 4,734
     - 370
   * - rest of the tracker, x 330 to 945
     - 5,728
     - 9,194
   * - north strip, x 945 to 2,045 (north mouth of the channel apart)
     - 1,659
     - 4,255
   * - north mouth of the channel, x 1,500 to 1,600, y 1,000 to 1,200
     - 1,724
     - 1,899
   * - south strip, x 945 to 2,045
     - 946
     - 1,118
   * - west end (x < 330) and east end (x > 2,045)
     - 205
     - 212
   * - all
     - 15,004
     - 17,067

In the tracker's top rows, 4,432 of the 6,953 markers involve a net that the
repairs added (``net`` followed by a number), against 29% elsewhere. The nets
with the most markers there are the slew buffers of the tracker's track-word
multiplexers: ``u_tracker.select_table[1]``, multiplexer selects driven by
``inv_8`` and ``nor2_4`` cells into ``a221oi`` and ``o221ai`` cells, and the
report unit's ``track_index`` and ``word_index`` selects. The 80 x 120 um square
at the channel's north mouth holds 580 cells at 59% cell area with 4,160 pins
(0.69 a square micrometre, against 0.38 in a square of the same strip 150 um
east), mostly ``nand2``, ``nor2`` and ``inv`` cells of the up detector's
arithmetic (``s2_sum``, ``scale_q``); 1,353 of its 1,621 markers are on met1.

Markers per 10 um square rise with the pins in the square (rel10's pass-5
report against rel11's global-route placement, which is rel10's placement):

.. list-table::
   :header-rows: 1

   * - pins in the square
     - squares
     - markers per square
   * - 30 to 39
     - 1,855
     - 0.50
   * - 50 to 59
     - 1,444
     - 1.45
   * - 70 to 79
     - 766
     - 3.29
   * - 100 to 109
     - 198
     - 4.20
   * - 120 and more
     - 111
     - 9.13

Trial hA to pass 9
------------------

hA's global route of the last session (corner held to 35% during global
placement, clock rule after the repairs) was routed again in one run with the
router's passes capped at ten (``DETAILED_ROUTE_END_ITERATION = 10``, antenna
repair after the route left out, 10 threads), so that the run ends with a
database inside the session. It repeated its first two passes exactly
(111,178 and 81,340) and stayed behind rel10 in every pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - hA
     - 111,178
     - 81,340
     - 76,948
     - 45,132
     - 30,291
     - 22,914
     - 18,354
     - 16,397
     - 14,363
     - 12,371
   * - rel10
     - 111,085
     - 75,256
     - 69,774
     - 37,087
     - 23,386
     - 16,932
     - 14,225
     - 11,392
     - 9,569
     - 8,265

The cap lets the router run passes 0 to 10, and pass 10 left 7,004
violations (4,431 shorts and 2,557 spacing, 5,602 on met1), in 3 h 41 min on
10 threads with 22 h 20 min of processor time (62%). Most of them stay in the
same rows: 3,036 in the tracker (the squares x 800 to 850 um, y 550 um, with
529 and 363), 2,202 in the north strip (the squares x 1,450 and 1,500 um,
y 1,050 to 1,100 um, beside the history macro's top right corner, with 603,
359, 291 and 204), 882 at the channel's north mouth and 732 in the south
strip. The route's extraction, timing, fill and sign-off follow below.

The corner's markers fell from 4,734 to 370, but the tracker's bottom rows
(x 700 to 950 um, y 450 to 650 um, up to 671 markers in a 50 um square), its
top rows further west (x 350 to 500 um) and the north strip (x 1,200 to
1,300 and 1,450 to 1,600 um) took more than that. The cells kept out of the
corner went into the rest of the tracker's region, and the east-west routes
that crossed the corner crossed other rows at the same height.

Trials on the band's capacity
-----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - gA
     - rel11's tree database; met1 adjustment 0.4 and met3 0.3 in the
       tracker's rows level with the strips (x 330 to 945 um, y 1,000 to
       1,181 and 452 to 650 um), so that the band's east-west routes would
       turn into the tracker's middle rows
     - GRT-0116: 3,720 tracks of overflow after the first route (1,210 on
       met1, 1,224 on met2, 810 on met3, 476 on met4), wire length 5.84 m
       against 4.98 m, met2 use up from 52% to 67%
   * - uF
     - no unit fences during global placement, as in route-5's flow, the
       floorplan unchanged
     - GRT-0116: 50,506 tracks of overflow, wire length 6.27 m; setup after
       the tree's repair +0.006 ns
   * - hT
     - a 45% partial blockage over the tracker's top rows from x = 450 um to
       the history macro; fixed fill cells in the fence were tried first and
       had no effect (global placement leaves fixed cells inside a region out
       of that region's density), and two such blockages over the top and
       bottom rows stopped global placement with GPL-0301 (319% in the up
       detector's region), since the placer counts a blockage against every
       region
     - global route with no overflow, setup met after the repair at global
       route (0.000 ns) and hold +0.051 ns; not routed in detail, since hA
       had shown that the corner's markers move to other rows
   * - pC2
     - pC's padded placement and tree, global route of the current flow
     - no overflow, setup -0.385 ns (2 endpoints), hold +0.052 ns; 10 um
       squares over 90% cell area 653 against 801 (rel11), squares with 100
       pins or more 350 against 404. Its detailed route was stopped in pass 0
       to free the threads for hT and gA

Route-5 against the new flow
----------------------------

route-5's detailed route (flow ``973484a``) counted about half of rel10's
violations in every pass (86,881, 58,315, 53,728, 23,930, 12,556 and 8,748 in
passes 0 to 5) and ended at 394 after 16 passes. None of the measures read
here explains the difference: route-5's placement had more pins (541,231
against 519,682), more 10 um squares with 60 pins or more (3,257 against
3,038), and more nets across the pair (546 and 390 crossing x = 1,200 um in
the south and north strips, against 366 and 295), and its global route had
310 tracks of overflow. It used less met3 on global routes (119,645 against
137,937) and its first detailed pass had 6% less wire (3.69 m against
3.91 m). The table above, applied to route-5's placement, would predict
15,900 markers after pass 5, where it had 8,748.

What follows
------------

The band's rows level with the strips carry the band's east-west routes and
the densest logic at once. Relieving one place moved the markers to others
(hA), keeping routes out of those rows overflowed (gA), and placement without
fences overflowed (uF). Within this floorplan the router's load there can
only fall with fewer nets or pins in those rows: fewer cells (the tracker
holds about 30,000 of the 63,316 synthesized cells against 11,000 planned),
or a floorplan in which the pair does not split the band into two strips, for
example the pair at the band's east end with the logic in one block west of
it. Neither was tried.

Sign-off of hA's routed layout (signoff-5)
------------------------------------------

hA's routed database went on without the ECO stage: extraction of each corner
(``flow/eco_extract.tcl``), timing in every mode at each corner alone
(``flow/eco_measure.tcl``), fill cells and GDS (the final stage's targets), the
sign-off command and the own checks, in hA's clone (flow of ``011277b`` with
hA's placement blockage and the route stage of ``d626130``).

The first sign-off command stopped in every check that reads the final
netlist (rtl, structure, crossings, equiv, gatesim, power, ir) and the
rate-switch builds: the buffers of the reset and scan-enable trees drive nets
of their own name, and a net and an instance of one name in one module is not
legal Verilog::

   ERROR: Cannot add cell `\core_reset_tree_1_0' because a signal with the
   same name was already created at .../final.v:53539.7-53539.26!

Icarus stopped on all 611 such names. Its parasitics check also found 610 nets
without parasitics, the same nets. ``flow/reset_tree.tcl`` now names each net
after its buffer with ``_net`` added. A netlist written from hA's final
database with the nets so renamed compiled in Icarus with no error, where the
original gave 611. The renamed database (same wires and cells) then went
through the checks that the names had stopped (signoff-5b, ``--only``) and the
own checks:

.. list-table::
   :header-rows: 1

   * - check
     - hA's routed layout (7,004 router violations left)
   * - routing
     - 1,875 met1 and 513 met2 spacing markers, shorts, 9 mcon cut spacing
   * - drc
     - 1,273 m1.2, 349 m2.2, 41 m1.7, 32 m1.1, 9 ct.2 and more
   * - lvs
     - 262 shorts, some to VDD and VSS through tap cells
   * - antenna
     - 204 nets (worst ratio 2,315 against 400, met3); the route ran no
       antenna repair after it
   * - structure, crossings, equiv, rtl, gatesim, parasitics
     - pass (signoff-5b); equiv with the tree's gate copies (review row AR-9)
   * - power, ir
     - pass: 138.38 mW, static drop within the limit
   * - slack, setup
     - cruise at ss -2.366 ns (223 of 20,034 endpoints, TNS -108.3),
       ``u_report.word_index[1]`` through the tracker's track-word
       multiplexer to ``u_report.fifo_wr_data[2]``; approach +2.525 ns and
       shift +3.588 ns at ss; tt and ff met
   * - slack, hold, every mode
     - -0.087 ns at ss (2 endpoints), -0.189 ns at tt (21), -0.118 ns at ff
       (24), worst ``u_cfar_dn.u_div.rem_in[0]`` to the scan input of
       ``u_avg.cap_dn_b[27]``
   * - electrical
     - 635 pins over the 0.75 ns slew limit at ss (worst 2.235 ns at
       ``wire1264/A``), 1 over its capacitance limit
   * - clocks
     - port skew passes; clock-pin slew at tt 433.4 ps against the sign-off's
       150 ps, on 5,167 of 9,604 register clock pins (route-5's tree:
       135.8 ps)
   * - clock skew (own check)
     - 1.501 ns at ss with derates below the common point (1.241 ns without),
       0.883 ns at tt, 0.550 ns at ff, limit 0.6 ns; from
       ``u_ingest.fr_data[8]`` to ``u_cfar_dn.u_div.tag_q[68]``
   * - insertion delay (own check)
     - 4.344 ns at ss in approach with the late derate (limit 3.5 ns), against
       3.297 ns on placement parasitics (trial 24)
   * - clock-path slew (own check)
     - 1.593 ns at ``clk_branch_avg_8/A`` at ss, 17 of 11,624 pins over
       0.75 ns
   * - scan shift, reset X check
     - pass on the renamed final netlist
   * - utilization
     - starting 40.85% against 44.0% within 0.5 points (the current
       floorplan's outline was fixed at freeze with corridors since dropped),
       final 56.33%

The tree's figures rest on a layout with 7,004 router violations, whose
detours lengthen some clock nets, so they bound the routed tree from above
rather than measure it. Two results stand regardless. The estimate at the
trial tree was about 1 ns short of the extracted insertion delay (review row
RF-4), and the tree's leaves miss the sign-off's 150 ps clock-pin slew at tt
by a factor of three, which neither the trial tree's checks (0.75 ns at ss)
nor the project's own clock-slew check judge. The tree alone misses it: on
rel11's global route, with global-route parasitics at tt (a scratch timing
session on ``5_1_grt.odb`` with the cruise constraints), 6,152 of 10,048
register clock pins read over 150 ps, worst 435.6 ps at ``u_tracker.amp_s[5]``.
By the cell that drives them (same session):

.. list-table::
   :header-rows: 1

   * - leaf driver
     - drivers
     - register clock pins
     - mean fanout
     - worst slew at tt
     - drivers over 150 ps
   * - ``sdlclkp_4`` (gate copies)
     - 439
     - 2,510
     - 5.7
     - 146 ps
     - 0
   * - ``clkbuf_16``
     - 30
     - 388
     - 12.9
     - 263 ps
     - 1
   * - ``clkbuf_8``
     - 225
     - 4,392
     - 19.5
     - 225 ps
     - 165
   * - ``clkbuf_4``
     - 128
     - 2,420
     - 18.9
     - 325 ps
     - 124
   * - ``clkbuf_2``
     - 25
     - 334
     - 13.4
     - 436 ps
     - 25

The leaf clusters of about 19 registers are too large for 150 ps even on
``clkbuf_8``, and the balance step's smaller leaf buffers (``clkbuf_4`` and
``clkbuf_2``, which slow the early sectors) make it worse. Smaller clusters,
and balance delay kept above the leaves, are the next step for the tree; not
tried.

The worst setup path crosses the die four times. It starts at the report
unit's word index at the east end (x = 2,056 um), goes west to a ``nor2_8`` at
x = 443 um, east again to a ``nand2_8`` at x = 2,046 um, west to the
tracker's ``o221ai_4`` multiplexer cell at x = 332 um, and back east to
``u_report.fifo_wr_data[2]``: 30 stages, 24 of them repair buffers. The select
decoding is split between the report unit, which the floorplan puts at the
east end, and the tracker at the west. The same selects carry the slew buffers
whose nets hold most of the tracker's top-row markers.

Trial rS put the report unit back at the west end with the tracker (the unit
assignment of trial fpE; the host logic alone at the east end, 41,702 um2 of
cells there, 101,376 um2 at the west end), with the current flow otherwise
(3 to 4 threads). Setup after the tree's repair read -0.903 ns on 56
endpoints, and after the repair at global route -2.798 ns on 64 endpoints
(TNS -28.4), worst again into ``u_report.fifo_wr_data[27]``, with no
overflow and hold +0.051 ns; rel11 read -0.297 ns there. The report unit
decides each word from the host FIFO's space and ready signals as well as
from the tracker's words, so one side of the die or the other is always a
crossing away. It stays at the east end; the path needs a register between
the tracker's multiplexer and the report unit, which is an RTL change.

Rate-switch simulations on hA's routed layout (own checks on signoff-5b's
netlist and SDF): at ff the shortest ``clk_core`` phases are 5.780 ns high
and 5.794 ns low and all 7 rate changes resumed within 64 cycles (pass). At
ss the phases are 5.782 and 5.792 ns and every rate change resumed, but the
bench stopped on the ``clk_scan`` path's fall-minus-rise delay, -77.0 ps
against 60 ps (fail), which the own clock_edges check reads as -106.0 ps in
shift at ss.

Detailed route in rounds
------------------------

A detailed route of the new floorplan takes longer than a working session, so
every route so far was lost when its session ended. A trial version of the
route stage ran the router in rounds, each in an OpenROAD session of its own,
saved the database and the stage's input hash after each round, and went on
from the last round in a later run. It was taken out of the flow again, since
a resumed round routes the design anew and then crashed.

On ORFS's small ``gcd`` design, a route stopped after two passes at 112
violations and taken up again in a new session read 112 violations, kept them
through three passes and cleared all but one in the fourth. A second detailed
route in the same session counted 223 violations for 112 and cleared none of
them (the saved database, routed again in a new session, read 112).

On the full design (trial rR, rel10's global route, 6 threads) the first round
of five passes saved its database. The second stopped in its pin access::

   route_round: going on after 5 passes with 16985 violations
   [ERROR DRT-1231] Pin u_cfar_up.u_div.den_in\[63\]$_DFF_PN0_/RESET_B does not have access point

as the ECO stage had on route-5. With the wires taken off the 259 reset nets
first, as the ECO stage does, the next try (rounds of two passes) passed the pin
access, but its first two passes counted 83,121 and 77,280 violations, where
the saved round's own passes had counted 111,085 and 75,256. The router's
first passes rip up every net in each square (its strategy table gives them
the mode ALL), so a resumed round throws the saved work away. The round then
crashed while writing its wires back to the database::

   Signal 11 received
    2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*)
    3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool)

The frame names a layer rule, and rel10's database carries the clock rule from
before the global route. The route stage is the stock one again. A route that
must survive a session's end needs a router that can start at a later pass,
which this one cannot, so the route has to fit in one session: the hot spots
above set its length.

Routing corridors again (trials cR and cRw36)
---------------------------------------------

Route-5's flow had a routing corridor of 30 um, free of cells, along each long
side of the list and history macros (commit ``f82977f``), and the core was
made ten rows taller at freeze to pay for them (Corridors along the list
macros). The floorplan of ``e4c1916`` dropped them, and starting utilization
fell from 44.2% to 40.85%. That is the one difference in the strips between
route-5 and the new flow that none of the measures above had counted: route-5's
east-west nets had 30 um of met1 beside the pair with no cell pin in it. Both
trials put the corridors back as hard placement blockages over cut rows, with
the detectors' regions below and above them.

.. list-table::
   :header-rows: 1

   * - figure
     - cR
     - cRw36
     - rel11 (no corridors)
   * - corridors, regions
     - 30 um; regions as before
     - 36 um; tracker x 290 to 850 um, strips from x 850 um
     - none; tracker x 330 to 945 um
   * - starting utilization (own check)
     - 43.21% (fails, 44.0 within 0.5)
     - 43.79% (passes)
     - 40.85%
   * - detector regions' fill, placer's target (GPL-0302)
     - 66% and 63%, 0.71 and 0.67
     - 64% and 61%, 0.69 and 0.65
     - 54% and 51%, 0.55
   * - placed setup after repair
     - -0.927 ns
     - +0.006 ns
     - -0.454 ns (rel10)
   * - setup after the tree's repair
     - -1.361 ns
     - -0.232 ns
     - -0.239 ns (rel10)
   * - global route: overflow, wire
     - 0, 4,907,245 um
     - 0, 4,861,339 um
     - 0, 4,981,303 um
   * - met1, met2, met3, met4 used
     - 50.9%, 50.9%, 43.3%, 26.5%
     - 49.7%, 50.9%, 42.6%, 26.4%
     - 51.3%, 52.3%, 45.8%, 26.2%
   * - setup and hold after the repair at global route
     - -1.741 ns, +0.056 ns
     - +0.002 ns, no hold violation under the 0.05 ns margin
     - -0.297 ns, +0.063 ns
   * - antenna nets after the global route's rounds
     - 18
     - 15
     - 10

cR's worst path runs from ``u_avg.scan_start`` at the west end through about
20 wire buffers to an ``and3`` at x = 2,049 um in the east end and back to
``u_ingest.gate_trk_en`` at x = 329 um: the tracker's clock enable is decided
from the read-back state of the report and host logic in the same cycle. In
cRw36 the same path is not among the worst. Both trials also carry the new
leaf sizes of the tree (review row RF-14).

Both global routes used less wire and less met1 and met3 than rel11's, with
the detectors 10 to 15 points denser. cRw36 went on to a detailed route of the
main flow (flow commit below), with the router's passes capped at 0 to 10 and
no antenna repair after them, on 13 threads.

cRw36's detailed route ran passes 0 to 10 in 2 h 37 min on 13 threads and
left 10,263 violations (6,907 shorts, 3,331 spacing; 7,242 on met1), more
than hA's 7,004:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - cRw36
     - 101,193
     - 73,625
     - 70,732
     - 41,097
     - 28,445
     - 22,633
     - 19,405
     - 16,483
     - 14,797
     - 13,381
     - 10,263
   * - hA
     - 111,178
     - 81,340
     - 76,948
     - 45,132
     - 30,291
     - 22,914
     - 18,354
     - 16,397
     - 14,363
     - 12,371
     - 7,004
   * - route-5
     - 86,881
     - 58,315
     - 53,728
     - 23,930
     - 12,556
     - 8,748
     -
     -
     -
     -
     -

The corridors moved the markers rather than removing them. Of the 10,263,
5,742 lie in the north strip, 1,070 at the north mouth of the channel between
the history and list macros and 3,209 in the tracker, but only 235 in the south
strip. The north strip's worst 50 um squares did not clear at all after pass 5
(x 1,050 um, y 1,100 um: 1,914 markers after pass 5 and 1,908 after pass 10;
x 1,200 um, y 1,100 um: 1,397 and 1,249). That square holds 300 cells with
2,118 pins at 91% cell area, the up detector's running sums (``lead_sum``,
``lead_leave``) and window registers among 33 repair buffers of sizes 6 and
16. On 10 um squares of the tree's placement, the north strip averages 79%
cell area (rel11: 65%) and the south strip 69% (rel11: 59%); the north strip
also holds the detection list and the capture registers of the pair's read
pins, and it carries the pair's read data to the tracker. The corridors thus
bought met1 tracks for the east-west nets with cell density in the strips,
and above about 80% the detectors' arithmetic cannot be routed on four layers.

Its routed timing, each mode and corner alone on OpenROAD's extraction
(``flow/eco_measure.tcl``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - cruise
     - -1.364 ns (181 endpoints)
     - +4.025
     - +4.532
     - +0.342
     - +0.115
     - +0.067
   * - approach
     - +2.525
     - +4.025
     - +4.532
     - +0.342
     - +0.115
     - +0.067
   * - shift
     - +3.468
     - +4.456
     - +4.826
     - +0.342
     - +0.115
     - +0.067

Hold is met in every mode and corner on this layout, where hA missed it at
every corner on a scan input; cruise setup at ss is 1 ns better than hA's.

Met1 reserved for pin access (trial cE)
---------------------------------------

The global router counts 85% of met1 as free for routing in every gcell
(adjustment 0.15), also where cells at 70 to 90% density use most of it for
their pins, and 70 to 80% of every detailed route's markers are on met1. Trial cE
took cRw36's placement with the tree of ``fec10d9`` and routed it globally
with the met1 adjustment at 0.4. Without corridors a heavier reservation had
sent nets over the macros (trial pG); with them the route had no overflow:

.. list-table::
   :header-rows: 1

   * - global route
     - met1 0.15 (cE, first route)
     - met1 0.4 (cE)
   * - met1 resources, demand
     - 362,066, 180,004
     - 255,614, 148,982
   * - met3 demand
     - 128,952
     - 159,384
   * - wire
     - not read
     - 5,022,579 um
   * - setup after the repair
     - -0.189 ns
     - -0.305 ns (7 endpoints, ``u_report.fifo_wr_data[40]``)
   * - antenna nets after the rounds
     - 12
     - 20

Its detailed route (8 threads, passes 0 to 5, beside cRw36's) counted 91,317,
57,167, 54,164, 31,529, 21,884 and 16,010 violations, 10 to 30% fewer than
cRw36's in every pass and about rel10's count after pass 5. Its pass-5 report
(14,682 markers) has fewer markers in the tracker (4,956 against cRw36's
7,772) and the same two hot squares in the north strip (1,893 and 1,506 at
x 1,050 and 1,200 um, y 1,100 um), which sit at 91% cell area. The flow takes
the met1 adjustment of 0.4 from here on. The hot squares need less cell
density in the north strip: the detectors' regions were raised to 0.69 and
0.65 to fit, and the repair's buffers and the legalization then packed the
running sums to 91%.

Sign-off of cRw36's routed layout (signoff-6)
---------------------------------------------

cRw36's route was extracted, timed, filled and written to GDS without the
ECO stage, and went through the sign-off command and the own checks
(``signoff_cRw36.rst``): SIGNOFF FAIL, with routing, antenna, drc, lvs, slack,
clocks and electrical open and 21 checks passing. Against hA's layout
(signoff-5b), with the new leaves and the corridors:

.. list-table::
   :header-rows: 1

   * - figure
     - hA
     - cRw36
   * - router violations, LVS shorts, antenna nets
     - 7,004, 262, 204
     - 10,263, 240, 222
   * - setup in cruise at ss
     - -2.366 ns (223 endpoints)
     - -1.371 ns (181 endpoints), the same path from ``u_report.word_index``
   * - hold, every mode, ss, tt, ff
     - -0.087, -0.189, -0.118 ns
     - met (+0.067 ns worst)
   * - clock skew at ss, tt, ff (own check)
     - 1.501, 0.883, 0.550 ns
     - 0.702 ns at ss, limit 0.6 ns
   * - insertion delay at ss (own check)
     - 4.344 ns
     - 3.493 ns, within the 3.5 ns limit
   * - clock-pin slew at tt (sign-off)
     - 433.4 ps on 5,167 pins
     - 163.6 ps on 140 pins
   * - worst clock-path slew at ss (own check)
     - 1.593 ns
     - 0.989 ns at an antenna diode on a clock net
   * - data slew over 0.75 ns at ss
     - 635 pins
     - 531 pins
   * - power, standby ratio
     - 138.38 mW, 7.10%
     - 141.71 mW, 6.72% (idle 4.32 mW, full 64.31 mW at tt)
   * - starting utilization (own check)
     - 40.85%
     - 43.79% (passes)

Its ``clk_scan`` edges miss as hA's did (-120.0 ps), since its tree came
before the fix of review row RF-17, and the rate-switch simulation at ss
stops on them (-87.0 ps) after every rate change had resumed. The worst
clock-path slew lies on an antenna diode that the global route's repair put
on a clock net; the diodes on clock nets were not counted.

Squares of 50 um after placement and its repair (``3_place.odb``), counted
for the next trial of the strips' density:

.. list-table::
   :header-rows: 1

   * - placement
     - squares over 80% cell area
     - over 85%
     - worst square
     - squares over 2,000 pins
     - placed setup
   * - rel11 (no corridors)
     - 5
     - 1
     - 86%
     - 0 (1,966 pins at most)
     - -0.454 ns (rel10)
   * - cRw36
     - 9
     - 2
     - 90%
     - 10 (2,233 at most)
     - +0.006 ns
   * - sB: cRw36 with the strips from x 745 um and the detection list in the
       down detector's strip
     - 30
     - 7
     - 95%
     - 13 (2,199 at most)
     - -0.621 ns

sB gave the tracker 61% of its region (target 0.70) for the strips' 56% and
60%, and it came out worse on every count, so it was not taken further.

Report selects, detection list and met1 reservation (trials A to H)
--------------------------------------------------------------------

The trials below start from synthesis of the RTL named, at 4 to 6 threads up
to global route; the density counts are 50 um squares of ``3_place.odb``.
Setup is the worst slack at ss in the flow's constraints after each step's
repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - placed setup
     - setup after the tree
     - first global route
     - squares over 80% / 85% cell area
   * - A
     - ``1192dcc``: the report unit's track select as a registered one-hot
       copy of its word index; the tree of ``fec10d9`` with gate leaves of
       0.03 pF; 0.4 of met1 reserved
     - -2.697 ns at ``u_ingest.u_regs.read_data[11]``
     - -2.664 ns, same endpoint
     - overflow 1,418 tracks (961 of them in gcells of no capacity over the
       macros, most over the history macro and the upper bank row beside the
       up detector's strip), 5,751,508 um
     - 8 / 4
   * - B
     - A with the detection list east of the pair
     - -0.815 ns at ``u_report.fifo_wr_data[45]``
     - -0.552 ns at ``u_ingest.gate_trk_en``
     - overflow 425, 5,640,832 um
     - 6 / 3
   * - B15, B30
     - B with 0.15 and 0.3 of met1 reserved
     - as B
     - as B
     - no overflow, 5,166,161 um (B15) and 5,391,011 um (B30); B30's
       incremental route after the slew repair had not ended after 10
       minutes and was stopped; B15 after its repair: -1.007 ns at
       ``u_ingest.gate_trk_en`` (18 endpoints), and its detailed route's
       pass 0 left 123,685 violations (cRw36: 101,193); stopped
     - as B
   * - G
     - ``1adac87``: B15 with a one-hot word select for all ten words, the
       pending flag registered from the queue's next count, and the FIFO's
       reset synchronizers east of the pair
     - -0.366 ns at ``u_ingest.u_regs.det_drops[13]``
     - -0.642 ns, same endpoint
     - overflow 139, 5,268,584 um
     - 7 / 2
   * - H
     - G with the detection list back above the pair (``8dd90ca``)
     - +0.012 ns
     - +0.027 ns
     - no overflow, 5,075,867 um
     - 13 / 4
   * - H2
     - H with one free site beside each cell of a square over 78% for one
       legalization after the placement repair
     - (18 squares over 78% before, 13 after)
     -
     - overflow 382; rejected
     -

What the trials show:

- The cross-die paths come from synthesis as much as from placement. In B15
  the word index still reached the FIFO's write data four times across the
  die after the track select was registered, through the head and loop
  words, whose select synthesis spread over both ends; the standby enables
  took the report queue's count decode east and back twice. Registering a
  one-hot copy of the whole word select and the pending flag (G, H) removed
  both from the worst paths.
- With the detection list east of the pair, its drop counts and busy flag
  cross the die to the ingest unit's registers (G: -0.642 ns after the
  tree), and the global route overflows. Above the pair (H) the placement
  and the tree meet setup.
- 0.4 of met1 reserved overflowed on every one of these placements; 0.15 did
  not. The repair's incremental route at 0.3 (B30) and on H's netlist at
  0.15 did not end; H was routed without the repair between the global
  routes (``SKIP_INCREMENTAL_REPAIR``).
- Padding the densest squares for one legalization (H2) moved their cells
  into the squares around them, and the first global route then overflowed.

Trial H routed
~~~~~~~~~~~~~~

H (the flow of ``8dd90ca`` with the repair and the antenna repair between
the global routes skipped, as the flow now does) was routed in one run with
the router's passes capped at 0 to 8 and no antenna repair after them, at 12
threads (2 h 24 min), then extracted, timed in every mode at each corner
alone (``flow/eco_measure.tcl``), filled and written to GDS without the ECO
stage. Its picture, with the remaining violations as white crosses, is
``route_H.png``.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - H
     - 115,635
     - 87,596
     - 84,006
     - 54,821
     - 39,581
     - 32,841
     - 28,448
     - 25,366
     - 23,550
   * - cRw36
     - 101,193
     - 73,625
     - 70,732
     - 41,097
     - 28,445
     - 22,633
     - 19,405
     - 16,483
     - 14,797

The router's report of the last pass lists 16,180 markers: 8,915 in the
north strip and its corridor (3,098 and 2,307 in the 50 um squares at x =
1,200 and 1,250 um, y = 1,100 um), 6,539 in the tracker's region (1,418 in
its bottom rows at x = 450 um) and 681 in the south strip; 11,614 on met1.
cRw36's last report (pass 10) lists 10,263, 6,812 of them in the north
strip. Wire: 3,975,391 um (cRw36: 3,800,585 um). 775 nets break an antenna
rule, since no antenna repair ran.

Timing on the routed wires, OpenROAD's extraction, each mode and corner
alone:

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup tt
     - setup ff
     - hold ss
     - hold tt
     - hold ff
   * - cruise
     - -1.661 ns (571 endpoints)
     - +4.016
     - +4.529
     - +0.194
     - +0.009
     - -0.011 (5 endpoints)
   * - approach
     - +2.499
     - +4.016
     - +4.529
     - +0.194
     - +0.009
     - -0.011 (5)
   * - shift
     - +3.525
     - +4.484
     - +4.842
     - +0.194
     - +0.009
     - -0.011 (5)

Slew: 2,681 pins over their limit at ss (cRw36: 531), 1,095 at tt, 1,022 at
ff; capacitance: 43 pins at ss. The report unit's FIFO write data, the worst
path of cRw36 (-1.364 ns), is at -0.49 ns, and the standby enables no
longer fail. The worst endpoint is the new pending flag ``u_report.rb_pending``
(-1.661 ns), whose next count takes the request valid from the ingest unit
at the west end; then the clock-gate enables of the ingest unit
(``u_ingest.u_gate_pair``, -1.60 ns), the register read-back
(``u_ingest.u_regs.read_data``, -1.57 ns), the report queue's entries
(-1.42 ns) and the tracker's multiplier (-1.52 ns). The hold misses at ff are
scan inputs of host FIFO words (-0.011 ns).

H converged more slowly than cRw36 in every pass and left more slew and
setup misses. Two differences from cRw36 bear on it, though neither was
tried alone: without the repair between the global routes the long nets
kept the buffering of the placement stage (the report queue's entries, met
after cRw36's repair at global route, miss by 1.42 ns); and the first global
route was 4% longer (5,075,867 um against 4,861,339 um).
The north strip keeps the same squares at the up detector's running sums.

Repair between the global routes again (trials R1 to R7)
--------------------------------------------------------

These trials started from trial H's tree database (``4_cts.odb``) and ran only
the global-route step, at 3 or 4 threads, with the flow of ``469cfab``
changed as named. The stock step routes every net, repairs slew and
capacitance, routes the changed nets incrementally, repairs timing and routes
incrementally again. In R1, R2 and R7 the project's wrapper of
``global_route`` in ``flow/route_layers.tcl`` dropped each incremental start
and routed every net again at each incremental end, since the incremental
route had not ended in 20 minutes on H's netlist.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - R1
     - repair on, every net routed again after it (30 overflow passes),
       antenna repair on
     - first route: no overflow after 18 of 30 passes, 5,075,867 um as H;
       slew repair: 197 buffers in 292 nets, 640 cells resized; route of
       every net after it: 849 tracks of overflow (238 met1, 185 met2, 321
       met3, 105 met4), 5,412,270 um; the step stopped (GRT-0116)
   * - R2
     - R1 with 100 overflow passes on the routes after the repair, antenna
       repair off
     - 891 tracks of overflow after the slew repair; the router stopped its
       passes (GRT-0230, no more rises of the overflow allowed); GRT-0116
   * - R3, R4, R5
     - 0.3, 0.4 and 0.45 of met1 reserved (R5 also 0.35 of met2), repair on
     - the first route overflowed: 315 tracks (R3, 292 of them on met3), 452
       (R4) and 3,662 (R5)
   * - R6
     - a session of its own on H's tree database: route every net, repair
       slew and timing on those routes' parasitics, legalize and write the
       database; then the stock step on it, with no repair
     - the repair took setup at ss in cruise from -0.81 ns to -0.04 ns and
       hold to +0.05 ns on global-route parasitics (196 slew, 28 setup and
       15 hold buffers, 3 clones, about 690 cells resized); the step's route of the repaired design in its own
       session overflowed by 1,021 tracks (demand 587,620 against 552,743),
       with or without antenna repair (R6b)
   * - R7
     - R1 with the routes after the repair allowed to keep their overflow
     - after the slew repair's route the setup repair started from
       -14.725 ns, the delay of detours round the overflowed gcells; stopped

What the trials show: H's placement routes globally at 0.15 of met1 without
overflow only after 18 of its 30 overflow passes, and any repair of its
netlist that adds a few hundred buffers tips it over, whether the changed
nets are routed alone or every net is routed again, in the same session or
in a new one. Reserving more met1 overflows the first route on met3. The
flow therefore keeps the repair between the global routes off
(``SKIP_INCREMENTAL_REPAIR``) and repairs on the extracted wires of the
routed layout in the ECO stage. The cause of the incremental route that does
not end (RF-21) was not found.
