Design review
=============

The plan was reviewed before design work against the requirements, and again later by reading the plan and the requirements alone. Each finding below gives the failing case, its severity, the fix that is now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument (``tb/trk_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one sweep per average, the first up bins of the next pair pass the read-modify-write under the old bank select and land in the bank that is about to be scanned.
     - serious
     - Bank select and first-sweep flag are decided at each bin in the ingest unit and travel with the bin; the scan starts after the pair's last write.
     - bench ``workload`` (back-to-back pairs, one sweep), ``config`` (back-to-back pairs at four sweeps)
   * - DR-2
     - Paging the detection list puts the tracker one pair behind, about 1,724 cycles late.
     - serious
     - Association is fed from the merge queue as each detection is written; pages serve read-back only.
     - bench ``dense`` (64 detections per direction, latency figure)
   * - DR-3
     - A sequential interpolation divider cannot keep up with edges two bins apart; the update comes near cycle 1,130 and edges are lost.
     - serious
     - Interpolation divider pipelined to one edge per clock, six quotient bits.
     - bench ``dense``; unit test of the detector
   * - DR-4
     - The slope loop moves every track's bin while the tracker predicts in bins, so tracks are dropped or learn a false rate.
     - serious
     - Tracks are kept in range units independent of slope and band; each pair is converted with its own slope and band tags; the slope step is limited.
     - bench ``workload`` (level flight while the loop converges)
   * - DR-5
     - Rescaling tracks at a band switch corrupts the pair in progress; a sweep-count change between accumulation and scan cuts a sum.
     - serious
     - Every pair carries band, sweep count, slope and interval tags from its own sweeps.
     - bench ``switch`` (switch during a scan and an update), ``config`` (sweep-count change during a pair)
   * - DR-6
     - Range rate was rescaled by the wrong factor at a band switch.
     - minor
     - Range rate is kept per fixed time unit, with the interval measured in half ``clk_hi`` periods.
     - bench ``gaps``, ``switch``
   * - DR-7
     - AND-OR and MUX2 clock muxes stretch falling edges, so the low phase at 86.4 MHz falls below 5.7 ns at every corner.
     - serious
     - Both muxes built from matched NAND2 pairs; at most 60 ps of fall-minus-rise delay from a clock port to ``clk_core``.
     - rate-switch netlist simulation with SDF at ss and ff; clock-edge script on the final layout
   * - DR-8
     - The 3.5 ns insertion limit could not be met at ss with the late derate.
     - serious
     - Budget of 3.33 ns nominal, NAND2 muxes next to the ports, a met4 trunk, macro orientations that reach each clock pin through the nearest channel.
     - insertion-delay script per mode and corner on the trial clock tree and the final layout
   * - DR-9
     - The outline did not give 44% utilization by the plan's own definition, and the macro rows did not fit.
     - serious
     - Utilization over the placeable area; width from the macro rows, height from the measured area.
     - floorplan check in CI; first global route
   * - DR-10
     - A reset released in mid-sweep puts later bins at wrong addresses; a first without a last adds bins twice.
     - serious
     - Bins count from first; short, long, stray and cut sweeps are discarded, the pair restarts, and the event is counted.
     - bench ``framing``, ``resets``
   * - DR-11
     - Either reset alone misframes reports at the host port.
     - serious
     - The write pointer is published only after a report's last word; a report is abandoned while the write side is in reset; every report's first word carries a start mark.
     - bench ``resets``, ``reset_min``
   * - DR-12
     - A nearer surface is never acquired while a valid track exists.
     - serious
     - In every pair the nearest unassociated detection nearer than the lead starts an acquiring track.
     - bench ``surfaces_search``
   * - DR-13
     - A reset in a high phase cuts a clock pulse below the SRAMs' minimum width, or the clock never starts.
     - minor
     - Each leg's enable is reset through a synchronizer on its own clock and changes only in that leg's low phase.
     - unit test of the clock unit; rate-switch netlist simulation
   * - DR-14
     - Closed root clock gates stop scan shift.
     - minor
     - Test-enable clock gates, forced open by ``scan_mode``.
     - scan shift simulation with standby set before shift
   * - DR-15
     - Read-address pins face the corridors and channels, which were sized for port 0 alone.
     - minor
     - Pin sides taken from the LEF; channel and corridor budgets count these nets; the SRAM inputs listed for their slew limit.
     - first global route (no overflow in channels and corridors)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - With no track left, nothing moves the slope, so a surface beyond the spectrum is never reacquired.
     - serious
     - Slope search: with no live track, the slope word steps down by a quarter every ``SEARCH.hold`` pairs, wrapping to the upper limit; each step restarts the pair in progress.
     - bench ``surfaces_search``
   * - SR-2
     - The tracker's time step ignores gaps, restarts and standby, so the range rate comes out wrong.
     - serious
     - The interval between pair completions is measured by an ungated counter (2 counts per cruise cycle, 3 per approach cycle) and tagged to each pair.
     - bench ``gaps``
   * - SR-3
     - A rate switch between two sweeps of one pair mixes both sample rates in one average.
     - serious
     - Every change of ``rate_ack`` restarts the pair in progress, whether or not a sweep is cut.
     - bench ``switch``
   * - SR-4
     - The replacement rule evicts a real nearer surface that is still acquiring in favour of noise edges.
     - serious
     - The slot is chosen after the scan: a free track, else the farthest track beyond the lead, else a track without a hit in this pair with the fewest hits; otherwise the new detection is dropped.
     - bench ``surfaces_search``
   * - SR-5
     - Standby stops the gated units in mid-work, and loses leakage loads and read-backs behind closed gates.
     - serious
     - Each gate closes only once its unit is idle and the finished pair has been reported; a leakage load or a read-back opens the gate it needs.
     - bench ``idle``, ``config``
   * - SR-6
     - Publishing the write pointer once per report changes several bits of its Gray code at once.
     - serious
     - The published pointer steps towards the private pointer by one count per cycle.
     - unit test of the host FIFO; proof of the Gray stepping (``scripts/sim/gray_proof.sh``)

Layout review
-------------

The trial clock tree and the first global and detailed routes changed the clock structure, the floorplan and the route settings. Both changes were checked against the requirements and the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LR-1
     - The trial tree gives 7.53 ns of derated insertion delay and 4.21 ns of skew. The trunk has three stages where one suffices, the root gates sit under a cluster tree shared with the local gates, each root gate drives its tree's wire alone, and the tree builder balances each gated tree on its own.
     - serious
     - One trunk stage, a root net with only the root gates and the ungated root buffer, a buffer after each root gate, and every branch delayed to end with the latest. Insertion and skew still exceed their limits (open items).
     - runs cts-4 and the final layout; insertion-delay and skew scripts
   * - LR-2
     - The list and history macros leave two strips of 162 um of the band for every east-west net, and global routing overflows there by about 90 tracks per gcell column.
     - serious
     - A 30 um routing corridor free of cells along each long side of the pair, and a core ten rows taller, so that starting utilization stays at 44%.
     - global route of the final layout; floorplan check
   * - LR-3
     - With a third of met1 and met2 and a tenth of met3 and met4 held back, global routing still lacked about 10% of the tracks in those strips and sent 134 nets over the macros, whose obstructions no detailed route can clear. The same wires gave 5,276 of the 5,808 router violations and the LVS shorts against the macros.
     - serious
     - Hold back 0.15 of met1, 0.2 of met2 and nothing of met3 and met4, repair timing after global routing with a longer legalization reach, and allow 16 detailed-route passes. Antenna repair after global routing followed later (LR-6).
     - global route of the final layout (no guide over a macro); routing, DRC and LVS checks
   * - LR-4
     - The global router keeps a clock net on met3 and met4 only while it drives no register. 180 clock nets of the tree's upper levels drive registers and span more than 150 um, so they were routed on met1 and met2, up to 2.5 mm long, which added up to 1 ns of latency after the branches had been balanced and gave 1.3 ns of clock slew at tt.
     - serious
     - Give each group of registers on such a net a clock buffer beside them (``flow/clock_leaves.tcl``), so that the wide net drives buffers only.
     - clock-path slew, skew and insertion-delay scripts on the final layout; the sign-off's clock check
   * - LR-5
     - Placement buffers the ports before the scan chains are stitched, so the stitched chains reach 13 scan ports straight from their flops, and the sign-off's electrical check wants a buffer at each switching port.
     - minor
     - Buffer those ports after the tree (``flow/port_buffers.tcl``).
     - the sign-off's electrical check
   * - LR-6
     - Antenna repair after global routing stops the stage with DPL-0036. It starts a macro pin's diodes at the pin and legalizes them within a fixed reach of 230 um and 272 um, and the port 0 inputs of the upper leak macro face the core's top edge with no row in reach.
     - serious
     - Run the repair one round at a time, and after such a stop remove the diodes outside the rows and route again only the nets that got diodes (``flow/route_layers.tcl``). Five rounds took the global router's count from 698 nets to 6. The pins out of reach keep no diode (open item).
     - antenna repair log of the global route; the sign-off's antenna check on the final layout (233 nets, open)
   * - LR-7
     - Long nets that the repair at global route buffers across the south strip are routed two to four times their global length in detail, on met1 and met2, where the strip is crowded. The worst cruise path of route-4 lost about 1.5 ns of setup from global to detailed route on such nets (0.157 pF of wire estimated at global route against 0.669 pF extracted).
     - serious
     - Open. The strip needs fewer cells or more tracks, which is a floorplan and placement change.
     - the sign-off's setup figures; routed lengths per layer of the worst path's nets

Review of the first full pass
-----------------------------

The first full pass (route-5 and signoff-4) was read against the requirements: the run records, the flow, the constraints, the placement and layout pictures and the worst paths. Each finding below names the run that covers its fix, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FP-1
     - The placer put the detectors beside the leakage banks, which they never read, and wrapped the tracker (40% of the logic) round the list and history macros in two strips of about 150 um. The worst cruise path lay inside one tracker lane, on nets of 525 to 760 um.
     - serious
     - Each unit is fenced into a region chosen from its connections during global placement (specification, Floorplan). The history macro moves next to the tracker, and the report unit to the host logic.
     - trials fpA to fpF (``flow_floorplan_units.rst``); release build rel6
   * - FP-2
     - Every bank's port 0 inputs face the core edge with no row between, so 192 write-data wires run round the macros and the upper leak bank's diodes find no site.
     - serious
     - A strip of rows between each macro row and the core edge, with a buffer beside every outer input pin and the tie cell beside every tied pin, placed before global placement.
     - fpE (0 overflow); rel6 antenna repair log; the sign-off's antenna check once routed (open)
   * - FP-3
     - 24 SRAM outputs are over their capacitance limit, worst 206 fF against 27.56 fF.
     - minor
     - The capture register of every read pin is placed beside it, on the band side, before global placement.
     - rel6 electrical figures after global routing; the sign-off's electrical check once routed (open)
   * - FP-4
     - Detailed routing began with 310 tracks of overflow and stopped at 16 passes with 394 violations.
     - serious
     - Global routing runs without ``-allow_congestion`` and fails on any overflow. fpE routed globally with none.
     - fpE; rel6 global route. Detailed routing to zero violations: open
   * - FP-5
     - 233 nets break an antenna rule with repair after global routing only.
     - serious
     - Open. Repair after detailed routing is not yet in the flow.
     - the sign-off's antenna check (open)
   * - FP-6
     - Insertion 6.74 ns at ss against 3.5 ns and skew 2.64 ns against 0.6 ns, from four to five clkbuf_16 stages below the root gates, local gates on leaves of the ungated tree and balance buffers.
     - serious
     - A tree of five cells from ``clk_core`` to every sink, built by the project's hooks, with local gates copied at the leaves and balance by sizing only (specification, Clocks).
     - ``clock_tree_topdown.rst``: trial 19 on the rel6 placement, insertion 3.426 and 3.461 ns, slew 0.681 ns, skew 0.767 ns at ss (still over)
   * - FP-7
     - The skew script applied the late and early derates over the whole path from the port, so the delay that every sink shares added skew that no timing path sees.
     - minor
     - Derates only below the point that two sinks share; the figure without derates is kept beside it.
     - ``scripts/sta/clock_skew.tcl`` on a tree with one sink delayed (1.064 ns, fails) and without it (0.524 ns)
   * - FP-8
     - The worst hold path had its capture clock 0.91 ns late on the gated ``clk_det`` branch, port skew was 0.799 ns, and hold repair ran with both corners loaded.
     - serious
     - The new tree gives each interface's port registers a leaf group of their own. Hold measured one corner at a time.
     - trial 6: port registers within 0.115 ns of the mean; hold +0.146, +0.113, +0.057 ns at ss, tt and ff (``clock_tree_topdown.rst``)
   * - FP-9
     - Setup is -1.574 ns and 1,118 pins exceed the slew limit after routing, which repair at global route cannot see.
     - serious
     - Open. The ECO stage on the routed database is not yet in the flow.
     - the sign-off's setup and electrical checks (open)
   * - FP-10
     - CI runs the whole placement, about 31 minutes against the 20 aimed at.
     - minor
     - CI stops after global placement and runs ``signoff --early`` and the floorplan check on that database. Global placement without the timing-driven mode takes under 3 minutes.
     - CI runs ci6 and ci7 (8 passed, 0 failed, 9 to 10 minutes)

Review of the new floorplan and clock tree
------------------------------------------

The new floorplan and clock tree were reviewed before the release build, by reading only the requirements, the specification and the proposed changes, with figures checked in scratch sessions on the global placement of trial fpE and on the record of tree trial 6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR-1
     - The detector strips hold 61.0% (up) and 56.6% (down) of cells with the fixed capture registers and taps, above the 0.55 placement density, and a scratch repair after the fences are removed adds 777 buffers in them and 607 over the pair. A scratch global route of that repair gave about 200 tracks of overflow in each strip.
     - serious
     - Open. The flow's own repair and global route of fpE gave no overflow; the strips stay at their size until a routed run shows otherwise. On rel10's global route the strips use 90% of met1 and 77 to 83% of met3, and after five detailed passes the north mouth of the channel between the history and list macros, filled with the up detector's arithmetic, holds 1,724 of 15,004 markers.
     - rel6 global route and detailed route; rel10 (``flow_route_convergence.rst``)
   * - AR-2
     - With the averager fenced at the west end, 710 nets run from x < 330 um to x > 1,005 um, among them 112 bank read-data nets from the capture registers, and up to 28 of 32 bank B read nets detour about 2.5 mm through the channels and outer strips.
     - serious
     - The report unit moved east to the host FIFO. The averager, tried in the tracker's region between the read ports of the leakage banks and those of the A banks, stays at the west end: there the placed slack fell from -0.151 ns to -1.647 ns. The cross-die read-data nets remain open.
     - runs rel6 and rel7
   * - AR-3
     - The specification said that one write-data register drives four banks in both rows. Only the write address does; the write data of each direction drives the two banks of its row.
     - minor
     - Text corrected.
     - specification, Floorplan
   * - AR-4
     - The strip beyond the halo is four rows (10.9 um), not 13 um; the history macro's edges face the strips, not the tracker; the root moved west of the pair.
     - minor
     - Text corrected.
     - specification, Floorplan and Clocks
   * - AR-5
     - Trial 6 misses the 3.5 ns insertion limit (3.505 ns in cruise, 3.555 ns in approach at ss). The root cell takes 0.782 ns where a gate drives ten root buffers, against 0.65 ns budgeted, and the budget does not separate the two rate modes.
     - serious
     - At most six root buffers per gate, with copies of the root gates on the root net. The root-cell stage fell from 0.75 to 0.79 ns to 0.60 to 0.65 ns.
     - trials 18 and 19 (``clock_tree_topdown.rst``): 3.426 ns in cruise and 3.461 ns in approach at ss on rel6
   * - AR-6
     - The derates below the common point add about 0.22 ns to the skew, so the nominal spread must stay within about 0.38 ns; trial 6 leaves 0.56 ns and gives 0.745 ns derated.
     - serious
     - The balance measures every size on updated timing (it saw the same arrival at every size before) and resizes about 246 cells. A nominal skew budget is not yet written.
     - trial 19 on rel6: 0.767 ns at ss (0.623 ns without derates), still over; trial 18 on fpE: 0.498 ns
   * - AR-7
     - The specification says that the balance aims the SRAM clock pins at their capture registers, but the balance treats them as ordinary sinks, and they end at the late end of the spread.
     - minor
     - Open: bound each bank's read-clock arrival against its capture registers.
     - next tree trial
   * - AR-8
     - In standby the 447 gate copies and the ungated tree's upper levels keep toggling, about 5 pF more than before (about 1 mW).
     - minor
     - Open: run the idle-to-full power result on the new tree.
     - ``scripts/power`` on the next routed layout
   * - AR-9
     - No run shows the sign-off's equivalence check on a netlist with the 447 gate copies.
     - minor
     - Open: run it on the next tree.
     - the sign-off's equiv check on the next routed layout
   * - AR-10
     - The repair after the tree uses the cruise constraints only, so shift-mode hold across the tree's spread is not checked there.
     - minor
     - Open.
     - the sign-off's hold figures in shift

Review of the redesigned flow before its first detailed route
-------------------------------------------------------------

The redesigned floorplan and tree were read again before their first detailed route, from the run records, the flow scripts and the pictures, with nothing run. Each finding below names the run that covers its fix, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RF-1
     - Global routing with the tree left 261 tracks of overflow, all in the gcell row that holds the top edge of the history and list macros, 0.8 um into the row.
     - serious
     - The router blocks the vertical tracks of the whole gcell row that holds a macro's top edge. Every macro's top edge now lies on a gcell boundary, and the floorplan check holds it there.
     - trials A30, B30 and N2 (``flow_macro_edges.rst``) and the global routes of rel8, rel9 and rel10b: no overflow
   * - RF-2
     - The new flow had not been routed in detail.
     - serious
     - Open. rel10's detailed route was stopped after pass 9 at 8,265 violations (route-5: 3,333 after pass 9, 394 at its end), mostly met1 and met2 shorts. The markers lie in the band's rows level with the two strips, across the whole band: in the strips and in the tracker's top and bottom rows, where the east-west routes run on into the tracker and the repairs' buffers on the track-word multiplexer selects stand (64% of the tracker's top-row markers involve a net that the repairs added). Relieving the corner beside the history macro (hA, routed to pass 10 in one run) cut its markers from 4,734 to 370 but moved more than that to other rows of the same height, and hA stayed behind rel10 in every pass (12,371 after pass 9). Keeping global routes out of those rows overflowed (gA, 3,720 tracks), and so did placement without fences (uF, 50,506). Route-5 had more pins and more nets across the pair but half the markers, which none of the measures read explains. Within this floorplan the load in those rows can only fall with fewer nets or pins there, or with a floorplan in which the pair does not split the band. With the routing corridors back and the detectors' strips denser (cRw36, passes 0 to 10 in 2 h 37 min), 10,263 remained, 5,742 of them in the north strip, whose worst squares sit at 91% cell area and did not clear after pass 5. With met1 reserved for pin access at 0.4 on the same placement (cE), passes 0 to 5 left 16,010 against 22,633, and the same squares stayed. Release build rel13 (signoff-9), the same flow on the RTL of ``cb729ed``, left 16,806 violations after pass 8 and 11,730 after the ECO stage's route, 10,964 in the sign-off's count, again in the north strip and the tracker's rows at the west end (``runs/route_rel13.png``).
     - rel8, rel10, hA route, rel11, trials pG, pA, pB, pC, pR, gA, uF and hT, cRw36 route, cE (``flow_route_convergence.rst``)
   * - RF-3
     - Skew at ss was 0.767 ns on rel6 (trial 19) against 0.6 ns, and the nominal spread that the derates leave was not written down.
     - serious
     - The early and late ends came from an uneven cut of the ungated tree into sectors (12, 3, 1, 7, 6 and 5 branch buffers), which the balance could not offset with clkbuf_4 to clkbuf_16. The cut now compares both positions beside the load crossing, and the balance only slows cells toward the latest sink, with clkbuf_1 and the clock delay buffers on every level. The specification gives the 0.38 ns nominal spread that the derates leave. rel8 was built with the earlier hooks, whose tree gives 0.598 ns at ss on its placement.
     - trial 24 on rel8's placement: 0.454 ns at ss (0.247 ns without derates), 0.275 ns at tt, 0.215 ns at ff. Open on the routed layout: trial hA, with 7,004 router violations left, reads 1.501 ns at ss, 0.883 ns at tt and 0.550 ns at ff (own check on signoff-5b's parasitics) Trial cRw36 (leaves of 0.05 pF, 10,263 router violations left) reads 0.702 ns at ss in cruise (0.485 ns without derates, signoff-6).
   * - RF-4
     - The latest sink was 39 ps inside the 3.5 ns insertion limit on placement estimates, with no routed figure.
     - minor
     - Open. On trial hA's routed layout the insertion delay reads 4.344 ns at ss in approach, about 1 ns over the estimate at the trial tree (3.297 ns on trial 24), on a layout whose router violations lengthen some clock nets. The trial tree's margin has to hold that difference once a layout routes clean. On trial cRw36's routed layout it reads 3.493 ns, within the limit (3.315 ns on placement estimates at its tree, own check).
     - hA route, own check insertion_delay on signoff-5b's parasitics; cRw36 route, signoff-6
   * - RF-5
     - Every clock net lost its non-default rule before global routing.
     - minor
     - The nets from the trunk to the leaves' inputs (clk_core, root and branch nets) get double spacing on met1 to met4, and only they do. Since RF-12 the rule goes on after the repairs at global route, so the detailed router alone keeps it.
     - trial N2 (123 nets, no overflow) and rel8 (116 nets, no overflow)
   * - RF-6
     - The ECO stage on the routed database was outside the flow.
     - serious
     - The stage is in the flow between detailed route and fill (``make eco``), inside ``make final`` and ``make signoff``. It keeps its result when the router's report lists fewer markers than the route's, and passes the routed database on unchanged otherwise; its route of the changed nets is capped at passes 0 to 5 and runs with every net's rule off (with the rules on, the router stopped on signal 11 writing a ruled clock net's wires back, trial E). In release build rel12 it ran inside ``make signoff`` and kept its result: 14,976 markers against the route's 16,180, slew misses at ss from 2,681 to 1,511, setup endpoints from 571 to 328; but the worst setup path got worse (-2.477 against -1.661 ns, RF-19) and it repairs no antennas. Partly closed: the stage runs in the flow; the misses it leaves are listed under slack and electrical. On rel13 the stage kept its result (11,730 markers against the route's 14,600) and took the total negative slack in cruise at ss from -314.7 to -78.3 ns, but the worst slack went from -1.449 to -1.523 ns against its estimate of +0.018 ns: it resized a reset tree buffer and changed the ingest read-gate enable, and their new routes came out 0.15 and 0.14 pF longer than before. Its hold rule held 28,186 nets, since the route's markers lie all over the die (``runs/analysis_rel13.rst``). Keeping the reset nets' wires (trial rel14) stopped its route on reset pins without an access point, and each retry in the same session began from more violations; the rule is back. Estimating the changed nets at twice the platform's met1 wire RC (trial E3, in the flow from ``91b9d46``) took setup on the same routed database to -0.877 ns on 13 endpoints (rel16, signoff-10), with hold met; a second round on the stage's own extraction (trial E2) made setup worse (-1.676 ns). Leaving the nets that drive clock gate enables out of the hold rule (trial E4, in the flow from ``f00dccf``) gave -0.273 ns on 3 endpoints and 915 slew misses at ss in the stage's own table.
     - ``flow_eco.rst``; trial E and release build rel12 (run record "Detailed route convergence on the new floorplan"); signoff-8
   * - RF-7
     - The tree's repair uses the cruise constraints only, so hold in approach and shift and at each corner alone is not repaired before sign-off.
     - serious
     - Open. The ECO stage repairs hold with all three corners loaded on the flow's constraints and times every mode at each corner alone afterwards. Reading the three mode files in one session failed (ORD-2018, and zero delays with OpenSTA's scenes), so each mode is checked but not repaired on its own file. On trial cRw36's routed layout, without the ECO stage, hold is met in every mode at each corner alone: +0.342 ns at ss, +0.115 ns at tt and +0.067 ns at ff (``flow/eco_measure.tcl``), and the sign-off's slack check finds no hold miss (+0.067 ns); no repair per mode has run. On rel12 after the ECO stage hold misses by 0.014 ns at tt (4 endpoints) and 0.023 ns at ff (8) in every mode, scan inputs of host FIFO words, where the routed layout before it missed by 0.011 ns at ff only (signoff-8). On rel13 after the ECO stage (margin 60 ps) hold is met in every mode and corner, each corner alone: +0.376 ns at ss, +0.141 ns at tt, +0.062 ns at ff (signoff-9); the row's finding is closed on that layout, the repair per mode still not run.
     - ``flow_eco.rst``; on hA's routed layout, each mode at each corner alone, hold is -0.087 ns at ss, -0.189 ns at tt and -0.118 ns at ff in every mode (signoff-5b); cRw36 route, signoff-6
   * - RF-8
     - Review rows AR-1, AR-2, AR-7, AR-8 and AR-9 wait for a routed layout.
     - minor
     - Partly closed on trial hA's routed layout (7,004 router violations left). AR-9: the final netlist with the tree's gate copies passes the sign-off's equivalence check. AR-8: standby power of the standard cells is 4.33 mW at tt against route-5's 3.30 mW, about the 1 mW more expected. AR-1: the strips hold 2,934 of the 7,004 markers and the tracker's rows level with them 3,036 more. AR-2 and AR-7 were not read on it. On trial cRw36's layout (signoff-6) the equivalence check passes again and standby power is 4.32 mW at tt (power ratio 6.72%); its north strip holds 5,742 of the 10,263 markers (AR-1).
     - hA route, signoff-5b; cRw36 route, signoff-6
   * - RF-9
     - The same tree on fpE ended its setup repair at -0.896 ns in one trial and -0.471 ns in another.
     - minor
     - The two trials ran different versions of the ungated sector split, so the trees differed. Two repeats of trial 18's stage at 4 threads wrote the same database byte for byte, and the hooks walk no unordered collection. The repair is sensitive to small changes of the tree, so one repair run decides little. Release build rel12 (13 threads, clean clone) wrote a routed database identical byte for byte to trial H's (12 threads), so the whole flow to the detailed route repeats exactly.
     - ``flow_repeatability.rst``; rel12 against trial H (run record "Detailed route convergence on the new floorplan", section "Release build rel12")
   * - RF-10
     - The repair after global placement takes about 36 minutes in one thread, half of it on its last 2,000 nets (42 min 53 s in rel8).
     - minor
     - 99% of the time went to 968 reset scan flops that the repair sized up, about 2.5 s each, while the long nets took 26 s in all. The core reset and the scan enable now get buffer trees after global placement, before the repair, and the repair then takes 2 min 24 s. The same trees replace the chains of up to 31 buffers that the repair strung along the reset.
     - ``flow_repeatability.rst``; trials rtree-1 and rtree-2 (``flow_reset_tree.rst``)
   * - RF-11
     - Every detailed route of the new flow so far ran longer than its session and was lost with it.
     - serious
     - Open. A route in rounds that saves the database after each round was tried and taken out again: on the full design the router's first passes of a resumed round rip up every net again (83,121 and 77,280 violations after its two passes), and the round crashed writing its wires. A route with its passes capped (hA, 11 passes in 3 h 41 min on 10 threads, 7,004 violations left) ends inside a session with a database and its violations, which the sign-off and the timing scripts can read; a route to zero violations has to fit in one session, which the load of RF-2 decides. cRw36 ran passes 0 to 10 in 2 h 37 min on 13 threads, which kept 5.7 processors busy on average, since the hot squares of RF-2 hold up the end of every pass.
     - trial rR and ``gcd``; hA route (``flow_route_convergence.rst``)
   * - RF-12
     - The global router faulted with GRT-0183 (heap underflow) during the repair at global route in three trials, each time on or right after a clock net whose double spacing it had just dropped under congestion.
     - serious
     - Every rule comes off before the global route, and the double spacing goes on in a hook after the repairs and antenna rounds (``flow/route_clock_rule.tcl``). hA's stage then ran to its end in 14 min 34 s with no overflow, and its repair of slew and capacitance took 75 s against 841 s.
     - trials pC, pR and hA (``flow_route_convergence.rst``)
   * - RF-13
     - The buffers of the reset and scan-enable trees drove nets of their own name, which is not legal Verilog: on trial hA's final netlist Yosys stopped the sign-off's netlist checks and Icarus the rate-switch builds, on 611 names.
     - serious
     - ``flow/reset_tree.tcl`` names each net after its buffer with ``_net`` added. With hA's nets so renamed, Icarus built the netlist and the sign-off's structure, crossings, equiv, rtl, gatesim and parasitics checks passed.
     - hA route, signoff-5 and signoff-5b
   * - RF-14
     - The sign-off holds the clock-pin slew of registers to 150 ps at tt; the tree's own checks hold every tree pin to the SDC's 0.75 ns at ss only, and on hA's routed layout 5,167 of 9,604 register clock pins read up to 433.4 ps at tt.
     - serious
     - Fixed on trial H's routed layout (signoff-7): the sign-off's clocks check passes with 128.2 ps worst at tt. The tree itself had missed it, not the routing: on rel11's global route, with global-route parasitics at tt, 6,152 of 10,048 register clock pins read over 150 ps (worst 435.6 ps at ``u_tracker.amp_s[5]``). The leaf clusters of about 19 registers missed it even on ``clkbuf_8`` (225 ps), and the balance step's ``clkbuf_4`` and ``clkbuf_2`` leaves reached 325 and 436 ps; the gate copies (5.7 registers each) met it. A leaf buffer now takes 0.05 pF (about ten registers), and the balance gives no cell a size that puts a register or SRAM clock pin over 0.22 ns at ss on placement estimates. Over 150 ps at tt, of 9,604 register clock pins: 12 on cR's tree with placement parasitics (worst 150.2 ps; rel11's tree 4,778, worst 392.2 ps), and 543 on cRw36's global route (worst 175.9 ps, 474 of them behind leaves that the balance had downsized to ``clkbuf_4``). With the limit at the sinks lowered to 0.18 ns, trial cE's global route has 18 over, all behind gate copies (worst 157.3 ps), so a gate leaf now takes 0.03 pF instead of 0.035 pF; that last step is not yet run. The routed layout decides it.
     - hA route, signoff-5b (check clocks); rel11's, cR's and cRw36's trees and global routes (scratch timing script); H route, signoff-7 (check clocks)
   * - RF-15
     - The worst routed setup path (-2.366 ns in cruise at ss on hA) crosses the die four times, between the report unit's word index at the east end and the tracker's multiplexer at the west, because the select decoding is split between the two units.
     - serious
     - Trial rS put the report unit at the west end again, as before rel6: setup after the repair at global route fell to -2.798 ns (rel11: -0.297 ns), again into ``u_report.fifo_wr_data``, since the report unit also decides each word from the host FIFO's space and ready at the east end. The unit stays at the east end. On cRw36's routed layout the path from ``u_report.word_index[0]`` ran east, west to the multiplexer at x = 519 um and back to x = 2,073 um (-1.364 ns at ss in cruise). The report unit now selects every word of a pair report with ``word_sel``, a 10-bit one-hot register loaded from the next word index, which equals the decoded word index in every cycle (the report unit bench checks it each cycle and fails when the copy lags by one cycle), and placement leaves those registers out of the unit regions so that they sit beside the multiplexer. A select of the track words alone (trial B15) left the path through the head and loop words, which still crossed the die four times (-0.707 ns at global route). With the whole select registered, trial H meets setup after placement (+0.012 ns) and after the tree (+0.027 ns), and on its routed layout (23,550 router violations left, no repair between the global routes) the FIFO write data is at -0.49 ns against cRw36's -1.364 ns.
     - hA route, trial rS (``flow_route_convergence.rst``)
   * - RF-16
     - The floorplan of the unit fences dropped the routing corridors along the list and history macros, for which the outline was sized at freeze. Starting utilization fell to 40.85% against 44.0% within 0.5 points, and every detailed route of that floorplan converged about half as fast as route-5's, which had them, although route-5 had more pins and more nets across the pair.
     - serious
     - A 36 um corridor runs along each long side of the pair again, outside its halo, over cut rows under a hard blockage. The detectors' strips reach 95 um west of the pair and the tracker's region starts at x = 290 um. Starting utilization is 43.79% (own check passes). Trial cRw36: no overflow and 4,861,339 um of wire at global route (rel11: 4,981,303 um), setup +0.002 ns after the repair there. Its detailed route still left 10,263 violations after pass 10 (hA: 7,004), since the strips lost 36 um of rows each and their cell area rose from 65% to 79% (north) and 59% to 69% (south); the corridors stay, and the strips' density is open under RF-2.
     - trials cR and cRw36 (``flow_route_convergence.rst``); floorplan check in CI; own check utilization
   * - RF-17
     - The port buffer of ``clk_scan`` drove both the test mux beside it and the wire to the host mux at the east edge, so its edges reached ``clk_core`` slow and uneven: fall minus rise -106.0 ps at ss in shift on hA's routed layout and -107.5 ps on cRw36's tree, against 60 ps, and the rate-switch simulation at ss stopped on it (-77.0 ps).
     - serious
     - ``flow/clock_trunk.tcl`` makes the port buffer a ``clkbuf_16`` beside the test mux and gives the host leg a ``clkbuf_16`` of its own beside it. Trial cE's tree: -19.9 ps at ss in shift, -10.5 ps from ``clk_hi`` in cruise. On trial H's routed layout the own check passes in all 9 sessions (largest -26.9 ps, from ``clk_scan`` at ff in shift), and the rate-switch simulation at ss passes (phases 5.787 ns, 7 changes resumed within 64 cycles).
     - own check clock_edges on trials cRw36 and cE (placement parasitics); hA route, signoff-5b; H route, signoff-7 (clock_edges, rate_switch_ss)
   * - RF-18
     - The global router took 85% of met1 as free for routing in every gcell (adjustment 0.15), also in rows where the cells use most of it for their pins; 70 to 80% of every detailed route's markers were on met1.
     - serious
     - Open. At 0.4, on cRw36's placement, the global route had no overflow, a sixth of its met1 demand moved to met3, and passes 0 to 5 of the detailed route left 16,010 violations against 22,633 with 0.15; setup after the repair at global route read -0.305 ns against -0.189 ns. On the placements after the report select changes 0.4 overflowed (trial A: 1,418 tracks, B: 425), and 0.3 (B30) left the repair's incremental route without an end, so the adjustment is 0.15 again; reserving pin tracks in the strips alone was not tried.
     - trials cE and cRw36 (``flow_route_convergence.rst``)
   * - RF-19
     - The standby clock enables at the west end took the report queue's pending flag as a decode of its count, and synthesis merged that decode with the enables' other terms, so on trial B15's global route the path from the averager's ``scan_start`` crossed the die to the east end and back twice (-1.07 ns at ``u_ingest.gate_trk_en``).
     - serious
     - Open. ``rb_pending`` is a register loaded from the queue's next count (the report unit bench checks it against the count every cycle and fails when it lags by one cycle). The enables' path then crosses once, and trial H meets setup after the tree; but on H's routed layout the register itself is the worst endpoint (-1.661 ns at ss in cruise), since the next count takes the request valid from the ingest unit at the west end, and the enables of the ingest unit's clock gates ``u_ingest.u_gate_pair`` miss by 1.60 ns. On rel12 after the ECO stage it is -2.477 ns (signoff-8), the ECO's repair having expected -0.029 ns on placement estimates of the changed nets. Read on rel12's final database, the gates that combine the request valid with the queue's state stood beside the ingest unit's request register at the west end (a nor2_8 at x = 278 um, 2.03 ns), so the queue's push, count, entries and pending flag crossed the die twice; 177 of the 282 failing endpoints of that reading are the queue's (``analysis_rel12.rst``). The report unit now keeps its own copy of the request valid, loaded from the ingest register's input (``cb729ed``); synthesis merges the two registers under the report unit's name, so the register stands at the east end and only its output crosses the die. The report unit bench checks the copy every cycle and failed on a wrong copy. On rel13 (signoff-9) the report unit's failing endpoints are its queue entries (-1.34 ns on the routed layout, -0.69 ns after the ECO stage), no longer the worst; the worst path is the reset path of RF-6's reading. Partly closed.
     - report unit bench, trials B15 and H (run record "Detailed route convergence on the new floorplan")
   * - RF-20
     - The report FIFO's reset synchronizers sat at the west end with the other clock cells, so the host clock's root net to their branch buffer ran 1.9 mm across the die; on trial cRw36's routed layout its slew was 0.989 ns at ss, against 0.75 ns, at an antenna diode on that net.
     - serious
     - The synchronizers are placed east of the pair with the host logic that they reset (``flow/place_units.tcl``). On trial H's routed layout one clock-tree pin is over the limit at ss in cruise and approach, a root buffer's input of the free-running tree (``clk_root_free_5/A``, 1.138 ns), none on the host clock (two in shift); that pin is open under the clock_slew row of the pending list. On rel12 that pin reads 1.342 ns: its net ``clk_core_free_2``, from the trunk buffer at x = 903 um to the root buffer at x = 2,122 um, runs 1,034.5 um on met1 in the gcell row below the pair (1,722 ohm of its 2,249 ohm), because its global route puts 1,138 um of met1 there although the database's clock layer range is met3 to met4, and it did so again with the range given anew (trial T1, ``analysis_rel12.rst``). The same branch is the late end of skew and insertion. A trunk for the east roots whose path the router cannot choose is the fix; it was not tried. On rel13 three clock-tree pins are over the limit at ss: ``clk_branch_det_23/A`` (0.798 ns) and the east roots ``clk_root_free_4/A`` (0.779 ns) and ``clk_root_free_5/A`` (0.777 ns, 1.342 ns on rel12), and skew (0.832 ns derated, 0.598 ns without) and insertion (3.807 ns) miss only at ss (signoff-9); the trunk to the east roots was not changed.
     - cRw36 route (own clock_slew check), H route, signoff-7 (own clock_slew check); rel12 and trial T1 (``analysis_rel12.rst``)
   * - RF-21
     - The repair between the global routes ended in an incremental route that did not finish: on trial H's netlist it was still in the router's maze passes after 20 minutes, also with its passes bounded to 10, where cRw36's took 19 seconds. The antenna repair's incremental route after its first round (1,852 diodes) stopped the same way after 8 minutes.
     - serious
     - Open. The flow skips both (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``) and leaves repair on extracted wires to the ECO stage; the antenna repair after the capped detailed route is off too (``SKIP_ANTENNA_REPAIR_POST_DRT``), since each of its rounds routes the whole layout again, so only the ECO stage repairs antennas, on the nets that it changes. H meets setup after the tree (+0.027 ns) and hold (+0.066 ns). Three ways round the incremental route were tried on H's tree and all overflowed: a route of every net in its place after the slew repair (849 tracks with 30 overflow passes, 891 with 100; trials R1, R2), the repair in a session of its own and the step's route of the repaired design in another (1,021; R6), and more met1 reserved (315 to 3,662 on the first route; R3 to R5). H's placement needs 18 of the first route's 30 overflow passes, and the repair's 239 buffers tip it over. The cause in the router was not found.
     - trials B30, H and R1 to R7 (run record "Detailed route convergence on the new floorplan")
