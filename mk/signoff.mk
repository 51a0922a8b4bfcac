# Sign-off of the final layout

FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
SCAN_CHAINS = $(FLOW_WORK)/reports/sky130hd/trk/base/scan_chains.txt
SIGNOFF_FULL = build/signoff/full
SIGNOFF_SPEF = $(SIGNOFF_FULL)/parasitics
OWN_WORK = build/signoff/own
CORE_MODES = constraints/trk_cruise.sdc constraints/trk_approach.sdc
ALL_MODES = $(CORE_MODES) constraints/trk_shift.sdc
SIGNOFF_CORNERS = ss tt ff

# The two rate switch simulations take about 45 minutes each, so they run beside
# the command on parasitics of their own, and the other checks follow the command
# on its parasitics.
SIMULATION_CHECKS = rate_switch_ss rate_switch_ff
TIMING_CHECKS = clock_skew clock_slew insertion_delay clock_edges utilization scan_shift reset_xcheck power_ratio
OWN_CHECKS = $(SIMULATION_CHECKS) $(TIMING_CHECKS)

.PHONY: signoff signoff-command signoff-own signoff-summary $(addprefix signoff-,$(OWN_CHECKS))

# Run the command beside the simulations, the other own checks as soon as the
# command ends, on its parasitics, and list the verdicts. A failure stops nothing
# before the list, which ends the target non-zero.
signoff: final
	@rm -rf $(OWN_WORK)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 3 signoff-timing \
	  $(addprefix signoff-,$(SIMULATION_CHECKS))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-summary

.PHONY: signoff-timing
signoff-timing:
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-command
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(addprefix signoff-,$(TIMING_CHECKS))

signoff-own: $(addprefix signoff-,$(OWN_CHECKS))

# Run one check, keep its log and print its verdict line
# The verdict is the last line of the log that starts with PASS or FAIL and the
# name of one of the check's scripts. A check that exits non-zero, or ends
# without such a line, fails.
# $(1) name in the list, $(2) script names as an extended regular expression,
# $(3) command
define own_check
	@mkdir -p $(OWN_WORK)
	@echo "signoff: $(1) running, log in $(OWN_WORK)/$(1).log"
	@start=$$(date +%s); \
	( $(3) ) > $(OWN_WORK)/$(1).log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ($(2)):' $(OWN_WORK)/$(1).log | tail -n 1 | sed -E 's/^(PASS|FAIL) [a-z_]+:/\1 $(1):/'); \
	if [ -z "$$verdict" ]; then \
	  verdict="FAIL $(1): ended with status $$status and no verdict"; \
	elif [ $$status -ne 0 ] && [ "$${verdict%% *}" = PASS ]; then \
	  verdict="FAIL $(1): passed but ended with status $$status"; \
	fi; \
	echo "$$verdict ($$(( $$(date +%s) - start )) s)" | tee $(OWN_WORK)/$(1).verdict; \
	[ "$${verdict%% *}" = PASS ]
endef

# SPEF that the command wrote for a corner (ss, tt or ff), or nothing
signoff_spef = $$(ls $(SIGNOFF_SPEF)/$(1)_*.spef 2>/dev/null | head -n 1)

# The sign-off command
# SIGNOFF OPEN and PARTIAL end with status 0, but only SIGNOFF PASS signs off.
signoff-command:
	@mkdir -p $(OWN_WORK)
	@echo "signoff: command running, log in $(OWN_WORK)/command.log"
	@start=$$(date +%s); \
	signoff run signoff/trk.toml -j 8 --out $(SIGNOFF_FULL) > $(OWN_WORK)/command.log 2>&1; \
	status=$$?; \
	last=$$(grep -E '^SIGNOFF ' $(OWN_WORK)/command.log | tail -n 1); \
	case "$$status $$last" in \
	  "0 SIGNOFF PASS"*) verdict="PASS command: $$last" ;; \
	  *) verdict="FAIL command: $${last:-no verdict, status $$status}" ;; \
	esac; \
	grep -E '^(FAIL|ERROR) ' $(OWN_WORK)/command.log | sed 's/^/  /'; \
	echo "$$verdict ($$(( $$(date +%s) - start )) s)" | tee $(OWN_WORK)/command.verdict; \
	[ "$${verdict%% *}" = PASS ]

