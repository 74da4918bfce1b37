# Ring link protocol models, run outside CI.

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-broken

# One verifier per model. A run fails on any error, a time-out or a log
# without the verifier's clean status line.
define model_run
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1).c $(2)
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: running $(1)"
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
		grep -A 2 "error trace for\|violated" $(MODEL_BUILD)/$(1).log; \
		echo "model: $(1) FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	echo "model: $(1) passed"
endef

# A variant is the model with some switches set from 0 to 1.
define model_variant
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach switch,$(3),-e 's/^  $(switch): 0;/  $(switch): 1;/') $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(2).m
	@for switch in $(3); do grep -q "^  $$switch: 1;" $(MODEL_BUILD)/$(2).m || { echo "model: no $$switch switch in $(1).m"; exit 1; }; done
endef

# A broken variant must fail, with the error that its switch should cause.
define model_broken
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	$(call model_variant,$(1),$(2),$(3))
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$(2).log; \
	if [ $$status -eq 124 ]; then echo "model: $(2) ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "error trace for" $(MODEL_BUILD)/$(2).log; then \
		echo "model: $(2) found no error"; exit 1; fi; \
	grep -A 2 "error trace for" $(MODEL_BUILD)/$(2).log; \
	if ! grep -q "$(4)" $(MODEL_BUILD)/$(2).log; then \
		echo "model: $(2) failed, but not with \"$(4)\""; exit 1; fi; \
	echo "model: $(2) failed as expected"
endef

model:
	$(call model_run,ring_link,$(MODEL_DIR)/ring_link.m)
	$(call model_variant,ring_link,ring_link_twice,TWICE)
	$(call model_run,ring_link_twice,$(MODEL_BUILD)/ring_link_twice.m)
	$(call model_variant,ring_link,ring_link_deep,DEEP)
	$(call model_run,ring_link_deep,$(MODEL_BUILD)/ring_link_deep.m)
	$(call model_variant,ring_link,ring_link_wide,WIDE)
	$(call model_run,ring_link_wide,$(MODEL_BUILD)/ring_link_wide.m)
	$(call model_run,ring_port,$(MODEL_DIR)/ring_port.m)

model-broken:
	$(call model_broken,ring_link,ring_link_broken,BROKEN,credit pulse beyond depth)
	$(call model_broken,ring_link,ring_link_number_broken,BROKEN_NUMBER,valid pass on another pass's shard)
	$(call model_broken,ring_link,ring_link_close_broken,WIDE BROKEN_CLOSE,pass with tiles gave no result with no flit lost)
	$(call model_broken,ring_link,ring_link_hold_broken,BROKEN_HOLD,skip count within the credits of its link)
	$(call model_broken,ring_port,ring_port_broken,BROKEN,RESYNC changed a consistent credit count)
