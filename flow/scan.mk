# Scan stitching between placement and the clock tree

SCAN_INPUTS := $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/lib/views.tcl \
  $(FLOW_DIR)/$(BLOCK)/spares.tcl \
  $(FLOW_DIR)/lib/report.tcl $(SDC_FILE) $(SETUP)

.PHONY: scan scan-shift
scan: $(BUILD_DIR)/4_scan.odb

$(STAMP_DIR)/scan.sha: $(BUILD_DIR)/4_place.odb $(SCAN_INPUTS)

$(BUILD_DIR)/4_scan.odb: $(STAMP_DIR)/scan.sha
	@echo "Stitching the scan chains of $(BLOCK)"
	$(OPENROAD) $(FLOW_DIR)/scan.tcl > $(LOG_DIR)/4_scan.log 2>&1 || { tail -n 20 $(LOG_DIR)/4_scan.log; exit 1; }
	@grep '^chain' $(BUILD_DIR)/reports/scan_chains.txt

# Shift every chain of the stitched netlist
scan-shift: $(BUILD_DIR)/4_scan.odb
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/4_scan.v \
	  --chains $(BUILD_DIR)/reports/scan_chains.txt --out build/scan/shift
