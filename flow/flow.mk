# Implementation flow through placement

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/func.sdc
FLOW_CPUS ?= 0-2
OPENROAD := QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -no_init -exit
YOSYS := TMPDIR=/tmp taskset -c $(FLOW_CPUS) yosys
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/corner_rc.tcl flow/macro_crossings.tcl
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = $(FLOW_SDC) $(shell sed -n 's/^ *source  *\([^ ]*\).*/\1/p' $(FLOW_SDC))
MODE_SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/test_modes.tcl

export DESIGN_JSON FLOW_SDC FLOW_DIR

# A stage's stamp holds the sha1 of its inputs and is rewritten only when that
# changes, so a stage reruns on new content and never on a new file date.
define input_stamp
	@mkdir -p $(FLOW_DIR)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage into its log, and show the log's end if it fails.
define run_stage
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(FLOW_DIR)/$(1).log 2>&1 || { rm -f $@; tail -n 30 $(FLOW_DIR)/$(1).log; echo "flow: $(1) FAILED, see $(FLOW_DIR)/$(1).log"; exit 1; }; \
	echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan macros pdn scan_replace global_place scan_stitch repair detail_place place cts cts_repair global_route detail_route eco final route check_floorplan check_floorplan_fails flow_clean FORCE
FORCE:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan_replace: $(FLOW_DIR)/5_scan_replace.odb
global_place: $(FLOW_DIR)/6_1_global_place.odb
scan_stitch: $(FLOW_DIR)/6_2_scan_stitch.odb
repair: $(FLOW_DIR)/6_3_repair.odb
detail_place place: $(FLOW_DIR)/7_detail_place.odb
cts: $(FLOW_DIR)/8_1_cts.odb
cts_repair: $(FLOW_DIR)/8_5_func_recheck.odb
global_route: $(FLOW_DIR)/9_global_route.odb
detail_route: $(FLOW_DIR)/10_detail_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final route: $(FLOW_DIR)/final.odb

# 1 synthesis
$(FLOW_DIR)/1_synth.inputs: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_report.tcl flow/settings.tcl FORCE
	$(input_stamp)
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@tclsh flow/synth_report.tcl

# 2 floorplan and pad ring
$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# 3 macros and keep-out
$(FLOW_DIR)/3_macros.inputs: $(FLOW_DIR)/2_floorplan.odb flow/macros.tcl flow/macro_check.tcl $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/3_macros.inputs
	$(call run_stage,3_macros,$(OPENROAD) flow/macros.tcl)

# 4 power grid
$(FLOW_DIR)/4_pdn.inputs: $(FLOW_DIR)/3_macros.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.inputs
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

# 5 scan flip-flops
$(FLOW_DIR)/5_scan_replace.inputs: $(FLOW_DIR)/4_pdn.odb flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/5_scan_replace.odb: $(FLOW_DIR)/5_scan_replace.inputs
	$(call run_stage,5_scan_replace,$(OPENROAD) flow/scan_replace.tcl)

