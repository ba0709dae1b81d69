# HAND-OFF VIEWS
# The views of one revision for chip integration, from its final database and GDS. Those two are
# named through the DEF and the full path, which have no rules, so that asking for views never
# starts a rebuild of a revision; make final and make gds (or the revision's own rules) build them.
VIEWS = $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# The outline names its SDCs (VIEW_SETS): a functional one for each speed grade that it is signed
# off at, written at its core_clk period, and one for shift.
view_mode = $(firstword $(subst _, ,$(1)))
view_period = $(if $(filter func_75mhz,$(1)),13.333,11.765)
VIEW_DB = $(FINAL_DB:.odb=.def)
VIEW_GDS_SOURCE = $(abspath $(GDS))
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN).%.spef)
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN).%.lib)
VIEW_SDCS = $(VIEW_SETS:%=$(VIEWS)/$(DESIGN).%.sdc)
VIEW_NETLISTS = $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pwr.v
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
MODEL_SDC = $(BUILD)/7_views.model.sdc

.PHONY: views views-check

views: $(VIEW_FILES)

# LAYOUT
$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS_SOURCE) flow/views_gds.py
	@mkdir -p $(VIEWS) $(BUILD)/logs
	klayout -zz -r flow/views_gds.py -rd design=$(DESIGN) -rd source=$< -rd out=$@ \
	  > $(BUILD)/logs/7_views.gds.log 2>&1 || { tail -5 $(BUILD)/logs/7_views.gds.log; exit 1; }

# ABSTRACT, NETLISTS AND PARASITICS
$(VIEWS)/$(DESIGN).lef $(VIEW_NETLISTS) $(VIEW_SPEFS) &: $(VIEW_DB) flow/views.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(VIEWS) $(BUILD)/logs
	VIEWS=$(VIEWS) $(call layout_step,flow/views.tcl,7_views)

# TIMING MODELS
# One session a corner, from the functional SDC without its driving cells.
$(MODEL_SDC): $(SDC_FUNC)
	grep -v '^ *set_driving_cell ' $< > $@

$(VIEWS)/$(DESIGN).%.lib: $(VIEWS)/$(DESIGN).%.spef $(MODEL_SDC) flow/views_timing.tcl $(LAYOUT_INPUTS)
	VIEWS=$(VIEWS) VIEW_CORNER=$* MODEL_SDC=$(MODEL_SDC) $(call layout_step,flow/views_timing.tcl,7_views.$*)

# CONSTRAINTS
$(VIEWS)/$(DESIGN).%.sdc: $(VIEW_SPEFS) flow/views_sdc.tcl $(LAYOUT_INPUTS)
	VIEWS=$(VIEWS) VIEW_MODE=$(call view_mode,$*) VIEW_NAME=$* CORE_CLK_PERIOD=$(call view_period,$*) \
	  $(call layout_step,flow/views_sdc.tcl,7_views.$*)
	@grep 'port delays written' $(BUILD)/logs/7_views.$*.log

# CHECK IN OTHER TOOLS
# Every view is read back by a tool that did not write it: the timer links the netlists and reads
# the parasitics and the standalone SDCs, OpenROAD the abstract with each timing model around a
# wrapper, and Magic the layout. CHECK_VIEWS can name a folder of views from elsewhere.
CHECK_VIEWS ?= $(VIEWS)
CHECK_RESULTS = $(CHECK_VIEWS)/check
corner_library = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib
# A session passes on its own PASS line and no warning beyond those named in the second argument.
view_check_passed = ! grep -E '^(Warning|\[WARNING)' $(1) | grep -v -E '$(if $(2),$(2),^$$)' | head -5 | grep . \
  && grep -h '^VIEWS' $(1) && grep -q '^VIEWS PASS' $(1)

views-check: $(CHECK_RESULTS)/layout.pass $(CHECK_RESULTS)/supplies.pass \
  $(VIEW_CORNERS:%=$(CHECK_RESULTS)/block.%.pass) \
  $(foreach set,$(VIEW_SETS),$(VIEW_CORNERS:%=$(CHECK_RESULTS)/flat.$(set).%.pass))
	@echo "VIEWS CHECK PASS: $(CHECK_VIEWS)"

