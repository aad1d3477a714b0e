MODEL_BUILD := $(BUILD)/spec/model
MODEL_NAMES := $(basename $(notdir $(wildcard model/murphi/*.m)))

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
model: $(addprefix model-,$(MODEL_NAMES))

# PROTOCOL MODELS
# Each verifier must finish within five minutes, so a time-out fails the target like an error does.
$(addprefix model-,$(MODEL_NAMES)): model-%: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(THREADS) --pack-state off --colour off --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
		|| { grep -v "states explored" $(MODEL_BUILD)/$*.log | tail -60; echo "model $* FAILED (log in $(MODEL_BUILD)/$*.log)"; exit 1; }
	@grep -E "No error found|states, .* rules fired" $(MODEL_BUILD)/$*.log
	@echo "model $* passed"
