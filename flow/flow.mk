# DESIGN
DESIGN_TOP   ?= rau
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC     := constraints/rau_func.sdc
SHIFT_SDC    := constraints/rau_shift.sdc
# A level's own values for the layout scripts, sourced after flow/settings.tcl, and the files they
# read. Release 1.1's footprint is frozen in its LEF view, so a new layout of it keeps those pins.
LEVEL_SETTINGS ?= flow/footprint.tcl
LEVEL_INPUTS   ?= views/$(DESIGN_TOP).lef
SYNTH_DIR    ?= build/synth
FLOW_DIR     ?= build/flow

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES  := fakeram_256x128 fakeram7_256x256 fakeregfile_64x64
MACRO_LEFS   := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS   := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
corner_libs   = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
SIGNOFF_DIR  ?= /opt/signoff
SIGNOFF_TOML ?= signoff/$(DESIGN_TOP).toml
PYTHON_EXE   ?= python3

# SIGN-OFF MACRO VIEWS
# The sign-off adds the specification's SRAM power to whatever each macro's Liberty states, and
# the kit's SRAM files state 26.9 mW of their own. It therefore reads copies without the power
# groups. Synthesis and layout keep the kit's files.
SIGNOFF_MACRO_DIR  := build/macro_libs
SIGNOFF_MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(SIGNOFF_MACRO_DIR)/$(name).lib)

.PHONY: macro-libs macro-libs-test

$(SIGNOFF_MACRO_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/macro_libs.py
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/macro_libs.py $< $@

macro-libs: $(SIGNOFF_MACRO_LIBS)

# The copy must fail on a file that has no power group left and on a file cut short.
MACRO_LIBS_TEST := build/macro_libs_test
macro-libs-test: macro-libs
	@mkdir -p $(MACRO_LIBS_TEST)
	$(call expect_failure,$(MACRO_LIBS_TEST)/stripped.log,'holds no power group',$(PYTHON_EXE) scripts/macro_libs.py \
		$(SIGNOFF_MACRO_DIR)/fakeram_256x128.lib $(MACRO_LIBS_TEST)/again.lib)
	@head -c 5000 $(LIB_DIR)/fakeram_256x128.lib > $(MACRO_LIBS_TEST)/cut.lib
	$(call expect_failure,$(MACRO_LIBS_TEST)/cut.log,'is not closed',$(PYTHON_EXE) scripts/macro_libs.py \
		$(MACRO_LIBS_TEST)/cut.lib $(MACRO_LIBS_TEST)/cut_copy.lib)
	$(call expect_failure,$(MACRO_LIBS_TEST)/missing.log,'could not run',$(PYTHON_EXE) scripts/macro_libs.py \
		$(MACRO_LIBS_TEST)/missing.lib $(MACRO_LIBS_TEST)/missing_copy.lib)
	@echo "PASS macro-libs-test: the copy failed on a file without power groups, on a file cut short and on a missing file"

# CELLS
# Flops without a scan twin, latches and scan flops stay out of synthesis, so that every register
# maps to DFFHQN. The kit's slivers stay out throughout, as they crowd the pins.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
PNR_DONT_USE   := DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQN* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*

# RESULTS
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_ODB  := $(FLOW_DIR)/2_floorplan.odb
FLOORPLAN_DEF  := $(FLOW_DIR)/2_floorplan.def
PLACE_ODB      := $(FLOW_DIR)/3_place.odb
PLACE_DEF      := $(FLOW_DIR)/3_place.def
PLACED_DEF     := $(PLACE_DEF)
PLACE_NETLIST  := $(FLOW_DIR)/3_place.v
CTS_ODB        := $(FLOW_DIR)/4_cts.odb
CTS_DEF        := $(FLOW_DIR)/4_cts.def
CTS_NETLIST    := $(FLOW_DIR)/4_cts.v
GRT_ODB        := $(FLOW_DIR)/5_1_grt.odb
GRT_DEF        := $(FLOW_DIR)/5_1_grt.def
ROUTE_ODB      := $(FLOW_DIR)/5_2_route.odb
ROUTE_DEF      := $(FLOW_DIR)/5_2_route.def
ECO_ODB        := $(FLOW_DIR)/5_3_eco.odb
FINAL_ODB      := $(FLOW_DIR)/6_final.odb
FINAL_DIR      := $(FLOW_DIR)/final
FINAL_DEF      := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_NETLIST  := $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_SPEF     := $(FINAL_DIR)/$(DESIGN_TOP).spef
FINAL_GDS      := $(FINAL_DIR)/$(DESIGN_TOP).gds

flow_env = DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	MACRO_LIBS="$(MACRO_LIBS)" PNR_DONT_USE="$(PNR_DONT_USE)" FUNC_SDC=$(FUNC_SDC) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_DIR=$(FLOW_DIR) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACE_ODB=$(PLACE_ODB) PLACE_DEF=$(PLACE_DEF) \
	PLACE_NETLIST=$(PLACE_NETLIST) CTS_ODB=$(CTS_ODB) CTS_DEF=$(CTS_DEF) CTS_NETLIST=$(CTS_NETLIST) \
	GRT_ODB=$(GRT_ODB) GRT_DEF=$(GRT_DEF) ROUTE_ODB=$(ROUTE_ODB) ROUTE_DEF=$(ROUTE_DEF) ECO_ODB=$(ECO_ODB) \
	FINAL_ODB=$(FINAL_ODB) FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_SPEF=$(FINAL_SPEF) \
	TREE_OPTIONS="$(TREE_OPTIONS)" HOLD_OPTIONS="$(HOLD_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	LEVEL_SETTINGS=$(LEVEL_SETTINGS)

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage runs again on new content, not on a new file time. Each make writes a file of its own and
# renames it into place, since two makes can run one stamp rule at once.
define stamp
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX) && chmod 644 $$new \
		&& { sha256sum $(filter-out FORCE,$^) && printf '%s\n' $(1); } > $$new \
		&& if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi || { rm -f $$new; exit 1; }
