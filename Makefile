# acq_chip build

include flow/flow.mk

SCAN_CPUS ?= 0
include tests/scan_shift/scan_shift.mk

SIGNOFF_CONFIG := signoff/acq_chip.toml
SIGNOFF_CORES ?= 8
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

.PHONY: test model-test function early reset-x reset-x-self-test signoff

# what CI runs on every landing
test: model-test function place early check_floorplan check_floorplan_fails reset-x reset-x-self-test

model-test:
	python3 -m pytest -q model/test_model.py

# lock, design, bench and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function

# constraints of every mode on the placed design
early: $(FLOW_DIR)/7_detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/7_detail_place.odb --out build/signoff/early

reset-x:
	tests/reset_x/run.sh

reset-x-self-test:
	tests/reset_x/run.sh --self-test

# the full sign-off on the final layout
signoff:
	$(SIGNOFF) --out build/signoff/full
