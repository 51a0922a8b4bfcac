Top-down clock tree
===================

The tree of route-5 came from the tree builder below the root gates, leaf
buffers and balance buffers. It had four to five clkbuf_16 stages below each root
gate, local gates on leaves of the ungated tree and 144 balance buffers, and gave
6.74 ns of insertion delay and 2.64 ns of skew at ss on the final layout. The new
tree is built by the project's hooks with a fixed depth (specification, Clocks):
trunk, root cell, root buffer, branch buffer and leaf, where a leaf is a clkbuf_8
or a copy of a local gate. The balance sizes buffers level by level and adds
none. The tree builder is given one net with one load and builds nothing::

   [WARNING CTS-0041] Net "clk_core" has 1 sinks. Skipping...
   clock_branches: 9604 sinks behind the same gates, enables and test enables as before
   clock_branches: every one of 9513 sinks is 4 cells below clk_core_root
   clock_branches: every one of 91 sinks is 3 cells below clk_hsd

Every trial ran the flow's tree stage (``do-cts``, 4 threads, about 5 minutes)
from ``3_place.odb`` of the release build, in a work folder of its own, and was
measured with ``scripts/sta`` on placement
parasitics. Figures are at ss in cruise unless a corner is named; skew is with
derates below the common point, and without derates in brackets.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion
     - Skew
     - Setup / hold after repair
   * - route-5 (signoff-4)
     - tree builder, leaf and balance buffers
     - 6.736 ns
     - 2.644 ns (final layout, whole-path derates)
     - +0.019 / +0.050 ns, 287 hold buffers (cts-8)
   * - 1
     - fixed depth; local gates copied at the leaves, sized in the balance
     - 3.643 ns
     - 0.856 (0.631) ns
     - +0.074 / +0.051 ns, 53 hold buffers
   * - 2
     - gates keep sdlclkp_4
     - 3.524 ns
     - 0.736 (0.517) ns
     - +0.074 / +0.053 ns, 12
   * - 3
     - at most six root buffers on a root gate
     - 3.530 ns
     - 0.835 (0.686) ns
     - +0.016 / +0.051 ns, 18
   * - 5
     - six sectors of equal load by angle around each gate
     - 3.636 ns
     - 0.888 (0.666) ns
     - +0.054 / +0.051 ns, 10
   * - 6
     - four to ten sectors per gate, each within 0.28 pF
     - 3.505 ns
     - 0.745 (0.528) ns
     - +0.009 / +0.057 ns, 6

Trial 4 repeated trial 3 with diagnostic prints, and trial 7 repeated trial 6
with the constraints read before the balance, which sized the same ten cells; they
are not listed. Setup and hold
are the flow's own figures after the post-tree repair, both corners loaded.

Trial 1 downsized 82 local gate copies to sdlclkp_1, which the balance had
measured in the flow session as no slower than sdlclkp_4. On the written
database those copies were the latest leaves (3.643 ns at
``u_ingest.fr_data[2]``, sdlclkp_1 with 0.043 pF, 0.71 ns). The cause of the
wrong measurement was not found. Gates now keep their cells, and the balance
stops if the timer does not hold a swapped cell.

In trials 3 and 5 the root-gate sectors were unequal. Six sectors on the averager's
gate left one of 0.47 pF, whose sinks arrived at 3.54 ns on average, while sectors
of 0.11 pF arrived at 2.95 ns. Trial 6 gives each gate as many sectors, four to
ten, as keep each within 0.28 pF.

Trial 6
-------

.. list-table:: ``clk_core`` at the trial tree, cruise and approach
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - insertion, late-derated (3.5 ns)
     - 3.505 ns cruise, 3.555 ns approach
     - 2.005 / 2.035 ns
     - 1.371 / 1.393 ns
   * - skew below the common point (0.6 ns)
     - 0.745 ns
     - 0.441 ns
     - 0.308 ns
   * - skew without derates
     - 0.528 ns
     - 0.318 ns
     - 0.226 ns

