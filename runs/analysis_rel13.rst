Reading rel13's setup miss and its ECO stage
============================================

Release build rel13 (``signoff_rel13.rst``) misses setup in cruise at ss by 1.529 ns, on a path that did not fail before its ECO stage. This record reads the cause from the stage's log, its timing table (``build/flow/eco/timing.txt``), the timing reports of the routed and the repaired databases, and the stage's own extractions of both (``5_2_route_ss.spef``, ``5_2_eco_ss.spef``). The net and cell queries were scratch sessions of OpenROAD 26Q2 on ``5_2_eco.odb``; the SPEF comparison is a short Python reading of the two files' ``*D_NET`` totals. Nothing here changed rel13.

The stage as it ran
-------------------

From the stage's log (``5_2_eco.log``):

- before repair: setup -1.449 ns, total -314.7 ns;
- 28,186 nets of 28,186 cells (of 67,943 placed) lie within 30 um of one of the detailed route's 14,600 markers and were held for the slew and capacitance repair, which then found 210 slew and 8 capacitance violations on the other nets, resized 147 cells and put in 59 buffers;
- setup repair to +0.018 ns and hold repair to +0.061 ns, on the extracted parasitics of the unchanged nets and Steiner estimates of the changed ones;
- 314 new or resized cells, 856 nets changed, 230 reset nets routed again with them (the stage took the wires off every net that reaches a reset or set pin), 987 nets without wires;
- after the detailed route of those nets (passes 0 to 5): 11,730 router markers against the route's 14,600, 3,743 of them new; the result was kept; 775 nets break an antenna rule, 40 of them changed by the stage.

The stage's timing table, cruise at ss (setup WNS, TNS and failing endpoints, then slew and capacitance violations)::

   5_2_route cruise ss setup -1.449 -314.737 591 hold 0.270 0.000 0 slew 2452 cap 39
   5_2_eco   cruise ss setup -1.523  -78.331 259 hold 0.323 0.000 0 slew 1375 cap 18

The stage took the total negative slack from -314.7 to -78.3 ns and the failing endpoints from 591 to 259, but the worst slack went from -1.449 to -1.523 ns, 1.54 ns short of its own estimate.

The worst path after the stage
------------------------------

The sign-off's worst path (cruise, ss) runs from the core reset synchronizer ``u_clocks.u_rst_core.stage2`` down the reset tree, through ``_105340_`` (nand2_1) onto the ingest unit's read-gate enable ``u_ingest.u_regs.u_gate_read.enable`` and through ``_105341_`` (or3_4) to the enables of the output clock gates ``u_ingest.u_gate_out.u_icg*``. The ECO stage's own report of the reset path and the sign-off's report after the route give, for the reset tree's stages (delay in ns)::

   stage                      ECO estimate   routed after the ECO
   core_reset_tree_trunk_2    0.339          0.457
   core_reset_tree_5_0        0.579          0.908
   core_reset_tree_4_0        0.553          1.184

About 1.1 ns of the miss is thus on the reset tree's upper nets, which the stage routed again: it resized their buffer ``core_reset_tree_5_0`` from buf_16 to clkbuf_16, so the nets on its input (``core_reset_tree_trunk_2_net``) and output (``core_reset_tree_5_0_net``, which feeds ``core_reset_tree_4_0`` and ``core_reset_tree_4_1``) changed pins; which of the two repairs resized it was not read. The longer ``core_reset_tree_5_0_net`` (slew 0.961 ns) also slows ``core_reset_tree_4_0``, whose own net did not change. ``_105340_`` drives 234.8 fF with a slew of 3.70 ns and a delay of 3.07 ns at ss: its net, ``u_ingest.u_regs.u_gate_read.enable`` (six pins from (176, 623) to (223, 917) um), was changed by the stage, estimated by a Steiner tree and routed again.

Total capacitance of each net at ss, the route's extraction against the stage's (the largest increases)::

   net                                     route (pF)  after the ECO (pF)
   net673                                  0.1090      0.3408
   net1089                                 0.0006      0.2298
   net1619                                 0.0033      0.2313
   net836                                  0.2321      0.4527
   net4007                                 0.1571      0.3748
   core_reset_tree_5_0_net                 0.4747      0.6212
   u_ingest.u_regs.u_gate_read.enable      0.0898      0.2259
   core_reset_tree_trunk_2_net             0.1840      0.2668

