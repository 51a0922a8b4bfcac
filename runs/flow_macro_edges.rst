Macro edges on gcell boundaries
===============================

Trial fpH, the first global route with the tree and the repair after placement on the 120 um channel, stopped on 261 tracks of overflow. Every overflowing gcell lies in the row from y = 1,014.3 to 1,021.2 um, which holds the top edge (read edge) of the history and list macros at 1,015.1 um::

   met2            309142        161661           52.29%             0 /  2 / 29
   met3            301352        125039           41.49%             3 /  0 / 203
   met4            197965         57034           28.81%             0 /  1 / 29
   Total          1163567        502332           43.17%             3 /  3 / 261
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Vertical congestion
        srcs: net:u_detlist.rd_data\[11\] net:u_detlist.rd_data\[14\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (1780.2000, 1014.3000) - (1787.1000, 1021.2000) on Layer -

Cause
-----

The router's own capacity and usage per gcell (``dbGCellGrid`` of ``5_1_grt-failed.odb``) show the vertical layers of that row fully taken before any net is routed there. Over the history macro, in gcell row 147 (y 1,014.3 um), met2 reads 15 to 16 of 15 tracks used and met4 7 of 7 or 8, while the row above it (148) uses 7 to 12 of 15 met2 tracks and 0 to 3 of met4. Row 147 holds 0.8 um of the macro and 6.1 um of standard-cell rows with the capture registers of the read pins. The global router treats the macro's obstruction as blocking every vertical track of each gcell row that the obstruction reaches, including the row of its top edge, so the registers and read pins in that row had no met2 or met4 track up. Their nets could only leave along met3 in the same row, which overflowed. The access that the router adds for a north-edge macro pin is one track per pin, which explains the capacities of 0 and 1 in the report.

The rule that put every macro's top edge 0.8 um above a multiple of 6.9 um dates from the first floorplan and has no recorded reason. It put each bank row's edges into the same position.

Trials
------

Each trial moved macros on ``4_cts.odb`` of fpH in y only, so that their top edge lies on a gcell boundary, and ran the global route with the flow's layer adjustments at 4 threads, with ``-allow_congestion`` so that the overflow could be read. Capacity and usage are those of gcells 160 to 167 over the history macro.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - trial
     - macros moved
     - overflow
     - row 147: met2 and met4 tracks used
   * - Z
     - none, 10 overflow iterations
     - 193
     - 16 of 15 and 7 to 8 of 7 to 8
   * - A
     - the pair down 0.8 um (top 1,014.3 um), 10 iterations
     - 230 (162 on met3, 61 on met4)
     - 4 to 7 of 15 and 1 to 2
   * - C
     - the pair down 1.0 um (top 1,014.1 um), 10 iterations
     - 284
     - 4 to 5 of 15 and 1 to 2
   * - A30
     - the pair down 0.8 um, 30 iterations as in the flow
     - 0
     -
   * - B30
     - all eight macros onto the boundary below their top edge, 30 iterations
     - 0
     - capacity 1,178,381 tracks against 1,163,567 before (met2 +7,160, met4 +4,477)
   * - N2
     - as B30, with the clock nets' double spacing of ``flow/route_layers.tcl`` (123 nets)
     - 0
     - 23 s of routing

With ten overflow iterations the remaining overflow moved from row 147 to other places; with the flow's thirty it was removed. Moving all eight macros also gave the bank rows' read and outer edges back their vertical tracks, so the flow now aligns every macro (``top_aligned`` in ``flow/floorplan.tcl``), and the floorplan check holds each top edge to a multiple of 6.9 um within 0.01 um. The write edges are bottom edges or mirrored top edges of the same rows and need no further change: an obstruction that starts inside a gcell row blocks the vertical tracks from that row upward only, so the cells below a bottom edge keep their tracks down.

Not checked here: these trials moved the macros without moving the cells, the power grid or the capture registers, and ran no repair after the route. The release build rel8 runs the whole flow with the new floorplan.
