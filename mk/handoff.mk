# Hand-off views

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_WORK ?= build/handoff
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = cruise approach shift
HANDOFF_THREADS ?= 4
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Extraction rules by corner: maximum RC at the slow corner, minimum at the fast one
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min

# The Liberty models are written in the main mode
HANDOFF_MODEL_MODE = cruise

HANDOFF_FILES = $(addprefix $(HANDOFF_VIEWS)/, trk.gds trk.lef trk.v trk.pg.v \
  $(foreach c,$(HANDOFF_CORNERS),trk_$(c).lib trk_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),trk_$(m).sdc))

# Write every view, then check that none is missing or empty
.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)
	python3 scripts/handoff/check_views.py $(HANDOFF_VIEWS)

handoff-check:
	python3 scripts/handoff/check_views.py $(HANDOFF_VIEWS)

# Copy the layout
$(HANDOFF_VIEWS)/trk.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract and both netlists in one session
$(HANDOFF_VIEWS)/trk.lef $(HANDOFF_VIEWS)/trk.v $(HANDOFF_VIEWS)/trk.pg.v &: $(HANDOFF_ODB) scripts/handoff/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# Extract each corner with the kit's rules
$(HANDOFF_VIEWS)/trk_%.spef: $(HANDOFF_ODB) scripts/handoff/extract.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES).$(HANDOFF_RC_$*).calibre HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# Write each model in a session of its own, from its corner's SPEF
$(HANDOFF_VIEWS)/trk_%.lib: $(HANDOFF_VIEWS)/trk_%.spef $(HANDOFF_WORK)/model_sdc/trk_$(HANDOFF_MODEL_MODE).sdc scripts/handoff/timing_model.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_OUTPUT=$@ \
	  HANDOFF_SDC=$(HANDOFF_WORK)/model_sdc/trk_$(HANDOFF_MODEL_MODE).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Inline the parts of each mode's constraints
$(HANDOFF_VIEWS)/trk_%.sdc: constraints/trk_%.sdc $(wildcard constraints/*.sdc) scripts/handoff/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff/flatten_sdc.py $< $@

# Leave the port drivers out of the model's constraints, since a driving cell
# would be counted into every arc of the model
$(HANDOFF_WORK)/model_sdc/trk_%.sdc: constraints/trk_%.sdc $(wildcard constraints/*.sdc) scripts/handoff/flatten_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff/flatten_sdc.py --drop set_driving_cell $< $@