endef

.PHONY: synth floorplan place cts grt route eco final gds views signoff early check-floorplan check-floorplan-test equivalence picture hold-study FORCE

# SYNTHESIS
$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_BASE_INPUTS) FORCE
	$(call stamp,"$(SYNTH_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)" "$(RAU_PARAMETERS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTH_CMD)

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/macro_check.tcl $(LEVEL_SETTINGS) $(LEVEL_INPUTS)

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)")

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan.stamp
	$(call pnr_run,floorplan,flow/floorplan.tcl)

floorplan: $(FLOORPLAN_ODB)

# PLACEMENT
PLACE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/macro_check.tcl flow/reports.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/place.stamp: $(FLOORPLAN_ODB) $(FUNC_SDC) $(PLACE_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)")

$(PLACE_ODB): $(FLOW_DIR)/place.stamp
	$(call pnr_run,place,flow/place.tcl)

place: $(PLACE_ODB)

# CLOCK TREE
CTS_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/cts.tcl flow/scan_order.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/cts.stamp: $(PLACE_ODB) $(FUNC_SDC) $(CTS_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)" "$(TREE_OPTIONS)" "$(HOLD_OPTIONS)")

$(CTS_ODB): $(FLOW_DIR)/cts.stamp
	$(call pnr_run,cts,flow/cts.tcl)

cts: $(CTS_ODB)

# GLOBAL ROUTE
GRT_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/grt.tcl flow/recover.tcl flow/masters.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/grt.stamp: $(CTS_ODB) $(FUNC_SDC) $(GRT_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)" "$(HOLD_OPTIONS)")

$(GRT_ODB): $(FLOW_DIR)/grt.stamp
	$(call pnr_run,grt,flow/grt.tcl)

$(GRT_DEF): $(GRT_ODB) ;

grt: $(GRT_ODB)

# DETAILED ROUTE
ROUTE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/route.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/route.stamp: $(GRT_ODB) $(FUNC_SDC) $(ROUTE_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

$(ROUTE_ODB): $(FLOW_DIR)/route.stamp
	$(call pnr_run,route,flow/route.tcl)

route: $(ROUTE_ODB)

# ECO
# Scripted changes on the routed database, measured on extracted parasitics: SRAM clock taps
# and hold margin. Only the nets that they touch are routed again.
ECO_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/eco.tcl flow/masters.tcl flow/clock_arrival.tcl flow/macro_check.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/eco.stamp: $(ROUTE_ODB) $(FUNC_SDC) $(ECO_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)" "$(ECO_HOLD_OPTIONS)")

$(ECO_ODB): $(FLOW_DIR)/eco.stamp
	$(call pnr_run,eco,flow/eco.tcl)

eco: $(ECO_ODB)

# FINAL
FINAL_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/final.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/final.stamp: $(ECO_ODB) $(FUNC_SDC) $(FINAL_SCRIPTS) FORCE
	$(call stamp,"$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

$(FINAL_ODB): $(FLOW_DIR)/final.stamp
	$(call pnr_run,final,flow/final.tcl)

# The stage writes these beside its database. The empty recipe has make look at their times
# again, so that the GDS and the views follow a new layout.
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_ODB) ;

final: $(FINAL_ODB)

# GDS
# The cells' own layouts replace their LEF views; the SRAMs have no layout in the kit and stay
# black boxes.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(FINAL_DEF) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-boxes $(MACRO_NAMES) \
		--out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL_GDS)

# HAND-OFF VIEWS
.PHONY: views-commit views-test

