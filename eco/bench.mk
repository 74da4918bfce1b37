# LOCKED BENCH ON THE PATCHED RTL
# The release's bench and model, unpatched, run against the ECO's RTL. Every mismatch must be
# status bit 4 of the first status beat after a late framing error.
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
	@sed -i '/^BENCH FAIL (/d' $(LOCKED_TEST)/cut/bench/run.test=framing.log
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
