# TRACES
# Tables for the run records, read from the databases of TRACE_BUILD into TRACE_OUT. The targets
# name no database as a prerequisite, so that asking for a trace never starts a rebuild.
TRACE_BUILD ?= $(BUILD)
TRACE_OUT ?= $(TRACE_BUILD)/trace

.PHONY: trace-hold

# Hold cells of the final layout by the path that they serve, hold on the built tree before its
# repair, and the flow's extraction against sign-off's. The timer holds one database a session, so
# the tree stage and the final layout are read in two.
trace_hold = BUILD=$(TRACE_BUILD) TRACE_OUT=$(TRACE_OUT) TRACE_STAGE=$(1) \
  $(PLACE_AND_ROUTE) flow/trace_hold.tcl >> $(TRACE_OUT)/trace_hold.log 2>&1 \
  || { tail -20 $(TRACE_OUT)/trace_hold.log; exit 1; }

trace-hold: flow/trace_hold.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(TRACE_OUT)
	@rm -f $(TRACE_OUT)/trace_hold.log
	$(call trace_hold,4_1_cts)
	$(call trace_hold,6_final)

.PHONY: trace-tree

# The core_clk tree from the placement to the final layout: the tree builder's sinks, the tree by
# level, the path to the latest sink at ss, and the port registers' arrival against the mean.
# TRACE_SINKS names more sinks (pins) whose paths are traced at every stage.
TRACE_TREE_STAGES ?= 3_4_place 4_1_cts 4_2_cts 5_1_route 6_final
TRACE_SINKS ?=

trace-tree: flow/trace_tree.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(TRACE_OUT)
	@rm -f $(TRACE_OUT)/trace_tree.log
	@for stage in $(TRACE_TREE_STAGES); do \
	  echo "trace-tree: $$stage"; \
	  BUILD=$(TRACE_BUILD) TRACE_OUT=$(TRACE_OUT) TRACE_STAGE=$$stage TRACE_SINKS='$(TRACE_SINKS)' \
	    $(PLACE_AND_ROUTE) flow/trace_tree.tcl >> $(TRACE_OUT)/trace_tree.log 2>&1 \
	    || { tail -20 $(TRACE_OUT)/trace_tree.log; exit 1; }; \
	done

.PHONY: trace-slew

# The slew buffers and other repair cells of the final layout by the stage that made them and the
# net that they serve. TRACE_BASE names an earlier build to print beside it.
TRACE_BASE ?=

trace-slew: flow/trace_slew.py
	@mkdir -p $(TRACE_OUT)
	python3 flow/trace_slew.py $(TRACE_BASE) $(TRACE_BUILD) --lef $(CELL_LEF) $(SRAM_LEFS) \
	  > $(TRACE_OUT)/trace_slew.txt || { tail -5 $(TRACE_OUT)/trace_slew.txt; exit 1; }
	@head -12 $(TRACE_OUT)/trace_slew.txt

.PHONY: trace-groups trace-split

# The worst setup slack of each path group on a sign-off run with the slack check (TRACE_RUN, its
# --out folder), and the worst path of the groups in flow/trace_split.groups written in full, for
# flow/trace_split.tcl's report to be split by hand into latencies, cells and wires.
TRACE_RUN ?= build/signoff/$(DESIGN)
SRAM_SLOW_VIEWS := $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

trace-groups: flow/trace_groups.py
	@mkdir -p $(TRACE_OUT)
	python3 flow/trace_groups.py $(TRACE_RUN) > $(TRACE_OUT)/trace_groups.txt \
	  || { tail -5 $(TRACE_OUT)/trace_groups.txt; exit 1; }
	@column -t -s '	' $(TRACE_OUT)/trace_groups.txt | cut -c1-160

trace-split: flow/trace_split.tcl flow/trace_split.groups $(SDC_FUNC)
	@mkdir -p $(TRACE_OUT)
	TRACE_RUN=$(TRACE_RUN) TRACE_CORNER=ss_100C_1v60 TRACE_GROUPS=flow/trace_split.groups \
	  LIB_SLOW=$(LIB_SLOW) SRAM_LIBS="$(SRAM_SLOW_VIEWS)" \
	  openroad -no_splash -no_init -exit flow/trace_split.tcl > $(TRACE_OUT)/trace_split.log 2>&1 \
	  || { tail -5 $(TRACE_OUT)/trace_split.log; exit 1; }
	@grep -c '^GROUP' $(TRACE_OUT)/trace_split.log