The clock-path slew (``clock_slew``) is within the limit at every tree pin in
all three modes: 0.591 ns at ss, 0.386 ns at tt and 0.296 ns at ff, worst at
``clk_branch_det_2/A``, 0 of 11,722 pins over (1.207 ns on 35 pins before, on the
final layout). The registers on port paths, read in a scratch session as the
clock arrival midway between early and late against the mean over all registers
of their clock, lie within 0.115 ns of it at ss (71 ``clk_core`` registers, worst
``u_loops.slope_word[9]``) and within 0.059 ns on ``clk_host`` (81 registers),
in cruise and approach, and closer at tt and ff. The sign-off read 0.799 ns on the
final layout before. With one corner loaded and the cruise constraints, setup WNS
is +0.009 ns at ss and hold WNS +0.146 ns at ss, +0.113 ns at tt and +0.057 ns at
ff.

The stage delays of the latest path, nominal/late-derated (``insertion_delay``)::

   stage        budget  latest              gate_avg            gate_det            clk_core_free_buf
   legs          0.100  0.050/0.053         0.050/0.053         0.050/0.053         0.050/0.053
   rate mux      0.210  0.190/0.200         0.190/0.200         0.190/0.200         0.190/0.200
   test mux      0.210  0.196/0.206         0.196/0.206         0.196/0.206         0.196/0.206
   trunk         0.500  0.473/0.497         0.473/0.497         0.473/0.497         0.473/0.497
   root cell     0.650  0.745/0.782 over    0.735/0.772 over    0.558/0.586         0.598/0.628
   root buffer   0.650  0.671/0.704 over    0.632/0.664 over    0.669/0.703 over    0.668/0.702 over
   branch        0.600  0.587/0.616 over    0.539/0.566         0.641/0.673 over    0.548/0.575
   leaf          0.550  0.427/0.448         0.488/0.512         0.469/0.493         0.500/0.525
   total         3.470  3.338/3.505 over    3.303/3.468         3.246/3.408         3.223/3.385

The tree has 425 leaf buffers, 447 copies of the 36 local gates, 90 branch
buffers, 33 root buffers, three ungated root cells and the trunk buffer, against
about 1,650 tree, leaf and balance buffers before. The post-tree repair added 6
hold buffers (287 before).

Cause of the remaining skew
---------------------------

In the flow the balance resizes only about ten cells. In a session outside the
flow, on the same tree before legalization and with the flow's constraints, it
resized 362 and left the mean arrivals below the leaves within 3.120 to
3.445 ns. The cause was found on the new floorplan (below).

The balance brings the sinks below each cell to one time only as far as the sizes
reach within 0.6 ns of slew, and its target is set by the cells at either end
that no size moves. After it, the sinks of trial 6 spread from 2.95 to 3.51 ns.
The late end lies below the tracker's and the averager's gates, which drive ten
root buffers each (0.78 and 0.77 ns, against 0.59 ns for the detector's gate
with five). Their sectors reach the east edge and the SRAM clock pins at the
die's edges. The early end lies below sectors whose root buffers drive 0.2 to
0.3 pF, where a clkbuf_8 already breaks the slew limit. The local gate copies
cannot be sized, so their own spread of about 0.13 ns stays. The next trial
should give a root gate that needs more than six root buffers a copy of itself on
the root net, with the same enable and test enable, as the ungated tree has
three root cells.

Trials on floorplan fpE
-----------------------

Trials 8 to 10, 13, 15, 17 and 18 ran the tree stage on ``3_place.odb`` of
trial fpE, where the root gates sit about 60 um west of the history macro
(x 955 um, y 817 um). Trials 11, 12, 14, 16 and 19 ran it on the placement of
the release build rel6, in which the report unit lies further east. Each ran in
a work folder of its own and was measured as before. The port registers were
read in the scratch session at ss. Trials 18 and 19 were built by the hooks
before the changes of the section Spread on the release placement.

