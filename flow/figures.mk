# Layout pictures for the documents

FIGURE_DIR ?= doc/figures
FIGURE_BUILD ?= $(BUILD_DIR)/figures
DENSITY_BIN ?= 20
CONGESTION_TABLE ?= $(BUILD_DIR)/reports/6_global_route_congestion.csv

DUMP_LAYOUT := openroad -python -exit -threads 1 scripts/figures/dump_layout.py
DRAW_FIGURE := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/figures/draw_figures.py

.PHONY: figures spare-figure

# Draw from the databases that the build folder holds. The target runs no flow stage, so run it
# after make final.
figures:
	@mkdir -p $(FIGURE_BUILD) $(FIGURE_DIR)
	@for stage in 3_pdn 6_final 6_global_route; do \
	  test -f $(BUILD_DIR)/$$stage.odb || { echo "figures: $(BUILD_DIR)/$$stage.odb is missing"; exit 1; }; \
	done
	@test -f $(CONGESTION_TABLE) || { echo "figures: $(CONGESTION_TABLE) is missing"; exit 1; }
	$(DUMP_LAYOUT) $(BUILD_DIR)/3_pdn.odb $(FIGURE_BUILD)/3_pdn.json
	$(DUMP_LAYOUT) --bin $(DENSITY_BIN) $(BUILD_DIR)/6_final.odb $(FIGURE_BUILD)/6_final.json
	$(DUMP_LAYOUT) $(BUILD_DIR)/6_global_route.odb $(FIGURE_BUILD)/6_global_route.json
	$(DRAW_FIGURE) -rd figure=floorplan -rd layout=$(FIGURE_BUILD)/3_pdn.json \
	  -rd image=$(FIGURE_DIR)/floorplan.png
	$(DRAW_FIGURE) -rd figure=density -rd layout=$(FIGURE_BUILD)/6_final.json \
	  -rd image=$(FIGURE_DIR)/placement_density.png
	$(DRAW_FIGURE) -rd figure=congestion -rd layout=$(FIGURE_BUILD)/6_global_route.json \
	  -rd table=$(CONGESTION_TABLE) -rd image=$(FIGURE_DIR)/congestion.png

# Draw the spare clusters and their 160 um reach over the final layout
SPARE_LIST ?= $(BUILD_DIR)/reports/spares/spares.csv
FIGURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach size,512x32 256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
  $(ADC_VIEWS)/adc_dual10.lef

spare-figure: spare-list
	@test -f $(BUILD_DIR)/6_final.def || { echo "spare-figure: $(BUILD_DIR)/6_final.def is missing"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/figures/spare_grid.py -rd source=$(BUILD_DIR)/6_final.def \
	  -rd lefs="$(FIGURE_LEFS)" -rd spares=$(SPARE_LIST) -rd image=$(FIGURE_DIR)/spares.png -rd width=1000

# Draw the patch region of metal revision 1: the touched nets' wiring that the patch removed, kept and
# added, from the base and patched final databases. scripts/figures/dump_layout.py compares the two,
# and scripts/figures/draw_figures.py draws doc/figures/patch_region.png. The target runs no flow
# stage, so run it after make patch final.
PATCH_FIGURE_BASE ?= $(BASE_BUILD)/6_final.odb
PATCH_FIGURE_PLAN ?= $(PATCH_DIR)/plan.json

.PHONY: patch-figure

patch-figure:
	@for input in $(BUILD_DIR)/6_final.odb $(PATCH_FIGURE_BASE) $(PATCH_FIGURE_PLAN); do \
	  test -f $$input || { echo "patch-figure: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(FIGURE_BUILD) $(FIGURE_DIR)
	$(DUMP_LAYOUT) --base $(PATCH_FIGURE_BASE) --plan $(PATCH_FIGURE_PLAN) $(BUILD_DIR)/6_final.odb \
	  $(FIGURE_BUILD)/patch_region.json
	$(DRAW_FIGURE) -rd figure=patch -rd layout=$(FIGURE_BUILD)/patch_region.json \
	  -rd image=$(FIGURE_DIR)/patch_region.png
