BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC ?= cc
LIMIT ?= 300

MODELS = message pipeline

.PHONY: model $(MODELS) tool

# both models run even when the first fails
model:
	$(MAKE) -k $(MODELS)

# RUMUR TOOL
tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

# ONE VERIFIER PER MODEL
$(MODELS): %: tool
	mkdir -p $(BUILD)
	$(RUMUR) --threads 2 --output $(BUILD)/$*.c $*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && timeout $(LIMIT) ./$* > $*.log 2>&1; status=$$?; \
	  grep -v "states explored in" $*.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; fi; \
	  exit $$status