88 nets gained more than 20 fF, and 99 nets are new. ``net1089`` and ``net1619`` were nets of a few microns between two wire buffers (``wire1091`` to ``wire1090``, ``wire1621`` to ``wire1620``) in the routed database; after the stage they carry 0.23 pF, so buffers of those chains were among the 12 that the setup repair removed, and their growth is the chains' wire, as the repair meant. The stage also took the wires off the 230 leaf nets of the reset tree (every net that reaches a reset or set pin), by its own rule; those nets are not on the worst path.

Failing endpoints in cruise at ss after the stage, by the first two levels of their names (stage's timing report ``5_2_eco/cruise.ss.max.rpt``)::

   endpoints  worst (ns)  group
   10         -1.52       u_ingest.u_gate_out
   8          -1.48       u_ingest.u_regs
   31         -0.69       u_report.g_entry[2]
   32         -0.66       u_report.g_entry[1]
   33         -0.59       u_report.g_entry[0]
   31         -0.58       u_report.g_entry[3]
   single     -0.58 to    u_tracker range registers and u_report word selects
              -0.31

Before the stage, ``u_ingest.u_gate_out`` had no failing endpoint; the worst were ``u_ingest.u_regs.read_data[10]`` (-1.449 ns, through the 21-buffer chain above) and the enables of ``u_ingest.u_regs.u_gate_active`` (-1.41 ns).

Slew misses the stage held
--------------------------

The worst slew at ss after the stage, 7.648 ns at ``u_host.g_word[11].u_gate.u_icg_14/GATE``, is on the enable net of one host FIFO word's clock gates: ``_105321_`` (nor2_1, at (2072, 552) um) drives the enables of its 15 gate copies from y = 552 to 1,151 um, 0.241 pF in both extractions, so the stage did not change it. Its driver's origin lies 31.1 um from the nearest router marker, at the edge of the hold rule's 30 um halo around each marker; whether the stage held it was not read. The stage's slew repair found 210 slew violations on the nets that it did not hold, against 2,452 pins over the slew limit in its timing table before it. No other stage repairs slew after the tree: the flow has no slew repair between the tree and the ECO stage (run signoff-7).

Trial rel14: the reset nets' wires kept
---------------------------------------

Commit ``13b5b22`` kept the routed wires of the reset nets in the stage, on the reading that its rule had lengthened the reset path; the reading of the resized buffer above came after it. Run on rel13's routed database in a clean clone (its earlier stages skipped, their inputs unchanged; 13 threads), the stage repaired exactly as in rel13 and took the wires off 757 nets (987 in rel13), but its detailed route stopped on pins without an access point (DRT-1231) in four rounds, 11 reset pins in all, each on a leaf net of the reset tree (33 to 43 pins, 99 to 176 um across), none near a changed cell (the nearest 21 to 163 um away). Each retry in the same session began from more violations: 28,947 after pass 0 of the second round, 52,983 in the fourth and 77,059 in the fifth (70,836 after its pass 2), against 28,790 in rel13's single round. The trial was stopped there, and ``4190106`` takes the rule back.

Trial E2: a second round of the stage
-------------------------------------

The stage, unchanged, was run once more on rel13's repaired database (``5_2_eco.odb`` and its extraction as the stage's input, its router report of 11,730 markers as the baseline), in a clone with rel13's build folder, at 13 threads (38 minutes). Its timing table, cruise at ss, against its input::

   input     cruise ss setup -1.523  -78.331 259 hold 0.323 0.000 0 slew 1375 cap 18
   round 2   cruise ss setup -1.676 -181.942 243 hold 0.337 0.000 0 slew 1003 cap 4

It held 21,046 nets, repaired slew to -1.383 ns and setup to +0.054 ns on its estimates, changed 174 cells and 461 nets, and its route left 10,084 markers (1,884 new); hold stayed met, the slew misses fell at every corner (tt 245 to 43, ff 221 to 9) and the capacitance misses to 4 at ss and none at tt and ff. Setup got worse again, by 1.73 ns against its own estimate: the worst path, from ``u_report.queue_head[0]`` into the report queue's entries, runs through a buffer that the round added behind ``wire838`` (``wire5116``), whose output net carries 0.418 pF and makes the next buffer's stage 1.42 ns slow, and ends through ``wire668`` (0.535 pF into an o21ai_0, 1.40 ns). A second round on the stage's own extraction thus repairs slew and capacitance but does not converge setup, since the new routes of each round's changed long nets come out far longer than their estimates again. The trial stays out of the flow.

