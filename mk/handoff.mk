# Hand-off views

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SRAM_VIEWS ?= $(FLOW_VIEWS)
HANDOFF_WORK ?= build/handoff
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = cruise approach shift
HANDOFF_THREADS ?= 4
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_SRAM_LIBS = $(foreach m,$(SRAMS),$(HANDOFF_SRAM_VIEWS)/$(m).lib)

# Extraction rules by corner: maximum RC at the slow corner, minimum at the fast one
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min

HANDOFF_FILES = $(addprefix $(HANDOFF_VIEWS)/, trk.gds trk.lef trk.v trk.pg.v \
  $(foreach c,$(HANDOFF_CORNERS),trk_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),trk_$(m).sdc $(foreach c,$(HANDOFF_CORNERS),trk_$(m)_$(c).lib)))

HANDOFF_CHECK = python3 scripts/handoff/check_views.py --sram-views $(HANDOFF_SRAM_VIEWS) \
  --threads $(HANDOFF_THREADS) --work $(HANDOFF_WORK)/readback

# Write every view, then read each back with the tool that consumes it
.PHONY: handoff handoff-check handoff-bad
handoff: $(HANDOFF_FILES)
	$(HANDOFF_CHECK) $(HANDOFF_VIEWS)

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_VIEWS)

# Damage one view at a time and expect the check to fail on it
handoff-bad:
	HANDOFF_CHECK="$(HANDOFF_CHECK)" scripts/handoff/check_bad_views.sh $(HANDOFF_VIEWS) $(HANDOFF_WORK)/bad

# Copy the layout
$(HANDOFF_VIEWS)/trk.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract and both netlists in one session
$(HANDOFF_VIEWS)/trk.lef $(HANDOFF_VIEWS)/trk.v $(HANDOFF_VIEWS)/trk.pg.v &: $(HANDOFF_ODB) scripts/handoff/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { rm -f $(HANDOFF_VIEWS)/trk.lef; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# Extract each corner with the kit's rules
$(HANDOFF_VIEWS)/trk_%.spef: $(HANDOFF_ODB) scripts/handoff/extract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES).$(HANDOFF_RC_$*).calibre HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# Write each model in a session of its own, from its corner's SPEF and its mode's
# constraints
# $(1) mode, $(2) corner
define handoff_model
$(HANDOFF_VIEWS)/trk_$(1)_$(2).lib: $(HANDOFF_VIEWS)/trk_$(2).spef $(HANDOFF_WORK)/model/trk_$(1).sdc \
  $(HANDOFF_SRAM_LIBS) scripts/handoff/timing_model.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_VIEWS)/trk_$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/model/trk_$(1).sdc HANDOFF_SRAM_VIEWS=$(HANDOFF_SRAM_VIEWS) HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model/trk_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_WORK)/model/trk_$(1)_$(2).log; exit 1; }

# Measure the mean clock arrivals that the port budgets count from, with the
# mode's own constraints
$(HANDOFF_WORK)/arrival/trk_$(1)_$(2).arrival: $(HANDOFF_VIEWS)/trk_$(2).spef $(wildcard constraints/*.sdc) \
  $(HANDOFF_SRAM_LIBS) scripts/handoff/arrival.tcl
	@mkdir -p $$(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_VIEWS)/trk_$(2).spef \
	  HANDOFF_SRAM_VIEWS=$(HANDOFF_SRAM_VIEWS) HANDOFF_OUTPUT=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/arrival.tcl > $(HANDOFF_WORK)/arrival/trk_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_WORK)/arrival/trk_$(1)_$(2).log; exit 1; }
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(m),$(c)))))

# Leave the port drivers out of the model's constraints, since a driving cell
# would be counted into every arc of the model
$(HANDOFF_WORK)/model/trk_%.sdc: constraints/trk_%.sdc $(wildcard constraints/*.sdc) scripts/handoff/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff/flatten_sdc.py --drop set_driving_cell $< $@

# Write the port constraints of each mode with the mean clock arrivals of every corner
$(HANDOFF_VIEWS)/trk_%.sdc: constraints/trk_%.sdc $(wildcard constraints/*.sdc) scripts/handoff/port_sdc.tcl \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival/trk_%_$(c).arrival)
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_OUTPUT=$@ HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrival \
	  HANDOFF_ODB=$(HANDOFF_ODB) tclsh scripts/handoff/port_sdc.tcl || { rm -f $@; exit 1; }
