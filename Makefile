DESIGN := twine_lis

# OUTLINE
# The released outline and the compact derivative lay out one netlist with one flow; each takes
# its die and floorplan figures from its own file of variables, and builds in its own folders.
OUTLINE ?= $(DESIGN)
include flow/outlines/$(OUTLINE).mk
BUILD ?= build/$(OUTLINE)
KIT ?= build/kit

# CORE CLOCK
# The layout flow closes each outline's layouts at the fastest grade that they are signed off at
# (CORE_CLK_PERIOD in the outline's figures); the functional SDC takes the period from this
# variable. Synthesis builds for the requirements' 75 MHz, which gives release 1.3's netlist:
# built for 85 MHz, with or without the layout's figures, its wider netlist drew the template
# store south round the map SRAM's corner in placement (trials e40 to e64, run record r16), and
# the layout flow closes 85 MHz on the netlist of 75 MHz (trial e65).
SYNTH_CORE_CLK_PERIOD := 13.333

# SOURCES
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SCAN_OUTPUTS := scan_out

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAMS:%=$(KIT)/%.lib)
SRAM_LEFS := $(SRAMS:%=$(KIT)/%.lef)

# Probe and power-domain cells stay out, and so do flops without a scan twin of the same speed.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__dlclkp_* \
  sky130_fd_sc_hd__dlrtp_* sky130_fd_sc_hd__dlrtn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrbn_* \
  sky130_fd_sc_hd__dlxtp_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlxbn_*

# STAGE FILES
SYNTH_NETLIST := $(BUILD)/1_synth.v
FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
SCAN_DB := $(BUILD)/3_1_scan.odb
GLOBAL_DB := $(BUILD)/3_2_global.odb
REPAIR_DB := $(BUILD)/3_3_repair.odb
PLACE_DB := $(BUILD)/3_4_place.odb
CTS_DB := $(BUILD)/4_2_cts.odb
ROUTE_DB := $(BUILD)/5_1_route.odb
ECO_DB := $(BUILD)/5_2_eco.odb
FINAL_DB := $(BUILD)/6_final.odb
CI_NETLIST := $(BUILD)/3_2_global.v

include tools/tools.mk

export CORE_CLK_PERIOD DESIGN BUILD THREADS RTL_FILES SDC_FUNC SDC_SHIFT DONT_USE SYNTH_NETLIST
export TECH_LEF CELL_LEF LIB_SLOW LIB_TYPICAL LIB_FAST RC_RULES SRAM_LIBS SRAM_LEFS

.DEFAULT_GOAL := place
.PHONY: kit synth floorplan place cts route eco final gds ci-flow equiv early picture check-floorplan clean
.DELETE_ON_ERROR:

# RUN-TIME VIEWS
# The macros' Liberty loses its 0.04 ns slew limit on address and mask pins, which no cell meets;
# the SDC's limit holds those pins instead. Their LEF gains a gate area on every input pin, which
# the kit leaves out, so that antenna repair protects the nets into them.
kit: $(SRAM_LIBS) $(SRAM_LEFS)

$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(KIT)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(KIT)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

ifeq ($(OUTLINE),$(DESIGN))
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/1_synth.stages
	CORE_CLK_PERIOD=$(SYNTH_CORE_CLK_PERIOD) SYNTH_STAGES=$(BUILD)/1_synth.stages $(SYNTHESIZE) \
	  > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/logs/1_synth.log || true
else
# A derivative outline takes the released outline's netlist as it is, with its proof hints.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) $(SRAM_LEFS)
	$(MAKE) OUTLINE=$(DESIGN) BUILD=build/$(DESIGN) synth
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/1_synth.stages
	cp -r build/$(DESIGN)/1_synth.stages build/$(DESIGN)/1_synth.v.registers $(BUILD)/
	cp build/$(DESIGN)/1_synth.v $@
endif

# LAYOUT
# Each step starts from the database of the step before it and leaves its own, with a DEF beside it.
LAYOUT_INPUTS := flow/setup.tcl flow/check_spares.tcl $(SDC_FUNC) $(SDC_SHIFT)
define layout_step
$(PLACE_AND_ROUTE) $(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/floorplan.tcl,2_floorplan)

place: $(PLACE_DB) $(BUILD)/reports/3_4_place.rpt

$(SCAN_DB): $(FLOORPLAN_DB) flow/global_place_scan.tcl flow/spares.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/global_place_scan.tcl,3_1_scan)

$(GLOBAL_DB): $(SCAN_DB) flow/global_place.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/global_place.tcl,3_2_global)

$(CI_NETLIST): $(GLOBAL_DB) ;

$(REPAIR_DB): $(GLOBAL_DB) flow/repair.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/repair.tcl,3_3_repair)

$(PLACE_DB): $(REPAIR_DB) flow/detail_place.tcl flow/spares.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/detail_place.tcl,3_4_place)

# REPORTS
# Slack by clock and mode, the worst paths, design rules and a global route for congestion.
$(BUILD)/reports/3_4_place.rpt: $(PLACE_DB) flow/report.tcl
	@mkdir -p $(BUILD)/reports
	REPORT_STAGE=3_4_place $(call layout_step,flow/report.tcl,3_4_place.report)
	@sed -n '1,/^Startpoint/p' $@ | grep -v '^Startpoint'

