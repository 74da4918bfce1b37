# FUNCTIONAL ECO: LATE FRAMING REPORT
# Release 1.1's sources stay frozen. The ECO's patches are applied to a copy under build/, which
# is synthesized with the release's script and laid into release 1.1's routed database.
ECO_NAME    := late_framing
ECO_DIR     := eco/$(ECO_NAME)
ECO_BUILD   := build/eco/$(ECO_NAME)
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_DESIGN  := $(ECO_SOURCE)/design.json
ECO_FROZEN  := $(shell find rtl tb model -type f 2>/dev/null | sort) design.json
ECO_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# The ECO level's results keep the release's names under the ECO's own folders. Its synthesis
# follows the base build's (SYNTH_BASE), so that the logic that the patches leave alone is built
# as in the layout that the ECO starts from, and the final netlist can be proved against it.
eco_vars = SYNTH_DIR=$(ECO_BUILD)/synth FLOW_DIR=$(ECO_BUILD)/flow VIEWS_DIR=$(ECO_BUILD)/views_written \
	CHECKS_DIR=$(ECO_BUILD)/checks RTL_FILES="$(ECO_RTL)" SYNTH_BASE=$(SYNTH_DIR)
eco_make = $(MAKE) --no-print-directory $(eco_vars)

.PHONY: eco-source eco-synth

$(ECO_BUILD)/source.stamp: $(ECO_FROZEN) $(ECO_PATCHES) eco/source.py FORCE
	$(call stamp,"$(ECO_PATCHES)")

$(ECO_DESIGN): $(ECO_BUILD)/source.stamp
	@python3 eco/source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN) $(SYNTH_NETLIST)
	@$(eco_make) synth

# The patched design's lock, design and bench checks, as CI runs them for the release.
.PHONY: eco-rtl-checks eco-source-test
eco-rtl-checks: $(ECO_DESIGN) macro-libs
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN_TOP)_eco.toml -j $(THREADS) --only lock,design,bench --out build/signoff/eco_rtl

# EARLY SIGN-OFF
# The ECO is laid on release 1.1's routed database, which CI does not build, so the level's early
# sign-off reads the patched copy's synthesized netlist. That run reads neither the level's DEF nor
# the start of its [frozen] table, and judges no taps.
.PHONY: eco-early
eco-early: eco-synth macro-libs
	signoff run signoff/$(DESIGN_TOP)_eco.toml --early $(ECO_BUILD)/synth/$(DESIGN_TOP).v

# The copy must stop on a patch that no longer applies and on a missing patch, and must hold when
# several makes write it at once.
ECO_SOURCE_TEST := build/eco/source_test
eco-source-test:
	@rm -rf $(ECO_SOURCE_TEST) && mkdir -p $(ECO_SOURCE_TEST)
	@awk '/^@@/ {hunk = 1} hunk && /^ ./ && !done {$$0 = $$0 " moved"; done = 1} {print}' $(ECO_DIR)/rtl.patch \
		> $(ECO_SOURCE_TEST)/moved.patch
	$(call expect_failure,$(ECO_SOURCE_TEST)/moved.log,'does not apply',python3 eco/source.py \
		--out $(ECO_SOURCE_TEST)/copy $(ECO_SOURCE_TEST)/moved.patch)
	$(call expect_failure,$(ECO_SOURCE_TEST)/missing.log,'could not run',python3 eco/source.py \
		--out $(ECO_SOURCE_TEST)/copy $(ECO_SOURCE_TEST)/missing.patch)
	@pids=; for writer in 1 2 3 4; do python3 eco/source.py --out $(ECO_SOURCE_TEST)/shared $(ECO_PATCHES) \
		> $(ECO_SOURCE_TEST)/shared_$$writer.log 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || { grep -hv '^applied' $(ECO_SOURCE_TEST)/shared_*.log; \
		echo "FAIL eco-source-test: a copy failed beside others into the same folder"; exit 1; }; done
	@echo "PASS eco-source-test: the copy stopped on a patch whose context moved and on a missing patch, and four copies into one folder at once all finished"

