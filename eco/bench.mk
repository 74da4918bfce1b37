# LOCKED BENCH ON THE PATCHED RTL
# The release's bench and model, unpatched, run against the ECO's RTL. Every mismatch must be
# status bit 4 of the status beat that the bench names for a tile flit between passes.
LOCKED_DIR  := $(ECO_BUILD)/locked
LOCKED_TEST := $(ECO_BUILD)/locked_test

.PHONY: eco-locked-bench eco-locked-bench-test

# The sign-off run fails on the expected mismatches, so its verdict is left to the judge,
# which fails on a missing report or log.
eco-locked-bench: $(ECO_DESIGN)
	@python3 eco/locked_bench.py setup --rtl $(ECO_SOURCE)/rtl --out $(LOCKED_DIR)
	@signoff run $(LOCKED_DIR)/rau_locked.toml --only bench -j 4 --out $(LOCKED_DIR)/signoff \
		> $(LOCKED_DIR)/signoff.log 2>&1 || true
	@grep -e '^PASS' -e '^FAIL' -e '^SIGNOFF' $(LOCKED_DIR)/signoff.log || true
	@python3 eco/locked_bench.py judge --design $(LOCKED_DIR)/design.json --out $(LOCKED_DIR)/signoff

# The release RTL with status bit 4 stuck at 1 runs the framing test, and the judge must fail on
# its log. It must also fail on the patched RTL's logs with one verdict cut and with one log gone.
eco-locked-bench-test:
	@rm -rf $(LOCKED_TEST) && mkdir -p $(LOCKED_TEST) && cp -r rtl $(LOCKED_TEST)/rtl
	@sed -i "s/12'd0, status_empty/11'd0, 1'b1, status_empty/" $(LOCKED_TEST)/rtl/rau_scheduler.sv
	@! cmp -s rtl/rau_scheduler.sv $(LOCKED_TEST)/rtl/rau_scheduler.sv
	@python3 eco/locked_bench.py setup --rtl $(LOCKED_TEST)/rtl --out $(LOCKED_TEST) --runs +test=framing
	@signoff run $(LOCKED_TEST)/rau_locked.toml --only bench -j 4 --out $(LOCKED_TEST)/signoff \
		> $(LOCKED_TEST)/signoff.log 2>&1 || true
	$(call locked_judge_fails,$(LOCKED_TEST),$(LOCKED_TEST)/signoff,stuck,'status bit 4 of pass 0 is set with no late framing error')
	@test -f $(LOCKED_DIR)/signoff/report.json || $(MAKE) --no-print-directory eco-locked-bench
	@cp -r $(LOCKED_DIR)/signoff $(LOCKED_TEST)/cut
	@sed -i -e '/^BENCH FAIL (/d' -e '/^BENCH PASS$$/d' $(LOCKED_TEST)/cut/bench/run.test=framing.log
	@! cmp -s $(LOCKED_DIR)/signoff/bench/run.test=framing.log $(LOCKED_TEST)/cut/bench/run.test=framing.log \
		|| { echo "FAIL eco-locked-bench-test: could not run: no verdict to cut in run.test=framing.log"; exit 1; }
	$(call locked_judge_fails,$(LOCKED_DIR),$(LOCKED_TEST)/cut,cut,'ended without its summary and verdict')
	@cp -r $(LOCKED_DIR)/signoff $(LOCKED_TEST)/missing
	@rm $(LOCKED_TEST)/missing/bench/run.test=framing.log
	$(call locked_judge_fails,$(LOCKED_DIR),$(LOCKED_TEST)/missing,missing,'run.test=framing.log is missing')
	@echo "PASS eco-locked-bench-test: the judge failed on status bit 4 stuck at 1, on a log without its verdict and on a missing log"

# locked_judge_fails: folder of the design file, sign-off folder, name, text that the failure must give
define locked_judge_fails
	@if python3 eco/locked_bench.py judge --design $(1)/design.json --out $(2) > $(LOCKED_TEST)/$(3).log 2>&1; then \
		echo "FAIL eco-locked-bench-test: the judge passed the $(3) input, see $(LOCKED_TEST)/$(3).log"; exit 1; fi
	@grep -q -e $(4) $(LOCKED_TEST)/$(3).log || { \
		echo "FAIL eco-locked-bench-test: the judge failed the $(3) input for another reason, see $(LOCKED_TEST)/$(3).log"; exit 1; }
	@grep -m 1 -e $(4) $(LOCKED_TEST)/$(3).log
endef

# LATE RUN WITH THE FLAG CLEARED AT EVERY DRAIN START
# A scratch copy of the patched RTL, whose flag clears at a drain start even when an error comes in
# that very cycle, runs only run late. The error between passes in that cycle then reaches no
# status beat, and the run must fail on it and on nothing else.
LATE_TEST := $(ECO_BUILD)/late_test
LATE_LOST := reported by no

.PHONY: eco-late-bench-test
eco-late-bench-test: $(ECO_DESIGN) macro-libs
	@rm -rf $(LATE_TEST) && mkdir -p $(LATE_TEST) && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(LATE_TEST)
	@sed -i "s/late_framing <= late_error;/late_framing <= 1'b0;/" $(LATE_TEST)/rtl/rau_scheduler.sv
	@! cmp -s $(ECO_SOURCE)/rtl/rau_scheduler.sv $(LATE_TEST)/rtl/rau_scheduler.sv \
		|| { echo "FAIL eco-late-bench-test: could not run: the flag's load at the drain start was not found"; exit 1; }
	@sed -e 's#"$(ECO_SOURCE)/#"$(LATE_TEST)/#' -e '/"+test=/{/"+test=late"/!d;}' $(ECO_DESIGN) > $(LATE_TEST)/design.json
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["bench"]["plusargs"] != ["+test=late"])' \
		$(LATE_TEST)/design.json || { echo "FAIL eco-late-bench-test: could not run: run late alone not kept"; exit 1; }
	@sed -e '1,/^\[/{s#^name = .*#name = "rau_eco_late_test"#;s#^design = .*#design = "$(LATE_TEST)/design.json"#;}' \
		signoff/$(DESIGN_TOP)_eco.toml > $(LATE_TEST)/rau_late_test.toml
	@grep -q '^design = "$(LATE_TEST)/design.json"' $(LATE_TEST)/rau_late_test.toml \
		|| { echo "FAIL eco-late-bench-test: could not run: no design key in signoff/$(DESIGN_TOP)_eco.toml"; exit 1; }
	@signoff run $(LATE_TEST)/rau_late_test.toml --only bench -j 4 --out $(LATE_TEST)/signoff \
		> $(LATE_TEST)/signoff.log 2>&1 || true
	@log=$(LATE_TEST)/signoff/bench/run.test=late.log; \
	test -f $$log || { echo "FAIL eco-late-bench-test: could not run: $$log is missing"; exit 1; }; \
	grep -q '^BENCH FAIL (' $$log || { echo "FAIL eco-late-bench-test: run late did not fail, see $$log"; exit 1; }; \
	grep -q '$(LATE_LOST)' $$log || { echo "FAIL eco-late-bench-test: run late failed for another reason, see $$log"; exit 1; }; \
	! grep '^failures of one kind' $$log | grep -v -q '$(LATE_LOST)' \
		|| { echo "FAIL eco-late-bench-test: run late failed for another reason too, see $$log"; exit 1; }; \
	grep -m 1 '$(LATE_LOST)' $$log
	@echo "PASS eco-late-bench-test: run late fails on the patched RTL whose flag drops an error in the drain start's cycle"