# CI
# Synthesis through global placement, then the checks of constraints, macros and supplies.
ci-flow: $(BUILD)/3_2_global.checked

$(BUILD)/3_2_global.checked: $(GLOBAL_DB) flow/ci_checks.tcl
	CHECK_STAGE=3_2_global $(PLACE_AND_ROUTE) flow/ci_checks.tcl > $(BUILD)/logs/3_2_global.checks.log 2>&1 \
	  || { grep CHECK $(BUILD)/logs/3_2_global.checks.log; exit 1; }
	@grep CHECK $(BUILD)/logs/3_2_global.checks.log
	touch $@

equiv: $(EQUIV_DIR)/pass

# FLOORPLAN CHECK
# The placed layout against the floorplan and scan targets, in the open tool from the DEF.
check-floorplan: $(PLACE_DB) flow/check_floorplan.tcl
	CHECK_DEF=$(PLACE_DB:.odb=.def) openroad -no_init -exit flow/check_floorplan.tcl \
	  > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep FLOORPLAN $(BUILD)/logs/check_floorplan.log; tail -3 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -B1 'FLOORPLAN PASS' $(BUILD)/logs/check_floorplan.log

# EARLY SIGN-OFF
# Constraints and taps judged on the DEF of the last CI step, before any routing.
EARLY_DEF ?= $(GLOBAL_DB:.odb=.def)
early: $(GLOBAL_DB)
	signoff run signoff/$(OUTLINE).toml --early $(EARLY_DEF)

# PICTURE
# The placed layout and its estimated congestion, drawn by the open tool from the DEF.
PICTURE := $(BUILD)/$(DESIGN)_placed.png
CONGESTION_PICTURE := $(BUILD)/$(DESIGN)_congestion.png
picture: $(PICTURE)

$(PICTURE): $(PLACE_DB) flow/picture.tcl
	PICTURE_DEF=$(PLACE_DB:.odb=.def) PICTURE=$@ CONGESTION_PICTURE=$(CONGESTION_PICTURE) \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/picture.log; exit 1; }
	@echo $@ $(CONGESTION_PICTURE)

# LATER STAGES
# Clock tree, timing repair on the tree, routing with antenna repair, a repair of slew and load on
# the extracted wires with the touched nets routed again, fill and the GDS merge.
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)

$(BUILD)/4_1_cts.odb: $(PLACE_DB) flow/cts.tcl flow/scan_order.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/cts.tcl,4_1_cts)

$(CTS_DB): $(BUILD)/4_1_cts.odb flow/cts_repair.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/cts_repair.tcl,4_2_cts)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl flow/decap.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(BUILD)/reports
	$(call layout_step,flow/route.tcl,5_1_route)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl flow/check_setup.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/eco.tcl,5_2_eco)

$(FINAL_DB): $(ECO_DB) flow/finish.tcl $(LAYOUT_INPUTS)
	$(call layout_step,flow/finish.tcl,6_final)

# WORST PATHS AND CLOCK TREES
# The ten worst setup and hold paths of each clock in each mode, and each clock tree in each mode
# at each corner, on the final wires. The trees are then held to their targets and to the SDC's
# clock-path slew limit, and the target fails on any miss.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func shift
.PHONY: paths clocks
paths: $(FINAL_DB) flow/paths.tcl
	PATHS_STAGE=6_final PATHS_SPEF=$(BUILD)/5_2_eco $(call layout_step,flow/paths.tcl,6_final.paths)

# The layout is read from CLOCKS_BUILD, and reports and logs go to CLOCKS_OUT.
CLOCKS_BUILD ?= $(BUILD)
CLOCKS_OUT ?= $(CLOCKS_BUILD)
CLOCKS_SPEF ?= $(CLOCKS_BUILD)/5_2_eco
CLOCK_SCENES := $(foreach mode,$(CLOCK_MODES),$(CLOCK_CORNERS:%=$(mode).%))
CLOCK_REPORTS = $(CLOCK_SCENES:%=$(CLOCKS_OUT)/reports/6_final.clocks.%.rpt)

clocks: $(CLOCK_REPORTS) flow/clock_targets.tcl
	@cat $(CLOCK_REPORTS)
	@tclsh flow/clock_targets.tcl $(CLOCK_REPORTS:.rpt=.figures)

$(CLOCKS_OUT)/reports/6_final.clocks.%.rpt: $(CLOCKS_BUILD)/6_final.odb flow/clocks.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(CLOCKS_OUT)/reports $(CLOCKS_OUT)/logs
	CLOCKS_MODE=$(basename $*) CLOCKS_CORNER=$(subst .,,$(suffix $*)) CLOCKS_DB=$< \
	  CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_REPORTS=$(CLOCKS_OUT)/reports \
	  $(PLACE_AND_ROUTE) flow/clocks.tcl > $(CLOCKS_OUT)/logs/6_final.clocks.$*.log 2>&1 \
	  || { tail -5 $(CLOCKS_OUT)/logs/6_final.clocks.$*.log; exit 1; }

