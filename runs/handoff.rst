Hand-off views
==============

Run handoff-1 wrote the hand-off views of the route-5 layout, the layout of signoff-4, and read each one back with the tool that consumes it. The database and GDS are those of the clean build of commit ``973484a``, and the SRAM Liberty views are that build's own copies::

   make handoff HANDOFF_ODB=.../6_final.odb HANDOFF_GDS=.../6_final.gds \
     HANDOFF_SRAM_VIEWS=.../build/flow/views HANDOFF_WORK=build/handoff HANDOFF_THREADS=4

From an empty work folder the target took 15 min 12 s on 4 threads: 8 s for the abstract and both netlists, 30 s for each extraction, 40 to 45 s for each of the nine mean-arrival sessions and each of the nine model sessions, and under a minute for the read-back check.

Cause and fix
-------------

The earlier check opened each view as text and looked for a few lines, so it passed views that no tool could use. Read back by their consumers, four of the views fell short. The mode SDCs were the block's own constraints with their parts inlined. They name pins inside the block and source the sign-off command's helper, so they could be read neither outside this machine nor against the timing model. The abstract obstructed met5 over the whole block, although met5 carries only the grid, and left a 2.9 um strip along the south edge open on met1 to met4. The models were all written in cruise, so ``clk_lo`` carried only the 0.25 ns of its own enable registers and ``clk_scan`` no clock at all. They also gave ``VDD`` and ``VSS`` as signal inputs.

The port constraints are now written from each mode's own files with every SDC command recorded, keeping what concerns the ports. Their budgets count from the mean clock arrival at the block's registers, as in the block's constraints, and the arrivals of each corner are measured with the mode's full constraints in sessions of their own. The abstract obstructs li1 and met1 to met4 over the outline and met5 only at the 116 straps, and marks the clock ports ``USE CLOCK``. One model is written for each mode and corner, and its supply ports become ``pg_pin`` groups.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - view
     - before
     - after (handoff-1)
   * - mode constraints
     - block SDC with inner pins and the sign-off helper, unreadable against the model
     - port constraints, ``check_setup`` clean against each model
   * - abstract, met5
     - obstructed over the whole block
     - obstructed at the 116 straps, 11.3% of the outline
   * - abstract, met1 to met4
     - open along the south edge (y below 2.875 um)
     - obstructed over the whole outline
   * - models
     - 3, cruise only
     - 9, one per mode and corner
   * - insertion delay at ``clk_lo``, approach, ss
     - 0.25 ns (enable registers only)
     - 6.63 ns
   * - ``VDD``, ``VSS`` in the models
     - signal inputs
     - supply pins

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - file
     - bytes
     - read back
   * - ``trk.gds``
     - 117,960,350
     - KLayout: top cell ``trk`` alone, 2,219.960 x 1,635.300 um, 509 cells
   * - ``trk.lef``
     - 48,451
     - OpenROAD: BLOCK of the same size, 57 pins west on met3, 34 north on met2, 68 east on met3, supply pins on met5 at west and east
   * - ``trk.v``
     - 9,887,964
     - OpenSTA: 76,207 instances, 159 ports, all linked
   * - ``trk.pg.v``
     - 25,919,437
     - OpenSTA: 190,450 instances, 161 ports, 114,243 fill and tap cells without a timing view
   * - ``trk_ss_100C_1v60.spef``
     - 99,371,632
     - every loaded net annotated
   * - ``trk_tt_025C_1v80.spef``
     - 98,027,065
     - every loaded net annotated
   * - ``trk_ff_n40C_1v95.spef``
     - 97,016,950
     - every loaded net annotated
   * - ``trk_cruise.sdc``, ``trk_approach.sdc``, ``trk_shift.sdc``
     - 5,163, 5,167, 5,194
     - ``check_setup`` clean against each corner's model
   * - ``trk_<mode>_<corner>.lib``, nine
     - 141,962 to 142,111
     - OpenSTA, insertion delay at the mode's clock pins

