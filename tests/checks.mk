include tools/sim.mk

# PROJECT CHECKS
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
FINAL_NETLIST ?= $(BUILD)/6_final.v
FINAL_DEF ?= $(FINAL_DB:.odb=.def)
CHAIN_LIST ?= $(BUILD)/scan_chains.txt

# Arguments: check and input files. The inputs have no rule here, so a missing one fails the check
# by name and nothing stands in for it.
need_files = for file in $(2); do \
  test -f $$file || { echo "$(1) FAIL: $$file is missing"; exit 1; }; \
done

CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
SRAM_MODELS := $(SRAMS:%=tb/models/%.v)
RTL_MODELS := $(wildcard tb/models/*.v)
BENCH_FILES := tb/twine_model.sv tb/twine_frames.sv tb/twine_lis_tb.sv

.PHONY: checks scan-shift xcheck traces targets
checks: scan-shift xcheck traces targets

# SCAN SHIFT
# Chain lengths come from the list that scan stitching writes, which must hold every scan flop
# of the netlist.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_LOG = $(CHECK_DIR)/scan/shift.log

scan-shift: SIM_TOP := twine_scan_tb
scan-shift: tests/twine_scan_tb.sv
	@$(call need_files,SCAN,$(SCAN_NETLIST) $(CHAIN_LIST))
	@mkdir -p $(CHECK_DIR)/scan
	@flops=$$(grep -c '\.SCD(' $(SCAN_NETLIST)); listed=$$(grep -c ' flop ' $(CHAIN_LIST)); \
	  test "$$flops" -eq "$$listed" \
	  || { echo "SCAN FAIL: $(SCAN_NETLIST) has $$flops scan flops, $(CHAIN_LIST) lists $$listed"; exit 1; }; \
	  echo "scan: $$flops scan flops in the netlist and in the chain list"
	$(SIMULATE) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tests/twine_scan_tb.sv \
	  $$(awk '$$2 == "flop" { count[$$1]++ } END { for (chain in count) printf "+chain_length%d=%d ", chain, count[chain] }' \
	  $(CHAIN_LIST)) > $(SCAN_LOG) 2>&1 || { grep -E '^scan:|SCAN' $(SCAN_LOG) || tail -20 $(SCAN_LOG); exit 1; }
	@grep -E '^scan:|SCAN PASS' $(SCAN_LOG) && grep -q 'SCAN PASS' $(SCAN_LOG)

# UNKNOWNS AFTER RESET
XCHECK_ARGS ?=
XCHECK_LOG = $(CHECK_DIR)/xcheck/xcheck.log

xcheck: SIM_TOP := twine_xcheck_tb
xcheck: $(RTL_FILES) $(RTL_MODELS) tests/twine_xcheck_tb.sv
	@mkdir -p $(CHECK_DIR)/xcheck
	$(SIMULATE) $(RTL_MODELS) $(RTL_FILES) tests/twine_xcheck_tb.sv $(XCHECK_ARGS) > $(XCHECK_LOG) 2>&1 \
	  || { grep -E '^xcheck:|XCHECK' $(XCHECK_LOG) || tail -20 $(XCHECK_LOG); exit 1; }
	@grep 'XCHECK PASS' $(XCHECK_LOG)

# PORT TRACES
# The bench's workload and hazard runs on the RTL and on the netlist, traced and compared cycle
# by cycle. Every run is repeated, so that no trace of an earlier netlist is ever compared.
TRACE_NETLIST ?= $(FINAL_NETLIST)
TRACE_RUNS := workload hazard
TRACE_DIR = $(CHECK_DIR)/traces
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# Both revisions are compared with the RTL of release 1.0, taken from the history, because rtl/
# has changed since. A checkout without that commit fails here.
TRACE_RTL_COMMIT ?= f74f76e
TRACE_RTL_DIR ?= build/rtl_$(TRACE_RTL_COMMIT)

$(TRACE_RTL_DIR)/taken:
	@git rev-parse -q --verify '$(TRACE_RTL_COMMIT)^{commit}' > /dev/null \
	  || { echo "TRACES FAIL: commit $(TRACE_RTL_COMMIT) is not in the history of this checkout"; exit 1; }
	rm -rf $(TRACE_RTL_DIR) && mkdir -p $(TRACE_RTL_DIR)
	git archive $(TRACE_RTL_COMMIT) rtl | tar -x -C $(TRACE_RTL_DIR)
	@test -f $(TRACE_RTL_DIR)/rtl/$(DESIGN).v \
	  || { echo "TRACES FAIL: no rtl/$(DESIGN).v at commit $(TRACE_RTL_COMMIT)"; exit 1; }
	touch $@

traces: SIM_TOP := twine_trace_tb
traces: $(TRACE_RTL_DIR)/taken $(RTL_MODELS) $(BENCH_FILES) tests/twine_trace_tb.sv tests/compare_traces.tcl
	@$(call need_files,TRACES,$(TRACE_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@rm -f $(TRACE_DIR)/*.trace $(TRACE_DIR)/*.log
	@failed=0; \
	for run in $(TRACE_RUNS); do \
	  $(SIMULATE) $(RTL_MODELS) $(TRACE_RTL_DIR)/rtl/*.v $(BENCH_FILES) tests/twine_trace_tb.sv \
	    +test=$$run +trace=$(TRACE_DIR)/rtl_$$run.trace > $(TRACE_DIR)/rtl_$$run.log 2>&1; \
	  $(call bench_passed,$(TRACE_DIR)/rtl_$$run.log) || { echo "traces: RTL $$run run fails"; failed=1; }; \
	  $(SIMULATE) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(TRACE_NETLIST) $(BENCH_FILES) tests/twine_trace_tb.sv \
	    +test=$$run +trace=$(TRACE_DIR)/netlist_$$run.trace > $(TRACE_DIR)/netlist_$$run.log 2>&1; \
	  $(call bench_passed,$(TRACE_DIR)/netlist_$$run.log) || { echo "traces: netlist $$run run fails"; failed=1; }; \
	  tclsh tests/compare_traces.tcl $$run $(TRACE_DIR)/rtl_$$run.trace $(TRACE_DIR)/netlist_$$run.trace || failed=1; \
	done; \
	test $$failed -eq 0 && echo "TRACES PASS: $(TRACE_NETLIST)" || { echo "TRACES FAIL: $(TRACE_NETLIST)"; exit 1; }

# CLOCK TREES AND ROUTING LAYERS
TARGETS_DEF ?= $(FINAL_DEF)
TARGETS_LOG = $(CHECK_DIR)/targets/targets.log
TOP_SIGNAL_LAYER := met4

targets: tests/layout_targets.tcl $(SDC_FUNC) $(SRAM_LIBS) $(SRAM_LEFS)
	@$(call need_files,TARGETS,$(TARGETS_DEF))
	@mkdir -p $(CHECK_DIR)/targets
	CHECK_DEF=$(TARGETS_DEF) TOP_SIGNAL_LAYER=$(TOP_SIGNAL_LAYER) \
	  openroad -no_init -exit -threads $(CHECK_THREADS) tests/layout_targets.tcl > $(TARGETS_LOG) 2>&1 \
	  || { grep -E '^clock |^layers:|TARGETS' $(TARGETS_LOG) || tail -20 $(TARGETS_LOG); exit 1; }
	@grep -E '^clock |^layers:|TARGETS PASS' $(TARGETS_LOG)

# BAD INPUTS
# Each check is run on a spoiled copy of its input, or without it, and this target passes only
# when every run fails. Arguments: the make goal with its settings, and the log name if the goal
# has more than one case.
CASE_DIR = $(CHECK_DIR)/cases
expect_failure = log=$(CASE_DIR)/$(or $(2),$(firstword $(1))).log; \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) CHECK_DIR=$(CASE_DIR) > $$log 2>&1; then \
    echo "$(or $(2),$(firstword $(1))) passes a bad input"; exit 1; \
  fi; \
  grep -E 'FAIL|first difference|^xcheck:|^scan: chain [0-9] bit' $$log | grep -v '^make' | head -4

.PHONY: check-cases
check-cases: $(SRAM_LIBS) $(SRAM_LEFS)
	@$(call need_files,CASES,$(SCAN_NETLIST) $(CHAIN_LIST) $(TRACE_NETLIST) $(TARGETS_DEF))
	@rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)/rtl
	@sh tests/cases/break_scan_chain.sh $(CHAIN_LIST) $(SCAN_NETLIST) $(CASE_DIR)/broken_chain.v
	@$(call expect_failure,scan-shift SCAN_NETLIST=$(CASE_DIR)/broken_chain.v)
	@for file in $(RTL_FILES); do sed -f tests/cases/remove_reset.sed $$file > $(CASE_DIR)/rtl/$$(basename $$file); done
	@$(call expect_failure,xcheck RTL_FILES="$(addprefix $(CASE_DIR)/rtl/,$(notdir $(RTL_FILES)))")
	@sh tests/cases/change_gate.sh $(TRACE_NETLIST) $(CASE_DIR)/changed_gate.v
	@$(call expect_failure,traces TRACE_NETLIST=$(CASE_DIR)/changed_gate.v)
	@$(call expect_failure,traces TRACE_NETLIST=$(CASE_DIR)/missing.v,missing_netlist)
	@$(call expect_failure,traces GIT_DIR=$(CASE_DIR)/no_history TRACE_RTL_DIR=$(CASE_DIR)/rtl_release,no_history)
	@SPOIL_DEF=$(TARGETS_DEF) SPOIL_COPY=$(CASE_DIR)/spoiled.def \
	  openroad -no_init -exit tests/cases/spoil_routed_def.tcl > $(CASE_DIR)/spoil.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/spoil.log; exit 1; }
	@grep '^moved' $(CASE_DIR)/spoil.log
	@$(call expect_failure,targets TARGETS_DEF=$(CASE_DIR)/spoiled.def)
	@$(call expect_failure,targets TARGETS_DEF=$(CASE_DIR)/missing.def,missing_def)
	@echo "CASES PASS: every check fails on its bad input"

# CLOCK-PATH SLEW CASE
# The clock trees against copies of both SDCs with the clock-path limit lowered. The case passes
# only when the clock-path slew line of the clocks target fails. The layout is read as it stands:
# the lowered limit must not rebuild it.
CLOCKS_CASE_DIR = $(CHECK_DIR)/cases/clocks

.PHONY: clocks-case
clocks-case: tests/cases/lower_clock_slew.sed $(SDC_FUNC) $(SDC_SHIFT)
	@rm -rf $(CLOCKS_CASE_DIR) && mkdir -p $(CLOCKS_CASE_DIR)
	@sed -f tests/cases/lower_clock_slew.sed $(SDC_FUNC) > $(CLOCKS_CASE_DIR)/func.sdc
	@sed -f tests/cases/lower_clock_slew.sed $(SDC_SHIFT) > $(CLOCKS_CASE_DIR)/shift.sdc
	@for mode in func shift; do \
	  grep -q '^set_max_transition 0.050 -clock_path ' $(CLOCKS_CASE_DIR)/$$mode.sdc \
	  || { echo "clocks-case: no clock-path limit to lower in the $$mode SDC"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory clocks SDC_FUNC=$(CLOCKS_CASE_DIR)/func.sdc SDC_SHIFT=$(CLOCKS_CASE_DIR)/shift.sdc \
	  CLOCKS_OUT=$(CLOCKS_CASE_DIR) -o $(CLOCKS_BUILD)/6_final.odb > $(CLOCKS_CASE_DIR)/clocks.log 2>&1; then \
	  echo "clocks passes a bad input"; exit 1; fi
	@grep 'CLOCKS FAIL: clock-path slew' $(CLOCKS_CASE_DIR)/clocks.log \
	  || { echo "clocks-case: the clock-path slew line does not fail"; tail -5 $(CLOCKS_CASE_DIR)/clocks.log; exit 1; }
	@echo "CASES PASS: clocks fails on a lowered clock-path slew limit"

# SATURATING REVISION
# The same checks on the saturating layout: its scan chains with the new flops, its patched RTL
# after each reset, its final netlist against the RTL of release 1.0 on the workload and hazard
# runs (which never saturate), and its clock trees and routing layers.
SAT_CHECK_DIR = $(SAT_BUILD)/checks
SAT_MODELS = $(addprefix $(SAT_SRC)/,$(RTL_MODELS))

.PHONY: sat-checks
sat-checks: $(SAT_FINAL_DB) $(SAT_SRC)/patched
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SAT_BUILD)/6_final.v \
	  CHAIN_LIST=$(SAT_BUILD)/scan_chains.txt CHECK_DIR=$(SAT_CHECK_DIR)
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(SAT_RTL_FILES)" RTL_MODELS="$(SAT_MODELS)" \
	  XCHECK_ARGS=+id=544c0002 CHECK_DIR=$(SAT_CHECK_DIR)
	$(MAKE) --no-print-directory traces TRACE_NETLIST=$(SAT_BUILD)/6_final.v CHECK_DIR=$(SAT_CHECK_DIR)
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(SAT_BUILD)/6_final.def CHECK_DIR=$(SAT_CHECK_DIR)

# The clock trees of the saturating layout, held to the same targets.
.PHONY: sat-clocks
sat-clocks: $(SAT_FINAL_DB)
	$(MAKE) --no-print-directory clocks CLOCKS_BUILD=$(SAT_BUILD)

# SPARE CHECK CASE
# The check that every stage runs on the spare cells passes on the final layout and fails once a
# spare has moved.
.PHONY: spare-check-case
spare-check-case: $(BUILD)/6_final.odb tests/cases/move_spare.tcl flow/check_spares.tcl
	@mkdir -p $(CASE_DIR)
	SPARE_DB=$(BUILD)/6_final.odb SPARE_LIST=$(BUILD)/spares.txt \
	  $(PLACE_AND_ROUTE) tests/cases/move_spare.tcl > $(CASE_DIR)/spare_check.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/spare_check.log; exit 1; }
	@grep -E '^SPARE CHECK|^moved|^CASE PASS' $(CASE_DIR)/spare_check.log

# SETUP CHECK CASE
# The ECO stage's setup check on that stage's database and extraction, with core_clk at 6 ns,
# which no layout of this design meets.
SETUP_CASE_PERIOD ?= 6.0

.PHONY: eco-setup-case
eco-setup-case: $(ECO_DB) tests/cases/short_period_setup.tcl flow/check_setup.tcl
	@mkdir -p $(CASE_DIR)
	CASE_PERIOD=$(SETUP_CASE_PERIOD) $(PLACE_AND_ROUTE) tests/cases/short_period_setup.tcl \
	  > $(CASE_DIR)/setup_check.log 2>&1 || { tail -5 $(CASE_DIR)/setup_check.log; exit 1; }
	@grep -E '^SETUP CHECK|^CASE PASS' $(CASE_DIR)/setup_check.log

# METAL REVISION 1
# The same checks on the metal revision: its scan chains, which the change leaves as they were,
# its RTL after each reset, and its clock trees and routing layers. Its port traces on the
# workload and hazard runs are compared with the saturating revision's RTL, and its bench runs on
# the final netlist as well: the saturation run and the run that clears the flags.
M1_CHECK_DIR = $(M1_BUILD)/checks
M1_MODELS = $(addprefix $(M1_SRC)/,$(RTL_MODELS))
M1_REFERENCE = $(M1_BUILD)/reference
M1_BENCH_FILES = $(addprefix $(M1_SRC)/,$(BENCH_FILES))

$(M1_REFERENCE)/taken: $(SAT_SRC)/patched
	rm -rf $(M1_REFERENCE) && mkdir -p $(M1_REFERENCE)
	cp -r $(SAT_SRC)/rtl $(M1_REFERENCE)/
	touch $@

.PHONY: m1-checks m1-netlist-bench
m1-checks: $(M1_BUILD)/6_final.held $(M1_SRC)/patched $(M1_REFERENCE)/taken
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(M1_BUILD)/6_final.v \
	  CHAIN_LIST=$(SAT_BUILD)/scan_chains.txt CHECK_DIR=$(M1_CHECK_DIR)
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(M1_RTL_FILES)" RTL_MODELS="$(M1_MODELS)" \
	  XCHECK_ARGS=+id=544c0102 CHECK_DIR=$(M1_CHECK_DIR)
	$(MAKE) --no-print-directory traces TRACE_NETLIST=$(M1_BUILD)/6_final.v \
	  TRACE_RTL_DIR=$(M1_REFERENCE) CHECK_DIR=$(M1_CHECK_DIR)
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(M1_BUILD)/6_final.def CHECK_DIR=$(M1_CHECK_DIR)
	$(MAKE) --no-print-directory m1-netlist-bench

M1_BENCH_RUNS := saturate sat_clear
m1-netlist-bench: SIM_TOP := twine_lis_tb
m1-netlist-bench: $(M1_SRC)/patched
	@$(call need_files,BENCH,$(M1_BUILD)/6_final.v $(M1_BENCH_FILES))
	@mkdir -p $(M1_CHECK_DIR)/bench
	@failed=0; \
	for run in $(M1_BENCH_RUNS); do \
	  $(SIMULATE) $(SIM_NETLIST) $(CELL_MODELS) $(M1_MODELS) $(M1_BUILD)/6_final.v $(M1_BENCH_FILES) \
	    +test=$$run > $(M1_CHECK_DIR)/bench/$$run.log 2>&1; \
	  if $(call bench_passed,$(M1_CHECK_DIR)/bench/$$run.log); then echo "bench: netlist $$run run passes"; \
	  else echo "bench: netlist $$run run fails"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "BENCH PASS: $(M1_BUILD)/6_final.v" || { echo "BENCH FAIL: $(M1_BUILD)/6_final.v"; exit 1; }

.PHONY: m1-clocks
m1-clocks: $(M1_BUILD)/6_final.held
	$(MAKE) --no-print-directory clocks CLOCKS_BUILD=$(M1_BUILD) CLOCKS_SPEF=$(M1_BUILD)/metal_eco
