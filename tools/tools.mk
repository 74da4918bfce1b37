# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
STA_TOOL   ?= openroad
EQUIV_TOOL ?= eqcheck
THREADS    ?= 8

# SYNTHESIS
SYNTH_EFFORT ?= high
# SYNTH_BASE names the folder of a base build that a build of a changed text follows (the ECO);
# its choices file is then an input of the build.
SYNTH_BASE ?=
SYNTH_BASE_INPUTS = $(if $(SYNTH_BASE),$(SYNTH_BASE)/choices.txt)
synth_env = DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SIGNOFF_DIR=$(SIGNOFF_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(if $(SYNTH_BASE),SYNTH_LIKE=$(SYNTH_BASE)/choices.txt) \
	$(if $(RAU_PARAMETERS),RAU_PARAMETERS="$(RAU_PARAMETERS)")
# gatesyn only warns of a constraint that it can't run or that names nothing (SDC-002), so
# the step fails on that warning itself.
SYNTH_CMD = @mkdir -p $(SYNTH_DIR) && $(synth_env) $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	if grep 'SDC-002' $(SYNTH_DIR)/synth.log; then rm -f $(SYNTH_NETLIST); exit 1; fi

# LAYOUT
# A stage is one script in one session; its log keeps the stage's name.
pnr_run = @mkdir -p $(FLOW_DIR) && $(flow_env) $(3) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(2) \
	> $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. 25 ps keeps the
# registers on port paths well inside signoff's 30 ps of the mean arrival. Left to fill its
# leaves by slew, the builder stopped them near 20 registers and gave most clock gates a buffer
# of their own. Leaves of up to 32 registers within 50 um take about 100 of its 330 free-running
# buffers out, for one more level.
TREE_OPTIONS ?= -max_skew 25 -sink_clustering_size 32 -sink_clustering_max_diameter 50

# On the compact part's placement of fad6c17 the builder split its leaves at these options
# (1,411 buffers, 13 registers a leaf, against 863 filled on the placement before). Leaves of up
# to 24 registers within 40 um come out alike on every placement tried (979 buffers, 17 a leaf,
# run compact-tree-trials), under the same skew bound.
COMPACT_TREE_OPTIONS := -max_skew 25 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# HOLD REPAIR BEFORE ROUTING
# The tree and global-route repairs work to margins that already hold the estimate's spread, so
# laypnr pads no end that meets them.
HOLD_OPTIONS ?= -hold_missed_only

# ECO
# laypnr's hold repair also pads ends that meet the margin narrowly. On the routed block that
# padding is a second hold repair (1,864 buffers for 21 ends under the margin), so the ECO
# mends only the ends that miss it.
ECO_HOLD_OPTIONS ?= -hold_missed_only

# TIMING MODELS
# Sourced by the session that writes the timing models.
MODEL_HOOK ?= tools/hooks/timing_model.tcl

# CHECKS
CHECK_RUN = $(STA_TOOL) -threads $(THREADS) -no_splash -exit

# EQUIVALENCE
EQUIV_CMD = @$(flow_env) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
	EQUIV_DIR=$(FLOW_DIR)/eqcheck NETLIST=$(PLACE_NETLIST) tools/eqcheck.sh
