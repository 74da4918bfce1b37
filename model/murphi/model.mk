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

# The broken variant must fail, with an error the verifier names.
define model_broken
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  BROKEN: 0;/  BROKEN: 1;/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_broken.m
	@grep -q "^  BROKEN: 1;" $(MODEL_BUILD)/$(1)_broken.m || { echo "model: no BROKEN switch in $(1).m"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$(1)_broken.c $(MODEL_BUILD)/$(1)_broken.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1)_broken $(MODEL_BUILD)/$(1)_broken.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_broken > $(MODEL_BUILD)/$(1)_broken.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $(1)_broken ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "error trace for" $(MODEL_BUILD)/$(1)_broken.log; then \
		echo "model: $(1)_broken found no error"; exit 1; fi; \
	grep -A 2 "error trace for" $(MODEL_BUILD)/$(1)_broken.log; \
	echo "model: $(1)_broken failed as expected"
endef

model:
	$(call model_run,ring_link,$(MODEL_DIR)/ring_link.m)
	$(call model_run,ring_port,$(MODEL_DIR)/ring_port.m)

model-broken:
	$(call model_broken,ring_link)
	$(call model_broken,ring_port)
