# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODELS := handshake

.PHONY: model model-strict $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=model-%)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	@echo "model $*: generating the verifier"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier and pass only on a complete search without errors
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model $*: checking (at most $(MODEL_TIME_LIMIT) s)"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Show how a missed frame misleads the pair checker. The strict variant must
# fail, so a pass here means that the model no longer shows the hazard.
$(MODEL_BUILD)/handshake_strict.m: model/handshake.m
	@mkdir -p $(@D)
	sed 's/^  STRICT : false;/  STRICT : true;/' $< > $@
	grep -q '^  STRICT : true;' $@

$(MODEL_BUILD)/handshake_strict.c: $(MODEL_BUILD)/handshake_strict.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

model-strict: $(MODEL_BUILD)/handshake_strict.verifier
	@echo "model handshake_strict: searching for a misleading miss"
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/handshake_strict.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'verdict raised against legal partners' $(MODEL_BUILD)/handshake_strict.log; then \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/handshake_strict.log | grep '^Rule'; \
	  echo "model handshake_strict: counterexample found, trace in $(MODEL_BUILD)/handshake_strict.log"; \
	else \
	  echo "model handshake_strict: FAIL (exit $$status, no counterexample)"; exit 1; \
	fi
