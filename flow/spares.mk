# Spare cell checks and the spare list

SPARE_OUT ?= build/checks/$(BLOCK)/spares
SPARE_SELF_TEST_OUT ?= build/checks/$(BLOCK)/spares_self_test
SPARE_LIST_DIR := $(BUILD_DIR)/reports/spares
# No part carries a metal patch, so no spare may be in use
SPARE_PATCH ?= none

# The self-test reads the stitched placement, which predates the patch, so each of its runs applies
# the patch list in the session first. Give SPARE_SELF_TEST_ODB=$(BUILD_DIR)/6_final.odb and
# SPARE_SELF_TEST_APPLY=0 to run it on the patched layout as it is.
SPARE_SELF_TEST_ODB ?= $(BUILD_DIR)/4_scan.odb
SPARE_SELF_TEST_APPLY ?= 1

.PHONY: check-spares check-spares-self-test spare-list

check-spares:
	env SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_OUT=$(SPARE_OUT) SPARE_PATCH=$(SPARE_PATCH) \
	  $(OPENROAD) scripts/check_spares.tcl

# Run the check on the clean database and on each faulty case
check-spares-self-test: $(SPARE_SELF_TEST_ODB)
	env SPARE_SELF_TEST=1 SPARE_ODB=$(SPARE_SELF_TEST_ODB) SPARE_OUT=$(SPARE_SELF_TEST_OUT) \
	  SPARE_PATCH=$(SPARE_PATCH) SPARE_APPLY_PATCH=$(SPARE_SELF_TEST_APPLY) $(OPENROAD) scripts/check_spares.tcl

# Write the list whatever the check finds, because the hand-off also goes ahead from a layout that
# fails it. The old list is removed first, so a check that stops leaves none behind.
spare-list:
	@rm -f $(SPARE_LIST_DIR)/spares.csv
	@mkdir -p $(BUILD_DIR)/logs
	env SPARE_ODB=$(BUILD_DIR)/6_final.odb SPARE_OUT=$(SPARE_LIST_DIR) SPARE_PATCH=$(SPARE_PATCH) \
	  $(OPENROAD) scripts/check_spares.tcl > $(BUILD_DIR)/logs/spare_list.log 2>&1 || true
	@grep "^check_spares: \(PASS\|FAIL (\)" $(BUILD_DIR)/logs/spare_list.log || { tail -n 20 $(BUILD_DIR)/logs/spare_list.log; exit 1; }
	@test -s $(SPARE_LIST_DIR)/spares.csv && echo "Wrote $(SPARE_LIST_DIR)/spares.csv"

handoff: spare-list