# Clock tree figures over modes and corners
# Each session reads the command's SPEF of its corner. Where the command wrote
# none, the sessions extract the routed database themselves.
STA_CHECK = STA_WORK=$(OWN_WORK)/sta \
  STA_SPEF_DIR=$$(ls $(SIGNOFF_SPEF)/*.spef > /dev/null 2>&1 && echo $(SIGNOFF_SPEF)) \
  scripts/sta/run_checks.sh

signoff-clock_skew:
	$(call own_check,clock_skew,clock_skew,$(STA_CHECK) clock_skew $(FINAL_ODB) "$(SIGNOFF_CORNERS)" $(CORE_MODES))

signoff-clock_slew:
	$(call own_check,clock_slew,clock_slew,$(STA_CHECK) clock_slew $(FINAL_ODB) "$(SIGNOFF_CORNERS)" $(ALL_MODES))

signoff-insertion_delay:
	$(call own_check,insertion_delay,insertion_delay,$(STA_CHECK) insertion_delay $(FINAL_ODB) "$(SIGNOFF_CORNERS)" $(CORE_MODES))

signoff-clock_edges:
	$(call own_check,clock_edges,clock_edges,$(STA_CHECK) clock_edges $(FINAL_ODB) "$(SIGNOFF_CORNERS)" $(ALL_MODES))

# Starting and final utilization
signoff-utilization:
	$(call own_check,utilization,utilization,UTIL_SYNTH=$(SYNTH_ODB) UTIL_FLOORPLAN=$(FLOORPLAN_ODB) UTIL_FINAL=$(FINAL_ODB) \
	  timeout 1800 openroad -exit -no_init -no_splash -threads 2 scripts/sta/utilization.tcl)

# Netlist simulations
signoff-scan_shift:
	$(call own_check,scan_shift,scan_shift,NETSIM_WORK=$(OWN_WORK)/netsim scripts/sim/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS))

signoff-reset_xcheck:
	$(call own_check,reset_xcheck,reset_xcheck,NETSIM_WORK=$(OWN_WORK)/netsim scripts/sim/reset_xcheck.sh $(FINAL_NETLIST))

# Rate switches with SDF of the routed layout, at one corner each
$(addprefix signoff-rate_switch_,ss ff): signoff-rate_switch_%:
	$(call own_check,rate_switch_$*,write_sdf|rate_switch,scripts/sim/write_sdf.sh $(FINAL_ODB) $* $(OWN_WORK)/sdf_$* \
	  && NETSIM_WORK=$(OWN_WORK)/netsim scripts/sim/rate_switch.sh $(OWN_WORK)/sdf_$*/trk.v $(OWN_WORK)/sdf_$*/trk_$*.sdf $*)

# Idle-to-full standard-cell power at the cruise rate, typical corner
signoff-power_ratio:
	$(call own_check,power_ratio,power_ratio,POWER_WORK=$(OWN_WORK)/power \
	  scripts/power/power_ratio.sh $(FINAL_ODB) constraints/trk_cruise.sdc $(call signoff_spef,tt))

# List every verdict; a check without one did not run
signoff-summary:
	@echo "signoff: summary"
	@failed=0; \
	for check in command $(OWN_CHECKS); do \
	  line=$$(cat $(OWN_WORK)/$$check.verdict 2>/dev/null); \
	  [ -n "$$line" ] || line="FAIL $$check: did not run"; \
	  echo "  $$line"; \
	  [ "$${line%% *}" = PASS ] || failed=$$((failed + 1)); \
	done; \
	total=$$(echo command $(OWN_CHECKS) | wc -w); \
	echo "signoff: $$((total - failed)) of $$total checks passed"; \
	[ $$failed -eq 0 ]
