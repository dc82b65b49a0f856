# Routing and final layout, after the clock tree of flow.mk

ADC_GDS := $(ADC_BUILD)/adc_dual10.gds
export PYTHON_EXE ADC_GDS

ROUTE_INPUTS := $(FLOW_DIR)/route.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/report.tcl \
  $(FLOW_DIR)/lib/routing.tcl $(FLOW_DIR)/lib/congestion_map.tcl $(FLOW_DIR)/lib/heatmap_image.py \
  $(SDC_FILE) $(SETUP)
FINAL_INPUTS := $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/gds.py \
  $(FLOW_DIR)/lib/layout_image.py $(ADC_GDS) $(SDC_FILE) $(SETUP)

.PHONY: route final check-adc-keepout check-adc-supply check-wide-space check-pad-join clock-report
route: $(BUILD_DIR)/6_route.odb
final: $(BUILD_DIR)/6_final.gds

$(STAMP_DIR)/route.sha: $(BUILD_DIR)/5_cts.odb $(ROUTE_INPUTS)
FINAL_SOURCE ?= 6_eco
export FINAL_SOURCE
$(STAMP_DIR)/final.sha: $(BUILD_DIR)/$(FINAL_SOURCE).odb $(FINAL_INPUTS)

$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/route.sha
	@echo "Routing $(BLOCK)"
	$(OPENROAD) $(FLOW_DIR)/route.tcl > $(LOG_DIR)/6_route.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_route.log; exit 1; }
	@cat $(BUILD_DIR)/reports/6_route.txt

# The final database, DEF and netlist from the ECO or patch stage's database, then the layout with seal
# ring and fill
$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/final.sha
	@echo "Writing the final layout of $(BLOCK)"
	$(OPENROAD) $(FLOW_DIR)/finish.tcl > $(LOG_DIR)/6_final.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_final.log; exit 1; }
	@cat $(BUILD_DIR)/reports/6_final_density.txt

# Own checks on the routed layout
check-adc-keepout: $(BUILD_DIR)/6_final.gds
	openroad -python -exit scripts/check_adc_keepout.py $<

check-adc-supply: $(BUILD_DIR)/6_final.gds
	openroad -python -exit scripts/check_adc_supply.py $<

check-wide-space: $(BUILD_DIR)/6_final.gds
	python3 scripts/check_wide_space.py --level $(BLOCK) --build $(BUILD_DIR)

check-pad-join: $(BUILD_DIR)/6_final.gds
	openroad -python -exit -no_init scripts/check_pad_join.py --level $(BLOCK) --build $(BUILD_DIR)

clock-report: $(BUILD_DIR)/6_final.gds
	openroad -exit -no_init scripts/clock_report.tcl