# PATCHED MODEL
# The patched model's own self-check, as check-model runs the release's. It must fail on a copy
# whose status beat drops bit 4.
.PHONY: eco-model-check eco-model-check-test
ECO_MODEL_TEST := $(ECO_BUILD)/model_test
eco-model-check: $(ECO_DESIGN)
	$(call model_check,$(ECO_BUILD)/checks/model,$(ECO_SOURCE)/model/rau_model_pkg.sv,$(ECO_SOURCE)/model/rau_model_check.sv)

eco-model-check-test: $(ECO_DESIGN)
	@rm -rf $(ECO_MODEL_TEST) && mkdir -p $(ECO_MODEL_TEST)
	@sed 's/beats\[0\]\[4\] = status_late;/beats[0][4] = 1'"'"'b0;/' $(ECO_SOURCE)/model/rau_model_pkg.sv \
		> $(ECO_MODEL_TEST)/rau_model_pkg.sv
	@test "$$(diff $(ECO_SOURCE)/model/rau_model_pkg.sv $(ECO_MODEL_TEST)/rau_model_pkg.sv | grep -c '^<')" = 1
	$(call expect_failure,$(ECO_MODEL_TEST)/dropped.log,'MODEL CHECK FAIL',\
		$(MAKE) --no-print-directory eco-model-check-copy ECO_MODEL_COPY=$(ECO_MODEL_TEST)/rau_model_pkg.sv)
	$(call expect_failure,$(ECO_MODEL_TEST)/missing.log,'MODEL CHECK FAIL',\
		$(MAKE) --no-print-directory eco-model-check-copy ECO_MODEL_COPY=$(ECO_MODEL_TEST)/missing.sv)
	@echo "PASS eco-model-check-test: the patched model's self-check failed on a model whose status drops bit 4 and on a missing model"

.PHONY: eco-model-check-copy
eco-model-check-copy:
	$(call model_check,$(ECO_MODEL_TEST)/$(notdir $(basename $(ECO_MODEL_COPY))),$(ECO_MODEL_COPY),$(ECO_SOURCE)/model/rau_model_check.sv)

# BENCH AND LAYOUT RULES OF THE ECO
-include eco/bench.mk eco/layout.mk

# FILL, NETLIST, EXTRACTION AND GDS
# The release's final stage runs on the ECO's database, which the ECO's own rule makes. The
# release's stages before it are never run in the ECO's folder.
ECO_FLOW   := $(ECO_BUILD)/flow
ECO_ROUTED := $(ECO_FLOW)/5_3_eco.odb
ECO_FINAL  := $(ECO_FLOW)/final
ECO_STAGES := $(addprefix $(ECO_FLOW)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_eco.odb)

# make hands -o to no make below it, and the views step runs one, so MAKE carries the options down.
eco_assume_old  = $(addprefix -o ,$(ECO_STAGES))
eco_layout_vars = $(eco_vars) $(eco_assume_old) MAKE="$(MAKE) $(eco_assume_old)"
eco_layout_make = $(MAKE) --no-print-directory $(eco_layout_vars)

.PHONY: eco-final
eco-final: $(ECO_ROUTED)
	@$(eco_layout_make) final gds

# HAND-OFF VIEWS
# The stage reports up to detailed routing are the release's, the layout that the ECO starts from.
ECO_BASE_REPORTS := $(addprefix $(ECO_FLOW)/reports/,2_floorplan/summary.txt summary.txt 4_cts/summary.txt \
	5_1_grt/summary.txt 5_2_route/summary.txt)

# Only the top make copies them: the ECO's own sub-makes see its folder as FLOW_DIR.
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_BASE_REPORTS): $(ECO_FLOW)/reports/%: $(FLOW_DIR)/reports/%
	@mkdir -p $(dir $@)
	@cp $< $@
