# Hand-off set, pad list and the ADC's own checks, on the closing layout

# Each part's set, views and pad list, named for its level
SIGNOFF_DIR ?= build/signoff/$(BLOCK)
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
HANDOFF_DIR ?= build/handoff/$(BLOCK)
CHIP_VIEWS ?= build/handoff_views/$(BLOCK)
PAD_LIST ?= $(if $(filter pictor,$(BLOCK)),doc/pad_list.rst,doc/pad_list_$(BLOCK).rst)
CHIP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHIP_MODELS := $(addprefix chip-model-,$(CHIP_CORNERS))

# Every part's final layout, for the library that holds them all
LIBRARY_PARTS ?= pictor pictor8
LIBRARY_GDS := $(foreach part,$(LIBRARY_PARTS),build/$(part)/6_final.gds)
LIBRARY_REPORT ?= $(dir $(HANDOFF_DIR))library_check.txt
LIBRARY_CHECK = $(PYTHON_EXE) scripts/library_check.py --gds $(LIBRARY_GDS) --report $(LIBRARY_REPORT)

.PHONY: handoff handoff-merge check-library pad-list check-adc-isolation check-adc-interface chip-views chip-lef \
  $(CHIP_MODELS) check-chip-views

# The layout, netlist and parasitics are inputs here, never targets: a missing one must stop the
# hand-off rather than start a flow run. RUN_NAME names the run in the manifest (local if unset).
# The part's set is written first and the library check of all parts follows, so make handoff
# fails while any part's final layout is missing or clashes with another's.
handoff: chip-views
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD_DIR) --signoff $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG) \
	  --chip-views $(CHIP_VIEWS) --scan-chains $(SCAN_CHAINS) --pad-list $(PAD_LIST) --out $(HANDOFF_DIR)
	$(LIBRARY_CHECK)

# Load every part's final layout into one library and fail on a shared cell name whose contents differ
handoff-merge:
	$(LIBRARY_CHECK)

# Run the library check on its faulty cases
check-library:
	$(PYTHON_EXE) scripts/library_check.py --self-test --self-test-dir build/checks/library_check_self_test

# Write the chip's abstract and timing models from the closing layout
chip-views: chip-lef $(CHIP_MODELS)

chip-lef:
	$(PYTHON_EXE) scripts/chip_lef.py --odb $(BUILD_DIR)/6_final.odb --macro $(BLOCK) --out $(CHIP_VIEWS)/$(BLOCK).lef

# Model each corner in a session of its own, because with several corners loaded the fast model
# takes the slow delays. make -j3 runs the three side by side.
$(CHIP_MODELS): chip-model-%:
	@mkdir -p $(CHIP_VIEWS)
	@echo "Modelling $(BLOCK) at $*"
	@env CORNER=$* VIEWS_DIR=$(CHIP_VIEWS) SIGNOFF_DIR=$(SIGNOFF_DIR) $(OPENROAD) scripts/chip_timing_model.tcl \
	  > $(CHIP_VIEWS)/$(BLOCK)_$*.log 2>&1 || { tail -n 20 $(CHIP_VIEWS)/$(BLOCK)_$*.log; exit 1; }
	@grep "^chip_timing_model:" $(CHIP_VIEWS)/$(BLOCK)_$*.log

# Run the view check on its faulty cases
check-chip-views:
	$(PYTHON_EXE) scripts/check_chip_views.py --self-test

# Write the part's committed pad list again from its closing layout
pad-list:
	$(PYTHON_EXE) scripts/pad_list.py --odb $(BUILD_DIR)/6_final.odb --gds $(BUILD_DIR)/6_final.gds \
	  --sdc $(SDC_FILE) --scan-sdc $(SCAN_SDC) --config $(SIGNOFF_CONFIG) --work build/pad_list/$(BLOCK) --out $(PAD_LIST)

check-adc-isolation:
	openroad -python -exit scripts/check_adc_isolation.py $(BUILD_DIR)/6_final.odb

check-adc-interface:
	$(PYTHON_EXE) scripts/check_adc_interface.py --netlist $(BUILD_DIR)/6_final.v --odb $(BUILD_DIR)/6_final.odb \
	  --timing $(SIGNOFF_DIR)/timing --parasitics $(SIGNOFF_DIR)/parasitics --sdc $(SDC_FILE)
