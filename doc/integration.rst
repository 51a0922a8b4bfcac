Integration notes
=================

The altimeter processor carries one jacksmelt-trk instance, a flat hard block with its own power grid and clock trees. The range-FFT block abuts its west edge, the chirp synthesizer and the receiver gain control lie to the north, and the avionics interface block lies across the die to the east. The ports, packets, registers and reports are given in the interface description (Interface).

These notes describe release 1.1 (tag ``v1.1``), whose layout is release build rel16 (the route of rel13, ``make signoff`` in a clean clone of commit ``9832387``, with the ECO stage of commit ``91b9d46``). The release is not signed off: its sign-off gives SIGNOFF FAIL with routing, antenna, DRC, LVS, slack and electrical misses (run signoff-10, run record Sign-off of release build rel16), so its GDS serves floorplanning and the processor's own checks, not tape-out. Each figure below names the run that made it: handoff-5 is ``make handoff`` on rel16 (all 19 views read back), signoff-10 its sign-off; handoff-4 and signoff-9 are the same on rel13 (release 1.0), whose pins lie where rel16's do, since both share the route; handoff-1 is the earlier run on route-5, and a figure that names it was not read again on rel13 or rel16. On a new layout, run ``make handoff`` and take the handoff figures from the lines of its read-back check, which prints each of them.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - item
     - value
     - run
   * - outline
     - rectangle of 2,219.96 x 1,635.30 um with its origin at the lower left corner, fixed at RTL freeze
     - handoff-4
   * - west edge
     - 57 pins on met3 from y = 641.43 to 931.41 um: stream, core reset, rate select and acknowledge, scan ports, and the clock ports ``clk_lo``, ``clk_hi`` and ``clk_scan`` together at y = 811.43 to 821.25 um
     - handoff-4
   * - north edge
     - 34 pins on met2 from x = 705.27 to 751.09 um, in the channel between the two western macros of the north row: slope and gain words and their update pulses
     - handoff-4
   * - east edge
     - 68 pins on met3 from y = 648.91 to 983.77 um: ``clk_host``, ``rst_host_n`` and the report port
     - handoff-4
   * - south edge
     - no pins
     - handoff-1
   * - pin shape
     - 0.30 um wide on met3 and 0.28 um on met2, 1 um deep from the edge
     - handoff-1
   * - supply pins
     - ``VDD`` and ``VSS`` on met5, one 5 um pin at each end of every grid strap on the west and east edges
     - handoff-1

The abstract gives the four clock ports ``USE CLOCK``. The edge of every pin follows the interface description, and the read-back check fails on a pin off its edge or above met4.

Keep-outs
---------

Place nothing of the processor inside the outline. The abstract obstructs the wells, li1 and met1 to met4 over the whole outline, so no signal of the processor can cross the block below met5. On met5 only the block's grid straps are obstructions. They run the full width of the block, 1.6 um wide, one every 27.2 um for each net with ``VDD`` and ``VSS`` 13.6 um apart (58 straps each, handoff-1; the abstract of handoff-4 obstructs met5 at 128 straps, 11.8% of the outline). Routes of the processor may cross the block on met5 between them at the met5 spacing. Reach each signal pin from outside its edge on the pin's own layer.

Power
-----

The block's grid is fed only at the ends of its met5 straps. Join the processor's ``VDD`` and ``VSS`` to every strap end on both the west and the east edge.

The specification's limit of 3% static IR drop per rail applies at the cells, and the drop of the processor's grid up to the strap ends adds to the drop inside the block. The block takes 1% (18 mV at 1.8 V) of the limit, which holds its 0.35% (6.24 mV, signoff-10) with room for the redone floorplan. The processor's grid may therefore drop up to 2% (36 mV) from the supply to the strap ends. The sign-off still holds the block's own grid to the full 3%, so its share is kept by reading its figure against 1% after each run.

The sign-off's power estimate on the workload is 146.4 mW at tt (signoff-10). For IR analysis the six 512x32 macros count 6 mW each and the two 256x32 macros 3 mW each, which are estimates. In standby the three root clock gates stop the averager, the detectors and the tracker with their memories, while the registers, the loops and the report path stay clocked.

Clocks
------

``clk_hi`` and ``clk_lo`` must come from the same synthesizer. Both must run at all times, because every switch between them, and the start after a core reset with ``rate_lo`` high, passes through the enable chains of both legs. The block selects one through its own glitch-free rate mux, and ``rate_lo`` may change at any time, asynchronously. Drive ``clk_scan`` only in test. ``clk_host`` is asynchronous to all others.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - port
     - period
     - use
   * - ``clk_hi``
     - 11.574 ns (86.4 MHz)
     - ``clk_core`` in cruise
   * - ``clk_lo``
     - 17.361 ns (57.6 MHz)
     - ``clk_core`` in approach
   * - ``clk_scan``
     - 40 ns (25 MHz)
     - ``clk_core`` and the host tree in shift
   * - ``clk_host``
     - 20 ns (50 MHz)
     - host tree in cruise and approach