.. list-table:: ``clk_core`` at ss, late-derated insertion in cruise / approach
   :header-rows: 1

   * - Trial
     - Change
     - Insertion
     - Skew
     - Port registers
     - Setup / hold after repair
   * - 8 (fpE)
     - trial 6 as committed
     - 3.495 / 3.530 ns
     - 0.736 (0.520) ns
     - 0.152 ns
     - -0.486 / +0.059 ns, 13 hold buffers
   * - 9 (fpE)
     - balance on updated timing
     - 3.472 / 3.507 ns
     - 0.517 (0.292) ns
     - not read
     - -0.918 / +0.051 ns, 7
   * - 10 (fpE)
     - a root gate copy for every six root buffers
     - 3.286 / 3.321 ns
     - 0.498 (0.291) ns
     - 0.056 ns
     - -0.896 / +0.053 ns, 12
   * - 11 (rel6)
     - trial 10
     - 3.910 ns cruise
     - not read
     - not read
     - -0.234 / +0.052 ns, 36
   * - 12 (rel6)
     - ungated sectors paired by angle about the root cell
     - stopped
     - stopped
     - stopped
     - stopped
   * - 13 (fpE)
     - trial 12
     - stopped
     - stopped
     - stopped
     - stopped
   * - 14 (rel6)
     - ungated sectors paired for the shortest distance within a pair
     - stopped
     - stopped
     - stopped
     - stopped
   * - 15 (fpE)
     - trial 14
     - stopped
     - stopped
     - stopped
     - stopped
   * - 16 (rel6)
     - ungated sectors paired for the lightest root-cell net
     - stopped
     - stopped
     - stopped
     - stopped
   * - 17 (fpE)
     - trial 16
     - stopped
     - stopped
     - stopped
     - stopped
   * - 18 (fpE)
     - ungated sectors shared out in groups of any size for the lightest root-cell net
     - 3.286 / 3.321 ns
     - 0.498 (0.291) ns
     - 0.052 ns
     - -0.471 / +0.061 ns, 13
   * - 19 (rel6)
     - trial 18
     - 3.426 / 3.461 ns
     - 0.767 (0.623) ns
     - 0.225 ns
     - -0.025 / +0.052 ns, 19

In trial 10 the tree also passes at tt (insertion 1.892 / 1.913 ns, skew
0.289 ns) and ff (1.303 / 1.318 ns, 0.204 ns). The clock-path slew is 0.637 ns
at ss in all three modes, worst at ``clk_branch_host_0/A``, 0 of 11,498 pins
over, as in trial 8, and the same in trial 18. In trial 19 it is 0.681 ns at
the same pin, 0 of 11,496 pins over. The ``clk_host`` port registers lie within
0.080 ns of their mean in every trial read. Trial 9 was measured at ss only.

Balance measurement
~~~~~~~~~~~~~~~~~~~

Trial 8 resized 25 cells. A replay of the flow's session that printed every
size's measurement showed that below level 1 each cell measured the same at
every size, from clkbuf_1 to clkdlybuf4s50_2::

   dbg: depth 3 clk_leaf_trk_151 clkbuf_8 before 2.934 in 2.690 opts clkbuf_8 2.934 clkbuf_1 2.934 clkbuf_16 2.934 ... clkdlybuf4s50_2 2.934

The balance read the slews at the cell's output and loads before the arrivals.
Once those slews had been read after a swap, the timer returned the arrivals from
before it. With one arrival read first, the same cell measured 2.970 ns as
clkbuf_1 and 3.667 ns as clkdlybuf4s50_2. A session that reads the written
database does not show the fault (242 cells resized on the tree of trial 8), and
why the two sessions differ was not found. The balance now updates the timing
after every swap, reads the arrivals first, and stops if a cell measures the
same at every size. In trial 9 it resized 246 cells, and the mean arrivals below
the leaves lie within 3.166 to 3.468 ns (2.934 to 3.494 ns before).

Root gate copies
~~~~~~~~~~~~~~~~