Lines of the read-back check::

   ok   trk.lef: 48,451 bytes, met5 obstructed at 116 straps (11.3% of the outline); OpenROAD with the
        kit's tech LEF: BLOCK 2219.960 x 1635.300 um, 159 signal pins (68 east on met3, 34 north on met2,
        57 west on met3), supply pins VDD 116 on met5 and VSS 116 on met5 at west and east
   ok   trk_ss_100C_1v60.spef: 99,371,632 bytes, OpenSTA on the linked trk.v: every loaded net annotated,
        none in part (1165 drivers without a load have none)
   ok   trk_cruise.sdc: 5,163 bytes, ss_100C_1v60: read against trk_cruise_ss_100C_1v60.lib in a top,
        check_setup clean, port slack setup 1.930 ns, hold 0.524 ns; ...
   ok   trk_approach_ss_100C_1v60.lib: 142,003 bytes, OpenSTA: library trk_approach_ss_100C_1v60,
        insertion delay at the clock pins clk_host 2.15, clk_lo 6.63 ns
   ok   trk_shift_ff_n40C_1v95.lib: 142,041 bytes, OpenSTA: library trk_shift_ff_n40C_1v95, insertion
        delay at the clock pins clk_scan 2.28 ns
   handoff views: all 19 read back in build/handoff/views

The 1,165 unannotated drivers are outputs without a load (893 with no net, such as the unused SRAM outputs and the dummy clock loads, and 272 whose net has no input pin). The insertion delay is the part of the clock latency at the model's pin that the model adds, at nominal delay. It falls from ss to ff in every mode (``clk_hi`` 6.52, 3.65 and 2.43 ns), which the check requires, since a model written with another corner loaded would not.

Bad inputs
----------

``make handoff-bad`` links the good views into a folder of their own, damages one, and runs the check on that view alone. The check failed on all 11::

   gds_truncated            trk.gds, half     RuntimeError: Unexpected end-of-file (position=58980174, ...)
   lef_truncated            trk.lef, half     [ERROR ODB-0292] LEF data from trk.lef is discarded due to errors
   lef_met5_closed          trk.lef           met5 obstructed over 100% of the outline, expected the straps only
   netlist_truncated        trk.v, half       Error: 171 trk.v line 188506, syntax error
   pg_netlist_truncated     trk.pg.v, half    Error: 171 trk.pg.v line 509346, syntax error
   spef_truncated           ss SPEF, half     Error: 1670 trk_ss_100C_1v60.spef line 1828230, syntax error
   model_truncated          cruise ss, half   Error: 1866 trk_cruise_ss_100C_1v60.lib line 2159, unterminated string constant
   model_without_insertion  cruise ss         pin clk_hi carries no insertion delay into the top's clock latency
   sdc_truncated            cruise, half      Error 341: trk_cruise.sdc line 57, incomplete command at end of file.
   sdc_second_half_missing  cruise, from 60   check_setup: There are 10 input ports missing set_input_delay.
   sdc_port_misspelt        cruise            Warning 366: trk_cruise.sdc line 45, port 'fft_vaild' not found.

Not checked
-----------

- The GDS is read for its top cell and size only. Its DRC and LVS are the sign-off's, and signoff-4 has 136 DRC markers and 41 LVS shorts on it.
- The abstract is read with the kit's nominal tech LEF only. No router of the processor was run against it.
- The SPEF files are read on ``trk.v`` only, not on ``trk.pg.v``.
- The port slack from the models and port constraints is not compared with the block's own timing at its ports. The models are nominal inside, and the 5% derate reaches only their delay arcs.
- Each model is read by OpenSTA alone. The warning 198 for the fill and tap cells of ``trk.pg.v`` is accepted, because the kit's Liberty has no view of them.
- ``make handoff`` with the default ``HANDOFF_SRAM_VIEWS`` of a full flow build in the same checkout was not run.
