# Tests and sign-off runs

SIGNOFF = signoff run signoff/trk.toml -j 8
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: ci test model-test cases-check unit bench function early

# Continuous integration: the README's test command
ci:
	scripts/ci.sh model-test cases-check unit bench function place early check-floorplan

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