# Each view of the final layout is checked as it is written. The timing models come from the
# functional constraints without the clock port's driving cell, which the model would count into
# every arc, and each corner has a session of its own, since with both loaded the fast model
# takes the slow clock-to-output. MODEL_HOOK, where the tools give one, is sourced before the
# model is written.
VIEWS_DIR     := build/views
VIEWS_RAW     := $(FLOW_DIR)/views
SDC_FIGURES   := $(VIEWS_RAW)/sdc
MODEL_SDC     := $(VIEWS_RAW)/$(DESIGN_TOP)_model.sdc
SUPPLY_PIN_LAYER := M9
VOLTAGE_ss    := 0.63
VOLTAGE_ff    := 0.77
VIEW_STA      ?= sta
VIEW_LEF      := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_LIBS     := $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib
VIEW_SDCS     := $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
VIEW_COPIES   := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).spef
VIEW_REPORTS  := $(addprefix $(VIEWS_DIR)/reports/,engine_stages.txt engine_fanout.txt engine_loads.txt stages.txt corners.txt sdc_check.txt)
COMMITTED_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib

# The header names the last commit that changed what the layout and its views are made from, and
# the layout itself, so that a rebuild of the same layout gives the same files.
VIEW_SOURCES := rtl constraints flow tools/synth.tcl tools/tools.mk $(MODEL_HOOK) scripts/views.py design.json
view_commit = $(or $(shell git log -1 --format=%h -- $(VIEW_SOURCES) 2>/dev/null),unknown)$(if \
	$(shell git status --porcelain -- $(VIEW_SOURCES) 2>/dev/null),+changes)
view_header = Generated by make views from the final layout of commit $(view_commit) \
	($(DESIGN_TOP).def sha256 $(shell sha256sum $(FINAL_DEF) | cut -c1-12)); do not edit.
VIEW_HEADER_FILE := $(VIEWS_RAW)/header.txt

$(VIEW_HEADER_FILE): $(FINAL_DEF) FORCE
	@mkdir -p $(VIEWS_RAW)
	@echo '$(view_header)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The final stage writes these reports beside its database, and the earlier stages their own.
$(FLOW_DIR)/reports/6_final/summary.txt $(FLOW_DIR)/reports/6_final/engine_stages.txt \
	$(FLOW_DIR)/reports/6_final/engine_fanout.txt $(FLOW_DIR)/reports/6_final/engine_loads.txt: $(FINAL_ODB) ;
$(FLOW_DIR)/reports/summary.txt: $(PLACE_ODB) ;
$(FLOW_DIR)/reports/4_cts/summary.txt: $(CTS_ODB) ;
$(FLOW_DIR)/reports/5_1_grt/summary.txt: $(GRT_ODB) ;

# ABSTRACT
$(VIEWS_RAW)/$(DESIGN_TOP).lef: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_RAW)
	$(call pnr_run,views_lef,flow/views.tcl,VIEW_CORNER=lef VIEW_OUT=$@)

$(VIEW_LEF): $(VIEWS_RAW)/$(DESIGN_TOP).lef $(FINAL_DEF) $(VIEW_HEADER_FILE) scripts/views.py
	@mkdir -p $(VIEWS_DIR)
	@$(PYTHON_EXE) scripts/views.py lef --raw $< --def $(FINAL_DEF) --tech $(TECH_LEF) \
		--supply-layer $(SUPPLY_PIN_LAYER) --header "$$(cat $(VIEW_HEADER_FILE))" --out $@

# TIMING MODELS
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEWS_RAW)
	@grep -v '^set_driving_cell .*\[get_ports {\?clk}\?\]' $(FUNC_SDC) > $@ || true
	@test "$$(diff $(FUNC_SDC) $@ | grep -c '^<')" = 1 || \
		{ echo "FAIL views: $(FUNC_SDC) has no single set_driving_cell on clk"; rm -f $@; exit 1; }

$(VIEWS_RAW)/$(DESIGN_TOP)_%.lib: $(FINAL_ODB) $(FINAL_SPEF) $(MODEL_SDC) flow/views.tcl flow/setup.tcl $(MODEL_HOOK)
	$(call pnr_run,views_$*,flow/views.tcl,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) VIEW_OUT=$@ \
		$(if $(MODEL_HOOK),MODEL_HOOK=$(MODEL_HOOK)))

$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_RAW)/$(DESIGN_TOP)_%.lib $(VIEW_LEF) $(VIEW_HEADER_FILE) scripts/views.py
	@$(PYTHON_EXE) scripts/views.py liberty --raw $< --lef $(VIEW_LEF) --cell $(DESIGN_TOP) \
		--voltage $(VOLTAGE_$*) --header "$$(cat $(VIEW_HEADER_FILE))" --out $@

$(VIEWS_DIR)/reports/corners.txt: $(VIEW_LIBS) scripts/views.py
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/views.py corners --slow $(word 1,$(VIEW_LIBS)) --fast $(word 2,$(VIEW_LIBS)) \
		--pin ring_out_valid --out $@

# CONSTRAINTS
# One file for each mode and corner. The session that times the source constraints at a corner
# alone writes them with the reference register that it measured there. Each written file is
# then read alone at its corner, in sessions that run side by side.
sdc_run = @mkdir -p $(SDC_FIGURES) && $(flow_env) $(2) $(VIEW_STA) -no_splash -exit flow/views_sdc.tcl \
	> $(SDC_FIGURES)/$(1).log 2>&1 || { tail -20 $(SDC_FIGURES)/$(1).log; exit 1; }