After trial 9 the latest sinks still lay below the averager's and the
detectors' gates, which drive ten root buffers each (root cell 0.789 and
0.745 ns late-derated, against 0.565 ns for the tracker's gate with four in
trial 8). A
root gate that needs more than six root buffers now gets a copy beside it on the
root net, with the same enable and test enable, and each drives a run of five
neighbouring sectors. The flow's check still finds every sink behind the same
gates and four cells below the root net. In trial 10 the root cell stage takes
0.597 to 0.647 ns on the gated trees, the mean arrivals below the root cells lie
within 3.009 to 3.131 ns (2.999 to 3.322 ns in trial 9), and the latest path is
3.321 ns in approach::

   stage        budget  latest              u_clocks.u_gate_avg.u_icg_1gate_avg   ...
   root cell     0.650  0.592/0.622         0.616/0.647         0.588/0.617 ...
   total         3.470  3.163/3.321         3.068/3.221         3.026/3.177 ...

The report of ``insertion_delay`` named a copy by its full name, which ran into
the next column, and now names it ``gate_avg_1``.

Ungated root cells on the release placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the placement of rel6, trial 11 gave 3.910 ns. The three ungated root cells
divided the six sectors of the ungated tree by equal estimated wire, not two to
each. ``clk_core_free_buf`` drove root buffers at x 181, 307 and 2,046 um, so its
net spanned the die, and the sinks below it arrived at 3.808 ns on average,
against 3.099 and 3.200 ns below its copies. Trials 12 to 17 paired the six
sectors, by angle about the root cell, by the shortest distance within a pair and
by the lightest net of a root cell. On rel6 all three brought the sinks below the
root cells to 3.052 to 3.325 ns, but on fpE they spread to 3.009 to 3.398 ns
(3.364 ns for the last two), against 3.009 to 3.131 ns in trial 10. Those
trials were stopped after the balance's first level. The sectors are now shared out among the three root cells
in groups of any size, over every split, so that the heaviest root-cell net is
as light as possible. Trial 18 gives 3.009 to 3.131 ns on fpE, as trial 10 did.

On rel6, trial 19 meets the insertion limit (3.426 / 3.461 ns) but not the skew
at ss: 0.767 ns (0.623 ns without derates) from ``u_ingest.u_regs.det_drops[10]``
to ``u_loops.acc_slope[13]``, two sinks of the ungated tree that part at
``clk_core_free_buf/X``. The balance left the sinks below the root buffers
within 2.725 to 3.358 ns. The early end is ``clk_root_free_3``, already a
clkbuf_4, the smallest size the balance offers above the leaves. At tt and ff the
skew is 0.464 and 0.327 ns. Smaller sizes or delay cells at the upper levels, or
a lighter split of the ungated sectors, were not tried.

Setup after the repair
~~~~~~~~~~~~~~~~~~~~~~

The setup repair after the tree does not end at the same figure twice. Trials 10
and 18 built the same tree on fpE (the same arrivals at every level, 3.321 ns
insertion and 0.498 ns skew), and the repair ended at -0.896 ns on 58 endpoints
in trial 10 and at -0.471 ns on 30 in trial 18, against -0.486 ns on 31 in trial
8. The worst path of trial 10 runs from ``u_host.u_rd_sync.q[4]`` to
``u_report.fifo_wr_data[56]`` across the die, through 19 buffers of the repair.
Its capture clock arrives 0.42 ns before its launch clock, and 0.46 ns before it
in trial 8, so the tree does not make it worse. Its data path takes 10.20 ns,
against 9.81 ns in trial 8, where the repair had removed two more of the buffers
that placement had put on it. With ideal clocks the placement's WNS is already
-0.649 ns. On rel6, where the report unit lies further east, the repair ends at
-0.025 ns on 2 endpoints (trial 19).

Spread on the release placement
-------------------------------

