Specification
=============

jacksmelt-trk is the acquisition and tracking engine of an FMCW radar altimeter processor. It averages the range spectra that the range-FFT block delivers for the up and down sweeps of the chirp, detects the nearest surface in each averaged spectrum with two cell-averaging CFAR detectors, tracks up to eight surfaces with alpha-beta filters, and closes two loops: one sets the chirp slope so that the lead surface stays near a target bin, the other sets the receiver gain. Reports of every averaged pair go to the avionics interface. The block is one flat sky130hd layout of about 38,000 cells and eight SRAM macros, closed at 86.4 MHz at ss_100C_1v60.

The ports, packets, registers and reports are given in the interface description (Interface), and the arithmetic of every unit in the processing description (Processing). This page gives the structure of the design, its clocks and modes, its floorplan, and the derivation of its main sizes and margins.

Neighbours
----------

The range-FFT block abuts the west edge and sends one 32-bit word per clock with no backpressure. The chirp synthesizer and the receiver gain control lie to the north and take the slope and gain words. The avionics interface block lies across the die to the east and takes 64-bit report words on its own 50 MHz clock.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - module
     - function
     - memories
   * - ``trk_clocks``
     - rate mux, test muxes, root clock gates, reset synchronizers
     -
   * - ``trk_ingest``
     - input register, word decode, sweep framing, pair control and tags, registers, counters, standby and gate control
     -
   * - ``trk_avg``
     - read-modify-write accumulation with leakage subtraction, ping-pong banks, scan of a finished pair
     - four 512x32 banks, two 512x32 leakage banks
   * - ``trk_cfar`` (two)
     - window, running sums, threshold product, leading-edge search, pipelined interpolation divider
     -
   * - ``trk_detlist``
     - merge of both detectors, detection list, feed to the tracker
     - one 256x32
   * - ``trk_tracker``
     - range conversion, prediction, association, alpha-beta updates, track states, lead choice, acquisition
     - one 256x32 (history)
   * - ``trk_loops``
     - slope and gain loops, slope search
     -
   * - ``trk_report``, ``trk_host``
     - report and read-back assembly, asynchronous report FIFO, host port
     -

Every SRAM, clock gate, clock mux and synchronizer sits behind its own wrapper module (``trk_sram_512x32``, ``trk_sram_256x32``, ``trk_clock_gate``, ``trk_clock_mux``, ``trk_sync``, ``trk_reset_sync``). The SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``sky130_sram_1kbyte_1rw1r_32x256_8``. Port 0 is used for writes and port 1 for reads. Both give read data after the falling edge.

Pipeline
--------

A bin sampled at edge E is decoded by the ingest unit and presented to the averager at E + 2 with its bank, first-sweep flag and write enable. The averager registers the addresses, which the macros capture at the next edge. Read data of the bank and the leakage entry leave the macros after the falling edge and are captured at the following edge by registers placed at the macros' read pins, with no logic in between. The sum ``bank + max(0, power - leakage)`` is formed in the next cycle, and port 0 writes it one cycle later. Consecutive bins have different addresses, and a sweep's bin returns to an address only 512 bins later, so the pipeline needs no forwarding.

The accumulator is 32 bits wide. A power of 24 bits summed over at most 256 sweeps needs exactly 32 bits, so an average holds at most 256 sweeps per direction.

A pair's scan starts once its last write has left the pipeline. The averager reads both finished banks on port 1, one index per cycle, and sends the shifted averages to both detectors in the same cycle, while the next pair accumulates in the other banks. Each detector keeps a window of ``2 * (CFAR_REF + 2) + 1`` cells. The leading and lagging sums add the entering cell and drop the leaving one every cycle. That recursion is one 29-bit three-input add, fixed at one cycle. The window taps that feed it are duplicated, so the threshold multiplier's fan-out stays off the recursion. The threshold product takes two stages, and the cell under test is delayed to match. The interpolation divider produces one quotient bit per stage and takes one edge per clock, because edges can come two bins apart.

The detection list merges both detectors' detections, up first, and passes each to the tracker in the cycle in which it is written. The tracker gates every detection against all eight tracks as the scan proceeds, so only the alpha-beta updates, the state step and the acquisition remain after the scan.

Update budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - step
     - cycles
   * - ingest and averager pipeline to the scan start
     - about 8
   * - scan of 512 cells
     - 512
   * - detector latency after the last cell (threshold, edge, divider)
     - at most 40
   * - merge queue and list
     - about 4
   * - tracker updates, states, acquisition, history
     - at most 150
   * - loops
     - about 20

