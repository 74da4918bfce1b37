# SPEED GRADE: 1.2 GHz
# Release 1.2's function (the ECO's patched RTL) synthesized and laid out again at 833 ps in release
# 1.1's floorplan, pins and supply mesh. The release's scripts build it under folders of its own,
# with the grade's functional constraints and the values of grade/settings.tcl.
GRADE          := 1200
GRADE_LEVEL    := $(DESIGN_TOP)_$(GRADE)
GRADE_BUILD    := build/grade_$(GRADE)
GRADE_SDC      := constraints/$(DESIGN_TOP)_$(GRADE)_func.sdc
GRADE_SETTINGS := grade/settings.tcl

# LVT is the base flavour. Synthesis maps to LVT and SLVT, whose leakage it prices, so SLVT goes
# only where LVT misses the clock. RVT comes back where the routed layout leaves slack.
GRADE_SYNTH_DONT_USE := $(SYNTH_DONT_USE) *_ASAP7_75t_R

# The grade's views name the last commit that changed what they are made from.
GRADE_VIEW_SOURCES := $(VIEW_SOURCES) grade eco/source.py $(ECO_DIR)/rtl.patch

grade_vars = SYNTH_DIR=$(GRADE_BUILD)/synth FLOW_DIR=$(GRADE_BUILD)/flow VIEWS_DIR=$(GRADE_BUILD)/views_written \
	CHECKS_DIR=$(GRADE_BUILD)/checks RTL_FILES="$(ECO_RTL)" FUNC_SDC=$(GRADE_SDC) LEVEL_SETTINGS=$(GRADE_SETTINGS) LEVEL_INPUTS=views/$(DESIGN_TOP).lef \
	SYNTH_DONT_USE="$(GRADE_SYNTH_DONT_USE)" VIEW_SOURCES="$(GRADE_VIEW_SOURCES)" \
	SIGNOFF_TOML=signoff/$(GRADE_LEVEL).toml POWER_LIMITS=signoff/$(GRADE_LEVEL).limits.toml
grade_make = $(MAKE) --no-print-directory $(grade_vars)

.PHONY: grade-power-report

# STAGES AND EARLY SIGN-OFF
# The release's stages in the grade's folders; CI runs the early sign-off on its placed DEF.
$(eval $(call level_stages,grade,grade_vars))

# HAND-OFF VIEWS
# As for the ECO: the grade keeps release 1.1's footprint, so the LEF written from its layout must
# equal the release's, and the hand-off folder also holds the patched RTL that the grade signs off.
GRADE_FLOW  := $(GRADE_BUILD)/flow
GRADE_FINAL := $(GRADE_FLOW)/final

grade_views_inputs := grade-final grade-gds $(ECO_DESIGN)

# OWN CHECKS AND SIGN-OFF OF THE GRADE
# Every check of the release runs on the grade's netlists, layout and hand-off folder.
grade_checks_inputs := $(ECO_DESIGN)
grade_signoff_run   := build/signoff/grade_$(GRADE)

$(eval $(call level_rules,grade,$(GRADE_LEVEL),$(GRADE_BUILD),grade_vars,$(LEVEL_VIEW_FILES),release))

# POWER BY GROUP
grade-power-report:
	@$(grade_make) power-report SIGNOFF_RUN=$(grade_signoff_run) REPORTS_DIR=$(GRADE_BUILD)/reports
