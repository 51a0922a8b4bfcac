Electrical limits after the second placement
============================================

The second placement met setup and hold in all three modes at both corners (the
table in the run list). Reading the placed design with each mode's constraints
showed three faults that sign-off would count:

- ``check_setup`` found an idle clock port without an input delay: ``clk_scan``
  in cruise and approach, ``clk_host`` in shift.
- The nets of ``scan_mode`` had slews of up to 4.77 ns against the 0.75 ns limit.
  With ``scan_mode`` held by case analysis in the flow, repair treated the nets
  as constant and left the 2.2 mm net to the host mux unbuffered.
- The read data outputs of the 512x32 macros sat exactly at their capacitance
  limit, and many pins at exactly 0.75 ns, with no margin.

::

   Pin                                    Limit    Slew   Slack
   u_clocks.u_test_mux.u_nand_a/B          0.75    4.77   -4.02 (VIOLATED)
   u_clocks.u_host_mux.u_nand_a/B          0.75    4.73   -3.98 (VIOLATED)
   scan_mode                               0.75    2.12   -1.37 (VIOLATED)
   u_avg.u_bank_up_b.u_macro/dout1[24]     0.03    0.03   -0.00 (VIOLATED)

Fixes:

- Each mode times its idle clock port as an ordinary input with the port budget.
- The flow's constraints leave ``scan_mode`` free with a false path from it, so
  that repair buffers its nets; sign-off's modes still hold it by case analysis.
  ``clk_scan`` then reaches the test mux as data in the flow, so it has a false
  path there as well.
- Repair aims 10% inside the slew and capacitance limits (``SLEW_MARGIN`` and
  ``CAP_MARGIN``).

In the next run the floorplan's setup repair on the unplaced netlist did not
finish: with wire-load estimates the 8,000-load reset and enable nets showed
hundreds of ns of delay, and 600 passes changed nothing. The floorplan now
removes the synthesis buffers instead (``REMOVE_ABC_BUFFERS``) and leaves repair
to placement.
