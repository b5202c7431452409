ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLACED_ODB = $(ROOT)/build/ogm_slice/results/asap7/ogm_slice/base/3_place.odb
TEST_DIR = $(ROOT)/build/ogm_slice/tests
MOVED_ODB = $(TEST_DIR)/moved_macro.odb

.PHONY: check-floorplan check-floorplan-moved-macro

check-floorplan:
	SLICE_ODB=$(PLACED_ODB) openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

# The check must reject the database with one macro moved, on the macro
# items, and not by failing to read it.
check-floorplan-moved-macro: $(MOVED_ODB)
	SLICE_ODB=$(MOVED_ODB) openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl \
	  > $(TEST_DIR)/moved_macro.log 2>&1; test $$? -eq 1
	grep -E '^FAIL +macro_' $(TEST_DIR)/moved_macro.log

$(MOVED_ODB): $(PLACED_ODB) $(ROOT)/tests/cases/moved_macro.tcl
	mkdir -p $(TEST_DIR)
	PLACED_ODB=$(PLACED_ODB) MOVED_ODB=$@ openroad -no_init -exit $(ROOT)/tests/cases/moved_macro.tcl
