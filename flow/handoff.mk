# Hand-off set, pad list and the ADC's own checks, on the closing layout

SIGNOFF_DIR ?= build/signoff/$(BLOCK)
HANDOFF_DIR ?= build/handoff
CHIP_VIEWS ?= build/handoff_views
CHIP_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHIP_MODELS := $(addprefix chip-model-,$(CHIP_CORNERS))

.PHONY: handoff pad-list check-adc-isolation check-adc-interface chip-views chip-lef $(CHIP_MODELS) check-chip-views

# The layout, netlist and parasitics are inputs here, never targets: a missing one must stop the
# hand-off rather than start a flow run. RUN_NAME names the run in the manifest (local if unset).
handoff: chip-views
	$(PYTHON_EXE) scripts/handoff.py --build $(BUILD_DIR) --signoff $(SIGNOFF_DIR) --chip-views $(CHIP_VIEWS) \
	  --scan-chains $(SCAN_CHAINS) --out $(HANDOFF_DIR)

# Write the chip's abstract and timing models from the closing layout
chip-views: chip-lef $(CHIP_MODELS)

chip-lef:
	$(PYTHON_EXE) scripts/chip_lef.py --odb $(BUILD_DIR)/6_final.odb --out $(CHIP_VIEWS)/pictor.lef

# Model each corner in a session of its own, because with several corners loaded the fast model
# takes the slow delays. make -j3 runs the three side by side.
$(CHIP_MODELS): chip-model-%:
	@mkdir -p $(CHIP_VIEWS)
	@echo "Modelling pictor at $*"
	@env CORNER=$* VIEWS_DIR=$(CHIP_VIEWS) SIGNOFF_DIR=$(SIGNOFF_DIR) $(OPENROAD) scripts/chip_timing_model.tcl \
	  > $(CHIP_VIEWS)/pictor_$*.log 2>&1 || { tail -n 20 $(CHIP_VIEWS)/pictor_$*.log; exit 1; }
	@grep "^chip_timing_model:" $(CHIP_VIEWS)/pictor_$*.log

# Run the view check on its faulty cases
check-chip-views:
	$(PYTHON_EXE) scripts/check_chip_views.py --self-test

# Write the committed pad list again from the closing layout
pad-list:
	$(PYTHON_EXE) scripts/pad_list.py --odb $(BUILD_DIR)/6_final.odb --gds $(BUILD_DIR)/6_final.gds \
	  --sdc $(SDC_FILE) --scan-sdc $(SCAN_SDC) --work build/pad_list --out doc/pad_list.rst

check-adc-isolation:
	openroad -python -exit scripts/check_adc_isolation.py $(BUILD_DIR)/6_final.odb

check-adc-interface:
	$(PYTHON_EXE) scripts/check_adc_interface.py --netlist $(BUILD_DIR)/6_final.v --odb $(BUILD_DIR)/6_final.odb \
	  --timing $(SIGNOFF_DIR)/timing --parasitics $(SIGNOFF_DIR)/parasitics --sdc $(SDC_FILE)
