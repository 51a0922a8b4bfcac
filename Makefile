# trk build

# ---------------------------------------------------------------------------
# Flow: synthesis to GDS
#
# Each stage runs OpenROAD-flow-scripts into $(FLOW_WORK) and is redone when the
# content of its inputs, or of the stage before it, changes. A stage whose inputs
# hash as before is skipped, so a target restarts from the stage that changed.
# ---------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_ARGS ?=
# Threads of every flow stage, pinned, since the detailed route's result
# depends on its thread count
FLOW_THREADS ?= 13
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/trk/base
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) TRK_VIEWS=$(FLOW_VIEWS) VERILOG_FILES="$(FLOW_RTL)" $(FLOW_ARGS)

SYNTH_INPUTS = $(FLOW_RTL) flow/synth_attributes.tcl $(wildcard constraints/*.sdc) \
  $(foreach m,$(SRAMS),$(FLOW_VIEWS)/$(m).lib $(FLOW_VIEWS)/$(m).lef)
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_replace.tcl \
  flow/tapcell.tcl flow/sites.tcl flow/clock_cells.tcl flow/pdn.tcl flow/pdn_pins.tcl
PLACE_INPUTS = flow/place_units.tcl flow/unit_labels.tcl flow/macro_pins.tcl flow/sites.tcl \
  flow/place_global.tcl flow/channels.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/clock_groups.tcl \
  flow/place_repair.tcl flow/cell_padding.tcl
PLACE_GLOBAL_INPUTS = flow/place_units.tcl flow/unit_labels.tcl flow/macro_pins.tcl flow/sites.tcl \
  flow/place_global.tcl flow/channels.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/clock_groups.tcl
CTS_INPUTS = flow/clock_trunk.tcl flow/clock_groups.tcl flow/clock_branches.tcl flow/port_buffers.tcl flow/clock_leaves.tcl \
  flow/clock_balance.tcl flow/cell_padding.tcl flow/sites.tcl \
  flow/post_cts.tcl flow/channels.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS = flow/route_layers.tcl flow/route_clock_rule.tcl flow/cell_padding.tcl
ROUTE_INPUTS =
FINAL_INPUTS = flow/eco_fill.tcl

# Run an ORFS stage unless its inputs and the stage before it hash as last time.
# The settings file is hashed up to the section of the first stage after this
# one, so that a later stage's setting does not redo an earlier stage.
# $(1) stage, $(2) stage before it, $(3) inputs, $(4) ORFS targets, $(5) heading
# of the next stage's section in flow/config.mk
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( (cat $(FLOW_STAMPS)/$(2) 2>/dev/null; echo "$(FLOW_RTL) $(FLOW_ARGS)"; \
	  sed '/^# $(5)/,$$d' flow/config.mk; sha256sum /dev/null $(3)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_STAMPS)/$(1) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1))" ]; then \
	  echo "$(1): inputs unchanged, skipped"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  echo "$(1): running, log in $(FLOW_WORK)/$(1).log"; \
	  if $(ORFS) $(4) > $(FLOW_WORK)/$(1).log 2>&1; then \
	    echo $$hash > $(FLOW_STAMPS)/$(1); echo "$(1): done"; \
	  else \
	    tail -20 $(FLOW_WORK)/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan place place-global cts grt route eco final flow-views
synth: flow-views
	$(call flow_stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,Routing layers)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,Placement)

place: floorplan
	$(call flow_stage,place,floorplan,$(PLACE_INPUTS),do-place,Clock tree)

# Global placement alone, up to 3_3_place_gp.odb with the channels cleared and
# scan stitched. Its stamp is its own, so make place still runs every step.
place-global: floorplan
	$(call flow_stage,place_global,floorplan,$(PLACE_GLOBAL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,Clock tree)

cts: place
	$(call flow_stage,cts,place,$(CTS_INPUTS),do-cts,Global route)

grt: cts
	$(call flow_stage,grt,cts,$(GRT_INPUTS),do-5_1_grt,Detailed route)

route: grt
	$(call flow_stage,route,grt,$(ROUTE_INPUTS),do-5_2_route,End)

# Timing ECO on the routed database
# The ECO reads 5_2_route.odb and writes 5_2_eco.odb, so the detailed route is
# kept and the ECO can always start again from it. The extraction of each
# database and the ECO itself have stamps of their own, and the timing table is
# made again whenever the ECO's result is extracted again.
ECO_INPUTS = flow/eco.tcl flow/route_layers.tcl flow/cell_padding.tcl $(wildcard constraints/*.sdc)
ECO_WORK = $(FLOW_WORK)/eco
ECO_THREADS ?= 4
ECO_MODES = cruise approach shift
ECO_CORNERS = ss tt ff
ECO_EXTRACT = run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

eco: route
	$(call flow_stage,eco_extract,route,flow/eco_extract.tcl,$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_route_extract ECO_EXTRACT_ODB=5_2_route.odb,End)
	$(call flow_stage,eco,eco_extract,$(ECO_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco,End)
	$(call flow_stage,eco_check,eco,flow/eco_extract.tcl,$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_2_eco_extract ECO_EXTRACT_ODB=5_2_eco.odb,End)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_WORK)/timing.txt

# Time both databases in every mode, one corner a session as sign-off does
# The three modes of one database and corner run side by side.
$(ECO_WORK)/timing.txt: $(FLOW_STAMPS)/eco_check flow/eco_measure.tcl
	@rm -f $@.part
	@for db in 5_2_route 5_2_eco; do mkdir -p $(ECO_WORK)/$$db; \
	  for corner in $(ECO_CORNERS); do \
	    for mode in $(ECO_MODES); do \
	      echo "eco: timing of $$db, $$mode at $$corner"; \
	      MEASURE_ODB=$(FLOW_RESULTS)/$$db.odb MEASURE_SPEF=$(FLOW_RESULTS)/$${db}_$$corner.spef \
	      MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_VIEWS=$(FLOW_VIEWS) MEASURE_REPORTS=$(ECO_WORK)/$$db \
	        openroad -no_init -threads $(ECO_THREADS) -exit flow/eco_measure.tcl > $(ECO_WORK)/$$db/$$mode.$$corner.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	  for mode in $(ECO_MODES); do for corner in $(ECO_CORNERS); do \
	    line=$$(grep '^eco_measure:' $(ECO_WORK)/$$db/$$mode.$$corner.log) || { echo "eco: no timing line in $(ECO_WORK)/$$db/$$mode.$$corner.log"; exit 1; }; \
	    echo "$$db $${line#eco_measure: }" >> $@.part; \
	  done; done; \
	done
	@mv $@.part $@
	@echo "eco: database mode corner, setup WNS TNS endpoints, hold WNS TNS endpoints, slew and capacitance violations"
	@cat $@

final: eco
	$(call flow_stage,final,eco,$(FINAL_INPUTS),run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell \
	  do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,End)

# SRAM views for the flow
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins, which
# no cell meets; the SDC limits their slew instead. The LEF copy gives every input
# pin a gate area, so that antenna repair protects it.
flow-views: $(foreach m,$(SRAMS),$(FLOW_VIEWS)/$(m).lib $(FLOW_VIEWS)/$(m).lef)

$(FLOW_VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Check the placed design against the floorplan and scan targets
CHECK_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
.PHONY: check-floorplan
check-floorplan:
	CHECK_ODB=$(CHECK_FLOORPLAN_ODB) \
	CHECK_SYNTH_STAT=$(FLOW_WORK)/reports/sky130hd/trk/base/synth_stat.txt \
	CHECK_CONFIG=flow/config.mk \
	openroad -no_init -exit scripts/check_floorplan.tcl

# Report timing by mode on the placed design and on the trial tree
FLOW_MODES = cruise approach shift
.PHONY: flow-report
flow-report:
	@mkdir -p $(FLOW_WORK)/modes
	@for db in 3_place 4_cts; do \
	  [ -f $(FLOW_RESULTS)/$$db.odb ] || continue; \
	  tree=$$( [ $$db = 4_cts ] && echo 1 || echo 0 ); \
	  for mode in $(FLOW_MODES); do for corner in slow fast; do \
	    echo "flow-report: $$db $$mode $$corner"; \
	    REPORT_ODB=$(FLOW_RESULTS)/$$db.odb REPORT_TREE=$$tree REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_VIEWS=$(FLOW_VIEWS) openroad -no_init -threads 8 -exit flow/report_modes.tcl \
	      > $(FLOW_WORK)/modes/$$db.$$mode.$$corner.txt 2>&1 || exit 1; \
	    grep '^report_modes: .* WNS' $(FLOW_WORK)/modes/$$db.$$mode.$$corner.txt; \
	  done; done; \
	done

# Picture of the placement
.PHONY: flow-image
flow-image:
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_BOXES=$(FLOW_WORK)/placement_boxes.txt \
	  openroad -no_init -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=$(FLOW_WORK)/placement_boxes.txt \
	  -rd out=$(FLOW_WORK)/placement.png -rd width=900

# Tests, CI and sign-off runs
include mk/test.mk
include mk/handoff.mk
include mk/signoff.mk