Balance the registers of the processor that exchange data with the block against the block's mean clock arrival, because the port budgets below count from it. The mean arrival is taken over the registers of each tree, midway between early and late with the constraints' 5% derates, and includes a ``sky130_fd_sc_hd__clkbuf_8`` driving the clock port. The latest sink is the timing model's maximum clock tree path, at nominal delay without a port driver.

.. list-table::
   :header-rows: 1
   :widths: 14 24 31 31

   * - mode
     - tree, from port
     - mean arrival at ss, tt, ff (ns)
     - latest sink at ss, tt, ff (ns)
   * - cruise
     - core, ``clk_hi``
     - 3.256, 1.788, 1.163
     - 3.795, 2.101, 1.360
   * - approach
     - core, ``clk_lo``
     - 3.282, 1.805, 1.174
     - 3.828, 2.121, 1.374
   * - cruise, approach
     - host, ``clk_host``
     - 1.414, 0.773, 0.513
     - not read on rel16
   * - shift
     - core, ``clk_scan``
     - 3.270, 1.803, 1.175
     - not read on rel16
   * - shift
     - host, ``clk_scan``
     - 3.155, 1.742, 1.120
     - (with the core tree)

The mean arrivals are those of handoff-5 (``build/handoff/arrival``), the latest sinks those of signoff-10's insertion-delay check, with the 5% late derate. The specification limits the insertion delay from ``clk_hi`` or ``clk_lo`` to the registers to 3.5 ns at ss with the 5% late derate; rel16 misses it at ss by 0.33 ns in approach and meets it at tt and ff.

The timing models also give a minimum clock tree path of about 0.25 ns at ss on ``clk_hi`` and ``clk_lo``. That path ends at the rate leg's own enable registers next to the port, not in the core tree. A tool that balances a block against the mean of its minimum and maximum paths would aim at about 3.3 ns in cruise at ss, well before the mean arrival of 4.986 ns, so give it the mean arrival above instead. These two figures are handoff-1's; on rel16 the models were read back (handoff-5) but their minimum paths were not read.

Timing budgets at the ports
---------------------------

The budget is the time that the processor may use outside the block, counted from the mean clock arrival of the port's tree.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - ports
     - tree
     - cruise and approach
     - shift
   * - ``fft_valid``, ``fft_data``
     - core
     - 4.2 ns input delay
     - 10 ns
   * - ``slope_*``, ``gain_*``
     - core
     - 4.6 ns output delay, 20 fF
     - 10 ns
   * - ``host_ready``
     - host
     - 10 ns input delay
     - 10 ns
   * - ``host_valid``, ``host_data``
     - host
     - 10 ns output delay, 50 fF
     - 10 ns
   * - ``rate_ack``
     - core
     - 3.5 ns output delay, 20 fF
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_en``, ``scan_out[6:0]``
     - core
     - 3.5 ns, outputs 20 fF
     - 10 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - host
     - 3.5 ns, output 20 fF
     - 10 ns
   * - ``rate_lo``, ``rst_core_n``, ``rst_host_n``
     - asynchronous
     - 3.5 ns input delay, and at most one ``clk_core`` period to the synchronizers without clock latency
     - 10 ns, and at most 40 ns
   * - ``scan_mode``
     - core
     - 3.5 ns input delay, held at 0
     - held at 1

Every minimum delay is 0 from the mean arrival. The constraints assume a ``sky130_fd_sc_hd__buf_4`` driving each data input and a ``sky130_fd_sc_hd__clkbuf_8`` driving each clock port. Uncertainty is 0.35 ns for setup and 0.05 ns for hold on every clock, and the slew limit is 0.75 ns. The idle clock port of a mode (``clk_scan`` in cruise and approach, ``clk_host`` in shift) is timed like an input of 3.5 ns or 10 ns.

On the rel16 layout the block's own paths at these ports leave 3.656 ns of setup slack in cruise, 5.298 ns in approach and 25.281 ns in shift at ss, and at least 0.164 ns of hold slack at every corner, with the timing models and the port constraints read in a top (handoff-5).

Resets
------

Both resets are active low and assert asynchronously. Hold each low for at least 80 ns. Each is released inside the block through a synchronizer on every clock that it serves, so you can release it at any time. The constraints still bound the path from each reset port to its synchronizers by one ``clk_core`` period of the mode without clock latency, and check no hold there.

