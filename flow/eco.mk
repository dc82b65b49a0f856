# Clock gate branch balance and ECO on the routed database, after the routing stage of back.mk

BALANCE_INPUTS := $(FLOW_DIR)/balance.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/routing.tcl \
  $(FLOW_DIR)/lib/clock_balance.tcl $(SDC_FILE) $(SETUP)

.PHONY: balance
balance: $(BUILD_DIR)/6_balance.odb

$(STAMP_DIR)/balance.sha: $(BUILD_DIR)/6_route.odb $(BALANCE_INPUTS)

# Move each clock gate branch that routing left outside the band by whole buffers, and route again
$(BUILD_DIR)/6_balance.odb: $(STAMP_DIR)/balance.sha
	@echo "Balancing the clock gate branches of $(BLOCK)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/balance.tcl > $(LOG_DIR)/6_balance.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_balance.log; exit 1; }; \
	echo "6_balance: $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/reports/6_balance.txt

# Parasitics to judge the misses by: the routing stage's extraction of the same database, with the
# kit's rules. The stage must not extract in its own session before its edits, because extraction
# drops the router's patches and leaves off-grid wires that the detailed router refuses (DRT-1010).
ECO_SOURCE ?= 6_balance
ECO_SPEF ?= $(BUILD_DIR)/$(ECO_SOURCE).spef
export ECO_SOURCE ECO_SPEF

ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/$(BLOCK)/eco.tcl $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/clock_balance.tcl \
  $(FLOW_DIR)/lib/routing.tcl $(FLOW_DIR)/lib/sram_buffers.tcl $(SDC_FILE) $(SCAN_SDC) $(SETUP)

.PHONY: eco
eco: $(BUILD_DIR)/6_eco.odb

$(STAMP_DIR)/eco.sha: $(BUILD_DIR)/$(ECO_SOURCE).odb $(ECO_INPUTS)

# Patch and route, buffer the SRAM pins that the ECO's own wires took over their limits, then
# judge setup and hold one corner a session
$(BUILD_DIR)/6_eco.odb: $(STAMP_DIR)/eco.sha
	@echo "Applying the ECO to $(BLOCK)"
	@for mode in func scan; do \
	  ECO_HOLD_MODE=$$mode SCAN_SDC=$(SCAN_SDC) $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco_hold_$$mode.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/6_eco_hold_$$mode.log; exit 1; }; \
	  grep "^6_eco hold" $(LOG_DIR)/6_eco_hold_$$mode.log; \
	done
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco.log 2>&1 || { tail -n 20 $(LOG_DIR)/6_eco.log; exit 1; }; \
	echo "6_eco: $$(( $$(date +%s) - start )) s"
	@cat $(BUILD_DIR)/reports/6_eco.txt | head -n 5
	@ECO_SRAM_ROUND=1 $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco_sram.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_eco_sram.log; exit 1; }; \
	grep "^6_eco second round" $(LOG_DIR)/6_eco_sram.log
	@for corner in slow fast; do \
	  ECO_JUDGE_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(LOG_DIR)/6_eco_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/6_eco_$$corner.log; exit 1; }; \
	  grep "^6_eco" $(LOG_DIR)/6_eco_$$corner.log; \
	done

# Run the ECO stage twice more on the routed database and compare what the runs write
.PHONY: eco-repeat
eco-repeat:
	NUM_CORES=$(NUM_CORES) SCAN_SDC=$(SCAN_SDC) scripts/eco_repeat.sh run $(BUILD_DIR) build/eco_repeat
