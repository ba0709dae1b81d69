# SATURATING REVISION
# The ECO of the saturating accumulators, built beside the frozen base revision. The patched RTL
# and bench are copies under the revision's own folder, and the layout starts from the base's
# final database.
SAT_DESIGN := $(OUTLINE)_sat
SAT_BUILD := build/$(SAT_DESIGN)
SAT_SRC := $(SAT_BUILD)/src
SAT_BASE ?= build/$(OUTLINE)
SAT_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
SAT_RTL_FILES := $(addprefix $(SAT_SRC)/,$(RTL_FILES))
SAT_SYNTH_NETLIST := $(SAT_BUILD)/1_synth.v
SAT_ECO_DB := $(SAT_BUILD)/5_2_eco.odb
SAT_FINAL_DB := $(SAT_BUILD)/6_final.odb
SAT_GDS := $(SAT_BUILD)/6_final.gds

.PHONY: sat-source sat-synth sat-eco sat-final sat-gds sat-signoff

# SOURCES
sat-source: $(SAT_SRC)/patched $(SAT_BUILD)/design.json

$(SAT_SRC)/patched: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(SAT_PATCHES)
	rm -rf $(SAT_SRC) && mkdir -p $(SAT_SRC)
	cp -r rtl tb $(SAT_SRC)/
	for patch in $(SAT_PATCHES); do patch -p1 -s -d $(SAT_SRC) < $$patch || exit 1; done
	touch $@

$(SAT_RTL_FILES): $(SAT_SRC)/patched ;

# The base description with every RTL and bench file taken from the patched copies, and the
# bench's saturation run added.
$(SAT_BUILD)/design.json: design.json $(SAT_SRC)/patched
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["bench"]["plusargs"].append("+test=saturate"); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SAT_SRC) $@

# SYNTHESIS
# The same script and settings as the base revision, on the patched RTL.
sat-synth: $(SAT_SYNTH_NETLIST)

