# Metal revision 1 on release 1.2's layout. Release 1.3's layout (route-13) came from these targets
# at commit ee2c4d3; the first part is now built by the flow from its RTL like the second, so
# make signoff and the landing checks use none of them.

# Release 1.2's commit and its thread count, which the base must repeat exactly
BASE_COMMIT := edd42a376f7a07201ba7813d8fa0646d1afae9ae
BASE_THREADS := 8
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_SRC)/build/pictor
BASE_SUMS := $(FLOW_DIR)/revision1/base.sha256
PATCH_DIR := $(BUILD_DIR)/patch
PATCH_REPEAT_DIR := build/patch_repeat
PATCH_CHANGES := $(FLOW_DIR)/revision1/changes.txt
PATCH_SCRIPT := $(FLOW_DIR)/revision1/patch.py
PATCH_INPUTS := $(PATCH_SCRIPT) $(PATCH_CHANGES) $(FLOW_DIR)/revision1/judge.tcl $(FLOW_DIR)/lib/views.tcl $(SETUP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATCH_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PATCH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(ADC_VIEWS)/adc_dual10.lef
export PATCH_TECH_LEF PATCH_LEFS

.PHONY: base patch patch-repeat

# Build release 1.2's layout from its own commit and stop unless it is route-12's, byte for byte.
# The sub-make starts from a clean environment, because this make exports its own flow settings.
base: $(BASE_DIR)/base.ok

$(BASE_DIR)/base.ok: FORCE
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "base: commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	@if [ "$$(cat $(BASE_SRC)/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: extracting $(BASE_COMMIT)"; \
	  rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) && echo $(BASE_COMMIT) > $(BASE_SRC)/.commit; \
	fi
	@echo "base: building release 1.2's layout on $(BASE_THREADS) threads"
	@cd $(BASE_SRC) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BLOCK -u NUM_CORES -u DESIGN_JSON \
	  -u FLOW_DIR -u BUILD_DIR -u SDC_FILE -u ADC_VIEWS -u FINAL_SOURCE -u ECO_SOURCE -u ECO_SPEF -u ADC_GDS \
	  $(MAKE) final NUM_CORES=$(BASE_THREADS)
	@$(FLOW_DIR)/revision1/base_check.sh $(BASE_SUMS) $(BASE_BUILD)
	@touch $@

# Patch the base in a scripted stage: reconnect, route the touched nets alone, splice
$(STAMP_DIR)/patch.sha: $(BASE_DIR)/base.ok $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.def $(PATCH_INPUTS)

patch: $(BUILD_DIR)/6_patch.odb

$(BUILD_DIR)/6_patch.odb: $(STAMP_DIR)/patch.sha
	@echo "Patching $(BLOCK) in metal"
	@$(FLOW_DIR)/revision1/patch.sh $(BASE_BUILD) $(PATCH_DIR) $(BUILD_DIR) $(PATCH_CHANGES)
	@echo "Extracting the patched layout"
	@$(OPENROAD) $(FLOW_DIR)/revision1/judge.tcl > $(LOG_DIR)/6_patch_extract.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_patch_extract.log; exit 1; }
	@for mode in func scan; do for corner in slow fast; do \
	  PATCH_MODE=$$mode PATCH_CORNER=$$corner SCAN_SDC=$(SCAN_SDC) $(OPENROAD) $(FLOW_DIR)/revision1/judge.tcl \
	    > $(LOG_DIR)/6_patch_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_patch_$${mode}_$$corner.log; exit 1; }; \
	  grep "^6_patch" $(LOG_DIR)/6_patch_$${mode}_$$corner.log; \
	done; done

# Run the patch stage a second time from the same base and compare what both runs write
patch-repeat: $(BUILD_DIR)/6_patch.odb
	@$(FLOW_DIR)/revision1/patch.sh $(BASE_BUILD) $(PATCH_REPEAT_DIR)/patch $(PATCH_REPEAT_DIR) $(PATCH_CHANGES)
	@cmp $(BUILD_DIR)/6_patch.def $(PATCH_REPEAT_DIR)/6_patch.def && \
	  echo "patch-repeat: both runs wrote the same 6_patch.def"

# List the GDS layers whose shapes differ between the base and the patched layout
.PHONY: mask-list
mask-list:
	$(PYTHON_EXE) scripts/mask_list.py --base $(BASE_BUILD)/6_final.gds --patched $(BUILD_DIR)/6_final.gds \
	  --patch-layers --csv $(BUILD_DIR)/reports/mask_list.csv --table $(BUILD_DIR)/reports/mask_list.rst
