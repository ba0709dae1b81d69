# FLOORPLAN BUDGET
# The vertical routes through the field's channels on a routed layout, the placed cell area and
# density of each unit, from which an outline's channels and rows are set, and the pins by group.
# Each reads the DEF that its variable names.
ROUTES_DEF ?= $(BUILD)/6_final.def
UNITS_DEF ?= $(BUILD)/3_4_place.def
BUDGET_DIR := build/budget

PINS_DEF ?= $(BUILD)/6_final.def

.PHONY: channel-routes unit-budget pin-table budget-case
channel-routes:
	python3 flow/channel_routes.py $(ROUTES_DEF) $(SRAM_LEFS)

unit-budget:
	@mkdir -p $(BUDGET_DIR)
	openroad -python -exit flow/unit_budget.py $(UNITS_DEF) > $(BUDGET_DIR)/unit_budget.log 2>&1 \
	  || { grep 'UNITS FAIL' $(BUDGET_DIR)/unit_budget.log || tail -5 $(BUDGET_DIR)/unit_budget.log; exit 1; }
	@sed -n '/^bins of/,/^UNITS PASS/p' $(BUDGET_DIR)/unit_budget.log

# The pins by group with their edge, span and layer, for the integration notes.
pin-table:
	python3 flow/pin_table.py $(PINS_DEF)

# The measures fail on a floorplan's DEF, which has no wires and no placed cells, and the pin table
# on one without its pins.
budget-case: $(FLOORPLAN_DB)
	@mkdir -p $(BUDGET_DIR)
	@if python3 flow/channel_routes.py $(FLOORPLAN_DB:.odb=.def) $(SRAM_LEFS) > $(BUDGET_DIR)/routes.log 2>&1; then \
	  echo "BUDGET CASE FAIL: the channel count passed on an unrouted DEF"; exit 1; fi
	@grep 'CHANNELS FAIL' $(BUDGET_DIR)/routes.log
	@if openroad -python -exit flow/unit_budget.py $(FLOORPLAN_DB:.odb=.def) > $(BUDGET_DIR)/units.log 2>&1; then \
	  echo "BUDGET CASE FAIL: the unit budget passed on an unplaced DEF"; exit 1; fi
	@grep 'UNITS FAIL' $(BUDGET_DIR)/units.log
	@sed '/^PINS /,/^END PINS/d' $(FLOORPLAN_DB:.odb=.def) > $(BUDGET_DIR)/no_pins.def
	@if python3 flow/pin_table.py $(BUDGET_DIR)/no_pins.def > $(BUDGET_DIR)/pins.log 2>&1; then \
	  echo "BUDGET CASE FAIL: the pin table passed on a DEF without pins"; exit 1; fi
	@grep 'PINS FAIL' $(BUDGET_DIR)/pins.log
	@echo "BUDGET CASE PASS: every measure fails on its bad input"
