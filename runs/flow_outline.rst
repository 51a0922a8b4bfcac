Outline from the first synthesis
================================

The full RTL was synthesized flat with the flow's settings (ABC area script, no
adder map, ``-noabc``). The cell count is well above the planned 38,000, and the
area about a fifth above the 399,000 um2 (38,000 cells of 10.5 um2) that the
specification's Floorplan section plans.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Cell area (um2)
     - Flip-flops
   * - first, flat, ``CFAR_REF`` 16
     - 61,424
     - 495,360
     - 10,172
   * - current, flat, ``CFAR_REF`` 8
     - 63,308
     - 482,963
     - 9,604

The cells are about 8 um2 each on average, below the planned 10.5 um2, because the
mapping uses many NAND2 and inverter cells. The current RTL has 8 reference
cells a side, and more logic elsewhere. A hierarchical synthesis of it, run once
for the count, splits the design as follows. Its total is
higher than the flat one because no logic is shared across module edges.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Cell area (um2)
     - Planned cells
   * - ``u_tracker``
     - 30,292
     - 202,695
     - 11,000
   * - ``u_cfar_up``
     - 11,464
     - 85,040
     - 7,500
   * - ``u_cfar_dn``
     - 11,464
     - 85,032
     - 7,500
   * - ``u_avg``
     - 4,247
     - 30,877
     - 3,500
   * - ``u_ingest``
     - 3,908
     - 36,102
     - 3,000
   * - ``u_loops``
     - 3,586
     - 23,449
     - 2,500
   * - ``u_host``
     - 3,195
     - 35,169
     - 3,500 with ``u_report``
   * - ``u_report``
     - 2,627
     - 19,617
     -
   * - ``u_detlist``
     - 626
     - 5,905
     - 600
   * - ``u_clocks``
     - 86
     - 950
     - 150
   * - total
     - 71,519
     - 525,152
     - 39,000

The tracker is 2.75 times its estimate and holds most of the excess.

Outline
-------

The width is set by a row of three 512x32 macros and the two channels:
3 x 683.1 + 60 + 80 = 2,189.3 um. The core is 4,760 sites of 0.46 um wide
(2,189.6 um), and the die edge lies 15.18 um beyond it on the west and east, so
the die is 2,219.96 um wide.

Each macro's top edge lies 0.8 um above a multiple of 6.9 um. The core starts at
y = 24.48 um (nine rows), the south row at 25.86 um (top edge 442.40 um), and
the halo of the rows covers the gap.

The height follows from the cell area at 44%. It was derived from an
intermediate synthesis of 481,185 um2, so the placeable area must be
481,185 / 0.44 = 1,093,600 um2. In the middle band the 256x32 pair, its 60 um
channel and their 10 um halos take 1,039.56 x 420 = 436,800 um2 of rows, so the
rows of the band must be (1,093,600 + 436,800) / 2,189.6 = 699 um high, or
719 um between the macro rows with their halos. The north row then starts at
1,164.36 um and ends at 1,580.90 um (229 x 6.9 + 0.8). The core ends at
1,583.04 um (573 rows) and the die at 1,608.10 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,219.96 x 1,608.10 um (3.57 mm2), ratio 1.38
   * - core
     - (15.18, 24.48) to (2,204.78, 1,583.04) um
   * - corridors to the die edge
     - 25.86 um south, 27.20 um north, 15.18 um west and east
   * - placeable area, as the floorplan check measures it
     - 1,095,301 um2 (rows after the halo cuts, less the soft blockages)
   * - starting utilization
     - 44.1% (482,963 um2 of cells from the current synthesis)

The height is 108 um above the planned 1,500 um and the ratio 1.38 is below the
planned 1.5, because all of the extra area goes into the height of the middle band. The
outline must be derived again from the area at RTL freeze. The first synthesis
gave a band 14 um taller (die height 1,621.7 um).

Corridors along the list macros
-------------------------------

The first global route overflowed in the two strips of the band beside the list
and history macros (Global route congestion). A 30 um routing corridor now runs
along each long side of the pair, and it takes 2 x 1,019.56 x 30 = 61,170 um2 of
rows. Ten more rows (27.2 um) return 59,557 um2 across the core's width, so the
core ends at 1,610.24 um and the die at 1,635.30 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,219.96 x 1,635.30 um (3,630,300 um2), ratio 1.36
   * - core
     - (15.18, 24.48) to (2,204.78, 1,610.24) um
   * - placeable area, as ``scripts/sta/utilization.tcl`` measures it
     - 1,093,504 um2 after 15 keep-outs
   * - starting utilization
     - 44.2% (483,215 um2 of synthesized cells)