The sum is below 740 cycles. The loop words are driven at a fixed 760 edges after each pair's completion edge, so the update time does not depend on the data. The specification's limit is 800 cycles.

Clocks
------

``clk_hi`` (86.4 MHz) and ``clk_lo`` (57.6 MHz) come from the same synthesizer and enter a glitch-free rate mux. Each leg has its own enable register chain on its own clock, cross-coupled with the other leg, so the new leg starts only after the old one has stopped in its low phase. A test mux then selects ``clk_scan`` when ``scan_mode`` is high. Its output is ``clk_core``, which drives all core logic and all SRAMs. The host side has its own test mux from ``clk_host`` and ``clk_scan``.

At 86.4 MHz a phase is 5.787 ns, 87 ps above the 5.7 ns floor. Common AND, OR and MUX2 cells delay a falling edge up to 0.27 ns more than a rising one at ss. Both muxes are therefore built from NAND2 cells in matched pairs (``out = NAND(NAND(clk_a, en_a), NAND(clk_b, en_b))``), so every edge passes one rising and one falling NAND2 transition. The fall-minus-rise delay from a clock port to ``clk_core`` must stay within 60 ps at every corner. ``clk_hi`` and ``clk_lo`` drive their mux inputs straight from the port. ``clk_scan`` also feeds the host mux at the east edge, so its port buffer is a clock buffer beside the test mux, and a second clock buffer beside it drives the host leg. When the port buffer drove the wire to the host mux itself, its slow edges reached ``clk_core`` 107.5 ps earlier falling than rising at ss (trial cRw36), against -19.9 ps with the host leg split off (trial cE).

Three root clock gates sit next to the root: one for the averager, one for the detectors and the list, and one for the tracker. Every gate is a test-enable cell, forced open when ``scan_mode`` is high. A root gate that needs more than six root buffers is copied beside itself on the root net, with the same enable and test enable, so that no gate cell drives more than six. Standby closes the three gates once their units are idle. The configuration, report and host registers have their own local gates on the ungated tree, which keeps running in standby.

The tree has a fixed number of levels. Every ``clk_core`` sink is exactly five cells below ``clk_core``, and every host sink three cells below the host mux:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - cells
     - placement and load
   * - trunk
     - one clkbuf_16
     - beside the test mux, driving about 1 mm of met3 and met4 to the root, 60 um west of the history macro
   * - root cell
     - the three root gates with their copies, and three clock buffers for the ungated tree
     - at the root; a root gate or copy drives only the inputs of at most six root buffers
   * - root buffer
     - clkbuf_16, four to ten per root gate
     - beside its root gate, each driving the long wire to the branch buffers of one sector of about 0.28 pF; the ungated tree has six equal sectors with their root buffers at their centroids, shared among its three root cells so that the heaviest root-cell net is as light as possible
   * - branch buffer
     - clkbuf_16
     - at the centroid of a region of leaves, about 0.16 pF
   * - leaf
     - clkbuf_8, or a copy of a local gate
     - beside its registers, about 0.05 pF for a buffer and 0.03 pF for a gate
   * - sink
     - register or SRAM clock pin
     -

A local gate whose registers spread is copied for each group of them, and each copy takes the place of a leaf buffer, so no level is added. A copy has the original's enable and test enable nets, so standby, which closes only the root gates, and shift, in which ``scan_mode`` opens every gate and ``clk_scan`` enters through the test mux, act on every copy as on the original. The flow checks that every sink is behind the same gates, enables and test enables as before the tree, and at the same depth. The equivalence check of the sign-off proves each register's gated clock as an enable, so a copy shows there as one more gate with the same enable, and LVS compares the layout with the final netlist, which holds the copies. The registers of each port interface start a leaf group of their own. The SRAM clock pins are sinks like any register, at the same depth. The balance does not yet aim them at the arrival of their capture registers at the read pins (design review row AR-7).

