# ECO on the routed database, after the routing stage of back.mk

# Slow-corner parasitics to judge the misses by. Empty by default: the stage then extracts its
# own with the kit's rules from the routed database, so that no older run's parasitics are read
ECO_SPEF ?=
export ECO_SPEF

ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/$(BLOCK)/eco.tcl $(FLOW_DIR)/lib/views.tcl \
  $(FLOW_DIR)/lib/routing.tcl $(SDC_FILE) $(SETUP)

.PHONY: eco
eco: $(BUILD_DIR)/6_eco.odb

$(STAMP_DIR)/eco.sha: $(BUILD_DIR)/6_route.odb $(ECO_INPUTS)

# Patch and route, then judge setup and hold one corner a session
$(BUILD_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sha
	@echo "Applying the ECO to $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_eco.log; exit 1; }; \
	echo "6_eco: $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/reports/6_eco.txt | head -n 5
	@for corner in slow fast; do \
	  ECO_JUDGE_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/6_eco_$$corner.log; exit 1; }; \
	  grep "^6_eco" $(LOG_DIR)/6_eco_$$corner.log; \
	done
