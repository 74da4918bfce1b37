# LEVELS AFTER RELEASE 1.1
# The ECO, the speed grade and the levels after them build the patched copy in folders of their
# own and hand off views written from their layouts. One set of rules writes, commits, checks and
# signs off the views of each such level.

# HAND-OFF FILES
LEVEL_VIEW_FILES := $(DESIGN_TOP).lef $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib $(DESIGN_TOP).gds $(DESIGN_TOP).v \
	$(DESIGN_TOP).spef $(foreach mode,func shift,$(foreach corner,ss ff,$(DESIGN_TOP)_$(mode)_$(corner).sdc))

# OWN CHECKS
# Every check of the release runs on each level's final netlist, layout and hand-off folder.
LEVEL_CHECKS := check-async-flops check-vt check-scan-shift check-reset-x check-floorplan check-engine-pipeline \
	check-clock-tree check-latency check-utilization check-integration

# HANDED-OFF RTL
# The top simulates a block from its RTL, so the hand-off folder of a level with status bit 4 holds
# the patched RTL that the level signed off, in compile order in rtl/files.f, and in model/ the
# macro models that its sign-off configuration names. The top takes the kit's SRAM models, as the
# sign-off did, but the kit's register file model has other ports than the wrapper.
view_rtl_sources   = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
view_model_sources = $(shell $(PYTHON_EXE) -c 'import sys, tomllib; print(" ".join(model for macro in \
	tomllib.load(open(sys.argv[1], "rb")).get("macro", []) for model in macro.get("model", [])))' $(1) 2>/dev/null)

# The copy never stops the rule, since the check names whatever is missing. Where a fourth argument
# is given, a failure is added to that file and the rule goes on, so that the other view checks run.
# views_rtl: design file, sign-off configuration, hand-off folder, file that keeps a failure
define views_rtl
	@rm -rf $(3)/rtl $(3)/model && mkdir -p $(3)/rtl $(3)/model $(3)/reports
	@cp $(call view_rtl_sources,$(1)) $(3)/rtl/ 2>/dev/null; printf '%s\n' $(notdir $(call view_rtl_sources,$(1))) > $(3)/rtl/files.f
	@cp $(call view_model_sources,$(2)) $(3)/model/ 2>/dev/null; true
	@output=$$($(PYTHON_EXE) scripts/views.py rtl --design $(1) --config $(2) --rtl $(3)/rtl --models $(3)/model \
		--out $(3)/reports/rtl_sums.txt 2>&1); status=$$?; echo "$$output"; \
	if [ $$status != 0 ]; then \
		{ echo "$$output" | grep '^FAIL' || echo "FAIL views rtl: could not run"; } >> $(or $(4),/dev/null); exit $(if $(4),0,1); fi
endef

# LEF OF A LEVEL
# A level in release 1.1's footprint hands off the release's committed LEF itself, once the LEF
# written from its layout is seen equal to it below the header, so that the top keeps its copy.
# A level with a footprint of its own hands off the written LEF and commits it with its models.
# level_lef_release, level_lef_own: target prefix, sign-off level, build folder
define level_lef_release
	@tail -n +2 views/$(DESIGN_TOP).lef > $(3)/flow/views/release_lef_body.txt
	@tail -n +2 $(3)/views_written/$(DESIGN_TOP).lef > $(3)/flow/views/$(1)_lef_body.txt
	@cmp -s $(3)/flow/views/release_lef_body.txt $(3)/flow/views/$(1)_lef_body.txt || { \
		diff $(3)/flow/views/release_lef_body.txt $(3)/flow/views/$(1)_lef_body.txt | head -10; \
		echo "FAIL $(1)-views: the LEF of $(2) differs from views/$(DESIGN_TOP).lef"; exit 1; }
	@cp views/$(DESIGN_TOP).lef $(3)/views/$(DESIGN_TOP).lef
	@echo "PASS $(1)-views: the LEF written from the layout of $(2) equals views/$(DESIGN_TOP).lef below its header"
endef

define level_lef_own
	@echo "$(1)-views: $(2) hands off the LEF written from its layout"
endef

level_commits_release := $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib
level_commits_own     := $(DESIGN_TOP).lef $(DESIGN_TOP)_ss.lib $(DESIGN_TOP)_ff.lib

# RULES OF A LEVEL
# The views and the checks run in a make of the level's own. Its command is named rather than
# written out in the recipe, so that make -n prints it and starts no such make.
# level_make: name of the variable that holds the level's make variables
level_make = $(MAKE) --no-print-directory $($(1))