Trial 19 missed the skew limit at ss by 0.167 ns. Its nominal sink arrivals
(``clock_skew`` without derates, read sink by sink in a scratch session) ran from
2.640 to 3.263 ns, but without the earliest group and the latest sector they lay
within 2.86 to 3.16 ns. Read cell by cell, the two ends of the worst pair were::

   cell                                    size       fanout  output, nominal
   clk_core_free_buf                       clkbuf_16   2      1.511 ns
   early: clk_root_free_2                  clkbuf_8    3      1.987 ns
          clk_branch_free_12               clkbuf_4    1      2.294 ns
          u_ingest.u_regs.u_gate_count.u_icg_10 sdlclkp_4  4  2.639 ns, sink u_ingest.u_regs.det_drops[10] 2.640 ns
   late:  clk_root_free_0                  clkbuf_16  12      2.197 ns
          clk_branch_free_7                clkbuf_16  13      2.769 ns
          u_loops.u_gate_step.u_icg_1      sdlclkp_4  10      3.262 ns, sink u_loops.acc_slope[13] 3.263 ns

The early end was a branch buffer that fed a single gate copy with four
registers. The late end was the sector of ``clk_root_free_0``, which drove 12 of
the 34 branch buffers of the ungated tree (0.52 ns of slew at its output), over
branch buffers with 10 to 16 gate copies each. ``clk_root_free_3`` drove a
single branch buffer and ``clk_root_free_2`` three.

Cause
~~~~~

Both ends came from the cut of the ungated tree into six sectors. The
partition sorts a region along its longer side and cuts it where the estimated
load per sector on the first side first reaches that on the second. The first
cut sorted the 34 branch buffers by x. The 16th of them was
``clk_branch_free_0`` at x 2,046 um, beside the eastern group, and with it the
western side's estimate jumped from 0.108 to 0.262 pF per sector, against
0.098 pF on the eastern side. The cut was taken after it, although the cut
before it gave 0.108 against 0.109 pF. Inside the western side that branch
buffer then took a sector of its own (``clk_root_free_3``), three took a
second and the remaining twelve the third, so the sector estimates ran from
0.007 to 0.257 pF.

The balance could not make up for it. It aimed each level at the one mean that
the worst cell missed least, and above the leaves it offered only clkbuf_4 to
clkbuf_16. The heavy sector could not come earlier and the light ones could not
go later. ``clk_root_free_3`` measured 2.679 ns as clkbuf_16 and 2.725 ns as
clkbuf_4 against a target of 3.044 ns, and ``clk_branch_free_12``, the
smallest size already, stayed 0.4 ns ahead of its level.

Fix
~~~

The partition now compares the cut at the crossing with the cut one item
before it and takes the one whose heavier side per sector is lighter. On the
tree of trial 19 the six ungated sectors then hold four to seven branch buffers
each, estimated at 0.096 to 0.120 pF. The same partition forms the leaf groups
and the branch regions, which changed with it. The latest sink of the tree as
built came 0.171 ns earlier on the placement of trial 19 (3.262 ns against
3.433 ns, late-derated in the flow's session).

The balance no longer aims at a mean. Insertion is set by the latest sink, and
the tree is built with clkbuf_16 root and branch buffers, so every level, from
the root down, now gives each cell the slowest size whose latest sink below
stays no later than the latest sink as built. Every level may take clkbuf_1 to
clkbuf_16 and the kit's clock delay buffers (clkdlybuf4s15 to clkdlybuf4s50,
sizes 1 and 2), within the 0.6 ns slew limit at the cell's output and loads as
before. Gates and the host mux keep their cells. The balance reports the mean
arrivals below each level before and after and the latest sink against the
bound::

   clock_balance: clk_core_root latest sink as built 3.263 ns
   clock_balance: clk_core_root level 2, 79 cells: mean arrivals below 2.802 to 3.237 ns before, 3.054 to 3.237 ns after, latest sink 3.260 ns, bound 3.263 ns
   clock_balance: clk_core_root level 3, 804 cells: mean arrivals below 2.979 to 3.259 ns before, 3.022 to 3.262 ns after, latest sink 3.262 ns, bound 3.263 ns
   clock_balance: resized 250 cells

Trials 20 to 25
~~~~~~~~~~~~~~~

