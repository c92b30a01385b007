BUILD ?= $(CURDIR)/../build/model
RUMUR ?= rumur
CC ?= cc
LIMIT ?= 300

MODELS = message pipeline_base pipeline_eco
# Copies with a wrong rule, which the verifier must reject
FAULTS = pipeline_late

.PHONY: model $(MODELS) $(FAULTS) tool
.DELETE_ON_ERROR:

# every model runs even when one fails
model:
	$(MAKE) -k $(MODELS) $(FAULTS)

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

# The SIG_OFF abort one conflict cycle late.
$(BUILD)/pipeline_late.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  SIG_OFF_IN_PLACE: .*;/  SIG_OFF_IN_PLACE: false;/' $< > $@
	grep -q '^  SIG_OFF_IN_PLACE: false;' $@

# ONE VERIFIER PER MODEL
$(MODELS): %: tool $(BUILD)/%.m
	$(RUMUR) --threads 2 --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && timeout $(LIMIT) ./$* > $*.log 2>&1; status=$$?; \
	  grep -v "states explored in" $*.log | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; fi; \
	  exit $$status

# A fault passes only when its verifier fails a check against the sequential order.
$(FAULTS): %: tool $(BUILD)/%.m
	$(RUMUR) --threads 2 --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	cd $(BUILD) && timeout $(LIMIT) ./$* > $*.log 2>&1; status=$$?; \
	  grep -E "Assertion failed|states, " $*.log; \
	  if [ $$status -eq 124 ]; then echo "$*: ran past $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q "differs\? from the sequential order" $*.log; then \
	    echo "$*: the verifier did not reject the fault"; exit 1; \
	  fi
