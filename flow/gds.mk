# GDS stage: stream-out, seal ring and fill

GDS_CPUS ?= $(FLOW_CPUS)
GDS_PYTHON := taskset -c $(GDS_CPUS) $(PYTHON_EXE)
SEAL_RING_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
KLAYOUT_SG13G2 := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout taskset -c $(GDS_CPUS) klayout -n sg13g2 -zz

.PHONY: gds gds_clean

gds: $(FLOW_DIR)/final.gds

# DEF of the final database
$(FLOW_DIR)/final_def.inputs: $(FLOW_DIR)/final.odb flow/write_def.tcl flow/settings.tcl FORCE
	$(input_stamp)
$(FLOW_DIR)/final.def: $(FLOW_DIR)/final_def.inputs
	$(call run_stage,final_def,$(OPENROAD) flow/write_def.tcl)

# The seal ring is drawn to the die outline of the DEF.
$(FLOW_DIR)/seal_ring.inputs: $(FLOW_DIR)/final.def $(SEAL_RING_SCRIPT) FORCE
	$(input_stamp)
$(FLOW_DIR)/seal_ring.gds: $(FLOW_DIR)/seal_ring.inputs
	$(call run_stage,seal_ring,side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit}' $(FLOW_DIR)/final.def); \
	  echo "die side $$side um"; \
	  $(KLAYOUT_SG13G2) -r $(SEAL_RING_SCRIPT) -rd width=$$side -rd height=$$side -rd output=$(abspath $@))

# cell layouts merged into the DEF, with the seal ring
$(FLOW_DIR)/final_merged.inputs: $(FLOW_DIR)/final.def $(FLOW_DIR)/seal_ring.gds flow/stream.py flow/settings.tcl FORCE
	$(input_stamp)
$(FLOW_DIR)/final_merged.gds: $(FLOW_DIR)/final_merged.inputs
	$(call run_stage,final_merged,$(GDS_PYTHON) flow/stream.py $(FLOW_DIR)/final.def $@ $(FLOW_DIR)/seal_ring.gds)
	@grep -E '^stream: [0-9]+ (vias|ports)' $(FLOW_DIR)/final_merged.log

# density fill
$(FLOW_DIR)/final_gds.inputs: $(FLOW_DIR)/final_merged.gds $(FLOW_DIR)/final.def flow/fill.py FORCE
	$(input_stamp)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.inputs
	$(call run_stage,final_gds,$(GDS_PYTHON) flow/fill.py $(FLOW_DIR)/final_merged.gds $(FLOW_DIR)/final.def $@)
	@grep -E '^fill: (layer|density)' $(FLOW_DIR)/final_gds.log

gds_clean:
	rm -f $(FLOW_DIR)/final.def $(FLOW_DIR)/seal_ring.gds $(FLOW_DIR)/final_merged.gds $(FLOW_DIR)/final.gds \
	  $(FLOW_DIR)/final_def.inputs $(FLOW_DIR)/seal_ring.inputs $(FLOW_DIR)/final_merged.inputs $(FLOW_DIR)/final_gds.inputs
