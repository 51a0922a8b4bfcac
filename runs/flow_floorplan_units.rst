Floorplan from the data flow
============================

In place-6 the placer put both detectors at the west end beside the leakage banks, which they never read, and wrapped the tracker round the list and history macros in two strips of about 150 um. The outer edges of the bank rows faced the core edge with no row between, so the write data and the port 0 controls of every bank ran round the macros, and the diodes of the upper leak bank's pins found no site. The SRAM outputs drove up to 206 fF, because their capture registers were placed wherever the placer put them. Global routing kept 310 tracks of overflow.

The new floorplan (specification, Floorplan) keeps the outline and the macro rows. It moves the core edge to within 3 um of the die edge, so that each row has a strip of rows beyond it. Before global placement ``flow/macro_pins.tcl`` places a buffer beside every input pin on an outer edge (200), the tie cell of every tied pin (53) and the capture register of every read pin (240), and fixes them until placement ends. The history macro moves west of the list macro, next to the tracker. ``flow/place_units.tcl`` labels every cell with its unit, from its name or its output net and then from its neighbours (61,081 cells), and fences each unit into a region while global placement runs. ``flow/place_global.tcl`` removes the fences afterwards. The slope and gain pins move to the 60 um channel next to the loops.

Trials
------

Each trial ran the ORFS placement from the synthesis of the release build (RTL ``ea1fb63``) in a folder of its own, at 4 threads. Placed WNS is the worst slack after the project's repair on the legal placement (``flow/place_repair.tcl``), with ideal clocks and both corners loaded. The global route of a trial is a scratch route of the placed database without a clock tree, with the clock nets left out and the flow's layer adjustments (0.15 on met1, 0.2 on met2).

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 32

   * - trial
     - setting
     - placed WNS (ns)
     - overflow
     - result
   * - fpA, fpB
     - pair centred or low; timing-driven global placement keeping its repair
     - not reached
     - not run
     - diverged after the first timing-driven repair: HPWL from 2.0 m to 42.6 m, then 79,452 buffers and 381% more area; stopped
   * - fpC2, fpD2
     - timing-driven mode off; only the tracker and the detectors fenced, soft blockages lifted
     - -1.144; -0.152
     - 40,661; 39,369
     - 1,007 logic cells and 1,699 buffers left in the macro channels; the routes over the macros carry the overflow
   * - fpE
     - every unit fenced, pair centred
     - -0.649 (45 endpoints, TNS -13.9)
     - 0
     - global route in 84 s, 44.6% of the resources used, 7.11 m of guides (0.21 m on the 708 SRAM pin nets)
   * - fpF
     - every unit fenced, pair low, both detectors above it
     - -2.306 (132 endpoints, TNS -145.5)
     - not reached
     - the scratch route stopped with GRT-0029 on a repair buffer's pin, not diagnosed

fpA and fpB show a fault of the placer with fences: the timing-driven repair adds buffers outside every region, and the top-level region then diverged. The flow therefore places without the timing-driven mode (``GPL_TIMING_DRIVEN = 0``) and repairs after global placement. Global placement took 2 min 23 s instead of about 20 minutes, and the repair after it (``3_4_place_resized``) about 35 minutes.

In fpC2 and fpD2 the other units were free, and the placer filled the channels, whose soft blockages global placement cannot take while fences stand (it counts every blockage against every region and stops with GPL-0301). Clearing the channels afterwards left 2,706 cells in them, and their nets crossed the macros. In fpE every unit has a region, and no cell entered a channel::

   place_units: u_tracker has 202518 um2 of cells in 492614 um2 (41.1%)
   place_units: u_cfar_up has 92735 um2 of cells in 163065 um2 (56.9%)
   place_units: u_cfar_dn has 86688 um2 of cells in 161340 um2 (53.7%)
   place_units: west_end has 101376 um2 of cells in 229680 um2 (44.1%)
   place_units: east_end has 41702 um2 of cells in 116730 um2 (35.7%)
   clear_channels: moved 0 logic cells out of the channels

   Total          1165606        519675           44.58%             0 /  0 /  0

The centred pair is kept. fpE's placed slack is 1.7 ns better than fpF's, and fpF's single strip put both detectors in 292 um of band height. In fpF the down banks' read data had to cross the pair to reach its detector. In both trials the worst path ran from the report unit at the west end into the host FIFO at the east end (``u_report.fifo_wr_data[59]``, -0.649 ns in fpE), so the report unit now shares the east end with the host logic. That last change, and the full flow after placement, were first run in the release build rel6.

The scratch route's setup estimate on fpE was -3.126 ns (TNS -258.6) before any repair at global route, against -0.649 ns on placement estimates. Routability-driven placement was not needed for overflow and was not judged. A trial of it with a derived density limit of 0.62 (68% routes clean on sky130hd, less the 10% that the tree, repair and diodes add) was stopped with fpA, since it ran with the timing-driven repair that diverged there.

