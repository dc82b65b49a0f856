# Implementation flow from synthesis to the clock tree

BLOCK ?= pictor
NUM_CORES ?= 4
# Each part's design file: the first part's at the root, the derivative's under designs/
DESIGN_JSON ?= $(if $(filter pictor,$(BLOCK)),design.json,designs/$(BLOCK).json)
FLOW_DIR := flow
BUILD_DIR ?= build/$(BLOCK)
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
SDC_FILE ?= constraints/func.sdc
SCAN_SDC ?= constraints/scan.sdc
# The scan chain list that shift checks and the hand-off read; the patched first part reads its base's
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt

# The ADC's abstract and timing views
ADC_VIEWS ?= views/adc_dual10

export BLOCK NUM_CORES DESIGN_JSON FLOW_DIR BUILD_DIR SDC_FILE ADC_VIEWS
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
STAMP := $(FLOW_DIR)/lib/stamp.sh

# Inputs of each stage, besides the database of the stage before
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ADC_FILES := $(wildcard $(ADC_VIEWS)/adc_dual10*.lef $(ADC_VIEWS)/adc_dual10*.lib)
SETUP := $(FLOW_DIR)/$(BLOCK)/setup.tcl $(ADC_FILES)
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(SETUP)
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/floorplan.tcl \
  $(FLOW_DIR)/$(BLOCK)/floorplan.tcl $(FLOW_DIR)/$(BLOCK)/spares.tcl $(SDC_FILE) $(SETUP)
PDN_INPUTS := $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/power.tcl \
  $(FLOW_DIR)/$(BLOCK)/pdn.tcl $(SDC_FILE) $(SETUP)
PLACE_INPUTS := $(FLOW_DIR)/place.tcl $(FLOW_DIR)/$(BLOCK)/region.tcl $(FLOW_DIR)/lib/views.tcl \
  $(FLOW_DIR)/lib/spares.tcl $(FLOW_DIR)/$(BLOCK)/spares.tcl \
  $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/report.tcl \
  $(FLOW_DIR)/lib/layout_image.py $(SDC_FILE) $(SETUP)
CTS_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/corner.tcl $(FLOW_DIR)/lib/views.tcl \
  $(FLOW_DIR)/lib/clock_balance.tcl $(FLOW_DIR)/lib/reset_removal.tcl \
  $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/layout_image.py $(FLOW_DIR)/$(BLOCK)/clock.tcl $(SDC_FILE) $(SCAN_SDC) $(SETUP)

# Repairs against the built tree, each as corner:mode:kind in a session of its own; setup comes
# back last because the hold buffers slow the slow corner
TREE_REPAIRS ?= slow:func:setup slow:scan:setup fast:func:hold fast:scan:hold slow:func:setup

.PHONY: synth floorplan pdn place cts flow-clean FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_cts.odb

# Stamps are remade on every run and change only with their inputs' contents
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(STAMP_DIR) $(LOG_DIR) $(BUILD_DIR)/reports
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(STAMP_DIR)/synth.sha: $(SYNTH_INPUTS)
$(STAMP_DIR)/floorplan.sha: $(BUILD_DIR)/1_synth.v $(FLOORPLAN_INPUTS)
$(STAMP_DIR)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb $(PDN_INPUTS)
$(STAMP_DIR)/place.sha: $(BUILD_DIR)/3_pdn.odb $(PLACE_INPUTS)
$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/4_scan.odb $(CTS_INPUTS)
# The scan stage of scan.mk reports its area with the floorplan helpers
$(STAMP_DIR)/scan.sha: $(FLOW_DIR)/lib/floorplan.tcl

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha
	@echo "Synthesizing $(BLOCK)"
	@start=$$(date +%s); \
	yosys -q -l $(LOG_DIR)/1_synth.log -c $(FLOW_DIR)/synth.tcl > /dev/null || exit 1; \
	echo "1_synth: $$(( $$(date +%s) - start )) s"
	@tail -n 3 $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@echo "Floorplanning $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -n 20 $(LOG_DIR)/2_floorplan.log; exit 1; }; \
	echo "2_floorplan: $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/reports/floorplan_area.txt

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	@echo "Building the power grid of $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl > $(LOG_DIR)/3_pdn.log 2>&1 || { tail -n 20 $(LOG_DIR)/3_pdn.log; exit 1; }; \
	echo "3_pdn: $$(( $$(date +%s) - start )) s"

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place.sha
	@echo "Placing $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/place.tcl > $(LOG_DIR)/4_place.log 2>&1 || { tail -n 20 $(LOG_DIR)/4_place.log; exit 1; }; \
	echo "4_place: $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/reports/4_place.txt

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	@echo "Building the clock tree of $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/cts.tcl > $(LOG_DIR)/5_cts.log 2>&1 || { tail -n 20 $(LOG_DIR)/5_cts.log; exit 1; }; \
	echo "5_cts tree: $$(( $$(date +%s) - start )) s"
	@input=5_cts_tree; repairs="$(TREE_REPAIRS)"; count=$$(echo $$repairs | wc -w); step=0; \
	for repair in $$repairs; do \
	  step=$$((step + 1)); start=$$(date +%s); \
	  output=5_cts_repair_$$step; [ $$step -eq $$count ] && output=5_cts; \
	  IFS=: read corner mode kind <<< "$$repair"; \
	  sdc=$(SDC_FILE); [ $$mode = scan ] && sdc=$(SCAN_SDC); \
	  log=$(LOG_DIR)/5_cts_repair_$${step}_$${corner}_$${mode}_$$kind.log; \
	  CORNER=$$corner MODE=$$mode MODE_SDC=$$sdc REPAIR=$$kind INPUT=$$input OUTPUT=$$output \
	    $(OPENROAD) $(FLOW_DIR)/repair.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep -h "before:\|after:" $$log; \
	  echo "5_cts $$kind $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	  input=$$output; \
	done
	@for mode in func scan; do for corner in slow fast; do \
	  sdc=$(SDC_FILE); [ $$mode = scan ] && sdc=$(SCAN_SDC); \
	  SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner STAGE=5_cts $(OPENROAD) $(FLOW_DIR)/corner.tcl \
	    > $(LOG_DIR)/5_cts_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep "^5_cts" $(LOG_DIR)/5_cts_$${mode}_$$corner.log; \
	done; done
	@cat $(BUILD_DIR)/reports/5_cts_area.txt

flow-clean:
	rm -rf $(BUILD_DIR)
