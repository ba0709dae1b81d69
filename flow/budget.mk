# FLOORPLAN BUDGET
# The vertical routes through the field's channels on a routed layout, and the placed cell area
# and density of each unit, from which an outline's channels and rows are set. Each reads the
# DEF that its variable names.
ROUTES_DEF ?= $(BUILD)/6_final.def
UNITS_DEF ?= $(BUILD)/3_4_place.def
BUDGET_DIR := build/budget

.PHONY: channel-routes unit-budget budget-case
channel-routes:
	python3 flow/channel_routes.py $(ROUTES_DEF) $(SRAM_LEFS)

unit-budget:
	@mkdir -p $(BUDGET_DIR)
	openroad -python -exit flow/unit_budget.py $(UNITS_DEF) > $(BUDGET_DIR)/unit_budget.log 2>&1 \
	  || { grep 'UNITS FAIL' $(BUDGET_DIR)/unit_budget.log || tail -5 $(BUDGET_DIR)/unit_budget.log; exit 1; }
	@sed -n '/^bins of/,/^UNITS PASS/p' $(BUDGET_DIR)/unit_budget.log

# Both fail on a floorplan's DEF, which has no wires and no placed cells.
budget-case: $(FLOORPLAN_DB)
	@mkdir -p $(BUDGET_DIR)
	@if python3 flow/channel_routes.py $(FLOORPLAN_DB:.odb=.def) $(SRAM_LEFS) > $(BUDGET_DIR)/routes.log 2>&1; then \
	  echo "BUDGET CASE FAIL: the channel count passed on an unrouted DEF"; exit 1; fi
	@grep 'CHANNELS FAIL' $(BUDGET_DIR)/routes.log
	@if openroad -python -exit flow/unit_budget.py $(FLOORPLAN_DB:.odb=.def) > $(BUDGET_DIR)/units.log 2>&1; then \
	  echo "BUDGET CASE FAIL: the unit budget passed on an unplaced DEF"; exit 1; fi
	@grep 'UNITS FAIL' $(BUDGET_DIR)/units.log
	@echo "BUDGET CASE PASS: both measures fail on $(FLOORPLAN_DB:.odb=.def)"