sdc_mode = $(word 1,$(subst _, ,$(1)))
sdc_corner = $(word 2,$(subst _, ,$(1)))
sdc_source = $(if $(filter func,$(call sdc_mode,$(1))),$(FUNC_SDC),$(SHIFT_SDC))
SDC_CHECK_FIGURES := $(foreach mode,func shift,$(foreach corner,ss ff,\
	$(SDC_FIGURES)/$(mode)_$(corner)_written.txt $(SDC_FIGURES)/$(mode)_$(corner)_source.txt))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc $(SDC_FIGURES)/%_source.txt: $(FUNC_SDC) $(SHIFT_SDC) $(FINAL_NETLIST) \
		$(FINAL_SPEF) $(VIEW_HEADER_FILE) flow/views_sdc.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call sdc_run,$*_source,VIEW_SDC=$(call sdc_source,$*) \
		VIEW_CORNER=$(call sdc_corner,$*) VIEW_FIGURES=$(SDC_FIGURES)/$*_source.txt \
		VIEW_RESOLVED=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.sdc VIEW_HEADER="$$(cat $(VIEW_HEADER_FILE))")

$(SDC_FIGURES)/%_written.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc flow/views_sdc.tcl flow/setup.tcl
	$(call sdc_run,$*_written,VIEW_SDC=$< VIEW_CORNER=$(call sdc_corner,$*) VIEW_FIGURES=$@)

$(VIEWS_DIR)/reports/sdc_check.txt: FORCE
	@$(MAKE) -s --no-print-directory -j $(THREADS) $(VIEW_SDCS) $(SDC_CHECK_FIGURES)
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/views.py sdc --figures $(SDC_FIGURES) --modes func shift --corners ss ff \
		--out $@

# STAGE REPORTS
# The floorplan, detailed route and ECO stages write no reports of their own, so each of their
# databases is reported in a session of its own.
STAGE_SUMMARIES := floorplan=$(FLOW_DIR)/reports/2_floorplan/summary.txt place=$(FLOW_DIR)/reports/summary.txt \
	cts=$(FLOW_DIR)/reports/4_cts/summary.txt grt=$(FLOW_DIR)/reports/5_1_grt/summary.txt \
	route=$(FLOW_DIR)/reports/5_2_route/summary.txt eco=$(FLOW_DIR)/reports/5_3_eco/summary.txt \
	final=$(FLOW_DIR)/reports/6_final/summary.txt
STAGE_REPORT_SCRIPTS := flow/stage_reports.tcl flow/reports.tcl flow/setup.tcl flow/settings.tcl $(LEVEL_SETTINGS)

$(FLOW_DIR)/reports/2_floorplan/summary.txt: $(FLOORPLAN_ODB) $(FUNC_SDC) $(STAGE_REPORT_SCRIPTS)
	$(call pnr_run,report_floorplan,flow/stage_reports.tcl,REPORT_STAGE=2_floorplan REPORT_ODB=$(FLOORPLAN_ODB))

$(FLOW_DIR)/reports/5_2_route/summary.txt: $(ROUTE_ODB) $(FUNC_SDC) $(STAGE_REPORT_SCRIPTS)
	$(call pnr_run,report_route,flow/stage_reports.tcl,REPORT_STAGE=5_2_route REPORT_ODB=$(ROUTE_ODB))

$(FLOW_DIR)/reports/5_3_eco/summary.txt: $(ECO_ODB) $(FUNC_SDC) $(STAGE_REPORT_SCRIPTS)
	$(call pnr_run,report_eco,flow/stage_reports.tcl,REPORT_STAGE=5_3_eco REPORT_ODB=$(ECO_ODB))

$(VIEWS_DIR)/reports/stages.txt: $(foreach entry,$(STAGE_SUMMARIES),$(lastword $(subst =, ,$(entry)))) scripts/views.py
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/views.py stages --before-tree floorplan place --out $@ $(STAGE_SUMMARIES)

$(VIEWS_DIR)/reports/engine_%.txt: $(FLOW_DIR)/reports/6_final/engine_%.txt
	@mkdir -p $(dir $@)
	@cp $< $@

# COPIES
$(VIEW_COPIES): $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(VIEWS_DIR)
	@cp $< $@

views: $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_COPIES) $(VIEW_REPORTS)
	@cat $(VIEWS_DIR)/reports/corners.txt $(VIEWS_DIR)/reports/sdc_check.txt $(VIEWS_DIR)/reports/stages.txt
	@ls $(VIEWS_DIR)

# The LEF and the timing models are committed under views/, header and all, for the top to read
# without a build.
views-commit: views
	@mkdir -p views
	@for file in $(COMMITTED_VIEWS); do \
		head -1 $(VIEWS_DIR)/$$file | grep -q 'Generated by make views' || { echo "FAIL views-commit: $$file has no header"; exit 1; }; \
		cp $(VIEWS_DIR)/$$file views/$$file; head -1 views/$$file; done

