Trial clock trees
=================

Three trial trees were built on placed designs to measure the clock budget of
the specification (Clocks, modes and resets; Floorplan). Each was read with the
three modes' constraints at ss_100C_1v60, one corner per session, with the 5%
derate and again without it. The figures are for ``clk_core`` from ``clk_hi``
(cruise); approach from ``clk_lo`` and shift from ``clk_scan`` differ by less than
0.1 ns, because the legs and muxes are short and the tree is shared.

The first tree was the stock ORFS tree. The test mux drove the 1,100 um wire to
the tree's root at the centre itself, and the tree builder put two buffers on
each rate leg, treating the mux NAND2 as a macro sink::

   0.81    ^ u_clocks.u_test_mux.u_nand_a/Y (sky130_fd_sc_hd__nand2_4)
   1.83    ^ u_clocks.u_test_mux.u_nand_out/Y    (0.30 pF, slew 1.31 ns)
   2.54    ^ clkbuf_0_clk_core/X

The second tree added a trunk of clkbuf_16 cells every 350 um from the test mux
to the root gates (Clock trunk hook) and named the nets that get a tree, so that
the legs stay as drawn. The source latency fell from 1.83 to 0.80 ns. The root
gates had been placed at the band's geometric centre, which lies inside the list
macro, so they ended above it; the floorplan now puts them 60 um west of it.

The third tree ran on the RTL with 36 local clock gates. The tree builder put the
three root gates and the 36 local gates under one cluster tree of three levels,
which adds 1.4 ns ahead of the root gates.

.. list-table:: ``clk_core`` in cruise at ss, derated
   :header-rows: 1

   * - Tree
     - Port to ``clk_core``
     - Earliest sink
     - Latest sink
     - Skew (latest less earliest)
     - Setup WNS after repair
   * - first
     - 1.83 ns
     - 7.18 ns
     - 8.96 ns
     - 1.78 ns
     - -0.029 ns
   * - second
     - 0.80 ns
     - 4.64 ns
     - 7.62 ns
     - 2.98 ns
     - +0.418 ns
   * - third
     - 0.75 ns
     - 3.99 ns
     - 8.28 ns
     - 4.29 ns
     - +0.285 ns

Without the derate the third tree gives 4.20 to 7.88 ns and 3.69 ns of skew in
cruise, 4.25 to 7.94 ns in approach and 4.32 to 7.99 ns in shift.

Budget
------

Along the path to a tracker register behind ``u_gate_trk`` in the third tree
(nominal, ss):

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - Measured (ns)
     - Cause
   * - port driver and leg
     - 0.3
     - 0.09
     -
   * - rate mux
     - 0.2
     - 0.21
     -
   * - test mux
     - 0.2
     - 0.41
     - drives the first 350 um of the trunk
   * - trunk, 990 um
     - 0.6
     - 1.11
     - three clkbuf_16 stages on met3 estimates
   * - root to the gates
     - none
     - 1.41
     - cluster tree shared with the 36 local gates
   * - root gate
     - 0.4
     - 1.08
     - the gate drives 0.24 pF, slew 1.07 ns
   * - tree below the gate
     - 1.6
     - 2.72 to 3.6
     - six clkbuf_16 levels over the tracker's 1,100 um
   * - total
     - 3.33
     - 7.0 to 7.9
     -

Every part after the muxes is over, and the skew comes from the ungated
registers, whose tree starts at the trunk's end with no gate and no cluster tree
ahead of it. The budget must be replanned, as the specification foresees. The
measured parts point to these changes: the root gates on their own net at the
trunk's end with a buffer after each gate, the local gates placed with their
registers and fed from the tree, a met4 trunk with stronger or fewer stages, and
an ungated tree delayed to meet the gated ones.

The mux and gate cells kept their drawn masters (nand2_4 and sdlclkp_4) through
every repair. The third tree has 1,125 clock buffers, and the repair after it
inserted 1,447 hold buffers.

Left open
---------

- Hold at the fast corner: -0.084 ns on six scan data pins of the CFARs in
  every mode. The flow repairs hold with both corners in one session, where the
  generated clock's latency mixes the corners; a session with one corner sees
  the miss.
- Slew and capacitance after the tree: repair is not run after the tree, and one
  local gate's enable pin has 0.97 ns against 0.75 ns. The read data pins of the
  512x32 macros stay at their 27.56 fF limit.
- ``report_checks -from`` the macros did not end after the tree (half an hour),
  because port delays take their reference pin from the tree; the mode report
  uses ``-to`` and endpoint lists only.
- No global or detailed route was run, so the trunk's layer and the channel
  mouths are not checked.
