# Protocol models and reference model

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := staging messages

.PHONY: model model-test
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# Check every Murphi model, failing on any error or time-out
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "checking $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1; status=$$?; \
	  tail -n 12 $@.tmp; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	    echo "model $* failed (exit $$status)"; exit 1; fi
	@mv $@.tmp $@

model-test:
	python3 $(MODEL_DIR)/test_model.py
