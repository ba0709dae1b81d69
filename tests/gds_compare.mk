# METAL-ONLY LAYER CHECK
# Metal revision 1 against the saturating revision that it changes. The two layouts are named
# without rules, so that the check never starts a rebuild of either. A missing or unreadable file
# fails the check.
GDS_BEFORE ?= $(SAT_GDS)
GDS_AFTER ?= $(M1_GDS)
GDS_COMPARE_DIR ?= build/gds_compare
GDS_COMPARE_OUT ?= $(GDS_COMPARE_DIR)/layers.txt
COMPARE_GDS := klayout -zz -r tests/compare_gds_layers.py
GDS_CASE_DIR = $(GDS_COMPARE_DIR)/cases

.PHONY: gds-compare gds-compare-case

gds-compare:
	@mkdir -p $(dir $(GDS_COMPARE_OUT))
	$(COMPARE_GDS) -rd before=$(GDS_BEFORE) -rd after=$(GDS_AFTER) -rd out=$(GDS_COMPARE_OUT)

# BAD AND GOOD COPIES
# Arguments: case name, changed copy, expected exit status and a line that the table or log must
# hold. Exit 3 means that a forbidden layer differs, and 2 that an input could not be compared.
expect_compare = $(COMPARE_GDS) -rd before=$(GDS_AFTER) -rd after=$(2) -rd out=$(GDS_CASE_DIR)/$(1).txt \
  > $(GDS_CASE_DIR)/$(1).log 2>&1; status=$$?; \
  if test $$status -eq $(3) && grep -qE '$(4)' $(GDS_CASE_DIR)/$(1).log; then \
    echo "gds case $(1): exit $$status as expected"; \
  else \
    echo "GDS CASE FAIL: $(1) gave exit $$status"; tail -4 $(GDS_CASE_DIR)/$(1).log; exit 1; \
  fi

gds-compare-case:
	@mkdir -p $(GDS_CASE_DIR)
	klayout -zz -r tests/cases/move_one_cell.py -rd source=$(GDS_AFTER) -rd out=$(GDS_CASE_DIR)/moved_cell.gds
	klayout -zz -r tests/cases/change_one_wire.py -rd source=$(GDS_AFTER) -rd out=$(GDS_CASE_DIR)/changed_wire.gds
	head -c 1000000 $(GDS_AFTER) > $(GDS_CASE_DIR)/truncated.gds
	@$(call expect_compare,moved_cell,$(GDS_CASE_DIR)/moved_cell.gds,3,^GDS COMPARE FAIL: .* diff poly licon1 .*li1)
	@$(call expect_compare,changed_wire,$(GDS_CASE_DIR)/changed_wire.gds,0,^changed layers: met2$$)
	@$(call expect_compare,truncated,$(GDS_CASE_DIR)/truncated.gds,2,^GDS COMPARE FAIL: cannot read )
	@echo "GDS CASE PASS"