The placement of rel6 was written again after trial 19 had taken its copy, so
two placements of rel6 were used: the copy that trial 19 used (rel6a) and the
placement as it now stands (rel6b). Trials 24 and 25 ran on the placement of
the release build rel8, whose macro top edges lie on gcell boundaries. Each
trial ran the flow's tree stage in a work folder of its own (4 threads) and was
measured with ``scripts/sta`` on placement parasitics at ss, tt and ff in
cruise and approach, and the slew also in shift. The port registers were read
in the scratch session at ss. Setup and hold are the flow's own figures after
the post-tree repair, both corners loaded.

.. list-table:: ``clk_core`` at ss, late-derated insertion in cruise / approach
   :header-rows: 1

   * - Trial
     - Change
     - Insertion
     - Skew
     - Slew
     - Port registers
     - Setup / hold after repair
   * - 19 (rel6a)
     - hooks before these trials
     - 3.426 / 3.461 ns
     - 0.767 (0.623) ns
     - 0.681 ns
     - 0.225 ns
     - -0.025 / +0.052 ns, 19 hold buffers
   * - 20 (rel6a)
     - balance slows every cell toward the latest sink, all sizes at every level
     - 3.443 / 3.479 ns
     - 0.449 (0.225) ns
     - 0.671 ns
     - 0.148 ns
     - -0.066 / +0.057 ns, 10
   * - 21 (rel6b)
     - trial 20
     - 3.558 / 3.598 ns
     - 0.541 (0.310) ns
     - 0.692 ns
     - 0.121 ns
     - -1.667 / +0.062 ns, 7
   * - 22 (rel6b)
     - trial 20 and the partition's cut
     - 3.278 / 3.318 ns
     - 0.451 (0.243) ns
     - 0.692 ns
     - 0.075 ns
     - -1.793 / +0.052 ns, 5
   * - 23 (rel6a)
     - trial 22
     - 3.336 / 3.371 ns
     - 0.474 (0.263) ns
     - 0.672 ns
     - 0.074 ns
     - -0.202 / +0.065 ns, 3
   * - 24 (rel8)
     - trial 22
     - 3.263 / 3.297 ns
     - 0.454 (0.247) ns
     - 0.668 ns
     - not read
     - -0.459 / +0.059 ns, 4
   * - 25 (rel8)
     - hooks of trial 19
     - 3.335 / 3.368 ns
     - 0.598 (0.449) ns
     - 0.677 ns
     - not read
     - -0.612 / +0.052 ns, 15

The port registers column gives the largest distance of a port register from
the mean arrival of its clock, ``clk_core`` or ``clk_host``, whichever is
larger. The slew is the worst clock-tree pin over all three modes and corners,
at ss in every trial and at ``clk_branch_host_0/A``, with no pin over 0.75 ns.
Trial 24 was read in cruise at ss only, and the port registers of trials 24
and 25 were not read.

Trial 20 alone meets the skew limit on rel6a, but the latest sink stays where
the heavy sector puts it, and on rel6b that is 3.483 ns as built, so the
insertion fails. With the partition's cut (trials 22 to 24) the latest sink as
built is 3.262, 3.263 and 3.228 ns, and the balance then brings the rest toward
it. On rel8 the hooks of trial 19 pass by 2 ps (0.598 ns, trial 25), and the
new tree gives 0.454 ns with 0.2 ns more room for insertion. The tree of trials
22 to 24 is what the hooks now build.

.. list-table:: Trial 22 (rel6b) and trial 24 (rel8) by corner, cruise / approach
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - insertion, trial 22
     - 3.278 / 3.318 ns
     - 1.913 / 1.937 ns
     - 1.324 / 1.342 ns
   * - skew, trial 22
     - 0.451 (0.243) ns
     - 0.291 (0.171) ns
     - 0.213 (0.130) ns
   * - insertion, trial 24
     - 3.263 / 3.297 ns
     - 1.885 / 1.905 ns
     - 1.315 / 1.330 ns
   * - skew, trial 24
     - 0.454 (0.247) ns
     - 0.275 (0.156) ns
     - 0.215 (0.133) ns