``rst_core_n`` stops ``clk_core`` while it is low. After it rises, ``clk_core`` starts on the leg that ``rate_lo`` selects within 8 cycles of that leg, and the first stream word accepted is the one sampled at its fifth edge. After ``rst_host_n`` rises, ``host_valid`` can rise from the third ``clk_host`` edge. Either reset clears the report FIFO. With ``scan_mode`` at 1 the resets reach no register. The interface description says what each reset keeps.

Test
----

Scan uses eight mux-D chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk_core`` registers and chain 7 the host-side registers. Set ``scan_mode`` to 1 to take both clock trees to ``clk_scan``, force the clock gates open and hold the internal resets inactive, and ``scan_en`` to 1 to shift. The rate mux enables and the reset synchronizers are not on the chains.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/views`` and then reads each one back with the tool that consumes it. To take them from another layout, set ``HANDOFF_ODB`` and ``HANDOFF_GDS`` to its final database and GDS, ``HANDOFF_SRAM_VIEWS`` to the folder of the SRAM Liberty views that the flow used, and ``HANDOFF_WORK`` to a folder of your own. ``make handoff-check`` repeats the read-back alone, and ``make handoff-bad`` damages one view at a time and expects the check to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - contents
     - read back with
   * - ``trk.gds``
     - the layout, SRAMs included
     - KLayout: top cell ``trk`` alone, of the abstract's size
   * - ``trk.lef``
     - abstract with pins and obstructions
     - OpenROAD after the kit's ``sky130_fd_sc_hd__nom.tlef``
   * - ``trk.v``, ``trk.pg.v``
     - netlist, without and with supply pins
     - OpenSTA, linked with the cell and SRAM Liberty
   * - ``trk_<corner>.spef``
     - parasitics at ss_100C_1v60 (maximum RC), tt_025C_1v80 and ff_n40C_1v95 (minimum RC)
     - OpenSTA, on the linked ``trk.v``
   * - ``trk_<mode>_<corner>.lib``
     - timing model of one mode at one corner
     - OpenSTA, in a top that instantiates the block
   * - ``trk_<mode>.sdc``
     - port constraints of one mode
     - OpenSTA, in that top against each corner's model

Each model is written in a session of its own with only its corner's cell Liberty loaded. There is one model per mode, because the case analysis of each mode decides which clock port reaches the core registers. The models give ``VDD`` and ``VSS`` as supply pins. They hold nominal delays, because the model writer sets the derates of the constraints aside. Their arcs include the clock tree inside the block, so time them with propagated clocks, as the port constraints do.

The port constraints keep the mode's clocks, case analysis on ports, uncertainty, derates, slew limit, drivers, loads and budgets, and the exceptions on the asynchronous ports with their reasons. They leave out what names a pin inside the block and the crossings between clocks, which lie inside it. Each budget is written against the clock port, with the mean arrival of the corner in the variable ``trk_corner`` added to input delays and taken from output delays. Set ``trk_corner`` to ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95`` before you read the file, and it defaults to ``ss_100C_1v60``. To time the netlist with its parasitics instead, use the block's own mode constraints in ``constraints/``, which need the sign-off command's ``/opt/signoff/sdc.tcl``.

Open items
----------

- The block is not signed off. In signoff-10 the routing (11,517 router violations in the sign-off's count), DRC (2,442 markers), LVS (232 shorts) and antenna (774 nets) checks fail, so the GDS serves floorplanning and checks of the processor, but not tape-out.
- Inside the block, setup misses by 0.877 ns in cruise at ss on 13 endpoints, mostly the ingest unit's output clock gate enables; approach, shift, tt and ff meet it, and hold is met in every mode and corner (signoff-10). Registers on port paths are within 0.5 ns of their tree's mean arrival (0.226 ns, signoff-10).
- At ss the clock tree misses its insertion-delay (3.828 ns against 3.5 ns), skew (0.852 ns with derates against 0.6 ns) and slew limits (0.818 ns against 0.75 ns); it meets them at tt and ff (signoff-10). A later layout changes the mean arrivals, the models and the port constraints.
- The pin positions along each edge follow the floorplan and moved when it was redone (the north pins from x = 1,448 um to x = 705 um); a later layout may move them again within their edges.
- The 1% share of the IR-drop limit is not among the sign-off's limits and is read against the block's figure by hand.
- The timing models apply no derate inside, and the port constraints' 5% derate reaches their delay arcs but not their setup and hold values. The SRAM timing rests on a typical-only model. Port slack from the models is therefore an estimate, and the sign-off of the block remains the reference.