endif

# The ECO keeps release 1.1's footprint, so the LEF written from its layout must equal the
# release's. Its timing models are committed beside the release's.
eco_views_inputs := eco-final $(ECO_BASE_REPORTS) $(ECO_DESIGN)

# The check must fail on a handed-off scheduler that captures the status without bit 4, as release
# 1.1 does, and on a missing folder. It builds a hand-off folder of its own, which no level reads.
.PHONY: views-rtl-test
VIEWS_RTL_TEST := build/views_rtl_test
views_rtl_check = $(PYTHON_EXE) scripts/views.py rtl --design $(ECO_DESIGN) --config signoff/$(DESIGN_TOP)_eco.toml \
	--models $(VIEWS_RTL_TEST)/views/model --rtl $(VIEWS_RTL_TEST)/$(1) --out $(VIEWS_RTL_TEST)/$(1)_sums.txt
views-rtl-test: $(ECO_DESIGN) scripts/views.py
	@rm -rf $(VIEWS_RTL_TEST) && mkdir -p $(VIEWS_RTL_TEST)
	$(call views_rtl,$(ECO_DESIGN),signoff/$(DESIGN_TOP)_eco.toml,$(VIEWS_RTL_TEST)/views)
	@cp -r $(VIEWS_RTL_TEST)/views/rtl $(VIEWS_RTL_TEST)/changed
	@sed -i "s/11'd0, late_framing, /12'd0, /" $(VIEWS_RTL_TEST)/changed/rau_scheduler.sv
	@test "$$(diff $(VIEWS_RTL_TEST)/views/rtl/rau_scheduler.sv $(VIEWS_RTL_TEST)/changed/rau_scheduler.sv | grep -c '^<')" = 1
	$(call expect_failure,$(VIEWS_RTL_TEST)/changed.log,'changed/rau_scheduler.sv differs from',$(call views_rtl_check,changed))
	$(call expect_failure,$(VIEWS_RTL_TEST)/missing.log,'could not run',$(call views_rtl_check,missing))
	@echo "PASS views-rtl-test: the check failed on a scheduler that drops status bit 4 and on a missing folder"

# OWN CHECKS ON THE ECO LAYOUT
# The floorplan check reads the ECO's placement, without fill and signal wires, against the
# release's floorplan.
ECO_PLACED_DEF := $(ECO_FLOW)/eco_placed.def

ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(ECO_PLACED_DEF): private FLOW_DIR := $(ECO_FLOW)
$(ECO_PLACED_DEF): $(ECO_FINAL)/$(DESIGN_TOP).def eco/placed_def.tcl
	$(call pnr_run,eco_placed_def,eco/placed_def.tcl,ECO_FINAL_ODB=$(ECO_FLOW)/6_final.odb ECO_PLACED_DEF=$@)
endif

eco_checks_inputs := $(ECO_PLACED_DEF)
eco_checks_vars    = PLACE_DEF=$(ECO_PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF)

# SIGN-OFF OF THE ECO LEVEL
# After the level's own checks come the test of the handed-off RTL check, the locked bench and the
# patched model's self-check.
eco_signoff_checks := views-rtl-test eco-locked-bench eco-model-check

$(eval $(call level_rules,eco,$(DESIGN_TOP)_eco,$(ECO_BUILD),eco_layout_vars,$(LEVEL_VIEW_FILES),release))

# POWER BY GROUP
# From the ECO level's sign-off run, as make power-report gives it for the release.
.PHONY: eco-power-report
eco-power-report:
	@$(eco_layout_make) power-report SIGNOFF_RUN=build/signoff/eco REPORTS_DIR=$(ECO_BUILD)/reports

