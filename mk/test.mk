# Tests and sign-off runs

SIGNOFF = signoff run signoff/trk.toml -j 8
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
GLOBAL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci test model-test cases-check unit bench function early early-global check-floorplan-global

# Continuous integration: the README's test command
# The flow stops after global placement, so the early sign-off and the floorplan
# check read the globally placed database.
ci:
	scripts/ci.sh model-test cases-check unit bench function place-global early-global check-floorplan-global

test:
	scripts/ci.sh model-test cases-check unit bench

model-test:
	python3 model/test_model.py

# Regenerate the committed cases and compare them with the generator's output
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	python3 model/gen_cases.py --output build/cases
	diff -r -x README.rst tests/cases build/cases
	@echo "cases match their generator"

unit:
	tests/unit/run_clocks_host.sh
	tests/unit/run_ingest_avg.sh
	tests/unit/run_cfar_detlist.sh
	tests/unit/run_tracker.sh
	tests/unit/run_loops_report.sh

bench:
	tests/bench/run_bench.sh

# Lock, design, bench, coverage and mutants by the sign-off command
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# Constraints and taps after global placement
early-global: place-global
	$(SIGNOFF) --early $(GLOBAL_ODB) --out build/signoff/early_global

# Floorplan and scan targets after global placement
check-floorplan-global:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan CHECK_FLOORPLAN_ODB=$(GLOBAL_ODB)
