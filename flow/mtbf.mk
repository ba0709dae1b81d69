# SYNCHRONIZER MTBF
# The two-flop synchronizers of the three release layouts at both grades: the resolution time from
# the timer on sign-off's extraction at ss, tau and T0 of each first stage from the kit's
# transistor netlist at ss, 1.60 V and 100 C, and the toggle rates of the workload run. Every part
# runs again on each call, and the layouts and runs are named without rules, so that the target
# never starts a rebuild.
MTBF_OUT ?= build/mtbf
MTBF_JOBS ?= 4
MTBF_SYNCS := u_regfile.u_req_sync u_regport.u_ack_sync u_core_reset_sync u_fs_reset_sync u_reg_reset_sync
MTBF_MODELS ?= $(PDK_ROOT)/sky130A/libs.tech/ngspice/sky130.lib.spice
MTBF_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice

# Sign-off times the SRAMs with the kit's own views, not the run-time copies.
MTBF_SRAM_LIBS := $(SRAMS:%=$(SRAM_DIR)/lib/%_TT_1p8V_25C.lib)

# LAYOUTS AND SIGN-OFF RUNS
# A layout folder holds 6_final.def; a sign-off run folder holds parasitics/ss_100C_1v60.spef.
MTBF_BASE ?= build/$(DESIGN)
MTBF_SAT ?= $(SAT_BUILD)
MTBF_M1 ?= $(M1_BUILD)
MTBF_BASE_75 ?= build/signoff/$(DESIGN)
MTBF_BASE_85 ?= build/signoff/$(DESIGN)_85
MTBF_SAT_75 ?= build/signoff/$(DESIGN)-sat
MTBF_SAT_85 ?= build/signoff/$(DESIGN)_85-sat
MTBF_M1_75 ?= build/signoff/$(DESIGN)-sat-m1
MTBF_M1_85 ?= build/signoff/$(DESIGN)_85-sat-m1
MTBF_PERIOD_75 := 13.333
MTBF_PERIOD_85 := 11.765

MTBF_CONFIGS := base.75 base.85 sat.75 sat.85 m1.75 m1.85
MTBF_TABLES = $(MTBF_CONFIGS:%=$(MTBF_OUT)/timing/%.tsv)
MTBF_RATES = $(MTBF_OUT)/rates/75.log $(MTBF_OUT)/rates/85.log
MTBF_FLOPS ?= $(MTBF_OUT)/flops
MTBF_REPORT = $(MTBF_OUT)/report.txt

# Arguments: a configuration (base.75). The layout's variable, its grade and its sign-off run.
mtbf_layout = $(MTBF_$(subst base,BASE,$(subst sat,SAT,$(subst m1,M1,$(basename $(1))))))
mtbf_grade = $(subst .,,$(suffix $(1)))
mtbf_run = $(MTBF_$(subst base,BASE,$(subst sat,SAT,$(subst m1,M1,$(basename $(1)))))_$(call mtbf_grade,$(1)))

.PHONY: mtbf mtbf-flops mtbf-case

mtbf:
	rm -rf $(MTBF_OUT)
	$(MAKE) --no-print-directory -j$(MTBF_JOBS) $(MTBF_TABLES) $(MTBF_RATES)
	$(MAKE) --no-print-directory mtbf-flops
	python3 flow/sync_mtbf.py --flops $(MTBF_FLOPS) --out $(MTBF_REPORT) \
	  $(foreach config,$(MTBF_CONFIGS),--timing $(config)=$(MTBF_OUT)/timing/$(config).tsv) \
	  $(foreach grade,75 85,--rates $(grade)=$(MTBF_OUT)/rates/$(grade).log)
	@cat $(MTBF_REPORT)

