# DESIGN
DESIGN_TOP   ?= rau
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC     := constraints/rau_func.sdc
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
SIGNOFF_DIR  ?= /opt/signoff
PYTHON_EXE   ?= python3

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
	TREE_OPTIONS="$(TREE_OPTIONS)"

# STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage runs again on new content, not on a new file time.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@printf '%s\n' $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts grt route eco final gds views signoff early check-floorplan check-floorplan-test equivalence picture FORCE

# SYNTHESIS
$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(call stamp,"$(SYNTH_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)" "$(RAU_PARAMETERS)")

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTH_CMD)

synth: $(SYNTH_NETLIST)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/macro_check.tcl

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)")

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan.stamp
	$(call pnr_run,floorplan,flow/floorplan.tcl)

floorplan: $(FLOORPLAN_ODB)

# PLACEMENT
PLACE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/macro_check.tcl flow/reports.tcl

$(FLOW_DIR)/place.stamp: $(FLOORPLAN_ODB) $(FUNC_SDC) $(PLACE_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(MACRO_LIBS)")

$(PLACE_ODB): $(FLOW_DIR)/place.stamp
	$(call pnr_run,place,flow/place.tcl)

place: $(PLACE_ODB)

# CLOCK TREE
CTS_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/cts.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl

$(FLOW_DIR)/cts.stamp: $(PLACE_ODB) $(FUNC_SDC) $(CTS_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)" "$(TREE_OPTIONS)")

$(CTS_ODB): $(FLOW_DIR)/cts.stamp
	$(call pnr_run,cts,flow/cts.tcl)

cts: $(CTS_ODB)

# GLOBAL ROUTE
GRT_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/grt.tcl flow/recover.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl

$(FLOW_DIR)/grt.stamp: $(CTS_ODB) $(FUNC_SDC) $(GRT_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

$(GRT_ODB): $(FLOW_DIR)/grt.stamp
	$(call pnr_run,grt,flow/grt.tcl)

grt: $(GRT_ODB)

# DETAILED ROUTE
ROUTE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/route.tcl

$(FLOW_DIR)/route.stamp: $(GRT_ODB) $(FUNC_SDC) $(ROUTE_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

$(ROUTE_ODB): $(FLOW_DIR)/route.stamp
	$(call pnr_run,route,flow/route.tcl)

route: $(ROUTE_ODB)

# ECO
# Scripted changes on the routed database, measured on extracted parasitics: SRAM clock taps
# and hold margin. Only the nets that they touch are routed again.
ECO_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/eco.tcl flow/clock_arrival.tcl flow/macro_check.tcl

$(FLOW_DIR)/eco.stamp: $(ROUTE_ODB) $(FUNC_SDC) $(ECO_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

$(ECO_ODB): $(FLOW_DIR)/eco.stamp
	$(call pnr_run,eco,flow/eco.tcl)

eco: $(ECO_ODB)

# FINAL
FINAL_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/final.tcl flow/clock_arrival.tcl flow/macro_check.tcl flow/reports.tcl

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
# The timing views come from constraints without set_driving_cell, since the clock port's driver
# would be counted into every arc of the model.
VIEWS_DIR := build/views
VIEW_SDC  := $(VIEWS_DIR)/$(DESIGN_TOP)_views.sdc

$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	@grep -v '^set_driving_cell' $(FUNC_SDC) > $@
	@! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEW_SDC) flow/views.tcl flow/setup.tcl
	$(call pnr_run,views_ss,flow/views.tcl,VIEW_CORNER=ss VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR))

$(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEW_SDC) flow/views.tcl flow/setup.tcl
	$(call pnr_run,views_ff,flow/views.tcl,VIEW_CORNER=ff VIEW_SDC=$(VIEW_SDC) VIEWS_DIR=$(VIEWS_DIR))

views: $(VIEWS_DIR)/$(DESIGN_TOP)_ss.lib $(VIEWS_DIR)/$(DESIGN_TOP)_ff.lib $(FINAL_GDS)
	@cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)

# SIGN-OFF
# The whole rebuild, the sign-off command and the project's own checks on the final netlist. A
# failing check does not stop the others. The command has a line of its own, so that make -n
# runs only the checks' dry run.
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	@mkdir -p build/signoff && rm -f build/signoff/full.failed
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || touch build/signoff/full.failed
	@$(MAKE) --no-print-directory -k check-async-flops check-vt check-scan-shift check-reset-x check-floorplan \
		check-engine-pipeline check-clock-tree check-latency check-utilization STITCHED_NETLIST=$(FINAL_NETLIST)
	@test ! -e build/signoff/full.failed

# CHECKS
early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACE_DEF)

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