# A failing view check does not stop the hand-off folder: it is kept in views_failed.txt, which the
# level's own checks read, so that the sign-off and the other checks still run. Every level hands
# off the patched copy that it signs off.
# level_rules: target prefix, sign-off level, build folder, name of the variable that holds the
# level's make variables, hand-off files, LEF (release or own)
#
# The level's make variables put its flow under <build folder>/flow and its written views under
# <build folder>/views_written. Before the call, the level sets <prefix>_views_inputs, what its
# views are written from, and where it needs them <prefix>_checks_inputs and <prefix>_checks_vars
# for its own checks, <prefix>_signoff_run for a sign-off folder other than build/signoff/<prefix>,
# and <prefix>_signoff_checks for checks that follow its own.
define level_rules
$(if $(filter release own,$(6)),,$(error level_rules $(1): the LEF must be release or own, not '$(6)'))
.PHONY: $(1)-views $(1)-views-commit $(1)-checks $(1)-build $(1)-signoff

$(1)-views: $$($(1)_views_inputs)
	@mkdir -p $(3)/flow/views && rm -f $(3)/flow/views/views_failed.txt
	@$$(call level_make,$(4)) -k views > $(3)/flow/views/make_views.log 2>&1 \
		|| grep '^FAIL' $(3)/flow/views/make_views.log > $(3)/flow/views/views_failed.txt \
		|| echo "FAIL views: see $(3)/flow/views/make_views.log" > $(3)/flow/views/views_failed.txt
	@grep -e '^PASS' -e '^FAIL' $(3)/flow/views/make_views.log || true
	@for file in $(5); do test -s $(3)/views_written/$$$$file \
		|| { echo "FAIL $(1)-views: $$$$file was not written"; exit 1; }; done
	@rm -rf $(3)/views && cp -r $(3)/views_written $(3)/views
	$$(call views_rtl,$$(ECO_DESIGN),signoff/$(2).toml,$(3)/views,$(3)/flow/views/views_failed.txt)
	$$(call level_lef_$(6),$(1),$(2),$(3))

$(1)-views-commit: $(1)-views
	@for file in $$(level_commits_$(6)); do \
		head -1 $(3)/views/$$$$file | grep -q 'Generated by make views' \
			|| { echo "FAIL $(1)-views-commit: $$$$file has no header"; exit 1; }; \
		cp $(3)/views/$$$$file views/$(2)$$$${file#$$(DESIGN_TOP)}; head -1 views/$(2)$$$${file#$$(DESIGN_TOP)}; done

$(1)-checks: $$($(1)_checks_inputs)
	@status=0; $$(call level_make,$(4)) -k $$(LEVEL_CHECKS) STITCHED_NETLIST=$(3)/flow/final/$$(DESIGN_TOP).v \
		INTEGRATION_VIEWS=$(3)/views $$($(1)_checks_vars) || status=1; \
	if [ -e $(3)/flow/views/views_failed.txt ]; then cat $(3)/flow/views/views_failed.txt; status=1; \
	else echo "PASS $(1) views: every view check passed on the layout of $(2)"; fi; \
	exit $$$$status

$(1)-build: $(1)-views macro-libs

$(1)-signoff: $(1)-build
	@mkdir -p build/signoff && rm -f build/signoff/$(1).failed
	signoff run signoff/$(2).toml -j $$(THREADS) $$(SIGNOFF_FLAGS) --out $$(or $$($(1)_signoff_run),build/signoff/$(1)) \
		|| touch build/signoff/$(1).failed
	@for target in $(1)-checks $$($(1)_signoff_checks); do \
		$$(MAKE) --no-print-directory $$$$target || touch build/signoff/$(1).failed; done
	@test ! -e build/signoff/$(1).failed
endef

# STAGES OF A LEVEL
# A level laid out anew from the patched copy runs each of the release's stages, and the early
# sign-off on its placed DEF, in its own folders under the same target names with its prefix.
# level_stages: target prefix, name of the variable that holds the level's make variables
LEVEL_STAGES := synth floorplan place cts grt route eco final gds
define level_stages
.PHONY: $(addprefix $(1)-,$(LEVEL_STAGES)) $(1)-path-groups $(1)-picture $(1)-early

$(addprefix $(1)-,$(LEVEL_STAGES)): $$(ECO_DESIGN)
	@$$(call level_make,$(2)) $$(patsubst $(1)-%,%,$$@)

$(1)-path-groups: $$(ECO_DESIGN)
	@$$(call level_make,$(2)) path-groups

$(1)-picture: $$(ECO_DESIGN)
	@$$(call level_make,$(2)) readme-picture

$(1)-early: $$(ECO_DESIGN) macro-libs
	@$$(call level_make,$(2)) early
endef