Skew is the same in cruise and approach in every trial, since the two share
the tree below the test mux. In trial 23 the corners give insertion 1.902 /
1.924 ns at tt and 1.325 / 1.341 ns at ff, and skew 0.260 (0.140) ns at tt and
0.201 (0.118) ns at ff. The worst pair of trial 22 parts at the trunk buffer's
output::

   clock_skew: with derates below the common point 0.451 ns, from u_ingest.u_regs.cfg_gain_target[12]$_DFFE_PN1P_/CLK to u_tracker.predict_p_q[13]$_DFF_PN0_/CLK, parting at clk_core_trunk_buf_1/X
   clock_skew: without derates 0.243 ns, from u_ingest.u_regs.cfg_gain_target[12]$_DFFE_PN1P_/CLK to u_tracker.predict_p_q[13]$_DFF_PN0_/CLK, parting at clk_core_trunk_buf_1/X

What failed or was left open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The latest sink of the written tree lies 10 to 75 ps past the balance's bound
  (3.336 ns in trial 23 against 3.262 ns, 3.558 ns in trial 21 against
  3.483 ns). Each size is measured with the whole level at that size, so a slow
  size is judged on lighter neighbours than it finally has, and the sizes of
  the next level and the repair and legalization after the balance move the
  arrivals again. Insertion stays within the limit on rel6b, rel6a and rel8 with
  the partition's cut, but the bound is not held exactly. Measuring the level
  again after its swaps and stepping back cells that pass the bound was not
  tried.
- Setup after the repair on rel6a ends at -0.202 ns with the new tree, against
  -0.025 ns in trial 19 and -0.066 ns in trial 20, each from one run. The
  repair does not end at the same figure twice (below), and which part of the
  change comes from the tree was not found. On rel6b the repair ends at
  -1.667 and -1.793 ns (trials 21 and 22), both at
  ``u_report.fifo_wr_data[39]``. On rel8 the new tree ends at -0.459 ns and
  the tree of trial 19 at -0.612 ns (trials 24 and 25).
- The port registers at tt and ff, the macro clock pins against their capture
  registers (design review row AR-7), and the routed tree.

Skew measurement
----------------

``scripts/sta/clock_skew.tcl`` took the late derate over the whole path from the
port to the latest sink and the early derate to the earliest. It now traces the
tree, finds for every pair of sinks the last cell output that both clock paths
pass, and counts the derates only below it. It reports that figure, which is
judged, the figure without derates and the old whole-path figure. On a tree with
one sink delayed by four clkbuf_2 cells (``u_detlist.list_addr[5]``, in a scratch
copy of a balanced tree built on the same placement before legalization) it
fails, and on the same tree without the chain it passes::

   FAIL clock_skew: clk_core skew 1.064 ns with derates below the common point, 0.815 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9513 pins)
   PASS clock_skew: clk_core skew 0.524 ns with derates below the common point, 0.301 ns without, limit 0.600 ns (ss_100C_1v60, trk_cruise from clk_hi, 9513 pins)

The passing tree gives 0.645 ns with derates over the whole path.

Hold at the fast corner
-----------------------

With both corners loaded, the timer takes the port-to-``clk_core`` source path
at the slow corner's delays in the fast corner's hold checks (0.458 ns to the test
mux output, against 0.171 ns with the fast corner alone), and removes most of it
again as reconvergence pessimism. On ``u_ingest.in_data[27]``, whose input delay
counts from a reference pin, 7 ps remain: hold slack +0.029 ns with both corners
and +0.022 ns with the fast corner alone (trial 1). The flow's 0.05 ns hold margin
covers that, and the repair is left as it was.

Not checked
-----------

- Global and detailed routing of this tree; routed slews on the leaf nets, which
  carry registers and go to met1 and met2.
- Whether repair at global route adds cells on clock nets.
- The sign-off's own port-skew and clock checks, which run on the final layout.
- Skew in shift, which has no limit.
- Trials 12 to 17 past the balance's first level, the slew and the port
  registers of trial 9, and the port registers at tt and ff in the trials on
  fpE and rel6.
- How far the setup repair after the tree varies from run to run beyond the two
  runs of trials 10 and 18.