# The view checks must fail on a moved pin, a fast model that holds the slow figures, a changed
# slack and a missing stage field, and each on a missing file.
VIEWS_TEST := build/views_test
views-test: $(VIEW_LEF) $(VIEW_LIBS) $(VIEWS_DIR)/reports/sdc_check.txt $(VIEWS_DIR)/reports/stages.txt
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST)/figures
	@awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) /; /^PINS /,/^END PINS/' $(FINAL_DEF) \
		| sed -E '0,/\+ (PLACED|FIXED) \( 42 /s//+ \1 ( 4242 /' > $(VIEWS_TEST)/moved_pin.def
	@grep -q '( 4242 ' $(VIEWS_TEST)/moved_pin.def
	$(call expect_failure,$(VIEWS_TEST)/lef.log,'placed as',$(PYTHON_EXE) scripts/views.py lef \
		--raw $(VIEWS_RAW)/$(DESIGN_TOP).lef --def $(VIEWS_TEST)/moved_pin.def --tech $(TECH_LEF) \
		--supply-layer $(SUPPLY_PIN_LAYER) --header test --out $(VIEWS_TEST)/rau.lef)
	$(call expect_failure,$(VIEWS_TEST)/lef_missing.log,'could not run',$(PYTHON_EXE) scripts/views.py lef \
		--raw $(VIEWS_RAW)/$(DESIGN_TOP).lef --def $(VIEWS_TEST)/missing.def --tech $(TECH_LEF) \
		--supply-layer $(SUPPLY_PIN_LAYER) --header test --out $(VIEWS_TEST)/rau.lef)
	$(call expect_failure,$(VIEWS_TEST)/corners.log,'FF tables within',$(PYTHON_EXE) scripts/views.py corners \
		--slow $(word 1,$(VIEW_LIBS)) --fast $(word 1,$(VIEW_LIBS)) --pin ring_out_valid --out $(VIEWS_TEST)/corners.txt)
	$(call expect_failure,$(VIEWS_TEST)/corners_missing.log,'could not run',$(PYTHON_EXE) scripts/views.py corners \
		--slow $(word 1,$(VIEW_LIBS)) --fast $(VIEWS_TEST)/missing.lib --pin ring_out_valid --out $(VIEWS_TEST)/corners.txt)
	@cp $(SDC_FIGURES)/*.txt $(VIEWS_TEST)/figures/
	@sed -i 's/setup \([0-9.]*\)/setup 1\1/' $(VIEWS_TEST)/figures/func_ff_written.txt
	$(call expect_failure,$(VIEWS_TEST)/sdc.log,'func ff setup: written',$(PYTHON_EXE) scripts/views.py sdc \
		--figures $(VIEWS_TEST)/figures --modes func shift --corners ss ff --out $(VIEWS_TEST)/sdc_check.txt)
	@rm $(VIEWS_TEST)/figures/shift_ss_source.txt
	$(call expect_failure,$(VIEWS_TEST)/sdc_missing.log,'could not run',$(PYTHON_EXE) scripts/views.py sdc \
		--figures $(VIEWS_TEST)/figures --modes shift --corners ss ff --out $(VIEWS_TEST)/sdc_check.txt)
	@grep -v '^cell_area_um2' $(FLOW_DIR)/reports/5_1_grt/summary.txt > $(VIEWS_TEST)/summary.txt
	$(call expect_failure,$(VIEWS_TEST)/stages.log,'no cell_area_um2',$(PYTHON_EXE) scripts/views.py stages \
		--out $(VIEWS_TEST)/stages.txt final=$(FLOW_DIR)/reports/6_final/summary.txt grt=$(VIEWS_TEST)/summary.txt)
	$(call expect_failure,$(VIEWS_TEST)/stages_missing.log,'could not run',$(PYTHON_EXE) scripts/views.py stages \
		--out $(VIEWS_TEST)/stages.txt final=$(FLOW_DIR)/reports/6_final/summary.txt eco=$(VIEWS_TEST)/missing.txt)
	@echo "PASS views-test: the view checks failed on a moved pin, a fast model equal to the slow one, a changed slack and a missing stage field, and on missing files"

# HOLD ESTIMATES
# The FF hold of the same ends on the placement estimate, the global-route estimate and the
# extraction, with the hold buffers that each stage added on scan and functional paths. Both
# estimates are also taken on the routed netlist, to compare them with its extraction alone.
HOLD_DIR := $(FLOW_DIR)/hold

hold-study: $(CTS_ODB) $(GRT_ODB) $(ROUTE_ODB) $(FINAL_NETLIST)
	@mkdir -p $(HOLD_DIR)
	$(call pnr_run,hold_cts,scripts/hold_ends.tcl,HOLD_ODB=$(CTS_ODB) HOLD_PARASITICS=placement HOLD_ENDS=$(HOLD_DIR)/cts_placement.txt)
	$(call pnr_run,hold_grt,scripts/hold_ends.tcl,HOLD_ODB=$(GRT_ODB) HOLD_PARASITICS=global_route HOLD_ENDS=$(HOLD_DIR)/grt_global_route.txt)
	$(call pnr_run,hold_route,scripts/hold_ends.tcl,HOLD_ODB=$(ROUTE_ODB) HOLD_PARASITICS=extraction HOLD_ENDS=$(HOLD_DIR)/route_extraction.txt)
	python3 scripts/hold_compare.py $(HOLD_DIR)/cts_placement.txt $(HOLD_DIR)/grt_global_route.txt
	python3 scripts/hold_compare.py $(HOLD_DIR)/grt_global_route.txt $(HOLD_DIR)/route_extraction.txt
	$(call pnr_run,hold_route_placement,scripts/hold_ends.tcl,HOLD_ODB=$(ROUTE_ODB) HOLD_PARASITICS=placement HOLD_ENDS=$(HOLD_DIR)/route_placement.txt)
	$(call pnr_run,hold_route_global,scripts/hold_ends.tcl,HOLD_ODB=$(ROUTE_ODB) HOLD_PARASITICS=global_route HOLD_ENDS=$(HOLD_DIR)/route_global_route.txt)
	python3 scripts/hold_compare.py $(HOLD_DIR)/route_placement.txt $(HOLD_DIR)/route_extraction.txt
	python3 scripts/hold_compare.py $(HOLD_DIR)/route_global_route.txt $(HOLD_DIR)/route_extraction.txt
	python3 scripts/hold_buffers.py --netlist $(FINAL_NETLIST) --stage cts $(CTS_DEF) --stage grt $(GRT_DEF) \
		--stage route $(ROUTE_DEF) --stage eco $(FINAL_DEF) --lef $(CELL_LEFS)

# PATH GROUPS
# Worst setup at SS and hold at FF by group of paths (ports, ring pass-through, SRAM reads and
# writes, each engine stage) on the database of GROUPS_STAGE: cts, grt or final.
GROUPS_STAGE ?= grt
groups_odb_cts   := $(CTS_ODB)
groups_odb_grt   := $(GRT_ODB)
groups_odb_final := $(FINAL_ODB)
groups_rc_cts    := placement
groups_rc_grt    := global_route
groups_rc_final  := extraction

.PHONY: path-groups
path-groups: $(groups_odb_$(GROUPS_STAGE))
	$(call pnr_run,groups_$(GROUPS_STAGE),scripts/path_groups.tcl,GROUPS_ODB=$(groups_odb_$(GROUPS_STAGE)) \
		GROUPS_PARASITICS=$(groups_rc_$(GROUPS_STAGE)) GROUPS_OUT=$(FLOW_DIR)/reports/groups_$(GROUPS_STAGE).txt)
	@cat $(FLOW_DIR)/reports/groups_$(GROUPS_STAGE).txt

# POWER REPORT
# Power by cell group and the clock network's share, from a sign-off run's power table and
# activity, with the standard cells' leakage at SS (the thermal corner) from a session of its own.
SIGNOFF_RUN      ?= build/signoff/full
REPORTS_DIR      := build/reports
POWER_NETLIST    ?= $(FINAL_NETLIST)
POWER_LIMITS     ?= signoff/$(DESIGN_TOP).limits.toml
LEAKAGE_SS       := $(REPORTS_DIR)/leakage_ss.tsv
power_report_run  = $(PYTHON_EXE) scripts/power_groups.py --run $(1) --def $(or $(3),$(FINAL_DEF)) --netlist $(POWER_NETLIST) \
	--limits $(POWER_LIMITS) --leakage-ss $(LEAKAGE_SS) --out $(2)/power_groups.txt \
	--clock-out $(2)/clock_power.txt

.PHONY: power-report power-report-test

$(LEAKAGE_SS): $(FINAL_NETLIST) $(FINAL_SPEF) $(SIGNOFF_MACRO_LIBS) flow/power_leakage.tcl
	@mkdir -p $(REPORTS_DIR)
	@$(flow_env) SIGNOFF_MACRO_LIBS="$(SIGNOFF_MACRO_LIBS)" LEAKAGE_OUT=$@ $(VIEW_STA) -no_splash -exit flow/power_leakage.tcl \
		> $(REPORTS_DIR)/leakage_ss.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/leakage_ss.log; rm -f $@; exit 1; }

power-report: $(LEAKAGE_SS) $(POWER_NETLIST) $(FINAL_DEF)
	@$(call power_report_run,$(SIGNOFF_RUN),$(REPORTS_DIR))
	@cat $(REPORTS_DIR)/power_groups.txt

# The report must fail on a power table with an unparsed line, an activity without the clock
# port, a report without its power check, the placed layout in place of the final one and a
# missing run.
POWER_REPORT_TEST := build/reports/power_test
power-report-test: $(LEAKAGE_SS) $(POWER_NETLIST) $(FINAL_DEF)
	@rm -rf $(POWER_REPORT_TEST) && mkdir -p $(POWER_REPORT_TEST)
	@for damage in table activity report; do \
		mkdir -p $(POWER_REPORT_TEST)/$$damage/power $(POWER_REPORT_TEST)/$$damage/activity; \
		ln -s $(abspath $(SIGNOFF_RUN))/report.json $(POWER_REPORT_TEST)/$$damage/report.json; \
		ln -s $(abspath $(SIGNOFF_RUN))/power/instances.tsv $(POWER_REPORT_TEST)/$$damage/power/instances.tsv; \
		ln -s $(abspath $(SIGNOFF_RUN))/activity/activity.tcl $(POWER_REPORT_TEST)/$$damage/activity/activity.tcl; \
	done
	@rm $(POWER_REPORT_TEST)/table/power/instances.tsv
	@sed '1000s/\t[^\t]*$$//' $(SIGNOFF_RUN)/power/instances.tsv > $(POWER_REPORT_TEST)/table/power/instances.tsv
	$(call expect_failure,$(POWER_REPORT_TEST)/table.log,'instances.tsv line 1000 is not parsed',\
		$(call power_report_run,$(POWER_REPORT_TEST)/table,$(POWER_REPORT_TEST)/table))
	@rm $(POWER_REPORT_TEST)/activity/activity/activity.tcl
	@grep -v '^set "::so::activity(clk)"' $(SIGNOFF_RUN)/activity/activity.tcl > $(POWER_REPORT_TEST)/activity/activity/activity.tcl
	$(call expect_failure,$(POWER_REPORT_TEST)/activity.log,'no activity for the clock port',\
		$(call power_report_run,$(POWER_REPORT_TEST)/activity,$(POWER_REPORT_TEST)/activity))
	@rm $(POWER_REPORT_TEST)/report/report.json
	@$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_RUN)/report.json $(POWER_REPORT_TEST)/report/report.json
	$(call expect_failure,$(POWER_REPORT_TEST)/report.log,'has no power check',\
		$(call power_report_run,$(POWER_REPORT_TEST)/report,$(POWER_REPORT_TEST)/report))
	$(call expect_failure,$(POWER_REPORT_TEST)/layout.log,'is not the layout that the run signed off',\
		$(call power_report_run,$(SIGNOFF_RUN),$(POWER_REPORT_TEST),$(PLACE_DEF)))
	$(call expect_failure,$(POWER_REPORT_TEST)/missing.log,'could not run',\
		$(call power_report_run,$(POWER_REPORT_TEST)/missing,$(POWER_REPORT_TEST)/missing))
	@echo "PASS power-report-test: the report failed on a cut line of the power table, an activity without clk, a report without its power check, the placed layout and a missing run"
# CLOCK TREE POWER
# The tree's power at TT on the workload's activity, from the last whole sign-off run unless
# ACTIVITY_TCL names another. POWER_STAGE picks the layout: cts and grt on the placement
# estimate, final on its own extraction.
ACTIVITY_TCL ?= build/signoff/full/activity/activity.tcl
POWER_STAGE  ?= grt
POWER_DIR    := $(FLOW_DIR)/power
power_odb_cts   := $(CTS_ODB)
power_odb_grt   := $(GRT_ODB)
power_odb_final := $(FINAL_ODB)
power_rc_cts    := placement
power_rc_grt    := placement
power_rc_final  := $(FINAL_SPEF)

.PHONY: tree-power tree-layout
tree-power: $(power_odb_$(POWER_STAGE))
	@mkdir -p $(POWER_DIR)
	$(call pnr_run,power_$(POWER_STAGE),scripts/tree_power.tcl,POWER_ODB=$(power_odb_$(POWER_STAGE)) \
		POWER_PARASITICS=$(power_rc_$(POWER_STAGE)) POWER_OUT=$(POWER_DIR)/$(POWER_STAGE).txt \
		ACTIVITY_TCL=$(ACTIVITY_TCL) TYPICAL_LIBS="$(TYPICAL_LIBS)")
	@cat $(POWER_DIR)/$(POWER_STAGE).txt

# The tree's buffers by level and size, with each net's wire and pin load, from the final DEF
# and its SPEF and, where given, the sign-off power of each instance.
INSTANCE_POWER ?= build/signoff/full/power/instances.tsv
tree-layout: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(POWER_DIR)
	@$(PYTHON_EXE) scripts/clock_tree_power.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
		$(if $(wildcard $(INSTANCE_POWER)),--power $(INSTANCE_POWER)) \
		--liberty $(filter %SEQ_LVT_TT_nldm_220123.lib %SEQ_RVT_TT_nldm_220123.lib %SEQ_SLVT_TT_nldm_220123.lib \
		%INVBUF_LVT_TT_nldm_220122.lib.gz %INVBUF_RVT_TT_nldm_220122.lib.gz %INVBUF_SLVT_TT_nldm_220122.lib.gz,$(TYPICAL_LIBS)) \
		$(MACRO_LIBS) > $(POWER_DIR)/tree_layout.txt || { cat $(POWER_DIR)/tree_layout.txt; exit 1; }
	@cat $(POWER_DIR)/tree_layout.txt

# CLOCK TREE TRIALS
# The register tree alone on a placed database, built as the tree stage builds it, with a count
# of its buffers and leaves. TRIAL_FLOPS and TRIAL_GATES give registers or clock gates another
# flavour first. The database with the new tree is kept for make tree-power. tree-leaves counts
# the tree of the tree stage's own database.
TRIAL_ODB  ?= $(PLACE_ODB)
TRIAL_NAME ?= trial
.PHONY: tree-trial tree-leaves
tree-trial:
	$(call pnr_run,tree_$(TRIAL_NAME),scripts/tree_trial.tcl,TRIAL_ODB=$(TRIAL_ODB) \
		TRIAL_OUT=$(FLOW_DIR)/tree_$(TRIAL_NAME).txt TRIAL_DB=$(FLOW_DIR)/tree_$(TRIAL_NAME).odb \
		TRIAL_FLOPS=$(TRIAL_FLOPS) TRIAL_GATES=$(TRIAL_GATES))
	@cat $(FLOW_DIR)/tree_$(TRIAL_NAME).txt

tree-leaves: $(CTS_ODB)
	$(call pnr_run,tree_leaves,scripts/tree_leaves.tcl,TREE_ODB=$(CTS_ODB) TREE_OUT=$(FLOW_DIR)/tree_leaves.txt)
	@cat $(FLOW_DIR)/tree_leaves.txt

# SIGN-OFF
# The whole rebuild, the sign-off command and the project's own checks on the final netlist. A
# failing check does not stop the others. The command has a line of its own, so that make -n
# runs only the checks' dry run.
signoff: $(FINAL_GDS) $(FINAL_NETLIST) views macro-libs
	@mkdir -p build/signoff && rm -f build/signoff/full.failed
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || touch build/signoff/full.failed
	@$(MAKE) --no-print-directory -k check-async-flops check-vt check-scan-shift check-reset-x check-floorplan \
		check-engine-pipeline check-clock-tree check-latency check-utilization check-integration views-test \
		STITCHED_NETLIST=$(FINAL_NETLIST)
	@test ! -e build/signoff/full.failed

# CHECKS
early: $(PLACE_DEF) macro-libs
	signoff run $(SIGNOFF_TOML) --early $(PLACE_DEF)

check-floorplan: $(PLACE_DEF)
	@$(flow_env) $(CHECK_RUN) checks/floorplan_check.tcl > $(FLOW_DIR)/floorplan_check.log 2>&1; status=$$?; \
	grep -v '^\[INFO\|^\[WARNING STA-1212\|^read ' $(FLOW_DIR)/floorplan_check.log; exit $$status

equivalence: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_CMD)

# PICTURE
PICTURE_PNG := $(FLOW_DIR)/3_place.png
$(PICTURE_PNG): $(PLACE_DEF) flow/picture.tcl
	@$(flow_env) PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	$(CHECK_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

ROUTED_PNG := $(FINAL_DIR)/$(DESIGN_TOP).png
$(ROUTED_PNG): $(FINAL_DEF) flow/picture.tcl
	@$(flow_env) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 PICTURE_DENSITY=0 QT_QPA_PLATFORM=offscreen \
	$(CHECK_RUN) flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

GRID_PNG := $(FINAL_DIR)/$(DESIGN_TOP)_grid.png
$(GRID_PNG): $(FINAL_DEF) flow/picture.tcl
	@$(flow_env) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 PICTURE_GRID=1 QT_QPA_PLATFORM=offscreen \
	$(CHECK_RUN) flow/picture.tcl > $(FINAL_DIR)/picture_grid.log 2>&1 || { tail -n 20 $(FINAL_DIR)/picture_grid.log; exit 1; }

# Routing demand over capacity on the global-route stage's placement.
CONGESTION_PNG := $(FLOW_DIR)/5_1_grt_congestion.png
$(CONGESTION_PNG): $(GRT_DEF) flow/congestion_picture.tcl
	@$(flow_env) PICTURE_DEF=$(GRT_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(CHECK_RUN) flow/congestion_picture.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1 \
	|| { tail -n 20 $(FLOW_DIR)/congestion_picture.log; exit 1; }

.PHONY: congestion-picture
congestion-picture: $(CONGESTION_PNG)

picture: $(PICTURE_PNG) $(ROUTED_PNG) $(GRID_PNG)

# Labels and highlights need the GUI, which runs here without a display.
FLOORPLAN_PNG := $(FINAL_DIR)/$(DESIGN_TOP)_floorplan.png
$(FLOORPLAN_PNG): $(FINAL_DEF) flow/floorplan_picture.tcl
	@$(flow_env) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(CHECK_RUN) -gui flow/floorplan_picture.tcl > $(FINAL_DIR)/floorplan_picture.log 2>&1 \
	|| { tail -n 20 $(FINAL_DIR)/floorplan_picture.log; exit 1; }

.PHONY: readme-picture
readme-picture: $(FLOORPLAN_PNG)

# The floorplan check must fail on a turned SRAM and on a missing layout.
check-floorplan-test: $(PLACE_DEF)
	@$(flow_env) checks/floorplan_check_test.sh $(CHECK_RUN) checks/floorplan_check.tcl

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_ODB) ;
