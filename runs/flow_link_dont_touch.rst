Netlist load stops on dont_touch
================================

The first synthesis of the full RTL finished, but the flow stopped when OpenROAD
linked the netlist at the start of the floorplan stage::

   link_design trk
   Error: synth_odb.tcl, 4 stoi

The clock mux and clock gate wrappers mark their cells with
``(* keep, dont_touch = "true" *)``. Yosys writes the attribute into the netlist
as ``(* dont_touch = "true" *)``, and OpenROAD's Verilog reader converts the value
with an integer conversion. A one-cell netlist showed the cause: the same cell
linked with ``dont_touch = 1`` and with ``keep = 1'b1``, and failed with
``dont_touch = "true"``.

The synthesis hook of the flow (Synthesis attributes) now removes the
``dont_touch`` attributes before the netlist is written. The cells stay in the
netlist through their ``keep`` attribute, and the floorplan fixes the mux and gate
cells in place. A ``dont_touch`` that reached OpenROAD would have stopped the
flow later anyway: the placer's buffering of ``clk_scan`` refused a load pin on a
dont-touch cell (RSZ-3006) in a trial on a stand-in netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Result
   * - before
     - synthesis
     - link error ``stoi``
   * - after
     - floorplan
     - netlist links; 0 dont_touch attributes in the netlist

Not checked: whether the resizer changes the drive of the mux NAND2 cells. The
clock report of the trial tree lists their masters.
