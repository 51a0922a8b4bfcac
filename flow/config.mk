# Flow settings for trk

export DESIGN_NAME = trk
export PLATFORM = sky130hd

# Design and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/trk_flow.sdc
export TRK_FLOW_SDC = $(abspath $(SDC_FILE))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_attributes.tcl

# SRAM views, run-time copies made by the Makefile
TRK_VIEWS ?= build/flow/views
TRK_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(TRK_SRAMS),$(TRK_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(TRK_SRAMS),$(TRK_VIEWS)/$(m).lib)
export ADDITIONAL_GDS = $(foreach m,$(TRK_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# Corners for placement, repair and the tree
TRK_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TRK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(TRK_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Routing layers: signals on met1 to met4, met5 for the grid
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Floorplan
# The outline is fixed at RTL freeze (run record "Outline from the first
# synthesis"). The core reaches to within 3 um of the die edge, so that a strip
# of rows stands between each macro row and the core edge (specification,
# Floorplan).
export DIE_AREA ?= 0 0 2219.96 1635.3
export CORE_AREA ?= 15.18 2.72 2204.78 1632.0
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl

# The floorplan's setup repair runs on the unplaced netlist, where the wire-load
# estimate gives the 8,000-load reset and enable nets hundreds of ns of delay,
# and it made no progress in 600 passes. Remove the synthesis buffers there
# instead, and leave repair to placement.
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = flow/tapcell.tcl
export POST_TAPCELL_TCL = flow/clock_cells.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_pins.tcl

# Placement
# Repair aims 10% inside the slew and capacitance limits, which the SRAM
# outputs otherwise meet with no margin.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The routability mode inflated cells by two thirds and packed them to 93%, so
# placement runs on timing and density alone.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Global placement runs without the timing-driven mode. Its repair keeps new
# buffers outside the unit fences, and with the fences the top-level region then
# diverged (HPWL from 2 m to 43 m) and repair added 79,000 buffers (trial fpA).
# Repair runs after global placement instead.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/place_units.tcl
export POST_GLOBAL_PLACE_TCL = flow/place_global.tcl
export PRE_DETAIL_PLACE_TCL = flow/cell_padding.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Clock tree
# The trunk hook builds the whole tree: the trunk from the test mux to the root,
# and below each root gate, the ungated root buffer and the host mux one root
# buffer, one branch buffer and one leaf on the way to every sink. The tree
# builder is given only the net from the test mux to the trunk buffer, which has
# a single load, so it builds nothing (CTS-0041).
export PRE_CTS_TCL = flow/clock_trunk.tcl
export CTS_ARGS = -clk_nets clk_core
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global route, detailed route and GDS
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_clock_rule.tcl
# No repair between the global routes. On trial H's tree and netlist the
# incremental route after the slew repair was still in the global router's maze
# passes after 20 minutes (cRw36's took 19 seconds), also with its passes
# bounded to 10. A full route of every net in its place overflowed by 849
# tracks after 30 overflow passes and by 891 after 100 (trials R1, R2), and the
# repaired netlist routed alone in a session of its own by 1,021 (trial R6),
# where the unrepaired one routes with none: the first route needs 18 of its 30
# overflow passes, and the repair's 239 buffers and about 690 resized cells tip it
# over. The repair on extracted wires is the ECO stage's.
export SKIP_INCREMENTAL_REPAIR = 1
# The stage fails on any overflow, which detailed routing cannot clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export SKIP_REPORT_METRICS = 1
# Antenna repair after global routing, in five rounds, each of which keeps the
# overflow and gets past diodes that find no site (flow/route_layers.tcl). In
# trial ant-2 the rounds took the global router's count from 698 nets to 8.
# It is off: on trial H's database the incremental route after the first
# round's 1,852 diodes was still in the router's maze passes after 8 minutes,
# as the repair's had been. The antennas are repaired after detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Detailed route
# The router's passes are capped at 0 to 8. On this floorplan no detailed route
# has ended: trial H's passes 0 to 8 took 2 h 24 min at 12 threads and left
# 23,550 violations, cRw36's passes 0 to 10 took 2 h 37 min at 13 threads and
# left 10,263 (run record "Detailed route convergence on the new floorplan").
# The cap lets the flow end inside a working day; the violations that it leaves
# are the sign-off's routing, drc and lvs misses.
export DETAILED_ROUTE_END_ITERATION = 8
# No antenna repair after the capped route: the stock script follows each round
# with another detailed route of the whole layout under the same cap, over two
# hours each. With the repair after global routing off as well (see above),
# the flow repairs no antennas: in the ECO stage on trial H's layout the repair
# put 2,047 diodes on 792 nets and the detailed router then refused the
# congested guides of their new global routes (DRT-0352). The antennas are the
# sign-off's antenna miss.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Passes of the ECO stage's detailed route of the changed nets (flow/eco.tcl),
# capped for the same reason: each pass works every violation that the route
# left. On trial H's layout (23,550 violations) the ECO's passes 0 to 5 left
# 37,589, 25,974, 25,443, 21,357, 19,851 and 18,710 on 2 threads, 8 to 20
# minutes a pass (trial E).
export ECO_DROUTE_END_ITERATION = 5