# 6 global placement and scan stitching
$(FLOW_DIR)/6_1_global_place.inputs: $(FLOW_DIR)/5_scan_replace.odb flow/global_place.tcl flow/clock_entry.tcl flow/macro_check.tcl flow/sram_registers.tcl flow/timing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/6_1_global_place.odb: $(FLOW_DIR)/6_1_global_place.inputs
	$(call run_stage,6_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/6_2_scan_stitch.inputs: $(FLOW_DIR)/6_1_global_place.odb flow/scan_stitch.tcl flow/sram_registers.tcl flow/group_balance.tcl flow/group_assign.py $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/6_2_scan_stitch.odb: $(FLOW_DIR)/6_2_scan_stitch.inputs
	$(call run_stage,6_2_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)
	@grep -E '^(chain|scan|group|moved|SRAM) ' $(FLOW_DIR)/6_2_scan_stitch.log

$(FLOW_DIR)/6_3_repair.inputs: $(FLOW_DIR)/6_2_scan_stitch.odb flow/repair.tcl flow/fanout_trees.tcl flow/timing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/6_3_repair.odb: $(FLOW_DIR)/6_3_repair.inputs
	$(call run_stage,6_3_repair,$(OPENROAD) flow/repair.tcl)
	@grep -E '^(before|after) |^(worst slack|tns|buffers) ' $(FLOW_DIR)/6_3_repair.log

# 7 detailed placement and placed timing
$(FLOW_DIR)/7_detail_place.inputs: $(FLOW_DIR)/6_3_repair.odb flow/detail_place.tcl flow/sram_registers.tcl flow/timing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/7_detail_place.odb: $(FLOW_DIR)/7_detail_place.inputs
	$(call run_stage,7_detail_place,$(OPENROAD) flow/detail_place.tcl)
	@cat $(FLOW_DIR)/7_detail_place_units.txt $(FLOW_DIR)/7_detail_place_summary.txt

# 8 clock trees and their timing repair in every mode
$(FLOW_DIR)/8_1_cts.inputs: $(FLOW_DIR)/7_detail_place.odb flow/cts.tcl flow/clock_balance.tcl flow/timing.tcl $(SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/8_1_cts.odb: $(FLOW_DIR)/8_1_cts.inputs
	$(call run_stage,8_1_cts,$(OPENROAD) flow/cts.tcl)
	@grep -E '^clock buffers ' $(FLOW_DIR)/8_1_cts.log

$(FLOW_DIR)/8_2_cts_repair.inputs: $(FLOW_DIR)/8_1_cts.odb flow/cts_repair.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/8_2_cts_repair.odb: $(FLOW_DIR)/8_2_cts_repair.inputs
	$(call run_stage,8_2_cts_repair,$(OPENROAD) flow/cts_repair.tcl)
	@grep -E '^slack |^  func ' $(FLOW_DIR)/8_2_cts_repair.log | tail -3

# 9 global routing and antenna repair
$(FLOW_DIR)/8_3_shift_hold.inputs: $(FLOW_DIR)/8_2_cts_repair.odb flow/test_hold.tcl flow/stagger_trim.tcl flow/scan_enable_delay.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/8_3_shift_hold.odb: $(FLOW_DIR)/8_3_shift_hold.inputs
	$(call run_stage,8_3_shift_hold,TIMING_MODE=shift INPUT_STAGE=8_2_cts_repair OUTPUT_STAGE=8_3_shift_hold $(OPENROAD) flow/test_hold.tcl)
	@grep -E '^slack |^  shift ' $(FLOW_DIR)/8_3_shift_hold.log | tail -3

$(FLOW_DIR)/8_4_capture_hold.inputs: $(FLOW_DIR)/8_3_shift_hold.odb flow/test_hold.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/8_4_capture_hold.odb: $(FLOW_DIR)/8_4_capture_hold.inputs
	$(call run_stage,8_4_capture_hold,TIMING_MODE=capture INPUT_STAGE=8_3_shift_hold OUTPUT_STAGE=8_4_capture_hold $(OPENROAD) flow/test_hold.tcl)
	@grep -E '^slack |^  capture ' $(FLOW_DIR)/8_4_capture_hold.log | tail -3

$(FLOW_DIR)/8_5_func_recheck.inputs: $(FLOW_DIR)/8_4_capture_hold.odb flow/func_recheck.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/8_5_func_recheck.odb: $(FLOW_DIR)/8_5_func_recheck.inputs
	$(call run_stage,8_5_func_recheck,$(OPENROAD) flow/func_recheck.tcl)
	@grep -E '^slack |^  func |^round |removed' $(FLOW_DIR)/8_5_func_recheck.log | tail -8

$(FLOW_DIR)/9_global_route.inputs: $(FLOW_DIR)/8_5_func_recheck.odb flow/global_route.tcl flow/buffer_chains.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/9_global_route.inputs
	$(call run_stage,9_global_route,$(OPENROAD) flow/global_route.tcl)
	@grep -E '^slack |^  func |^antenna|Total|overflow' $(FLOW_DIR)/9_global_route.log | tail -12

# 10 fill cells and detailed routing
$(FLOW_DIR)/10_detail_route.inputs: $(FLOW_DIR)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/10_detail_route.odb: $(FLOW_DIR)/10_detail_route.inputs
	$(call run_stage,10_detail_route,$(OPENROAD) flow/detail_route.tcl)
	@grep -E '^antenna|^unrouted|Total number of violations' $(FLOW_DIR)/10_detail_route.log | tail -6

# 11 timing and antenna ECO on the routed database
$(FLOW_DIR)/11_eco.inputs: $(FLOW_DIR)/10_detail_route.odb flow/eco.tcl flow/buffer_chains.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/11_eco.inputs
	$(call run_stage,11_eco,$(OPENROAD) flow/eco.tcl)
	@sed -n '/^eco summary/,$$p' $(FLOW_DIR)/11_eco.log

# 12 final database, netlist and extracted timing
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/11_eco.odb flow/final.tcl flow/mode.tcl $(MODE_SDC_FILES) $(FLOW_COMMON) FORCE
	$(input_stamp)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	@grep -E '^slack |^  func ' $(FLOW_DIR)/final.log | tail -3

# floorplan and scan targets on the placed design
check_floorplan: $(FLOW_DIR)/7_detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a copy of the placed design with one macro turned
# and a signal wire in the keep-out.
check_floorplan_fails: $(FLOW_DIR)/7_detail_place.odb
	$(OPENROAD) scripts/rotate_macro.tcl
	@CHECK_ODB=$(FLOW_DIR)/bad_rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/bad_rotated_macro.log 2>&1; \
	status=$$?; grep -E '^FAIL .*(orientation|signal wire)' $(FLOW_DIR)/bad_rotated_macro.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*orientation R180' $(FLOW_DIR)/bad_rotated_macro.log \
	  && grep -q '^FAIL keep-out holds no signal wire below TopMetal1 (1 found)' $(FLOW_DIR)/bad_rotated_macro.log; then \
	  echo "check_floorplan rejected the rotated macro and the wire in the keep-out, as it must"; \
	else \
	  echo "check_floorplan did not reject the rotated macro and the wire in the keep-out"; exit 1; \
	fi

flow_clean:
	rm -rf $(FLOW_DIR)/[1-9]_* $(FLOW_DIR)/1[01]_* $(FLOW_DIR)/final* $(FLOW_DIR)/*.inputs $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/placed.png
