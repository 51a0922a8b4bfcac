Integration notes
=================

These notes are for the chip integration of one jacksmelt-trk instance in the altimeter processor. The ports, packets, registers and reports are given in the interface description (Interface).

Placement and pins
------------------

The block is a rectangle of about 1.5 to 1 with its signal pins on three edges. The range-FFT block abuts the west edge, which carries the stream, the rate clocks, the scan clock, the core reset, the rate select and the scan ports. The clock ports sit together at the middle of that edge. The slope and gain outputs leave the north edge between the up accumulation banks A and B, towards the chirp synthesizer and the receiver gain control. The host clock, the host reset and the report port are on the east edge, towards the avionics interface. Signals use met1 to met4. Met5 carries only the block's power grid, whose horizontal straps end at the west and east edges, where the processor's grid joins them.

Clocks
------

``clk_hi`` and ``clk_lo`` must come from the same synthesizer. Both may run at all times: the block selects one through its own glitch-free rate mux, and ``rate_lo`` may change at any time, asynchronously. Drive ``clk_scan`` only in test. ``clk_host`` is asynchronous to all others.

The block's clock ports are timed with a ``sky130_fd_sc_hd__clkbuf_8`` as the driver. The specification limits the insertion delay from ``clk_hi`` or ``clk_lo`` to the registers to 3.5 ns at ss with the 5% late derate. The current layout does not meet that limit, and the measured figure stands in the run records, so take the block's clock latency from its Liberty model rather than from the limit. Balance the FFT block's stream registers against the block's mean clock arrival, which the constraints use as the reference of the stream's 4.2 ns input delay.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget outside the block
     - note
   * - ``fft_valid``, ``fft_data``
     - 4.2 ns input delay
     - abutting neighbour
   * - ``slope_*``, ``gain_*``
     - 4.6 ns output delay
     - registered outputs
   * - ``host_*``
     - 10 ns input and output delay, 50 fF load
     - neighbour across the die
   * - ``rate_lo``, ``rst_core_n``, ``rst_host_n``
     - asynchronous
     - synchronized inside; resets assert asynchronously
   * - every port in shift mode
     - 10 ns against ``clk_scan``
     -

Resets
------

Hold each reset low for at least 80 ns. ``rst_core_n`` stops ``clk_core`` while it is low. Either reset alone clears the report FIFO. The interface description says what each reset keeps.

Power
-----

For IR analysis the six 512x32 macros count 6 mW each and the two 256x32 macros 3 mW each, which are estimates. In standby the three root clock gates stop the averager, the detectors and the tracker with their memories, while the registers, the loops and the report path stay clocked.

Test
----

Scan uses eight mux-D chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold ``clk_core`` registers and chain 7 the host-side registers. Set ``scan_mode`` to 1 to take both clock trees to ``clk_scan``, force the clock gates open and hold the internal resets inactive, and ``scan_en`` to 1 to shift. The rate mux enables and the reset synchronizers are not on the chains.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/views``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``trk.gds``
     - the layout, SRAMs included
   * - ``trk.lef``
     - abstract with pins and obstructions
   * - ``trk.v``, ``trk.pg.v``
     - netlist, without and with supply pins
   * - ``trk_<corner>.spef``
     - parasitics at ss_100C_1v60 (maximum RC), tt_025C_1v80 and ff_n40C_1v95 (minimum RC)
   * - ``trk_<corner>.lib``
     - timing model in cruise mode, one corner per session
   * - ``trk_cruise.sdc``, ``trk_approach.sdc``, ``trk_shift.sdc``
     - the constraints of each mode

The timing models hold nominal delays, because the model writer applies neither the derates nor the uncertainty of the constraints. Apply the 5% derate and the uncertainty at the top level.
