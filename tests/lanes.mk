# LANE RANGE AND COUNTER WRAP
# Bench runs on the RTL that sign-off cannot make. TWINE_LANES sets the design's LANES and
# TWINE_PRESET_COUNTERS adds the counter run, which deposits values inside the design. Sign-off
# defines neither, so its own runs stay at 12 lanes and never reach inside.
LANES_DIR ?= build/lanes
LANES_COUNTS ?= 4 8 12
LANES_RUNS ?= workload workload+tile_y=24 workload+tile_y=24+photons=2400 hazard
LANES_THREADS ?= 4
LANES_RTL ?= $(sort $(wildcard rtl/*.v))
LANES_BENCH := tb/twine_model.sv tb/twine_frames.sv tb/twine_lis_tb.sv
LANES_MODELS := $(wildcard tb/models/*.v)
CORE_PERIOD_NS := 13.333

VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
  --x-initial unique --x-assign unique --build-jobs $(LANES_THREADS) --top-module twine_lis_tb

# A run passes when its last line before the simulator's own report is BENCH PASS and it
# printed no BENCH FAIL.
bench_run_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

# One bench a lane count, and one with the counter run at the default 12 lanes
$(LANES_DIR)/%/obj/bench: $(LANES_RTL) $(LANES_MODELS) $(LANES_BENCH)
	@mkdir -p $(LANES_DIR)/$*
	$(VERILATE) $(if $(filter counters,$*),-DTWINE_PRESET_COUNTERS,-DTWINE_LANES=$*) \
	  --Mdir $(LANES_DIR)/$*/obj -o bench $(LANES_MODELS) $(LANES_RTL) $(LANES_BENCH) \
	  > $(LANES_DIR)/$*/build.log 2>&1 || { tail -20 $(LANES_DIR)/$*/build.log; exit 1; }

# The lane count is read back from the lane instances that the simulator built, so a define
# that never reached the design cannot pass for another lane count.
.PHONY: lanes
lanes: $(LANES_COUNTS:%=$(LANES_DIR)/%/obj/bench)
	@failed=0; \
	for lanes in $(LANES_COUNTS); do \
	  built=$$(grep -oh 'g_lane__BRA__[0-9]*__KET__' $(LANES_DIR)/$$lanes/obj/*.h | sort -u | wc -l); \
	  test "$$built" -eq "$$lanes" || { echo "lanes $$lanes: the bench holds $$built lanes"; failed=1; }; \
	  for run in $(LANES_RUNS); do \
	    log=$(LANES_DIR)/$$lanes/$$run.log; \
	    $(LANES_DIR)/$$lanes/obj/bench +verilator+seed+1 $$(echo "+test=$$run" | sed 's/+/ +/g') \
	      +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    if $(call bench_run_passed,$$log); then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    echo "lanes $$lanes $$run $$verdict" $$(grep '^FIGURE' $$log | sed 's/^FIGURE //'); \
	  done; \
	done; \
	test $$failed -eq 0 && echo "LANES PASS" || { echo "LANES FAIL"; exit 1; }

.PHONY: counter-wrap
counter-wrap: $(LANES_DIR)/counters/obj/bench
	@log=$(LANES_DIR)/counters/counters.log; \
	$(LANES_DIR)/counters/obj/bench +verilator+seed+1 +test=counters +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	grep -E '^note \[counters\] .*counters from|BENCH FAIL' $$log | head -8; \
	$(call bench_run_passed,$$log) && echo "COUNTERS PASS" || { echo "COUNTERS FAIL"; exit 1; }

# BAD INPUTS
# Each target runs on RTL spoiled by its case, and this target passes only when both fail for
# the reason that the case plants.
LANES_CASE_DIR = $(LANES_DIR)/cases
case_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/lanes.mk

.PHONY: lanes-cases
lanes-cases:
	@rm -rf $(LANES_CASE_DIR) && mkdir -p $(LANES_CASE_DIR)/photon_step $(LANES_CASE_DIR)/short_bit31
	@for file in $(LANES_RTL); do \
	  sed -f tests/cases/photon_count_step.sed $$file > $(LANES_CASE_DIR)/photon_step/$$(basename $$file); \
	  sed -f tests/cases/short_count_bit31.sed $$file > $(LANES_CASE_DIR)/short_bit31/$$(basename $$file); \
	done
	@if $(case_make) lanes LANES_DIR=$(LANES_CASE_DIR)/photon_step LANES_COUNTS=4 LANES_RUNS=workload \
	  LANES_RTL="$$(echo $(LANES_CASE_DIR)/photon_step/*.v)" > $(LANES_CASE_DIR)/lanes.log 2>&1; \
	  then echo "lanes passes a bad input"; exit 1; fi
	@grep -E '^lanes 4 workload FAIL' $(LANES_CASE_DIR)/lanes.log \
	  && grep -m 1 'PHOTON_COUNT' $(LANES_CASE_DIR)/photon_step/4/workload.log \
	  || { echo "lanes failed on its bad input for another reason"; tail -5 $(LANES_CASE_DIR)/lanes.log; exit 1; }
	@if $(case_make) counter-wrap LANES_DIR=$(LANES_CASE_DIR)/short_bit31 \
	  LANES_RTL="$$(echo $(LANES_CASE_DIR)/short_bit31/*.v)" > $(LANES_CASE_DIR)/counters.log 2>&1; \
	  then echo "counter-wrap passes a bad input"; exit 1; fi
	@grep -m 1 'SHORT_COUNT past its preset' $(LANES_CASE_DIR)/counters.log \
	  || { echo "counter-wrap failed on its bad input for another reason"; tail -5 $(LANES_CASE_DIR)/counters.log; exit 1; }
	@echo "CASES PASS: lanes and counter-wrap fail on their bad inputs"