ifeq ($(OUTLINE),$(DESIGN))
$(SAT_SYNTH_NETLIST): $(SAT_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(SAT_BUILD)/logs
	rm -rf $(SAT_BUILD)/1_synth.stages
	BUILD=$(SAT_BUILD) RTL_FILES="$(SAT_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(SAT_BUILD)/1_synth.stages \
	  CORE_CLK_PERIOD=$(SYNTH_CORE_CLK_PERIOD) $(SYNTHESIZE) > $(SAT_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(SAT_BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SAT_BUILD)/logs/1_synth.log || true
else
# A derivative outline takes the released outline's netlist of the patched RTL.
$(SAT_SYNTH_NETLIST): $(SAT_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	$(MAKE) OUTLINE=$(DESIGN) BUILD=build/$(DESIGN) sat-synth
	@mkdir -p $(SAT_BUILD)/logs
	rm -rf $(SAT_BUILD)/1_synth.stages
	cp -r build/$(DESIGN)_sat/1_synth.stages build/$(DESIGN)_sat/1_synth.v.registers $(SAT_BUILD)/
	cp build/$(DESIGN)_sat/1_synth.v $@
endif

# ECO ON THE ROUTED DATABASE
# The patch goes into the base's final database, and the stage writes the chain list with the new
# flops. The base is named through its DEF, which has no rule, so that nothing here can start a
# rebuild of the base revision.
sat-eco: $(SAT_ECO_DB)
sat-final: $(SAT_FINAL_DB)
sat-gds: $(SAT_GDS)

$(SAT_ECO_DB) $(SAT_FINAL_DB): BUILD := $(SAT_BUILD)

$(SAT_ECO_DB): $(SAT_BASE)/6_final.def $(SAT_SYNTH_NETLIST) flow/saturate.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(SAT_BUILD)/logs $(SAT_BUILD)/reports
	cp $(SAT_BASE)/spares.txt $(SAT_BUILD)/spares.txt
	ECO_START=$(SAT_BASE)/6_final.odb ECO_NETLIST=$(SAT_SYNTH_NETLIST) \
	  $(call layout_step,flow/saturate.tcl,5_2_eco)

$(SAT_FINAL_DB): $(SAT_ECO_DB) flow/finish.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/finish.tcl,6_final)

$(SAT_GDS): $(SAT_FINAL_DB) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd design=$(DESIGN) \
	  -rd def_file=$(SAT_FINAL_DB:.odb=.def) -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(SAT_BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(SAT_BUILD)/logs/6_gds.log; exit 1; }

# SIGN-OFF
sat-signoff: $(SAT_GDS) $(SAT_BUILD)/design.json
	signoff run signoff/$(SAT_DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/sat_full

# METAL REVISION 1
# The saturation flags become write-one-to-clear, on top of the saturating revision's patches.
# The change is meant for spare cells in the metal layers, so only its sources and synthesis stand
# here.
M1_DESIGN := $(OUTLINE)_sat_m1
M1_BUILD := build/$(M1_DESIGN)
M1_SRC := $(M1_BUILD)/src
M1_PATCHES := eco/rtl.patch eco/tb.patch eco/m1_rtl.patch $(wildcard eco/m1_tb.patch)
M1_RTL_FILES := $(addprefix $(M1_SRC)/,$(RTL_FILES))
M1_SYNTH_NETLIST := $(M1_BUILD)/1_synth.v

# The flag clearing run exists only once the bench has its patch for this revision.
M1_TESTS := saturate $(if $(wildcard eco/m1_tb.patch),sat_clear)

.PHONY: m1-source m1-synth

# SOURCES
m1-source: $(M1_SRC)/patched $(M1_BUILD)/design.json

$(M1_SRC)/patched: $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(M1_PATCHES)
	rm -rf $(M1_SRC) && mkdir -p $(M1_SRC)
	cp -r rtl tb $(M1_SRC)/
	for patch in $(M1_PATCHES); do patch -p1 -s -d $(M1_SRC) < $$patch || exit 1; done
	touch $@

$(M1_RTL_FILES): $(M1_SRC)/patched ;

$(M1_BUILD)/design.json: design.json $(M1_SRC)/patched
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["bench"]["plusargs"] += ["+test=" + test for test in sys.argv[3:]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(M1_SRC) $@ $(M1_TESTS)

# SYNTHESIS
m1-synth: $(M1_SYNTH_NETLIST)

ifeq ($(OUTLINE),$(DESIGN))
$(M1_SYNTH_NETLIST): $(M1_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(M1_BUILD)/logs
	rm -rf $(M1_BUILD)/1_synth.stages
	BUILD=$(M1_BUILD) RTL_FILES="$(M1_RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(M1_BUILD)/1_synth.stages \
	  CORE_CLK_PERIOD=$(SYNTH_CORE_CLK_PERIOD) $(SYNTHESIZE) > $(M1_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(M1_BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(M1_BUILD)/logs/1_synth.log || true
else
$(M1_SYNTH_NETLIST): $(M1_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	$(MAKE) OUTLINE=$(DESIGN) BUILD=build/$(DESIGN) m1-synth
	@mkdir -p $(M1_BUILD)/logs
	rm -rf $(M1_BUILD)/1_synth.stages
	cp -r build/$(DESIGN)_sat_m1/1_synth.stages build/$(DESIGN)_sat_m1/1_synth.v.registers $(M1_BUILD)/
	cp build/$(DESIGN)_sat_m1/1_synth.v $@
endif

# METAL CHANGE ON THE ROUTED DATABASE
# The saturating revision's final database takes the change in its metal layers alone. The stage
# fails on any cell added, removed, moved or resized and on an antenna violation, and the DEFs
# then show that every net that the change did not touch kept its wiring.
M1_BASE ?= $(SAT_BUILD)
M1_FINAL_DB := $(M1_BUILD)/6_final.odb
M1_GDS := $(M1_BUILD)/6_final.gds

.PHONY: m1-final m1-gds
m1-final: $(M1_BUILD)/6_final.held
m1-gds: $(M1_GDS)

$(M1_FINAL_DB): BUILD := $(M1_BUILD)

$(M1_FINAL_DB): $(M1_BASE)/6_final.def flow/metal_eco.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(M1_BUILD)/logs $(M1_BUILD)/reports
	cp $(M1_BASE)/spares.txt $(M1_BUILD)/spares.txt
	rm -f $(M1_BUILD)/metal_eco.passed_over.txt $(M1_BUILD)/logs/6_final.try*.log
	@# A try that leaves design-rule faults names the spares inside them, and the next passes
	@# them over; at most four tries.
	for try in 1 2 3 4; do \
	  ECO_START=$(M1_BASE)/6_final.odb $(PLACE_AND_ROUTE) flow/metal_eco.tcl > $(M1_BUILD)/logs/6_final.log 2>&1 && break; \
	  cp $(M1_BUILD)/logs/6_final.log $(M1_BUILD)/logs/6_final.try$$try.log; \
	  grep -q '^metal: spares to pass over' $(M1_BUILD)/logs/6_final.log && [ $$try -lt 4 ] \
	    || { tail -20 $(M1_BUILD)/logs/6_final.log; exit 1; }; \
	  grep '^metal: spares to pass over' $(M1_BUILD)/logs/6_final.log; \
	done
	@grep -E '^METAL CHANGE|^metal: [0-9]+ nets' $(M1_BUILD)/logs/6_final.log

$(M1_BUILD)/6_final.held: $(M1_FINAL_DB) flow/held_nets.py
	python3 flow/held_nets.py $(M1_BASE)/6_final.def $(M1_FINAL_DB:.odb=.def) \
	  $(M1_BUILD)/reports/metal_eco.touched.txt > $(M1_BUILD)/reports/metal_eco.held.rpt \
	  || { tail -20 $(M1_BUILD)/reports/metal_eco.held.rpt; exit 1; }
	@tail -1 $(M1_BUILD)/reports/metal_eco.held.rpt
	touch $@

$(M1_GDS): $(M1_BUILD)/6_final.held flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd design=$(DESIGN) \
	  -rd def_file=$(M1_FINAL_DB:.odb=.def) -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(M1_BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(M1_BUILD)/logs/6_gds.log; exit 1; }