All trees are built by the project's own hooks. The tree builder is given only the net from the test mux to the trunk buffer, which has one load, so it adds nothing. After legalization, the buffers of each level are sized, from the root down. The tree is built with clkbuf_16 root and branch buffers, and its latest sink sets the insertion delay, so the balance only slows the other cells. Each cell takes the slowest size whose latest sink below stays no later than the latest sink of the tree as built, from clkbuf_1 to clkbuf_16 and the kit's clock delay buffers (clkdlybuf4s15 to clkdlybuf4s50), as long as the slew at its output and loads stays within 0.6 ns and the slew at any register or SRAM clock pin that it drives within 0.18 ns. The sign-off holds register clock pins to 150 ps at tt, and the leaves are sized for it: at 0.1 pF a leaf buffer reached 225 ps there on global routes, and leaves that the balance had downsized to clkbuf_2 reached 436 ps (run rel11). With 0.22 ns at ss, 474 pins of clkbuf_4 leaves still read up to 176 ps at tt (trial cRw36). Every size is measured on timing updated after the swap, and the balance stops if a cell measures the same at every size. No buffer is added for balance, and gates keep their cells. The six sectors of the ungated tree, like every other group, are cut across the longer side of their region where the estimated loads per sector on both sides come nearest.

Insertion delay is measured as sign-off times it, with the 5% late derate, against the 3.5 ns limit. The budget along the latest path, late-derated at ss, is:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stage
     - budget (ns)
   * - port driver and leg
     - 0.10
   * - rate mux
     - 0.21
   * - test mux
     - 0.21
   * - trunk
     - 0.50
   * - root cell
     - 0.65
   * - root buffer
     - 0.65
   * - branch buffer
     - 0.60
   * - leaf and its wire
     - 0.55
   * - total
     - 3.47