# GDS
# The routed DEF with the layouts of the cells and SRAMs, merged by the open tool.
GDS := $(BUILD)/6_final.gds
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
gds: $(GDS)

$(GDS): $(FINAL_DB) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd design=$(DESIGN) \
	  -rd def_file=$(FINAL_DB:.odb=.def) -rd out=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(BUILD)/logs/6_gds.log 2>&1 || { tail -5 $(BUILD)/logs/6_gds.log; exit 1; }

clean:
	rm -rf $(BUILD)

# CHECKS FOR EVERY LANDING
# The test command of the README runs these one by one (.ci/run). Each sign-off run gets its own
# output folder, because a run empties its folder first.
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-early ci-compact
ci: ci-signoff ci-flow equiv check-floorplan ci-early ci-compact

ci-signoff:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/signoff/ci

ci-early: $(GLOBAL_DB)
	signoff run signoff/$(OUTLINE).toml -j $(SIGNOFF_JOBS) --early $(EARLY_DEF) --out build/signoff/early_$(OUTLINE)

# The compact derivative's placement against its own floorplan targets, and its early run.
ci-compact:
	env -u BUILD $(MAKE) OUTLINE=$(DESIGN)_compact check-floorplan ci-early

# DOCUMENT PICTURE
# The small picture of the routed layout in the README, drawn from the final DEF.
doc/$(OUTLINE)_layout.png: $(FINAL_DB) flow/picture.tcl
	PICTURE_DEF=$(FINAL_DB:.odb=.def) PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  CLOCK_PICTURE=doc/$(OUTLINE)_clock_tree.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/doc_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/doc_picture.log; exit 1; }

# FULL SIGN-OFF
# Three layouts from a clean checkout: the base to GDS, the saturating revision by its ECO on the
# base's final database, and metal revision 1 by its metal change on the saturating revision's. A
# release run of the sign-off command on each at 75 MHz and at the 85 MHz grade, then the
# project's own checks and proofs, the equivalence of every final netlist with its RTL, the layer
# comparison of the metal revision, and the clock trees. The clock-tree runs go on past a failure,
# so that every layout is reported. The metal revision's own checks and sign-off come after
# everything of the other two, then the synchronizers' MTBF on the three layouts and the budget
# measures' case, and the compact derivative's three layouts last. It runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) gds
	$(MAKE) sat-gds sat-source
	$(MAKE) m1-gds m1-source m1-synth
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(DESIGN)_85.toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(SAT_DESIGN).toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(DESIGN)_85_sat.toml -j $(SIGNOFF_JOBS) --release
	$(MAKE) checks check-cases sat-checks proof proof-case counter-wrap spare-check-case eco-setup-case
	$(MAKE) equiv-final sat-equiv-final m1-equiv-final equiv-final-case
	$(MAKE) gds-compare gds-compare-case
	$(MAKE) -k clocks-case clocks sat-clocks m1-clocks
	$(MAKE) m1-checks
	signoff run signoff/$(M1_DESIGN).toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(DESIGN)_85_sat_m1.toml -j $(SIGNOFF_JOBS) --release
	$(MAKE) mtbf budget-case
	env -u BUILD $(MAKE) OUTLINE=$(DESIGN)_compact derivative-signoff

# DERIVATIVE
# An outline's three layouts, their release runs at 75 MHz and the project's checks on them, as
# for the released outline; make signoff runs it for the compact derivative. The build folders
# follow the outline, so BUILD must not come from the caller.
.PHONY: derivative-signoff
derivative-signoff:
	$(MAKE) gds
	$(MAKE) sat-gds sat-source
	$(MAKE) m1-gds m1-source m1-synth
	signoff run signoff/$(OUTLINE).toml -j $(SIGNOFF_JOBS) --release
	signoff run signoff/$(SAT_DESIGN).toml -j $(SIGNOFF_JOBS) --release
	$(MAKE) check-floorplan checks sat-checks
	$(MAKE) equiv-final sat-equiv-final m1-equiv-final
	$(MAKE) gds-compare GDS_COMPARE_DIR=$(M1_BUILD)/gds_compare
	$(MAKE) -k clocks sat-clocks m1-clocks
	$(MAKE) m1-checks
	signoff run signoff/$(M1_DESIGN).toml -j $(SIGNOFF_JOBS) --release

# HAND-OFF
# The views of every layout of both outlines, each read back by another tool.
.PHONY: handoff
handoff:
	$(MAKE) outline-handoff
	env -u BUILD $(MAKE) OUTLINE=$(DESIGN)_compact outline-handoff

.PHONY: outline-handoff
outline-handoff:
	$(MAKE) views views-check
	$(MAKE) views views-check BUILD=$(SAT_BUILD)
	$(MAKE) views views-check BUILD=$(M1_BUILD)

include eco/eco.mk
include flow/views.mk
include tests/checks.mk
include tests/formal.mk
include tests/lanes.mk
include tests/gds_compare.mk
include flow/pictures.mk
include flow/trace.mk
include flow/budget.mk
include flow/mtbf.mk
