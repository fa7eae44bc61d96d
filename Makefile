# Monoceros-MST build and checks

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/mst.toml
JOBS ?= 8

include flow/flow.mk

.PHONY: ci model-test cases bench function early check-floorplan signoff views clean

# Reference model
model-test:
	$(PYTHON) model/test_mst_model.py

cases:
	$(PYTHON) model/generate_cases.py

# Function checks by the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: $(PLACED_ODB)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_ODB)

ci: model-test function ci-place early check-floorplan

clean:
	rm -rf build/*
