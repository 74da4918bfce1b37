# PROJECT CHECKS
# Included by the Makefile or run alone (make -f tools/checks.mk), so each include is guarded.
ifeq ($(origin SYNTH_CMD),undefined)
include tools/tools.mk
endif
ifeq ($(origin FUNC_SDC),undefined)
include flow/flow.mk
endif

CHECKS_DIR       ?= build/checks
CHECK_THREADS    ?= 4
STITCHED_NETLIST ?= $(PLACE_NETLIST)
CHECK_NETLISTS   ?= $(SYNTH_NETLIST) $(STITCHED_NETLIST)
MACRO_MODELS     := $(wildcard model/macros/*.sv)
CHECK_CELLS       = --liberty $(SLOW_LIBS) --macros $(MACRO_NAMES) --physical 'TAPCELL*' 'FILLER*' 'DECAP*'

# The checks fill in {files}, {top} and {plusargs}. The design's own assertions stay out of the
# reset run, because they fire on the unknown state before the first reset.
SCAN_SIM    = poppy sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top} {plusargs}
RESET_SIM   = poppy sim --threads $(CHECK_THREADS) -nospecify --no-assert -f {files} --top {top} {plusargs}
MODEL_SIM   = poppy sim --threads 1
LATENCY_SIM = poppy sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top} {plusargs}

# The checks of the final layout run in the router, which reads its own database.
LAYOUT_CHECK_RUN = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
LATENCY_NETLIST ?= $(FINAL_NETLIST)

# Each negative test expects the check to fail with the given line, then to fail on a missing file.
# expect_failure: log, pattern, command
define expect_failure
	@if $(3) > $(1) 2>&1; then echo "FAIL: the check passed on a damaged input, see $(1)"; exit 1; fi
	@grep -q -e $(2) $(1) || { echo "FAIL: the check failed without naming the damage, see $(1)"; exit 1; }
	@grep '^FAIL' $(1) | head -3; grep -v '^FAIL' $(1) | grep -m 1 -e $(2) || true
endef

# A layout check prints its own lines from the session's log, and a session that stops without
# a FAIL line of its own still fails.
# layout_check: name, log, command
define layout_check
$(3) > $(2) 2>&1; code=$$?; \
grep -v -e '^\[INFO' -e '^\[WARNING' -e '^read ' -e '^wrote ' -e 'generated-by:' -e '^reports in' $(2); \
if [ $$code != 0 ] && ! grep -q '^FAIL' $(2); then echo "FAIL $(1): could not run, see $(2)"; fi; \
[ $$code = 0 ]
endef

.PHONY: checks checks-test check-async-flops check-async-flops-test check-vt check-vt-test \
	check-scan-shift check-scan-shift-test check-reset-x check-reset-x-test \
	check-engine-pipeline check-engine-pipeline-test check-clock-tree check-clock-tree-test \
	check-latency check-latency-test check-utilization check-utilization-test check-model check-model-test check-model-copy \
	check-integration check-integration-test check-spare-cells check-spare-cells-test

checks: check-async-flops check-vt check-scan-shift check-reset-x check-engine-pipeline check-clock-tree \
	check-latency check-utilization check-model check-integration

checks-test: check-async-flops-test check-vt-test check-scan-shift-test check-reset-x-test \
	check-engine-pipeline-test check-clock-tree-test check-latency-test check-utilization-test \
	check-model-test check-integration-test

# ASYNCHRONOUS FLOPS
check-async-flops:
	@python3 checks/async_flops.py $(CHECK_NETLISTS) $(CHECK_CELLS) --allowed u_reset --expected 2

check-async-flops-test:
	@mkdir -p $(CHECKS_DIR)/async_flops_test
	@sed '0,/^ *DFFHQNx[0-9]_ASAP7_75t_\([A-Z]*\) \\u_host/s//DFFASRHQNx1_ASAP7_75t_\1 \\u_host/' \
		$(SYNTH_NETLIST) > $(CHECKS_DIR)/async_flops_test/damaged.v
	@! cmp -s $(SYNTH_NETLIST) $(CHECKS_DIR)/async_flops_test/damaged.v
	$(call expect_failure,$(CHECKS_DIR)/async_flops_test/damaged.log,'outside: u_host',\
		python3 checks/async_flops.py $(CHECKS_DIR)/async_flops_test/damaged.v $(CHECK_CELLS))
	$(call expect_failure,$(CHECKS_DIR)/async_flops_test/missing.log,'could not run',\
		python3 checks/async_flops.py $(CHECKS_DIR)/async_flops_test/missing.v $(CHECK_CELLS))
	@echo "PASS check-async-flops-test: the check failed on a reset flop in u_host and on a missing netlist"

# THRESHOLD VOLTAGE SHARE
check-vt:
	@python3 checks/vt_share.py $(CHECK_NETLISTS) $(CHECK_CELLS) --limit 32

check-vt-test:
	@mkdir -p $(CHECKS_DIR)/vt_share_test
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SYNTH_NETLIST) > $(CHECKS_DIR)/vt_share_test/damaged.v
	$(call expect_failure,$(CHECKS_DIR)/vt_share_test/damaged.log,'^FAIL vt_share',\
		python3 checks/vt_share.py $(CHECKS_DIR)/vt_share_test/damaged.v $(CHECK_CELLS) --limit 32)
	$(call expect_failure,$(CHECKS_DIR)/vt_share_test/missing.log,'could not run',\
		python3 checks/vt_share.py $(CHECKS_DIR)/vt_share_test/missing.v $(CHECK_CELLS) --limit 32)
	@echo "PASS check-vt-test: the check failed on an all-SLVT copy and on a missing netlist"

# SCAN SHIFT
# The chains take their last order in the clock tree stage, so the check reads the final netlist.
# CI stops after placement and gives it the placed one.
SCAN_NETLIST ?= $(FINAL_NETLIST)

check-scan-shift:
	@python3 checks/scan_shift.py $(SCAN_NETLIST) $(CHECK_CELLS) --models $(MACRO_MODELS) \
		--chains 16 --outside 2 --simulator '$(SCAN_SIM)' --folder $(CHECKS_DIR)/scan_shift

check-scan-shift-test:
	@mkdir -p $(CHECKS_DIR)/scan_shift_test
	@python3 checks/scan_shift_damage.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_test/swapped.v \
		--damage swap $(CHECK_CELLS)
	$(call expect_failure,$(CHECKS_DIR)/scan_shift_test/swapped.log,'expected [0-9]* - 2',\
		python3 checks/scan_shift.py $(CHECKS_DIR)/scan_shift_test/swapped.v $(CHECK_CELLS) \
		--models $(MACRO_MODELS) --simulator '$(SCAN_SIM)' --folder $(CHECKS_DIR)/scan_shift_test/swapped)
	@python3 checks/scan_shift_damage.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_test/unshifted.v \
		--damage shift-enable $(CHECK_CELLS)
	$(call expect_failure,$(CHECKS_DIR)/scan_shift_test/unshifted.log,'chains shifted wrong bits',\
		python3 checks/scan_shift.py $(CHECKS_DIR)/scan_shift_test/unshifted.v $(CHECK_CELLS) \
		--models $(MACRO_MODELS) --simulator '$(SCAN_SIM)' --folder $(CHECKS_DIR)/scan_shift_test/unshifted)
	$(call expect_failure,$(CHECKS_DIR)/scan_shift_test/missing.log,'could not run',\
		python3 checks/scan_shift.py $(CHECKS_DIR)/scan_shift_test/missing.v $(CHECK_CELLS) \
		--models $(MACRO_MODELS) --simulator '$(SCAN_SIM)' --folder $(CHECKS_DIR)/scan_shift_test/missing)
	@echo "PASS check-scan-shift-test: the check failed on swapped scan inputs, a flop held out of shift and a missing netlist"

# RESET IN FOUR STATES
check-reset-x:
	@status=0; \
	python3 checks/reset_xcheck.py $(RTL_FILES) $(CHECK_CELLS) --models $(MACRO_MODELS) \
		--simulator '$(RESET_SIM)' --folder $(CHECKS_DIR)/reset_x/rtl || status=1; \
	for netlist in $(CHECK_NETLISTS); do \
		python3 checks/reset_xcheck.py $$netlist --netlist $(CHECK_CELLS) --models $(MACRO_MODELS) \
			--simulator '$(RESET_SIM)' --folder $(CHECKS_DIR)/reset_x/$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

# The damaged copy of the host port loses the reset of host_out_valid.
check-reset-x-test:
	@mkdir -p $(CHECKS_DIR)/reset_x_test
	@sed '/^ *host_out_valid <= 1.b0;/d' rtl/rau_host_port.sv > $(CHECKS_DIR)/reset_x_test/rau_host_port.sv
	@! cmp -s rtl/rau_host_port.sv $(CHECKS_DIR)/reset_x_test/rau_host_port.sv
	$(call expect_failure,$(CHECKS_DIR)/reset_x_test/damaged.log,'host_out_valid=x',\
		python3 checks/reset_xcheck.py $(subst rtl/rau_host_port.sv,$(CHECKS_DIR)/reset_x_test/rau_host_port.sv,$(RTL_FILES)) \
		$(CHECK_CELLS) --models $(MACRO_MODELS) --simulator '$(RESET_SIM)' --folder $(CHECKS_DIR)/reset_x_test/damaged)
	$(call expect_failure,$(CHECKS_DIR)/reset_x_test/missing.log,'could not run',\
		python3 checks/reset_xcheck.py $(CHECKS_DIR)/reset_x_test/missing.v --netlist $(CHECK_CELLS) \
		--models $(MACRO_MODELS) --simulator '$(RESET_SIM)' --folder $(CHECKS_DIR)/reset_x_test/missing)
	@echo "PASS check-reset-x-test: the check failed on the RTL without the reset of host_out_valid and on a missing netlist"

# ENGINE PIPELINE
check-engine-pipeline:
	@mkdir -p $(CHECKS_DIR)/engine_pipeline
	@$(call layout_check,engine_pipeline,$(CHECKS_DIR)/engine_pipeline/check.log,\
		$(flow_env) CHECK_DIR=$(CHECKS_DIR)/engine_pipeline $(LAYOUT_CHECK_RUN) checks/engine_pipeline.tcl)

# The damaged copy merges the five copies of one stage-1 shift bit of u_qk.
check-engine-pipeline-test:
	@mkdir -p $(CHECKS_DIR)/engine_pipeline_test
	@$(flow_env) DAMAGED_ODB=$(CHECKS_DIR)/engine_pipeline_test/damaged.odb \
		DAMAGED_SPEF=$(CHECKS_DIR)/engine_pipeline_test/damaged.spef $(LAYOUT_CHECK_RUN) \
		checks/engine_pipeline_damage.tcl > $(CHECKS_DIR)/engine_pipeline_test/damage.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/engine_pipeline_test/damage.log; exit 1; }
	$(call expect_failure,$(CHECKS_DIR)/engine_pipeline_test/damaged.log,'stage1_coarse.* drives [0-9]* loads',\
		$(flow_env) FINAL_ODB=$(CHECKS_DIR)/engine_pipeline_test/damaged.odb \
		FINAL_SPEF=$(CHECKS_DIR)/engine_pipeline_test/damaged.spef CHECK_DIR=$(CHECKS_DIR)/engine_pipeline_test/damaged \
		$(LAYOUT_CHECK_RUN) checks/engine_pipeline.tcl)
	$(call expect_failure,$(CHECKS_DIR)/engine_pipeline_test/missing.log,'could not run',\
		$(flow_env) FINAL_ODB=$(CHECKS_DIR)/engine_pipeline_test/missing.odb \
		CHECK_DIR=$(CHECKS_DIR)/engine_pipeline_test/missing $(LAYOUT_CHECK_RUN) checks/engine_pipeline.tcl)
	@rm -f $(CHECKS_DIR)/engine_pipeline_test/damaged.odb $(CHECKS_DIR)/engine_pipeline_test/damaged.spef
	@echo "PASS check-engine-pipeline-test: the check failed on merged copies of an engine register and on a missing layout"

# CLOCK TREE
# One session a corner, so that each sees only its own libraries.
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	for corner in ss ff; do \
		$(call layout_check,clock_tree $$corner,$(CHECKS_DIR)/clock_tree/$$corner.log,\
			$(flow_env) CHECK_CORNER=$$corner $(LAYOUT_CHECK_RUN) checks/clock_tree.tcl) || status=1; \
	done; \
	exit $$status

# The damaged copy hangs the clock buffer of u_q_sram on a leaf net of u_qk. FF is the corner
# at which the layout itself passes.
check-clock-tree-test:
	@mkdir -p $(CHECKS_DIR)/clock_tree_test
	@$(flow_env) DAMAGED_ODB=$(CHECKS_DIR)/clock_tree_test/damaged.odb \
		DAMAGED_SPEF=$(CHECKS_DIR)/clock_tree_test/damaged.spef $(LAYOUT_CHECK_RUN) \
		checks/clock_tree_damage.tcl > $(CHECKS_DIR)/clock_tree_test/damage.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/clock_tree_test/damage.log; exit 1; }
	$(call expect_failure,$(CHECKS_DIR)/clock_tree_test/damaged.log,'ff: u_q_sram.u_macro/clk leads',\
		$(flow_env) FINAL_ODB=$(CHECKS_DIR)/clock_tree_test/damaged.odb \
		FINAL_SPEF=$(CHECKS_DIR)/clock_tree_test/damaged.spef CHECK_CORNER=ff \
		$(LAYOUT_CHECK_RUN) checks/clock_tree.tcl)
	$(call expect_failure,$(CHECKS_DIR)/clock_tree_test/stale.log,'is older than',\
		$(flow_env) FINAL_ODB=$(CHECKS_DIR)/clock_tree_test/damaged.odb CHECK_CORNER=ff \
		$(LAYOUT_CHECK_RUN) checks/clock_tree.tcl)
	$(call expect_failure,$(CHECKS_DIR)/clock_tree_test/missing.log,'could not run',\
		$(flow_env) FINAL_SPEF=$(CHECKS_DIR)/clock_tree_test/missing.spef CHECK_CORNER=ff \
		$(LAYOUT_CHECK_RUN) checks/clock_tree.tcl)
	@rm -f $(CHECKS_DIR)/clock_tree_test/damaged.odb $(CHECKS_DIR)/clock_tree_test/damaged.spef
	@echo "PASS check-clock-tree-test: the check failed on an SRAM clock hung on a register leaf, on parasitics older than the layout and on missing parasitics"

# LATENCIES
check-latency:
	@status=0; \
	python3 checks/latency.py $(RTL_FILES) $(CHECK_CELLS) --models $(MACRO_MODELS) \
		--simulator '$(LATENCY_SIM)' --folder $(CHECKS_DIR)/latency/rtl || status=1; \
	python3 checks/latency.py $(LATENCY_NETLIST) --netlist $(CHECK_CELLS) --models $(MACRO_MODELS) \
		--simulator '$(LATENCY_SIM)' --folder $(CHECKS_DIR)/latency/$$(basename $(LATENCY_NETLIST) .v) || status=1; \
	exit $$status

# The damaged copy of the engine registers its result once more, in both engines.
check-latency-test:
	@mkdir -p $(CHECKS_DIR)/latency_test
	@sed -e 's/^  assign result_valid = stage8_valid;/  logic late_valid;\n  logic [31:0] late_result;\n\n  always_ff @(posedge clk) begin\n    late_valid <= stage8_valid;\n    late_result <= stage8_result;\n  end\n\n  assign result_valid = late_valid;/' \
		-e 's/^  assign result = stage8_result;/  assign result = late_result;/' \
		rtl/rau_dot_engine.sv > $(CHECKS_DIR)/latency_test/rau_dot_engine.sv
	@test $$(grep -c late_ $(CHECKS_DIR)/latency_test/rau_dot_engine.sv) = 6
	$(call expect_failure,$(CHECKS_DIR)/latency_test/damaged.log,'u_qk: 9 to 9 cycles from SRAM read',\
		python3 checks/latency.py $(subst rtl/rau_dot_engine.sv,$(CHECKS_DIR)/latency_test/rau_dot_engine.sv,$(RTL_FILES)) \
		$(CHECK_CELLS) --models $(MACRO_MODELS) --simulator '$(LATENCY_SIM)' --folder $(CHECKS_DIR)/latency_test/damaged)
	$(call expect_failure,$(CHECKS_DIR)/latency_test/missing.log,'could not run',\
		python3 checks/latency.py $(CHECKS_DIR)/latency_test/missing.v --netlist $(CHECK_CELLS) \
		--models $(MACRO_MODELS) --simulator '$(LATENCY_SIM)' --folder $(CHECKS_DIR)/latency_test/missing)
	@echo "PASS check-latency-test: the check failed on engines with a ninth register stage and on a missing netlist"

# FINAL UTILIZATION
check-utilization:
	@mkdir -p $(CHECKS_DIR)/utilization
	@$(call layout_check,utilization,$(CHECKS_DIR)/utilization/check.log,\
		$(flow_env) $(LAYOUT_CHECK_RUN) checks/utilization.tcl)

# The bound is lowered under the layout's own figure, then the database is taken away.
check-utilization-test:
	@mkdir -p $(CHECKS_DIR)/utilization_test
	$(call expect_failure,$(CHECKS_DIR)/utilization_test/bound.log,'^FAIL utilization: .* over 50%',\
		$(flow_env) UTILIZATION_LIMIT=0.5 $(LAYOUT_CHECK_RUN) checks/utilization.tcl)
	$(call expect_failure,$(CHECKS_DIR)/utilization_test/missing.log,'could not run',\
		$(flow_env) FINAL_ODB=$(CHECKS_DIR)/utilization_test/missing.odb $(LAYOUT_CHECK_RUN) checks/utilization.tcl)
	@echo "PASS check-utilization-test: the check failed under a bound of 50% and on a missing layout"

# REFERENCE MODEL
# model_check: folder, model package, self-check bench (default: the release's)
define model_check
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(or $(3),model/rau_model_check.sv) > $(1)/files.f
	@$(MODEL_SIM) -f $(1)/files.f --top rau_model_check > $(1)/check.log 2>&1; code=$$?; \
	grep -e 'self_check' -e 'MODEL CHECK' $(1)/check.log | tail -n 6; \
	if [ $$code != 0 ] || ! grep -q '^MODEL CHECK PASS' $(1)/check.log || grep -q 'FAIL' $(1)/check.log; then \
		grep -q '^MODEL CHECK' $(1)/check.log || echo "MODEL CHECK FAIL: could not run, see $(1)/check.log"; exit 1; fi
endef

check-model:
	$(call model_check,$(CHECKS_DIR)/model,model/rau_model_pkg.sv)

# The damaged copy decodes E4M3 subnormals at half their value.
check-model-test:
	@mkdir -p $(CHECKS_DIR)/model_test
	@sed "s/exponent = (bits\[6:3\] == 0) ? 1 : int'(bits\[6:3\]);/exponent = (bits[6:3] == 0) ? 0 : int'(bits[6:3]);/" \
		model/rau_model_pkg.sv > $(CHECKS_DIR)/model_test/rau_model_pkg.sv
	@! cmp -s model/rau_model_pkg.sv $(CHECKS_DIR)/model_test/rau_model_pkg.sv
	$(call expect_failure,$(CHECKS_DIR)/model_test/damaged.log,'MODEL CHECK FAIL',\
		$(MAKE) --no-print-directory check-model-copy MODEL_COPY=$(CHECKS_DIR)/model_test/rau_model_pkg.sv)
	$(call expect_failure,$(CHECKS_DIR)/model_test/missing.log,'MODEL CHECK FAIL',\
		$(MAKE) --no-print-directory check-model-copy MODEL_COPY=$(CHECKS_DIR)/model_test/missing.sv)
	@echo "PASS check-model-test: the check failed on a model that halves E4M3 subnormals and on a missing model"

check-model-copy:
	$(call model_check,$(CHECKS_DIR)/model_test/$(notdir $(basename $(MODEL_COPY))),$(MODEL_COPY))

# INTEGRATION ACCEPTANCE
# The hand-off views as the top reads them: the LEF view against the final DEF and the GDS, each
# Liberty model against flat timing of the final netlist and SPEF (one corner and one side a
# session), and two abutted instances joined at their ring pins, timed from the views alone.
INTEGRATION_DIR     = $(CHECKS_DIR)/integration
INTEGRATION_VIEWS  ?= $(VIEWS_DIR)
INTEGRATION_NETLIST = $(or $(wildcard $(INTEGRATION_VIEWS)/$(DESIGN_TOP).v),$(FINAL_NETLIST))
INTEGRATION_SPEF    = $(or $(wildcard $(INTEGRATION_VIEWS)/$(DESIGN_TOP).spef),$(FINAL_SPEF))
# integration_sdc and integration_env: corner
integration_sdc     = $(if $(wildcard $(INTEGRATION_VIEWS)/$(DESIGN_TOP)_func_ss.sdc),$(INTEGRATION_VIEWS)/$(DESIGN_TOP)_func_$(1).sdc,$(INTEGRATION_DIR)/$(DESIGN_TOP)_func.sdc)
integration_env     = $(flow_env) VIEWS_DIR=$(INTEGRATION_VIEWS) INTEGRATION_SDC=$(call integration_sdc,$(1)) \
	BLOCK_NETLIST=$(INTEGRATION_NETLIST) BLOCK_SPEF=$(INTEGRATION_SPEF)
integration_views   = $(PYTHON_EXE) checks/integration_views.py --top $(DESIGN_TOP) --def $(FINAL_DEF) \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(1)/$(DESIGN_TOP).lef --gds $(1)/$(DESIGN_TOP).gds

# Until the views carry their own functional constraints, the clock port loses its driving cell,
# which the timing models must not count into their arcs.
$(INTEGRATION_DIR)/$(DESIGN_TOP)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^set_driving_cell .*\[get_ports clk\]' $< > $@
	@! grep -q 'set_driving_cell .*\[get_ports clk\]' $@

# integration_timing: folder, corner, side, views folder
integration_timing = $(call integration_env,$(2)) VIEWS_DIR=$(4) CHECK_DIR=$(1) CHECK_CORNER=$(2) INTEGRATION_SIDE=$(3) \
	$(CHECK_RUN) checks/integration.tcl

# The views are built first when the check reads the project's own.
integration_inputs  = $(filter $(INTEGRATION_DIR)/%,$(call integration_sdc,ss)) $(if $(filter $(VIEWS_DIR),$(INTEGRATION_VIEWS)),views)

check-integration: $(integration_inputs)
	@mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	$(call layout_check,integration views,$(INTEGRATION_DIR)/views.log,\
		$(call integration_views,$(INTEGRATION_VIEWS))) || status=1; \
	for corner in ss ff; do \
		for side in block model; do \
			$(call layout_check,integration timing $$side $$corner,$(INTEGRATION_DIR)/$${side}_$$corner.log,\
				$(call integration_timing,$(INTEGRATION_DIR),$$corner,$$side,$(INTEGRATION_VIEWS))) || status=1; \
		done; \
		$(call layout_check,integration pair $$corner,$(INTEGRATION_DIR)/pair_$$corner.log,\
			$(call integration_env,$$corner) CHECK_DIR=$(INTEGRATION_DIR) CHECK_CORNER=$$corner $(CHECK_RUN) checks/integration_pair.tcl) \
			|| status=1; \
	done; \
	exit $$status

# Each damaged folder links the views and replaces one: a model whose ring_out_valid delay is
# tripled at SS, a LEF view with ring_in_valid one M4 track north, and no SS model at all. A
# doubled delay left the valid hop 24 ps of setup on the paired-pin layout.
INTEGRATION_TEST = $(CHECKS_DIR)/integration_test

check-integration-test: $(integration_inputs)
	@rm -rf $(INTEGRATION_TEST) && mkdir -p $(INTEGRATION_TEST)/liberty $(INTEGRATION_TEST)/lef $(INTEGRATION_TEST)/missing
	@for folder in liberty lef missing; do \
		for view in $(abspath $(wildcard $(INTEGRATION_VIEWS)/*)); do ln -s $$view $(INTEGRATION_TEST)/$$folder/; done; \
	done
	@rm $(INTEGRATION_TEST)/liberty/$(DESIGN_TOP)_ss.lib $(INTEGRATION_TEST)/lef/$(DESIGN_TOP).lef \
		$(INTEGRATION_TEST)/missing/$(DESIGN_TOP)_ss.lib
	@python3 checks/integration_damage.py $(INTEGRATION_VIEWS)/$(DESIGN_TOP)_ss.lib \
		$(INTEGRATION_TEST)/liberty/$(DESIGN_TOP)_ss.lib --pin ring_out_valid --scale 3
	@python3 checks/integration_damage.py $(INTEGRATION_VIEWS)/$(DESIGN_TOP).lef \
		$(INTEGRATION_TEST)/lef/$(DESIGN_TOP).lef --pin ring_in_valid --move 0 0.192
	@$(call integration_timing,$(INTEGRATION_TEST),ss,block,$(INTEGRATION_VIEWS)) > $(INTEGRATION_TEST)/block_ss.log 2>&1 \
		|| { grep '^FAIL' $(INTEGRATION_TEST)/block_ss.log || tail -5 $(INTEGRATION_TEST)/block_ss.log; exit 1; }
	$(call expect_failure,$(INTEGRATION_TEST)/liberty.log,'clock_to_output_max of ring_out_valid',\
		$(call integration_timing,$(INTEGRATION_TEST),ss,model,$(INTEGRATION_TEST)/liberty))
	$(call expect_failure,$(INTEGRATION_TEST)/liberty_pair.log,'setup slack of the valid hop',\
		$(call integration_env,ss) VIEWS_DIR=$(INTEGRATION_TEST)/liberty CHECK_DIR=$(INTEGRATION_TEST) CHECK_CORNER=ss \
		$(CHECK_RUN) checks/integration_pair.tcl)
	$(call expect_failure,$(INTEGRATION_TEST)/lef.log,'pin ring_in_valid: ',\
		$(call integration_views,$(INTEGRATION_TEST)/lef))
	$(call expect_failure,$(INTEGRATION_TEST)/missing.log,'could not run: cannot read .*missing/$(DESIGN_TOP)_ss.lib',\
		$(call integration_timing,$(INTEGRATION_TEST),ss,model,$(INTEGRATION_TEST)/missing))
	@echo "PASS check-integration-test: the check failed on a tripled clock-to-output arc of ring_out_valid (model and ring hop), on a ring_in_valid pin moved in the LEF view and on a missing SS model"

# SPARE CELLS
# Only a level that carries spare cells runs this, on its placed or final layout.
SPARE_DEF   ?= $(PLACE_DEF)
SPARE_REACH ?= 15
SPARE_TEST  := $(CHECKS_DIR)/spare_cells_test
spare_check  = python3 checks/spare_cells.py $(1) --lef $(CELL_LEFS) $(MACRO_LEFS) --reach $(2)

check-spare-cells:
	@$(call spare_check,$(SPARE_DEF),$(SPARE_REACH))

# Each damaged copy takes one pin of spare group 1 off its net: a NAND input off the tie net, the
# flop's clock pin off the tree and its scan input out of the chain. The reach is then lowered
# under the layout's own figure, and the layout taken away.
check-spare-cells-test:
	@mkdir -p $(SPARE_TEST)
	@for damage in 'nand B' 'flop CLK' 'flop SI'; do \
		set -- $$damage; sed "s/ ( spare_1_$$1 $$2 )//" $(SPARE_DEF) > $(SPARE_TEST)/$$1_$$2.def; \
		! cmp -s $(SPARE_DEF) $(SPARE_TEST)/$$1_$$2.def || { echo "FAIL: spare_1_$$1 $$2 is not in $(SPARE_DEF)"; exit 1; }; \
	done
	$(call expect_failure,$(SPARE_TEST)/untied.log,'spare_1_nand/B is not tied',\
		$(call spare_check,$(SPARE_TEST)/nand_B.def,$(SPARE_REACH)))
	$(call expect_failure,$(SPARE_TEST)/unclocked.log,'spare_1_flop/CLK is on no net',\
		$(call spare_check,$(SPARE_TEST)/flop_CLK.def,$(SPARE_REACH)))
	$(call expect_failure,$(SPARE_TEST)/unchained.log,'spare_1_flop is in no scan chain',\
		$(call spare_check,$(SPARE_TEST)/flop_SI.def,$(SPARE_REACH)))
	$(call expect_failure,$(SPARE_TEST)/reach.log,'has no spare group within 10 um',\
		$(call spare_check,$(SPARE_DEF),10))
	$(call expect_failure,$(SPARE_TEST)/missing.log,'could not run',\
		$(call spare_check,$(SPARE_TEST)/missing.def,$(SPARE_REACH)))
	@rm -f $(SPARE_TEST)/*.def
	@echo "PASS check-spare-cells-test: the check failed on an untied spare input, a spare flop off the clock and out of the chains, a reach of 10 um and a missing layout"
