# Spare cell checks and the spare list

SPARE_OUT ?= build/checks/spares
SPARE_SELF_TEST_OUT ?= build/checks/spares_self_test
SPARE_LIST_DIR := $(BUILD_DIR)/reports/spares

.PHONY: check-spares check-spares-self-test spare-list

check-spares:
	env SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_OUT=$(SPARE_OUT) $(OPENROAD) scripts/check_spares.tcl

# Run the check on the stitched placement, as it is and with each faulty case
check-spares-self-test: $(BUILD_DIR)/4_scan.odb
	env SPARE_SELF_TEST=1 SPARE_ODB=$(BUILD_DIR)/4_scan.odb SPARE_OUT=$(SPARE_SELF_TEST_OUT) \
	  $(OPENROAD) scripts/check_spares.tcl

# Write the list whatever the check finds, because the hand-off also goes ahead from a layout that
# fails it. The old list is removed first, so a check that stops leaves none behind.
spare-list:
	@rm -f $(SPARE_LIST_DIR)/spares.csv
	@mkdir -p $(BUILD_DIR)/logs
	env SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_OUT=$(SPARE_LIST_DIR) $(OPENROAD) scripts/check_spares.tcl \
	  > $(BUILD_DIR)/logs/spare_list.log 2>&1 || true
	@grep "^check_spares: \(PASS\|FAIL (\)" $(BUILD_DIR)/logs/spare_list.log || { tail -n 20 $(BUILD_DIR)/logs/spare_list.log; exit 1; }
	@test -s $(SPARE_LIST_DIR)/spares.csv && echo "Wrote $(SPARE_LIST_DIR)/spares.csv"

handoff: spare-list