# Magic reports the SRAM layouts' stacked duplicate contacts as errors while it reads them; those
# are the kit's own and are let through, and any other error fails.
$(CHECK_RESULTS)/layout.pass: $(CHECK_VIEWS)/$(DESIGN).gds $(CHECK_VIEWS)/$(DESIGN).lef tests/views_gds.tcl
	@mkdir -p $(CHECK_RESULTS)
	VIEWS=$(CHECK_VIEWS) timeout 900 magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
	  tests/views_gds.tcl < /dev/null > $(CHECK_RESULTS)/layout.log 2>&1 || { tail -5 $(CHECK_RESULTS)/layout.log; exit 1; }
	@! grep -i 'error' $(CHECK_RESULTS)/layout.log \
	  | grep -v -E '^Error while reading cell "sky130_sram_[^"]*" \(byte position [0-9]+\): Warning: cell "sky130_sram_[^"]*" placed on top of itself' \
	  | head -5 | grep .
	@grep -h '^VIEWS' $(CHECK_RESULTS)/layout.log && grep -q '^VIEWS PASS' $(CHECK_RESULTS)/layout.log
	touch $@

# The fill and tap cells have a LEF view only.
$(CHECK_RESULTS)/supplies.pass: $(CHECK_VIEWS)/$(DESIGN).pwr.v tests/views_power.tcl
	@mkdir -p $(CHECK_RESULTS)
	VIEWS=$(CHECK_VIEWS) openroad -no_init -exit -threads $(THREADS) tests/views_power.tcl \
	  > $(CHECK_RESULTS)/supplies.log 2>&1 || { tail -5 $(CHECK_RESULTS)/supplies.log; exit 1; }
	@$(call view_check_passed,$(CHECK_RESULTS)/supplies.log,ORD-2011.*__(fill|tapvpwrvgnd)_)
	touch $@

$(CHECK_RESULTS)/block.%.pass: $(CHECK_VIEWS)/$(DESIGN).lef $(CHECK_VIEWS)/$(DESIGN).%.lib $(CHECK_VIEWS)/$(DESIGN).v \
  tests/views_block.tcl
	@mkdir -p $(CHECK_RESULTS)
	VIEWS=$(CHECK_VIEWS) CHECK_CORNER=$* CHECK_WORK=$(CHECK_RESULTS) openroad -no_init -exit tests/views_block.tcl \
	  > $(CHECK_RESULTS)/block.$*.log 2>&1 || { grep 'FAIL' $(CHECK_RESULTS)/block.$*.log; tail -3 $(CHECK_RESULTS)/block.$*.log; exit 1; }
	@$(call view_check_passed,$(CHECK_RESULTS)/block.$*.log)
	touch $@

# One session for each constraint set (a grade's functional SDC, or shift) and corner, as sign-off
# times them.
define flat_check
$(CHECK_RESULTS)/flat.$(1).$(2).pass: $(CHECK_VIEWS)/$(DESIGN).v $(CHECK_VIEWS)/$(DESIGN).$(2).spef \
  $(CHECK_VIEWS)/$(DESIGN).$(1).sdc tests/views_flat.tcl
	@mkdir -p $(CHECK_RESULTS)
	VIEWS=$(CHECK_VIEWS) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_CELL_LIB=$(call corner_library,$(2)) \
	  sta -no_init -exit tests/views_flat.tcl > $(CHECK_RESULTS)/flat.$(1).$(2).log 2>&1 \
	  || { tail -5 $(CHECK_RESULTS)/flat.$(1).$(2).log; exit 1; }
	@$$(call view_check_passed,$(CHECK_RESULTS)/flat.$(1).$(2).log)
	touch $$@
endef
$(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_check,$(set),$(corner)))))

# BAD INPUTS
# The check must fail on an abstract that lacks a pin and on a cut-off timing model, each for its
# own reason.
VIEW_CASES = $(VIEWS)/cases
views_expect_failure = if $(MAKE) --no-print-directory -f Makefile -f flow/views.mk views-check CHECK_VIEWS=$(1) \
  > $(1).log 2>&1; then echo "views-check passes $(1)"; exit 1; fi; \
  grep -h -E '^(VIEWS FAIL|Error:|\[ERROR)' $(1)/check/*.log | head -4; \
  grep -q -E '$(2)' $(1)/check/*.log || { echo "views-check fails on $(1) for another reason"; exit 1; }

.PHONY: views-check-cases
views-check-cases: $(VIEW_FILES) tests/cases/drop_lef_pin.sh tests/cases/truncate_liberty.sh
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)
	@sh tests/cases/drop_lef_pin.sh $(VIEWS) $(VIEW_CASES)/pin pix_valid
	@$(call views_expect_failure,$(VIEW_CASES)/pin,LEF lacks 1 ports of the netlist: pix_valid)
	@sh tests/cases/truncate_liberty.sh $(VIEWS) $(VIEW_CASES)/model ff_n40C_1v95
	@$(call views_expect_failure,$(VIEW_CASES)/model,twine_lis.ff_n40C_1v95.lib line [0-9]+. syntax error)
	@echo "VIEWS CASES PASS: views-check fails on both bad inputs"
