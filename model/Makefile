BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC ?= cc
LIMIT ?= 300

MODELS = message pipeline_base pipeline_eco

.PHONY: model $(MODELS) tool
.DELETE_ON_ERROR:

# every model runs even when one fails
model:
	$(MAKE) -k $(MODELS)

# RUMUR TOOL
tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

# MODEL SOURCES
# The pipeline model is built once per revision, with its ECO constant set here.
$(BUILD)/message.m: message.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline_base.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  ECO: .*;/  ECO: false;/' $< > $@
	grep -q '^  ECO: false;' $@

$(BUILD)/pipeline_eco.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  ECO: .*;/  ECO: true;/' $< > $@
	grep -q '^  ECO: true;' $@

# ONE VERIFIER PER MODEL
$(MODELS): %: tool $(BUILD)/%.m
	$(RUMUR) --threads 2 --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && timeout $(LIMIT) ./$* > $*.log 2>&1; status=$$?; \
	  grep -v "states explored in" $*.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; fi; \
	  exit $$status
