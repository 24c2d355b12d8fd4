# Murphi models of the link protocol and the router pipeline (make model)

MODELS := link pipeline
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# Progress is checked by each model's liveness property. Rumur's own deadlock
# check is off, because a model that has finished its traffic is quiet.
$(MODEL_BUILD)/%.c: murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%-verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%-verifier
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "further liveness constraints\|states explored in" $(MODEL_BUILD)/$*.log | tail -n 60; \
	  if [ $$status -eq 124 ]; then echo "model $* ran past $(MODEL_SECONDS) s"; fi; \
	  echo "model $* failed (exit $$status, log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
