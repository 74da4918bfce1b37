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

# The ECO level's results keep the release's names under the ECO's own folders.
eco_vars = SYNTH_DIR=$(ECO_BUILD)/synth FLOW_DIR=$(ECO_BUILD)/flow VIEWS_DIR=$(ECO_BUILD)/views \
	CHECKS_DIR=$(ECO_BUILD)/checks RTL_FILES="$(ECO_RTL)"
eco_make = $(MAKE) --no-print-directory $(eco_vars)

.PHONY: eco-source eco-synth

$(ECO_BUILD)/source.stamp: $(ECO_FROZEN) $(ECO_PATCHES) eco/source.py FORCE
	$(call stamp,"$(ECO_PATCHES)")

$(ECO_DESIGN): $(ECO_BUILD)/source.stamp
	@python3 eco/source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

eco-source: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	@$(eco_make) synth

# BENCH AND LAYOUT RULES OF THE ECO
-include eco/bench.mk eco/layout.mk

# FILL, NETLIST, EXTRACTION AND GDS
# The release's final stage runs on the ECO's database, which the ECO's own rule makes.
ECO_ROUTED := $(ECO_BUILD)/flow/5_3_eco.odb

.PHONY: eco-final
eco-final: $(ECO_ROUTED)
	@$(eco_make) -o $(ECO_ROUTED) final gds
