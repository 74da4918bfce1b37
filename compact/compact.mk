# COMPACT DERIVATIVE
# Release 1.2's function (the ECO's patched RTL) synthesized at the base part's 943 ps and laid out
# in an outline of its own, 20% smaller than release 1.1's, with spare cells. The release's scripts
# build it under folders of its own with the values of compact/settings.tcl.
COMPACT_LEVEL    := $(DESIGN_TOP)_compact
COMPACT_BUILD    := build/compact
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_FLOW     := $(COMPACT_BUILD)/flow
COMPACT_FINAL    := $(COMPACT_FLOW)/final

# The routed utilization is held to 75%: 68% at the floorplan, which the outline is sized for, plus
# the tree, repair and spare cells. The base part's bound, its placement density, would sit under
# the starting figure.
COMPACT_UTILIZATION_LIMIT := 0.75

COMPACT_VIEW_SOURCES := $(VIEW_SOURCES) compact eco/source.py $(ECO_DIR)/rtl.patch

compact_vars = SYNTH_DIR=$(COMPACT_BUILD)/synth FLOW_DIR=$(COMPACT_FLOW) VIEWS_DIR=$(COMPACT_BUILD)/views_written \
	CHECKS_DIR=$(COMPACT_BUILD)/checks RTL_FILES="$(ECO_RTL)" LEVEL_SETTINGS=$(COMPACT_SETTINGS) LEVEL_INPUTS= \
	VIEW_SOURCES="$(COMPACT_VIEW_SOURCES)" SIGNOFF_TOML=signoff/$(COMPACT_LEVEL).toml \
	POWER_LIMITS=signoff/$(COMPACT_LEVEL).limits.toml UTILIZATION_LIMIT=$(COMPACT_UTILIZATION_LIMIT) \
	TREE_OPTIONS="$(COMPACT_TREE_OPTIONS)"
compact_make = $(MAKE) --no-print-directory $(compact_vars)

.PHONY: compact-congestion-picture compact-check-floorplan compact-check-floorplan-test \
	compact-check-spare-cells compact-check-spare-cells-test compact-final-spare-cells

# STAGES AND EARLY SIGN-OFF
# The release's stages in the level's folders; CI runs the early sign-off on its placed DEF.
$(eval $(call level_stages,compact,compact_vars))

compact-congestion-picture: $(ECO_DESIGN)
	@$(compact_make) congestion-picture

compact-check-floorplan compact-check-floorplan-test: $(ECO_DESIGN)
	@$(compact_make) $(patsubst compact-%,%,$@)

# SPARE CELLS
# On the placed layout while working and in CI, and on the final layout at sign-off.
compact-check-spare-cells compact-check-spare-cells-test: $(ECO_DESIGN)
	@$(compact_make) $(patsubst compact-%,%,$@) $(if $(COMPACT_SPARE_DEF),SPARE_DEF=$(COMPACT_SPARE_DEF))

compact-final-spare-cells:
	@$(MAKE) --no-print-directory compact-check-spare-cells compact-check-spare-cells-test \
		COMPACT_SPARE_DEF=$(COMPACT_FINAL)/$(DESIGN_TOP).def

# HAND-OFF VIEWS, OWN CHECKS AND SIGN-OFF
# The compact part has a footprint of its own, so it hands off and commits the LEF written from its
# layout beside its timing models. Every check of the release runs on its layout.
compact_views_inputs  := compact-final compact-gds $(ECO_DESIGN)
compact_checks_inputs := $(ECO_DESIGN)
compact_signoff_checks := compact-final-spare-cells

$(eval $(call level_rules,compact,$(COMPACT_LEVEL),$(COMPACT_BUILD),compact_vars,$(LEVEL_VIEW_FILES),own))

# POWER BY GROUP
.PHONY: compact-power-report
compact-power-report:
	@$(compact_make) power-report SIGNOFF_RUN=build/signoff/compact REPORTS_DIR=$(COMPACT_BUILD)/reports
