# THREADS
# Runs share the machine, so every tool gets the same fixed count.
THREADS ?= 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'

# PLACE AND ROUTE
# The layout steps are plain OpenROAD scripts, which this tool runs as they are.
PLACE_AND_ROUTE = laypnr -exit

# The tree builder's own limit on the slew at register clock pins, which leaves the trunk free.
export CTS_ARGS := -max_sink_slew 0.150

# Hold repair pads only the ends under its margin. Left alone it also pads ends that meet the
# margin narrowly, for coupling and variation that sign-off does not model: 2,944 cells for 113
# ends under the margin in the release 1.2 base.
export HOLD_ARGS := -hold_missed_only

# EQUIVALENCE
# The netlist of the last CI step is proved against the RTL in functional mode: scan_en is held
# at 0 and the scan outputs, which the RTL ties low, are taken off both designs.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_JOB := tools/equiv.yaml
EQUIV_WALL ?= 3600
comma := ,
space := $(subst x, ,x)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW) $(SRAM_LIBS),'$(realpath $(lib))'))

$(EQUIV_DIR)/pass: $(CI_NETLIST) $(RTL_FILES) $(EQUIV_JOB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(LIB_SLOW) $(SRAM_LIBS:%=--lib %) \
	  $(SCAN_OUTPUTS:%=--remove-port %) --findings $(EQUIV_DIR)/in/ref.found \
	  --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	  $(CI_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_NETLIST:.v=.stages) $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	@tail -3 $(EQUIV_DIR)/eqcheck.out
	touch $@

# FINAL NETLIST EQUIVALENCE
# A routed netlist against its own RTL, in functional mode as above. Fill and tap cells have no
# connections and are named in the job as ignored cells. Antenna diodes only load a net, and the
# check lets them off by itself. The scan output buffers stay in the copy with open outputs.
EQUIV_FINAL_NETLIST ?= $(BUILD)/6_final.v
EQUIV_FINAL_RTL ?= $(RTL_FILES)
EQUIV_FINAL_HINTS ?= $(dir $(EQUIV_FINAL_NETLIST))1_synth.stages
EQUIV_FINAL_DIR ?= $(BUILD)/equiv_final
EQUIV_FINAL_JOB := tools/equiv_final.yaml
EQUIV_FINAL_WALL ?= 1800

.PHONY: equiv-final sat-equiv-final equiv-final-case
equiv-final: $(EQUIV_FINAL_NETLIST) $(EQUIV_FINAL_RTL) $(EQUIV_FINAL_JOB) $(SRAM_LIBS)
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(LIB_SLOW) $(SRAM_LIBS:%=--lib %) \
	  $(SCAN_OUTPUTS:%=--remove-port %) --findings $(EQUIV_FINAL_DIR)/in/ref.found \
	  --threads $(THREADS) -o $(EQUIV_FINAL_DIR)/in/ref.v $(EQUIV_FINAL_RTL) > $(EQUIV_FINAL_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_FINAL_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/, *scan_out);$$/);/' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' \
	  -e '/^ *assign scan_out\[/d' -e 's/\.\([A-Z][A-Z0-9_]*\)(scan_out\[[0-9]*\])/.\1()/' \
	  $(EQUIV_FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/in/net.v
	cp -r $(EQUIV_FINAL_HINTS) $(EQUIV_FINAL_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_FINAL_WALL)|' $(EQUIV_FINAL_JOB) > $(EQUIV_FINAL_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_FINAL_DIR))" || exit 1; start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; code=$$?; echo $$code > exit; \
	  echo "equiv-final: $(EQUIV_FINAL_NETLIST) exit $$code in $$(($$(date +%s) - start)) s"; \
	  grep -o 'Verdict: .*' eqcheck.out || tail -5 eqcheck.out; test $$code -eq 0

# SATURATING REVISION
sat-equiv-final:
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(SAT_BUILD)/6_final.v \
	  EQUIV_FINAL_RTL="$(SAT_RTL_FILES)" EQUIV_FINAL_DIR=$(SAT_BUILD)/equiv_final

# METAL REVISION 1
.PHONY: m1-equiv-final
m1-equiv-final:
	$(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(M1_BUILD)/6_final.v \
	  EQUIV_FINAL_RTL="$(M1_RTL_FILES)" EQUIV_FINAL_DIR=$(M1_BUILD)/equiv_final

# BAD INPUT
# One gate in the cone of bank 0's weight product is swapped in a copy of the netlist. The case
# passes only when the check ends with a difference (exit 1), because a refusal or no answer
# would also fail the check without showing that it sees the product.
EQUIV_CASE_DIR ?= $(BUILD)/equiv_final_case

equiv-final-case: $(EQUIV_FINAL_NETLIST) tests/cases/spoil_product_gate.py
	rm -rf $(EQUIV_CASE_DIR) && mkdir -p $(EQUIV_CASE_DIR)
	python3 tests/cases/spoil_product_gate.py $(EQUIV_FINAL_NETLIST) $(EQUIV_CASE_DIR)/spoiled.v
	@if $(MAKE) --no-print-directory equiv-final EQUIV_FINAL_NETLIST=$(EQUIV_CASE_DIR)/spoiled.v \
	  EQUIV_FINAL_HINTS=$(EQUIV_FINAL_HINTS) EQUIV_FINAL_DIR=$(EQUIV_CASE_DIR)/check \
	  > $(EQUIV_CASE_DIR)/check.log 2>&1; then echo "CASE FAIL: the spoiled netlist passes"; exit 1; fi
	@grep -E '^equiv-final:|Verdict' $(EQUIV_CASE_DIR)/check.log || tail -5 $(EQUIV_CASE_DIR)/check.log
	@test "$$(cat $(EQUIV_CASE_DIR)/check/exit 2>/dev/null)" = 1 \
	  || { echo "CASE FAIL: the check ended without a difference"; exit 1; }
	@echo "CASE PASS: the spoiled product gate is found"

# TOOL CHECK
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
