# ACCUMULATOR BANK PROOF
# One job covers both revisions. Each revision runs bounded, by induction and for its reached
# cases, and passes only when every task reports PASS.
FORMAL_DIR ?= build/formal
FORMAL_THREADS ?= 4
FORMAL_JOB := tests/formal/twine_acc_bank.sby
FORMAL_MODES := bmc prove cover
SAT_PATCH := eco/rtl.patch
BROKEN_FORWARD := tests/cases/broken_forward.patch

.PHONY: proof proof-base proof-sat proof-case
proof: proof-base proof-sat

# Arguments: revision and bank source. Old task folders go first, so that no status of an
# earlier run is ever read.
define run_proof
rm -rf $(FORMAL_DIR)/$(1)/bank_*
ACC_BANK_RTL=$(abspath $(2)) sby -f -j $(FORMAL_THREADS) --prefix $(FORMAL_DIR)/$(1)/bank \
  $(FORMAL_JOB) $(FORMAL_MODES:%=$(1)_%) > $(FORMAL_DIR)/$(1)/sby.log 2>&1; \
  code=$$?; failed=0; \
  for task in $(FORMAL_MODES:%=$(1)_%); do \
    log=$(FORMAL_DIR)/$(1)/bank_$$task/logfile.txt; \
    status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/bank_$$task/status 2>/dev/null); \
    seconds=$$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$$/\1/p' $$log 2>/dev/null); \
    echo "proof: $$task $${status:-NONE} in $${seconds:-?} s"; \
    test "$$status" = PASS || failed=1; \
  done; \
  if [ $$code -ne 0 ] || [ $$failed -ne 0 ]; then \
    grep -h -E 'failed assertion|unreached cover|ERROR' $(FORMAL_DIR)/$(1)/sby.log | head -8; \
    echo "PROOF FAIL: $(1) (sby exit $$code)"; exit 1; \
  fi; \
  echo "PROOF PASS: $(1)"
endef

# BASE REVISION
proof-base: $(FORMAL_JOB) rtl/twine_acc_bank.v rtl/twine_sram_word.v rtl/twine_clock_gate.v
	@mkdir -p $(FORMAL_DIR)/base
	@$(call run_proof,base,rtl/twine_acc_bank.v)

# SATURATING REVISION
# The ECO's RTL patch goes onto a copy of rtl/. A missing patch fails the target, because the
# saturating revision ships too.
proof-sat: $(FORMAL_JOB) rtl/twine_acc_bank.v rtl/twine_sram_word.v rtl/twine_clock_gate.v
	@test -f $(SAT_PATCH) || { echo "PROOF FAIL: sat ($(SAT_PATCH) is missing)"; exit 1; }
	@rm -rf $(FORMAL_DIR)/sat/rtl && mkdir -p $(FORMAL_DIR)/sat
	@cp -r rtl $(FORMAL_DIR)/sat/
	@patch -p1 -s -d $(FORMAL_DIR)/sat < $(SAT_PATCH) \
	  || { echo "PROOF FAIL: sat ($(SAT_PATCH) does not apply)"; exit 1; }
	@$(call run_proof,sat,$(FORMAL_DIR)/sat/rtl/twine_acc_bank.v)

# BROKEN FORWARD
# The distance-1 forward of the spoiled copy ignores the macro select, so a photon on the other
# macro's word at the same address hands over its sum. The bounded task must fail on it with a
# counterexample.
proof-case: $(FORMAL_JOB) $(BROKEN_FORWARD) rtl/twine_acc_bank.v
	@rm -rf $(FORMAL_DIR)/case && mkdir -p $(FORMAL_DIR)/case/rtl
	@cp rtl/twine_acc_bank.v $(FORMAL_DIR)/case/rtl/
	@patch -p1 -s -d $(FORMAL_DIR)/case < $(BROKEN_FORWARD) \
	  || { echo "CASE FAIL: $(BROKEN_FORWARD) does not apply"; exit 1; }
	@ACC_BANK_RTL=$(abspath $(FORMAL_DIR)/case/rtl/twine_acc_bank.v) \
	  sby -f --prefix $(FORMAL_DIR)/case/bank $(FORMAL_JOB) base_bmc > $(FORMAL_DIR)/case/sby.log 2>&1; \
	  task=$(FORMAL_DIR)/case/bank_base_bmc; trace=$$task/engine_0/trace.vcd; \
	  status=$$(cut -d' ' -f1 $$task/status 2>/dev/null); \
	  grep -h 'failed assertion' $$task/logfile.txt | head -4; \
	  if [ "$$status" = FAIL ] && [ -s $$trace ] && grep -q 'failed assertion' $$task/logfile.txt; then \
	    echo "CASE PASS: the proof fails on $(BROKEN_FORWARD) with $$trace"; \
	  else \
	    echo "CASE FAIL: the proof gives $${status:-no status} on $(BROKEN_FORWARD)"; exit 1; \
	  fi
