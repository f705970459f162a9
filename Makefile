# acq_chip build

include flow/flow.mk

SCAN_CPUS ?= 0
include tests/scan_shift/scan_shift.mk
include scripts/test_timing.mk
include flow/gds.mk

SIGNOFF_CONFIG := signoff/acq_chip.toml
SIGNOFF_CORES ?= 8
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

.PHONY: test model-test fill-spacing function early reset-x reset-x-self-test drift-long unit-exact unit-mutants views views-check views-check-fails pinout pinout-fails signoff signoff-run signoff-shift signoff-scripts results results-fails

# what CI runs on every landing
test: model-test unit-exact unit-mutants fill-spacing function place early check_floorplan check_floorplan_fails reset-x reset-x-self-test

model-test:
	python3 -m pytest -q model/test_model.py

# lock, design, bench, mutants and coverage on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# constraints of every mode on the placed design
early: $(FLOW_DIR)/7_detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/7_detail_place.odb --out build/signoff/early

# fill spacing on a small layout, and two layouts the fill stage must reject
fill-spacing:
	tests/fill_spacing/run.sh

reset-x:
	tests/reset_x/run.sh

reset-x-self-test:
	tests/reset_x/run.sh --self-test

# bit-exact and test-mode unit benches, and the survivors they answer
unit-exact:
	tests/unit/run_exact.sh

unit-mutants:
	tests/unit/mutants.sh

# the design review's 40 ppm drift over 251 symbols, too long for CI
drift-long:
	tests/drift_long/run.sh

# hand-off views: each corner's timing view in a session of its own
VIEW_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEWS := $(addprefix $(VIEW_DIR)/,acq_chip.gds acq_chip.lef acq_chip.v acq_chip_pg.v \
  $(foreach corner,$(VIEW_CORNERS),acq_chip_$(corner).lib acq_chip_$(corner).spef) \
  acq_chip_func.sdc acq_chip_shift.sdc acq_chip_capture.sdc)

# timing models without the board's driver and load, which the pads carry
$(VIEW_DIR)/acq_chip_model.sdc: constraints/func.sdc flow/view_sdc.tcl
	tclsh flow/view_sdc.tcl constraints/func.sdc $@

$(VIEW_DIR)/acq_chip_%.lib $(VIEW_DIR)/acq_chip_%.spef: $(FLOW_DIR)/final.odb $(VIEW_DIR)/acq_chip_model.sdc flow/views.tcl flow/view_corner.tcl flow/settings.tcl
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }
	@grep -E '^view |^(worst|Found)' $(FLOW_DIR)/views_$*.log

$(VIEW_DIR)/acq_chip.lef $(VIEW_DIR)/acq_chip.v $(VIEW_DIR)/acq_chip_pg.v $(VIEW_DIR)/acq_chip_func.sdc $(VIEW_DIR)/acq_chip_shift.sdc $(VIEW_DIR)/acq_chip_capture.sdc &: $(FLOW_DIR)/final.odb flow/views_abstract.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON)
	$(OPENROAD) flow/views_abstract.tcl > $(FLOW_DIR)/views_abstract.log 2>&1 || { tail -20 $(FLOW_DIR)/views_abstract.log; exit 1; }

$(VIEW_DIR)/acq_chip.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEWS)
	ls -l $(VIEWS)

# Read every view back in a fresh session. The check must reject a copy of
# the views with a truncated Liberty file.
views-check:
	FLOW_CPUS=$(FLOW_CPUS) scripts/check_views.sh $(VIEW_DIR)

views-check-fails:
	rm -rf $(FLOW_DIR)/views_bad
	mkdir -p $(FLOW_DIR)/views_bad
	for view in $(notdir $(VIEWS)); do ln -s $(abspath $(VIEW_DIR))/$$view $(FLOW_DIR)/views_bad/$$view; done
	rm $(FLOW_DIR)/views_bad/acq_chip_typical.lib
	head -c 12000 $(VIEW_DIR)/acq_chip_typical.lib > $(FLOW_DIR)/views_bad/acq_chip_typical.lib
	@if FLOW_CPUS=$(FLOW_CPUS) scripts/check_views.sh $(FLOW_DIR)/views_bad files model > $(FLOW_DIR)/views_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/views_bad.log; echo "views-check accepted a truncated Liberty file"; exit 1; \
	fi; \
	cat $(FLOW_DIR)/views_bad.log; \
	if grep -q 'FAIL model_typical' $(FLOW_DIR)/views_bad.log && grep -q 'PASS acq_chip.lef and acq_chip_slow.lib' $(FLOW_DIR)/views_bad.log; then \
	  echo "views-check rejected the truncated acq_chip_typical.lib alone, as it must"; \
	else \
	  echo "views-check did not single out the truncated acq_chip_typical.lib"; exit 1; \
	fi