# PICTURE
# The ECO's cells in green on its placement, over the whole die and around the cone.
.PHONY: eco-picture
eco-picture: $(ECO_PLACED_DEF)
	@$(flow_env) PICTURE_DEF=$(ECO_PLACED_DEF) PICTURE_PREFIX=eco_$(ECO_NAME) PICTURE_REGISTER=u_sched.late_framing \
		PICTURE_PNG=$(ECO_FINAL)/$(DESIGN_TOP)_eco.png PICTURE_ZOOM_PNG=$(ECO_FINAL)/$(DESIGN_TOP)_eco_cone.png \
		QT_QPA_PLATFORM=offscreen $(CHECK_RUN) -gui eco/picture.tcl > $(ECO_FINAL)/eco_picture.log 2>&1 \
		|| { tail -n 20 $(ECO_FINAL)/eco_picture.log; exit 1; }
	@grep '^ECO cells' $(ECO_FINAL)/eco_picture.log

# REFERENCE REGISTER STUDY
# Each corner alone may choose another register as nearest the mean clock arrival, at the same
# midway arrival but a different early one, so the written constraints are one file a corner.
# The study reads the ECO's layout at each corner with the source constraints alone and with the
# file written for each corner, one corner a session. It judges nothing: see views.py sdc for the
# check.
.PHONY: eco-sdc-reference
ECO_REF_DIR     := $(ECO_FLOW)/views/sdc_reference
ECO_REF_MODES   := func shift
ECO_REF_CORNERS := ss ff
eco_ref_env = $(flow_env) REF_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v REF_SPEF=$(ECO_FINAL)/$(DESIGN_TOP).spef
eco_ref_run = $(eco_ref_env) $(2) $(VIEW_STA) -no_splash -exit eco/sdc_reference.tcl > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }
ECO_REF_INPUTS := $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_FINAL)/$(DESIGN_TOP).spef eco/sdc_reference.tcl flow/setup.tcl

# mode and corner read
define eco_source_rule
$(ECO_REF_DIR)/$(1)_$(2)_source.txt: constraints/$(DESIGN_TOP)_$(1).sdc $(ECO_REF_INPUTS)
	@mkdir -p $$(dir $$@)
	@$$(call eco_ref_run,$$@,REF_CORNER=$(2) REF_SDC=$$< REF_OUT=$$@)
endef
# mode, corner read, and the corner whose written file is read, with its own choice put in again
define eco_named_rule
$(ECO_REF_DIR)/$(1)_$(2)_ref_$(3).txt: $(ECO_REF_DIR)/$(1)_$(3)_source.txt $(ECO_BUILD)/views_written/$(DESIGN_TOP)_$(1)_$(3).sdc \
		$(ECO_REF_INPUTS)
	@$$(call eco_ref_run,$$@,REF_CORNER=$(2) REF_SDC=$$(word 2,$$^) REF_OUT=$$@ \
		REF_PIN="$$$$(sed -n 's/^pick \([^ ]*\) .*/\1/p' $$<)")
endef
$(foreach mode,$(ECO_REF_MODES),$(foreach read,$(ECO_REF_CORNERS),$(eval $(call eco_source_rule,$(mode),$(read)))\
	$(foreach named,$(ECO_REF_CORNERS),$(eval $(call eco_named_rule,$(mode),$(read),$(named))))))

ECO_REF_FIGURES := $(foreach mode,$(ECO_REF_MODES),$(foreach read,$(ECO_REF_CORNERS),\
	$(ECO_REF_DIR)/$(mode)_$(read)_source.txt $(foreach named,$(ECO_REF_CORNERS),$(ECO_REF_DIR)/$(mode)_$(read)_ref_$(named).txt)))
eco-sdc-reference: $(ECO_REF_FIGURES) eco/sdc_reference.py
	@$(PYTHON_EXE) eco/sdc_reference.py --study $(ECO_REF_DIR) --written $(ECO_FLOW)/views/sdc \
		--modes $(ECO_REF_MODES) --corners $(ECO_REF_CORNERS) --out $(ECO_REF_DIR)/table.txt