Skew within ``clk_core`` must stay within 0.6 ns in both rate modes. Two sinks share the clock path from the port down to the last cell output that both paths pass, and no timing path sees a derate on that shared part. The skew of a pair is therefore taken with the late derate from that common point to the later sink and the early derate from it to the earlier sink, as the timer does with common path pessimism removal. A falling-edge sink (the kit's ``dfrtn`` copies of the core reset) is taken at the fall of ``clk_core``. A pair of a rising-edge and a falling-edge sink is credited at its common point with the smaller of the rise and fall shares, because its shared cells carry a rise to one sink and a fall to the other. The skew check reports this figure, which is judged, and beside it the figure without derates and the one with derates over the whole path. You can run it with ``make signoff-clock_skew``.

The derates leave about 0.38 ns for the nominal spread of the sink arrivals. The worst pairs part at the output of the trunk buffer, below which the latest sink lies 2.20 ns away at ss without derates (trials 22 and 24 of the run record Top-down clock tree, 3.108 ns from the port less 0.909 ns to the trunk buffer's output in trial 24). The late derate adds 5% of the later sink's path below that point and the early derate takes 5% of the earlier sink's. With both paths taken at 2.20 ns, the derates' share is 0.05 × 2 × 2.20 = 0.22 ns, which leaves 0.6 − 0.22 = 0.38 ns. The earlier path is shorter by the spread itself, which gives back about 0.02 ns, so the 0.38 ns budget holds with that margin. The two trials confirm the share: 0.207 ns in trial 24 (0.454 ns judged, 0.247 ns without derates) and 0.208 ns in trial 22. Pairs that part lower in the tree have shorter paths below their common point and more room.

The slew at each pin of the clock trees must stay within the 0.75 ns limit of the constraints, or within the pin's Liberty limit where that is lower. This covers the clock ports, the muxes, gates, buffers and inverters with their inputs and outputs, and the register and macro clock pins of every clock in the mode. The limit applies to the late slew of both edges, in all three modes at ss, tt and ff, and the tree must meet it at ss. You can measure it on the final layout with ``make signoff-clock_slew``, which runs one timing session per mode and corner and fails on a pin over its limit or a pin without one.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 38 36

   * - mode
     - ``clk_core`` from
     - case analysis
     - timed clocks
   * - cruise
     - ``clk_hi``
     - ``scan_mode`` 0, ``scan_en`` 0, low leg off
     - ``clk_hi``, ``clk_core``, ``clk_host``, and ``clk_lo`` for its own enable chain
   * - approach
     - ``clk_lo``
     - ``scan_mode`` 0, ``scan_en`` 0, high leg off
     - ``clk_lo``, ``clk_core``, ``clk_host``, and ``clk_hi`` for its own enable chain
   * - shift
     - ``clk_scan``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``clk_scan``, ``clk_core``, and the host tree through its own test mux

Setup uncertainty is 0.35 ns and hold uncertainty 0.05 ns on every clock. Paths between ``clk_core`` and ``clk_host`` go only through the FIFO's synchronizers (two flops for each reset, after two catch flops for the resets on the write side, and three for each Gray pointer) and its storage, and are bounded by a maximum delay of one ``clk_core`` period without clock latency, with hold checks removed. The stream has an input delay of 4.2 ns, the slope and gain outputs an output delay of 4.6 ns, and the host port 10 ns each way.

Scan
----

Scan uses mux-D flip-flops in eight chains. Chains 0 to 6 hold ``clk_core`` registers and chain 7 the host-side registers, so no chain crosses between trees. The rate mux enable chains and the reset synchronizers stay out of the chains, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The outline was fixed at RTL freeze at 2,219.96 x 1,635.30 um, which gave 44.2% starting utilization with the first floorplan. Starting utilization is the synthesized standard-cell area over the placeable core area, which is the core less the macros and their keep-outs (halos and channels carry routing only). The floorplan below keeps the outline, and with the routing corridors of the middle band its starting utilization is 43.8% (43.78% in the utilization check of ``make signoff``).

Macro rows
~~~~~~~~~~

The six 512x32 macros (683.1 x 416.54 um) form two rows of three. The north row holds the up direction (leakage, bank A, bank B from west to east) and is mirrored about the x axis, so that every read port faces the middle band. The south row holds the down direction unmirrored, with the same effect. The macros at the west end are also mirrored in y, so that their port 0 controls face the 60 um channel. The row width is three macros, a 60 um channel, an 80 um channel and the row ends. Soft blockages keep logic out of both channels.

Every macro's top edge lies on a boundary of the global router's 6.9 um gcells. The router takes a macro's obstruction to block every vertical track of each gcell row that the obstruction reaches, so an edge a little way into a row would leave the standard cells in the rest of that row, among them the capture registers of the read pins, without a met2 or met4 track out of it (run record Macro edges on gcell boundaries). The floorplan check holds each top edge to a multiple of 6.9 um.

The write pins, the tied mask pins and read-address bits 7 and 8 face the outer edges. The write address drives four banks in both rows, the leakage data both leakage banks, and each direction's write data both banks of its row, so a pin on an outer edge cannot have its register beside it. Each row therefore stands 22.3 um (south) or 24.3 um (north) inside the core edge, and the four (south) or five (north) rows left beyond the halo carry a buffer of its own for every such input pin, the tie cell of every tied pin and the pins' antenna diodes. The buffers and ties are placed beside their pins before global placement. The capture register of every read-data pin is placed the same way, beside its pin on the band side, so that no SRAM output drives more than a few micrometres of wire.

Middle band
~~~~~~~~~~~

The middle band between the rows is 730 um of rows high. The two 256x32 macros (479.78 x 397.5 um) sit side by side in its east part, centred in its height, with a 120 um channel between them and 170 um of band east of them for the host logic. The nets between the two detector strips and the macros' channel-side pins cross the pair there, and a 60 um channel overflowed in global routing (run rel6a). The history macro lies to the west, next to the tracker, and the list macro to the east, between the two detectors' strips. Both face their read edges to the strip above the pair and their write edges to the strip below it, so the tracker reaches the history macro round its west end.

A routing corridor 36 um high runs along each long side of the pair, outside its halo, over the whole length of the pair and its channel. The rows under the corridors are cut and a hard placement blockage covers them, so that no cell stands there. Every net that runs east and west past the pair has to pass through the two strips beside it, and met5 carries no signal, so met1 and met3 are the only horizontal layers there. In rows full of cells most of met1 serves the cells' pins, and the corridors give those nets met1 tracks that no pin blocks. The outline was sized at freeze with corridors of this kind (run record Outline from the first synthesis), and they keep starting utilization near the 44% that the outline was sized for. Without them it is 40.9%, and the detailed route of every layout without them converged about half as fast as route-5's, which had them (run record Detailed route convergence on the new floorplan).

Each unit is fenced into a region chosen from its connections while global placement runs. The fences are removed afterwards, so that repair and legalization move cells freely, and the units stay where global placement put them. The areas are those of the cells that global placement moves (scan flops included, the cells at the SRAM pins excluded), as ``flow/place_units.tcl`` reports them for the current synthesis. Where a region's cells exceed the placement density of 0.55, global placement raises the region's target to fit (GPL-0302), as the last column gives.

.. list-table::
   :header-rows: 1
   :widths: 24 14 36 26

   * - units
     - cell area (um2)
     - region
     - region area (um2), fill, target
   * - tracker
     - 202,518
     - x 290 to 850 um, full band height
     - 408,714, 50%, 0.57
   * - up detector and detection list
     - 92,735
     - strip above the pair and its corridor, from x 850 um
     - 144,375, 64%, 0.69
   * - down detector
     - 86,688
     - strip below the pair and its corridor, from x 850 um
     - 142,392, 61%, 0.65
   * - ingest, averager, loops, clocks
     - 86,702
     - west end of the band, x 15 to 290 um
     - 200,498, 43%, 0.55
   * - report and host
     - 56,377
     - east end of the band, east of the pair
     - 116,730, 48%, 0.55

The regions follow the data flow. The stream enters at the west edge, so the ingest unit, the loops and the clock cells sit at the west end, next to the stream and clock pins. The averager stays there too. It reads a leakage bank and an accumulation bank on every bin, and in the tracker's region, between the read ports of the leakage banks and those of the A banks, the placed slack fell from -0.151 ns to -1.647 ns (runs rel6 and rel7). The tracker is 40% of the logic. It reads the history macro on every update and takes detections from the list, so it gets one compact region between the west end and the history macro, rather than two strips round the pair. Each detector takes the strip of the band that faces the read ports of its own banks A and B. The strips reach 95 um west of the pair, over the tracker's top and bottom rows, to make up for the rows that the corridors take. The detection list merges both detectors and writes the list macro, whose read edge faces the up detector's strip. The report and host logic lie between the list macro and the host pins on the east edge, since the report writes the host FIFO on every report word.

Pins and grid
~~~~~~~~~~~~~

The clock ports sit together at the middle of the west edge, with the rate mux and the test mux next to them, so both legs are short and equal. The stream pins lie below them and the reset, rate and test pins above them. The slope and gain pins lie on the north edge in the 60 um channel between the up leakage bank and up bank A, the channel nearest to the loops. The host pins lie at the middle of the east edge.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal straps. Met5 carries only the grid, and signals use met1 to met4. The macros' met4 rings join the met5 straps above them. The grid is fed at the ends of the met5 straps on the west and east edges. For the IR analysis each accumulation bank counts 6 mW and each other macro 3 mW; sign-off assigns power by macro type, so the two leakage banks count 6 mW, which is conservative.

Timing-critical paths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - path
     - budget at ss
     - design answer
   * - bank read, macro to capture register
     - half of 11.574 ns less the macro's 0.4 to 0.53 ns (typical model, 10% derate)
     - capture registers at the read edge, no logic between
   * - detector running sums
     - one cycle, 29-bit three-input add
     - duplicated taps, no other logic in the loop
   * - threshold product
     - two cycles
     - two-stage multiplier
   * - tracker update
     - one multiply per cycle, pipelined
     - one shared pipelined multiplier, eight tracks in sequence
   * - crossings to ``clk_host``
     - one ``clk_core`` period
     - Gray pointers through three-flop synchronizers
   * - clock mux phases
     - 60 ps fall-minus-rise, port to ``clk_core``
     - matched NAND2 pairs
   * - pair report words, tracker and loop registers to the host FIFO's write data
     - one cycle, across the die once
     - the report unit's one-hot word select, a registered copy of its word index taken from the next index, is placed beside the word multiplexer (no placement region); the word index itself stays at the east end with the FIFO's space and ready
   * - report queue occupancy to the standby clock enables
     - one cycle, across the die once
     - ``rb_pending`` is a register loaded from the queue's next count, so that synthesis cannot merge the count's decode with the enables' other terms at the west end
   * - clock insertion
     - 3.5 ns at ss with the late derate (3.47 ns budgeted)
     - muxes next to the ports, one-stage trunk, gates at the root, five cells to every sink, balance by sizing

The SRAM timing rests on a typical-only model, so every figure that depends on it is an estimate.

Verification
------------

The top-level testbench drives the block at its ports and compares every report word and every loop update with the reference model's cases. The sign-off runs it on the RTL and on the netlists and counts the mutants that its runs catch. As the sign-off requires, the build that it runs never reaches inside the design. Besides the ports, it reads only the clock edge counts that the SRAM models keep.

The project's own build (``make bench``) defines ``TRK_PROBES``, which adds watches on the report FIFO's write side and on the ports of all eight macros. The runs ``host_reset_core``, ``host_reset_pause``, ``core_reset_macros`` and ``core_reset_pending`` need them, and fail at once without them. They check that a reset of one clock domain alone changes the other domain's registers and the macro inputs only at that domain's clock edges (a rising edge, or for the macro enables a falling edge), that a core reset leaves every leakage entry with its old word or its own new one, and that every macro enable is inactive at the first falling edge of the macro's clock after ``rst_core_n`` falls, also when the reset falls in the high phase with an access pending. The run ``host_reset_pause`` holds six read-back answers in the FIFO behind a host that is not ready and pulses ``rst_host_n`` for 80 ns in three places: inside the ``clk_core`` pause that a ``rate_lo`` pulse of 8.8 ns makes, so that no ``clk_core`` edge sees the reset, inside a longer pause of six ``rate_lo`` changes, and with ``clk_core`` running. Each time the write side must be in reset at the second ``clk_core`` edge after the fall, no held word may reach the host after the release, one new read-back request must bring exactly one answer, and ``REPORT_LOSSES`` must rise by one. The run ``core_reset_host`` watches ``host_valid`` and ``host_data`` at the ports, and the run ``long_average`` checks the lead track's range rate at ``SWEEPS`` 4 and 5 in approach. These six runs are not among the sign-off's twelve.

Standby clocks
~~~~~~~~~~~~~~

Whether a root gate stops its clock in standby shows at no port, but every root gate clocks macros: the averager's gate the six 512x32 macros, the detectors' gate the list macro and the tracker's gate the history macro. The SRAM models therefore count the rising edges at their clock pins, one count for each instance under its instance path, in a package (``sram_clock_edges``) that the testbench reads. Every run starts by checking that eight models count.

The testbench follows standby from the stream words that it sends and reads the counts after every ``clk_core`` edge. A macro fails the check if its clock has an edge while standby holds and no stream word has been sampled for 1,000 edges, or if it has no edge by the third edge after the one that samples the standby exit word. The 1,000 edges cover the update of a pair that completed before standby, 760 edges after its completion edge. The third edge is the one at which a bin sampled right after the exit word reaches the averager, and the averager's macros restart exactly there. The check is judged in every run that holds standby quiet, so the sign-off's runs on the RTL and on both netlists carry it. The ``idle`` run holds standby quiet for 19,545 edges (run function-6) and fails if the check has judged fewer edges than the case's quiet span. You can run it alone with ``tests/bench/run_bench.sh idle``.

Mutants that the testbench cannot catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three of the sign-off's mutants survive every run (run function-7). None changes a port or a read-back register in a zero-delay simulation, for the reasons below. Mutant 21, which holds the detectors' busy flags at 1 so that their root gate stays open in standby, is caught by the standby clock check in the ``idle`` run.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - mutant
     - change
     - why no port or register shows it
   * - 22
     - the detection list's falling-edge copy of the core reset never asserts
     - The copy clears the list macro's enables half a cycle after a core reset is seen, so that a reset that falls within the setup time of a rising edge cannot leave an enable set over a part-cleared address until the clock restarts. In a zero-delay simulation the enable registers sample the cleared logic in front of them at that edge. Only a reset that falls in the high phase while an access is pending shows the mutant: the access is then made at the first edge after the reset (a read, or a write of the entry's own word) instead of being dropped. The ``core_reset_pending`` run of the project's own build makes that case for a leakage write, a list read-back and a history read-back, and fails on this mutant's change in a copy of the RTL.
   * - 96
     - the tracker's M-of-N mask loads in every cycle instead of at the scan start
     - The mask is formed from the active ``MN`` value, which loads only at a pair's completion edge. The tracker reads the mask only between the scan start and the end of its work on that pair, which comes before the pair's update, 760 edges after its completion edge. The next completion edge is at least 1,024 edges after the last, since a pair holds at least one sweep of each direction. The live and held masks therefore differ only while the tracker is idle, from reset to the first scan start and from a completion that changes N to the following scan start.
   * - 105
     - the slope reciprocal takes every partial quotient of its division instead of the last one
     - The reciprocal differs from the design only in the 17 cycles after the scan start, after which it holds the final quotient as before. It is read only to convert a detection to range. With ``CFAR_REF`` 8 a detector reports no edge below cell 21 of the scan, and the threshold pipeline, divider and list follow, so the first detection reaches the tracker 40 cycles after the scan start at the earliest.