# Bonding pin-out table of the final database into the Integration notes.
# PINOUT_RUN names the run in the table's heading.
PINOUT_RUN ?=
pinout: $(FLOW_DIR)/final.odb
	PINOUT_RUN="$(PINOUT_RUN)" $(OPENROAD) scripts/pinout.tcl

# The pin-out must refuse a copy of the final database without one IOVSS pad,
# and leave the page it was given as it was.
pinout-fails: $(FLOW_DIR)/final.odb
	$(OPENROAD) scripts/drop_pad.tcl
	@cp doc/integration.rst $(FLOW_DIR)/bad_dropped_pad.rst
	@PINOUT_ODB=$(FLOW_DIR)/bad_dropped_pad.odb PINOUT_DOC=$(FLOW_DIR)/bad_dropped_pad.rst $(OPENROAD) scripts/pinout.tcl > $(FLOW_DIR)/bad_dropped_pad.log 2>&1; \
	status=$$?; grep -E '^FAIL|^pinout:' $(FLOW_DIR)/bad_dropped_pad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pads by kind .*IOVSS 3' $(FLOW_DIR)/bad_dropped_pad.log && cmp -s doc/integration.rst $(FLOW_DIR)/bad_dropped_pad.rst; then \
	  echo "pinout refused the database without an IOVSS pad, as it must"; \
	else \
	  echo "pinout did not refuse the database without an IOVSS pad"; exit 1; \
	fi

# The full sign-off: the command in the main configuration, power and IR
# of the shift workload, and the project's own scripts on the final layout.
# Every part runs, and the target fails if any of them failed.
# The three parts run side by side.
signoff: views
	status=0; \
	$(MAKE) signoff-run & run=$$!; \
	$(MAKE) signoff-shift & shift=$$!; \
	$(MAKE) signoff-scripts & scripts=$$!; \
	wait $$run || status=1; \
	wait $$shift || status=1; \
	wait $$scripts || status=1; \
	exit $$status

# the full run writes its figures to runs/signoff.csv
signoff-run:
	$(SIGNOFF) --record --out build/signoff/full

signoff-shift:
	$(SIGNOFF) -D workload=shift -D power_mode=shift --only power,ir --out build/signoff/shift

signoff-scripts: $(FLOW_DIR)/final.odb
	status=0; \
	CHECK_ODB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) scan-shift-fails || status=1; \
	$(MAKE) stagger-check || status=1; \
	$(MAKE) stagger-check-fails || status=1; \
	$(MAKE) scan-enable-check || status=1; \
	$(MAKE) scan-enable-check-fails || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) reset-x-self-test || status=1; \
	exit $$status

# Results page of a full sign-off into doc/results.rst, with its drop maps in
# runs/. RESULTS_RUN and RESULTS_COMMIT name the run and commit in every table.
RESULTS_RUN ?=
RESULTS_COMMIT ?=
RESULTS_FULL ?= build/signoff/full
RESULTS_SHIFT ?= build/signoff/shift
RESULTS_BAD := build/results_bad

results:
	python3 scripts/results.py --run "$(RESULTS_RUN)" --commit "$(RESULTS_COMMIT)" --full $(RESULTS_FULL) --shift $(RESULTS_SHIFT)

# The page must refuse a copy of the full sign-off whose functional setup
# report at the slow corner is cut short, and write neither page nor maps.
results-fails:
	rm -rf $(RESULTS_BAD) $(RESULTS_BAD).log
	mkdir -p $(RESULTS_BAD)/full
	for part in report.json timing power ir; do cp -rs $(abspath $(RESULTS_FULL))/$$part $(RESULTS_BAD)/full/; done
	rm $(RESULTS_BAD)/full/timing/func/slow_1p08V_125C/setup.rpt
	head -c 20000 $(RESULTS_FULL)/timing/func/slow_1p08V_125C/setup.rpt > $(RESULTS_BAD)/full/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/results.py --run 0 --commit 0000000 --full $(RESULTS_BAD)/full --shift $(RESULTS_SHIFT) \
	  --page $(RESULTS_BAD)/results.rst --images $(RESULTS_BAD)/runs > $(RESULTS_BAD).log 2>&1; then \
	  cat $(RESULTS_BAD).log; echo "results accepted a truncated setup.rpt"; exit 1; \
	fi; \
	cat $(RESULTS_BAD).log; \
	if grep -q '^results: FAIL .*func/slow_1p08V_125C/setup.rpt' $(RESULTS_BAD).log && [ ! -e $(RESULTS_BAD)/results.rst ] && [ ! -e $(RESULTS_BAD)/runs ]; then \
	  echo "results refused the truncated setup.rpt, as it must"; \
	else \
	  echo "results did not single out the truncated setup.rpt"; exit 1; \
	fi
