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

# TOOL CHECK
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