Not checked: the bus lengths beyond the total guide length of the SRAM pin nets, fpF's GRT-0029, and placement at 8 threads (the release build places at 8).

Release build rel6
------------------

``make grt`` in a clean clone of commit ``63e9205`` (8 threads, synthesis taken over from the earlier clean build, whose inputs are unchanged) placed the design with the report unit at the east end. Placement took 41 minutes, of which the repair after global placement took 36::

   place_units: west_end has 86702 um2 of cells in 229680 um2 (37.7%)
   place_units: east_end has 56377 um2 of cells in 116730 um2 (48.3%)
       final |      88 |     177 |       53 |     55 |    13 |    +0.0% |   -0.151 |       -0.3 |       -3.3 |     32 | u_tracker.g_lane\[4\].u_lane.best_mag\[18\]$_DFFE_PN0P_/D

The placed slack of -0.151 ns lies within 5% of the period. The tree stage built the top-down tree (every ``clk_core`` sink four cells below the root net, 386 copies of 35 local gates) and its repair reached -0.024 ns of setup on 2 endpoints and +0.056 ns of hold with 59 hold buffers.

Global routing then failed twice. First a comment line of ``flow/route_layers.tcl`` that had lost its hash stopped the script (``invalid command name "room,"``). Then, in a run of the stage from the same tree database in a scratch folder (rel6a, 4 threads), the router stopped with GRT-0029 on ``load_slew5357``, a ``probe_p_8`` cell whose only output shape is on met5. The repair after detailed placement had put in 8 probe cells, because the detailed placement step sets no dont-use cells, and ``flow/place_repair.tcl`` now sets them. With the 8 cells swapped for buf_8 in the scratch copy, the stage ran its 30 overflow iterations and stopped with GRT-0116 on 671 tracks of overflow (220 on met1, 327 on met2, 102 on met3, 22 on met4). The overflow lies in and around the 60 um channel between the history and list macros and along the pair's long edges next to it, where the nets between the two detector strips and the macros' channel-side pins cross.

The fpE scratch route had no tree and no repair after placement, so it missed this. Trial fpH widens the channel between the two macros to 120 um (with the averager in the tracker's region), and the flow now has the wider channel.

Release build rel7
------------------

The same clone, updated to commit ``5c926eb``, placed the averager in the tracker's region, between the read ports of the leakage banks and those of the A banks (review row AR-2). The placed slack fell to -1.647 ns on 199 endpoints (TNS -25.9), worst into ``u_report.g_entry[1].addr[2]``, against -0.151 ns in rel6, so the averager stays at the west end. Why that path got longer was not traced, and placed slack also varies from run to run (the tree trials saw the same tree end its repair at -0.896 and -0.471 ns), so this rests on one run each. The tree's repair reached -1.197 ns and +0.050 ns of hold.

Its global route overflowed less than rel6a's, by 273 tracks after 30 iterations (GRT-0116), 234 of them on met3. The last reported gcells lie on the read edges of the history and list macros (``u_tracker.hist_rd_data``, ``u_detlist.rd_addr``), where the gcell row that holds the macros' top edge has a vertical capacity of 0 or 1::

   Total          1163551        514478           44.22%             2 /  2 / 273
   srcs: net:u_tracker.hist_rd_data\[11\] net:u_tracker.hist_rd_data\[30\]
   comment: capacity:1 usage:2 overflow:1
   bbox = (1407.6000, 1014.3000) - (1414.5000, 1021.2000) on Layer -

Trial fpH (120 um channel, averager in the tracker's region, the tree of commit ``5c926eb``, 4 threads) placed at -1.278 ns and reached -0.823 ns and +0.052 ns after the tree's repair. Its global route left 261 tracks after 30 iterations (GRT-0116), 203 of them on met3, and none in the channel. Every one of the 33 gcells in the last report lies in the row from y = 1,014.3 to 1,021.2 um, which holds the pair's top edge at 1,015.1 um and its read pins (``u_detlist.rd_data``, ``u_tracker.hist_rd_data``, ``rb_hist_data``)::

   Total          1163567        502332           43.17%             3 /  3 / 261

The wider channel removed the overflow there. Why the gcell row on the pair's read edge has so little vertical capacity was not found; the pair keeps the banks' rule of a top edge 0.8 um above a multiple of 6.9 um, which was derived for pins that face away from the band. That is the next thing to judge at global route.

Pictures
--------

``placement.png`` shows fpE after detailed placement, each cell in the colour of its unit (``scripts/layout_boxes.tcl`` labels cells as ``flow/unit_labels.tcl`` does).
