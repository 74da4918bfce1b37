# LAYOUT OF THE ECO
# The changed registers' cones are taken from the patched RTL's netlist and laid into release
# 1.1's final database, whose netlist, register record and layout stay as the release built them.
ECO_NETLIST       := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_RECORD        := $(ECO_BUILD)/synth/registers.tsv
ECO_FLOW          := $(ECO_BUILD)/flow
ECO_CONE          := $(ECO_FLOW)/cone.tsv
ECO_LAYOUT_ODB    := $(ECO_FLOW)/5_3_eco.odb
ECO_START         := $(FINAL_ODB)
ECO_LAYOUT_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/clock_arrival.tcl $(ECO_DIR)/eco.tcl
cone_run = python3 eco/cone.py --netlist $(1) --start $(FINAL_NETLIST) --new-record $(2) \
	--start-record $(SYNTH_DIR)/registers.tsv --registers $(ECO_DIR)/registers.txt \
	--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --out $(3)

.PHONY: eco-layout eco-cone-test eco-layout-test eco-layout-trial

# The ECO's own sub-makes see its folder as FLOW_DIR, where the final stage's rules already name
# this database, so the rules below belong to the top make alone.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

$(ECO_NETLIST) $(ECO_RECORD) &: $(ECO_DESIGN) $(SYNTH_NETLIST) FORCE
	@$(eco_make) synth

$(ECO_CONE): $(ECO_NETLIST) $(ECO_RECORD) $(FINAL_NETLIST) $(SYNTH_DIR)/registers.tsv $(ECO_DIR)/registers.txt eco/cone.py
	@mkdir -p $(ECO_FLOW)
	@$(call cone_run,$(ECO_NETLIST),$(ECO_RECORD),$@)

$(ECO_FLOW)/eco_layout.stamp: $(ECO_START) $(ECO_CONE) $(FUNC_SDC) $(SHIFT_SDC) $(ECO_LAYOUT_SCRIPTS) FORCE
	$(call stamp,"$(PNR_DONT_USE)" "$(SLOW_LIBS)" "$(FAST_LIBS)" "$(MACRO_LIBS)")

# The stage's log and reports go under the ECO's own folder, and only this rule sees that folder
# as FLOW_DIR.
$(ECO_LAYOUT_ODB): private FLOW_DIR := $(ECO_FLOW)
$(ECO_LAYOUT_ODB): $(ECO_FLOW)/eco_layout.stamp
	$(call pnr_run,eco_layout,$(ECO_DIR)/eco.tcl,ECO_NAME=$(ECO_NAME) ECO_START_ODB=$(ECO_START) \
		ECO_CONE=$(ECO_CONE) SHIFT_SDC=$(SHIFT_SDC) ECO_ODB=$@)

eco-layout: $(ECO_LAYOUT_ODB)

# The cone script must fail on a boundary register whose output polarity differs between the two
# synthesis runs, and on a missing netlist.
ECO_CONE_TEST := $(ECO_BUILD)/cone_test
eco-cone-test: $(ECO_CONE)
	@rm -rf $(ECO_CONE_TEST) && mkdir -p $(ECO_CONE_TEST)
	@boundary=$$(awk -F'\t' '$$1 == "net" && $$3 == "register" {print $$4; exit}' $(ECO_CONE)); \
		awk -F'\t' -v OFS='\t' -v name="$$boundary" '$$3 == name {$$5 = "plain"} {print}' $(ECO_RECORD) \
		> $(ECO_CONE_TEST)/registers.tsv
	$(call expect_failure,$(ECO_CONE_TEST)/polarity.log,'has QN plain in the new netlist',\
		$(call cone_run,$(ECO_NETLIST),$(ECO_CONE_TEST)/registers.tsv,$(ECO_CONE_TEST)/cone.tsv))
	$(call expect_failure,$(ECO_CONE_TEST)/missing.log,'could not run',\
		$(call cone_run,$(ECO_CONE_TEST)/missing.v,$(ECO_RECORD),$(ECO_CONE_TEST)/cone.tsv))
	@echo "PASS eco-cone-test: the cone script failed on a boundary register of the other polarity and on a missing netlist"

# The stage must stop on a changed register whose clock in the database is not the one that the
# new netlist gives it, and on a missing cone. Each try runs the stage in a folder of its own.
ECO_LAYOUT_TEST := $(ECO_BUILD)/layout_test
eco-layout-trial: private FLOW_DIR := $(ECO_LAYOUT_TEST)
eco-layout-trial:
	$(call pnr_run,eco_layout,$(ECO_DIR)/eco.tcl,ECO_NAME=$(ECO_NAME) ECO_START_ODB=$(ECO_START) \
		ECO_CONE=$(TRIAL_CONE) SHIFT_SDC=$(SHIFT_SDC) ECO_ODB=$(ECO_LAYOUT_TEST)/5_3_eco.odb)

eco-layout-test: $(ECO_CONE) $(ECO_START)
	@rm -rf $(ECO_LAYOUT_TEST) && mkdir -p $(ECO_LAYOUT_TEST)
	@awk -F'\t' -v OFS='\t' '$$1 == "register" && $$4 == "changed" {$$6 = "u_host.u_output_gate.u_macro"} {print}' \
		$(ECO_CONE) > $(ECO_LAYOUT_TEST)/cone.tsv
	$(call expect_failure,$(ECO_LAYOUT_TEST)/clock.log,'is not clocked from',\
		$(MAKE) --no-print-directory eco-layout-trial TRIAL_CONE=$(ECO_LAYOUT_TEST)/cone.tsv)
	$(call expect_failure,$(ECO_LAYOUT_TEST)/missing.log,'could not run',\
		$(MAKE) --no-print-directory eco-layout-trial TRIAL_CONE=$(ECO_LAYOUT_TEST)/missing.tsv)
	@echo "PASS eco-layout-test: the stage stopped on a changed register on another clock gate and on a missing cone"
endif
