Clock tree replan
=================

The trial trees (Trial clock trees) put every part after the muxes over its
budget. The replan was tried in scratch sessions on the place-3 database, one
change at a time, with the tree builder alone and the clock checks of
``scripts/sta`` at ss in cruise (placement parasitics, clocks propagated, 5%
derate). The chosen structure then ran as the flow's tree stage (cts-4, commit
9c1b394 on the place-3 database).

Trunk and root
--------------

The trunk of the third trial had three clkbuf_16 stages 350 um apart. At ss a
clkbuf_16 stage costs 0.37 to 0.45 ns however short its wire, while 1 mm of met3
(0.16 ohm/um, 0.21 fF/um) adds only about 20 ps of RC. One clkbuf_16 beside the
test mux now drives the whole trunk::

   0.451 ^ u_clocks.u_test_mux.u_nand_out/Y (sky130_fd_sc_hd__nand2_4)
   0.870 ^ clk_core_trunk_buf_1/X (sky130_fd_sc_hd__clkbuf_16)   0.231 pF, slew 0.362

In the third trial the root gates shared one cluster tree with the 35 local
gates and the 118 ungated registers, which put 1.41 ns ahead of the gates. The
root net now carries only the three root gates and one clkbuf_16 that starts the
ungated tree, all placed together, and the tree builder is not run on it.

A root gate (sdlclkp_4) then drove the wire to its tree's top buffer alone::

   1.964 ^ u_clocks.u_gate_trk.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_4)   0.234 pF, slew 1.052
   2.559 ^ clkbuf_regs_3_/X (sky130_fd_sc_hd__clkbuf_16)

A clkbuf_16 beside each gate takes that wire. The gate's stage fell from 1.13 to
0.43 ns, and the next stage from 0.60 to about 0.45 ns.

Branch balance
--------------

The tree builder balances each net that it is given on its own. With the root
nets separated, the branches ended far apart (scratch run D, latest and earliest
arrival with derates)::

   clock_balance: clk_core_free_regs           118 sinks, 2.825 to 3.296 ns
   clock_balance: clk_avg_regs                 539 sinks, 3.361 to 4.183 ns
   clock_balance: clknet_0_clk_det               2 sinks, 2.268 to 2.631 ns
   clock_balance: clk_trk_regs                3035 sinks, 3.812 to 4.653 ns

The SRAM clock pins below each root gate form their own small tree and were
clocked 2 ns ahead of the registers. ``flow/clock_balance.tcl`` now measures
every branch (the register and macro trees below each root gate, the ungated
registers and the tree of each local gate) and delays each one at its root with
clkbuf_16 cells until it ends within 0.1 ns of the latest branch. A buffer adds
about 0.21 ns. The first one on a heavily loaded local gate added only 9 ps,
because it relieved the gate of its wire, and the run that followed it overshot
by 0.7 ns, so the delay per buffer is now taken as at least 0.15 ns. In cts-4
the balance inserted 127 buffers.

The tree builder's buffer distance made little difference (600 um against the
default: insertion 5.15 against 5.32 ns), and ``-balance_levels`` none.

Results
-------

.. list-table:: ``clk_core`` in cruise at ss, with derates
   :header-rows: 1

   * - Run
     - Insertion
     - Skew
     - Skew without derates
     - Hold buffers
   * - third trial (cts-3)
     - 7.53 ns
     - 4.21 ns
     - 3.69 ns
     - 1,447
   * - one-stage trunk, separate root net (scratch A)
     - 5.32 ns
     - 2.77 ns
     -
     -
   * - and 600 um buffer distance (scratch B)
     - 5.15 ns
     - 2.60 ns
     - 2.22 ns
     -
   * - and root gate buffers, branch balance (cts-4)
     - 4.87 ns
     - 1.11 ns
     - 0.68 ns
     - 183

The stage delays of cts-4 along the latest path (nominal/derated, ns)::

   stage      budget  gate_avg      gate_det      gate_trk      ungated
   legs        0.300  0.088/0.093   0.088/0.093   0.088/0.093   0.088/0.093
   rate mux    0.200  0.212/0.223   0.212/0.223   0.212/0.223   0.212/0.223
   test mux    0.200  0.188/0.198   0.188/0.198   0.188/0.198   0.188/0.198
   trunk       0.600  0.474/0.497   0.474/0.497   0.474/0.497   4.149/4.357
   root gate   0.400  0.410/0.430   0.418/0.439   0.426/0.448   -
   tree        1.600  3.177/3.336   3.218/3.379   3.089/3.243   -

The trunk and the root gates are now within or at their budgets. The tree below
the gates is not: four to five clkbuf_16 stages of 0.4 to 0.55 ns each are needed
to spread 9,500 sinks over the 2.2 x 1.6 mm die, and the balance then lifts every
branch to the latest one, which lies below a local gate on the ungated tree
(``u_host.g_word[1]``, at the east edge). Insertion stays 1.37 ns over the
specification's 3.5 ns and skew 0.51 ns over its 0.6 ns, of which about 0.43 ns is
the 5% derate applied early and late to a 4.4 ns path. Both stay open with these
figures.

The same tree on the floorplan with routing corridors (cts-5, place-4) gave
5.01 ns of insertion and 1.37 ns of skew with derates (0.94 ns without), from
3.84 ns at ``u_cfar_up.u_div.tag_q[82]`` to 4.78 ns at ``u_host.g_word[8]``. The
balance lifts each branch's latest sink, so the spread inside the detector tree,
the largest one, now sets the skew. 138 balance buffers and 286 hold buffers were
inserted.

Not tried: a tree of inverters, which the tree builder does not build, local
gates moved onto the gated trees, and a second trunk for the east half.