Trial E3: the changed nets estimated at twice the wire RC
---------------------------------------------------------

The changed nets' routes on rel13 came out up to 2.5 times their estimates (the read-gate enable 2.5, ``net836`` 1.95, the reset root net 1.3 times its routed capacitance before the stage). Trial E3 ran the stage on rel13's routed database, as rel13 did, with one change: after the platform's wire settings, ``set_wire_rc -signal`` at twice the met1 resistance and capacitance (1.786e-3 kohm and 3.448e-4 pF per um), which the estimates of the changed nets use; the unchanged nets keep their extracted parasitics (the stage's first report, -1.449 ns, equals rel13's). The repair then reached -0.517 ns on its estimates and changed 779 cells and 1,524 nets (rel13: 314 and 856); the route left 12,308 markers (rel13: 11,730). Its timing table, cruise at ss::

   rel13     cruise ss setup -1.523  -78.331 259 hold 0.323 0.000 0 slew 1375 cap 18
   E3        cruise ss setup -0.869   -6.367  13 hold 0.327 0.000 0 slew 1107 cap 18

Ten of the 13 endpoints are the enables of the ingest unit's output clock gates (-0.87 ns), the rest ``u_ingest.u_regs`` (-0.28 ns) and two report FIFO data inputs (-0.12 ns). Hold stays met (+0.068 ns at ff). The change is in the flow from ``91b9d46``.

Trial E4: the clock gate enables out of the hold rule
-----------------------------------------------------

The worst slews of rel13 and rel16 are on the enable nets of the clock gate copies, each driven by one gate across a word's or a unit's gate copies, and the worst setup path of both runs through such a net (``u_ingest.u_regs.u_gate_read.enable``). Trial E4 ran the stage of E3 with one more change: a net whose loads include the ``GATE`` pin of a clock gate cell is not held, wherever its driver stands. 14 nets came free; the slew repair then found 241 slew and 28 capacitance violations (E3: 224 and 15; rel13: 210 and 8), resized 176 cells and put in 366 buffers on 221 nets, and the stage changed 892 cells and 1,646 nets. Its timing table, cruise at ss::

   rel13     cruise ss setup -1.523  -78.331 259 hold 0.323 0.000 0 slew 1375 cap 18
   E3        cruise ss setup -0.869   -6.367  13 hold 0.327 0.000 0 slew 1107 cap 18
   E4        cruise ss setup -0.273   -0.364   3 hold 0.322 0.000 0 slew  915 cap  5

At tt and ff the slew misses fell to 34 and 6 and the capacitance misses to none; hold stays met (+0.065 ns at ff); the route left 12,203 markers (3,842 new) against the routed database's 14,600. The three endpoints that miss are ``u_ingest.u_regs.read_data[1]`` (-0.27 ns), a report FIFO data input (-0.06 ns) and a tracker range register (-0.03 ns). The change is in the flow from ``f00dccf``; its layout is release build rel17 (``runs.rst``).

What the next attempt needs
---------------------------

- The stage's repair resizes and buffers long nets whose new routes in the congested rows come out much longer than their Steiner estimates (the reset tree's upper nets, the ingest read-gate enable, the long wire-buffer chains), so the stage's estimate is optimistic by up to 1.54 ns. A second round on the stage's own extraction (trial E2) repeats the error on the nets that it changes; estimating them at twice the wire RC (trial E3) takes most of it out, and repair on the changed nets' global routes, or changes that keep long routed nets as they are, are what remain to try for the rest.
- The hold rule holds 41% of the placed cells, since the route's markers are spread over the die. The clock gate enables now leave it (trial E4); the other slew misses that it keeps (915 pins at ss in E4) wait for a repair that the route's density allows. The enable nets come from the tree stage's gate copies, after which the flow has no slew repair before the ECO stage; a repair there would take them out before the route.
- A retry of the detailed route in the same session is not a fresh start; the stage should take off the wires of every net that can stop it before its first round, as it does with the reset nets.