# RESOLUTION TIME
# The setup slack from each first stage's Q to its second stage, timed as sign-off times the
# functional mode at the grade's period.
$(MTBF_OUT)/timing/%.tsv: flow/sync_timing.tcl $(SDC_FUNC) $(SRAM_LEFS)
	@$(call need_files,MTBF,$(call mtbf_layout,$*)/6_final.def $(call mtbf_run,$*)/parasitics/ss_100C_1v60.spef)
	@mkdir -p $(@D)
	SYNC_DEF=$(call mtbf_layout,$*)/6_final.def SYNC_SPEF=$(call mtbf_run,$*)/parasitics/ss_100C_1v60.spef \
	  SYNC_SRAM_LIBS="$(MTBF_SRAM_LIBS)" SYNC_INSTANCES="$(MTBF_SYNCS)" \
	  CORE_CLK_PERIOD=$(MTBF_PERIOD_$(call mtbf_grade,$*)) SYNC_TABLE=$(@:.tsv=.part) SYNC_PATHS=$(@:.tsv=.paths.rpt) \
	  openroad -no_init -exit -threads 1 flow/sync_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { echo "MTBF FAIL: timer on $*"; grep -E '^Error|^sync:' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); exit 1; }
	@grep '^sync:' $(@:.tsv=.log) | sed 's/^/$* /'
	@mv $(@:.tsv=.part) $@

# TOGGLE RATES
# The bench's workload run on the RTL at the grade's period, with the synchronizers' inputs counted.
$(MTBF_OUT)/rates/%.log: SIM_TOP := twine_sync_rate_tb
$(MTBF_OUT)/rates/%.log: SIM_THREADS := 1
$(MTBF_OUT)/rates/%.log: $(RTL_FILES) $(RTL_MODELS) $(BENCH_FILES) tests/twine_sync_rate_tb.sv
	@mkdir -p $(@D)
	$(SIMULATE) $(RTL_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/twine_sync_rate_tb.sv \
	  +test=workload +period_ns=$(MTBF_PERIOD_$*) > $@.part 2>&1 \
	  || { echo "MTBF FAIL: workload run at $* MHz"; tail -5 $@.part; exit 1; }
	@$(call bench_passed,$@.part) || { echo "MTBF FAIL: the workload run at $* MHz fails"; grep 'BENCH' $@.part; exit 1; }
	@mv $@.part $@

# FLOP CHARACTERIZATION
# One case for each first-stage cell, event, slew and load in the timer's tables.
mtbf-flops:
	python3 flow/sync_spice.py $(MTBF_TABLES) --models $(MTBF_MODELS) --corner ss --cells $(MTBF_CELLS) \
	  --supply 1.60 --temperature 100 --jobs $(MTBF_JOBS) --out $(MTBF_FLOPS)

# BAD INPUTS
# The target must fail without the model library, on a model library that the simulator cannot
# read, and without a sign-off run's extraction. The first two use a timer table of the cases.
# Arguments: case name, make goal with its settings, and the failure that the log must give.
MTBF_CASE_DIR = $(MTBF_OUT)/cases
mtbf_expect_failure = log=$(MTBF_CASE_DIR)/$(1).log; \
  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $$log 2>&1; then \
    echo "mtbf passes a bad input: $(1)"; exit 1; \
  fi; \
  grep -E '^MTBF FAIL: .*$(3)' $$log || { echo "MTBF CASE FAIL: $(1) fails otherwise"; tail -5 $$log; exit 1; }

mtbf-case: tests/cases/mtbf_table.tsv tests/cases/broken_models.spice
	@rm -rf $(MTBF_CASE_DIR) && mkdir -p $(MTBF_CASE_DIR)
	@$(call mtbf_expect_failure,missing_models,mtbf-flops MTBF_TABLES=tests/cases/mtbf_table.tsv \
	  MTBF_MODELS=$(MTBF_CASE_DIR)/missing/sky130.lib.spice MTBF_FLOPS=$(MTBF_CASE_DIR)/missing_models,sky130.lib.spice is missing)
	@$(call mtbf_expect_failure,broken_models,mtbf-flops MTBF_TABLES=tests/cases/mtbf_table.tsv \
	  MTBF_MODELS=tests/cases/broken_models.spice MTBF_FLOPS=$(MTBF_CASE_DIR)/broken_models,ngspice .*no_such_corner)
	@$(call mtbf_expect_failure,missing_extraction,$(MTBF_CASE_DIR)/timing/base.75.tsv \
	  MTBF_OUT=$(MTBF_CASE_DIR) MTBF_BASE_75=$(MTBF_CASE_DIR)/no_run,no_run/parasitics/ss_100C_1v60.spef is missing)
	@echo "CASES PASS: mtbf fails on each bad input"
