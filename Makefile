TOP = frome_sf
BUILD_DIR = build/$(TOP)

RTL_FILES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Overrides the top's SIG_BITS for a trial synthesis; empty keeps the RTL's value.
SIG_BITS ?=

# SPEED GRADES
# One layout for each revision, built to the 900 MHz constraints, serves both grades. GRADE picks
# the grade whose constraints and design file a check reads.
GRADES = 900 800
GRADE ?= 900
ifneq ($(words $(GRADE)) $(filter $(GRADES),$(GRADE)),1 $(GRADE))
$(error GRADE=$(GRADE), expected one of $(GRADES))
endif
DESIGN_900 = design_900.json
DESIGN_800 = design.json
CONFIG_900 = signoff/$(TOP)_900.toml
CONFIG_800 = signoff/$(TOP).toml
GRADE_DESIGN = $(DESIGN_$(GRADE))
CONFIG = $(CONFIG_$(GRADE))

# SPARE CELLS
# SPARES=1 builds the base for metal-only steppings: synthesis keeps the nets that the metal
# change hooks onto (metal/hooks.txt), and the layout gets its spare groups. The default builds
# release 2.0's layouts.
SPARES ?= 0
ifeq ($(SPARES),1)
SYNTH_KEEP_NETS = metal/hooks.txt
endif
LAYOUT_SPARES = $(SPARES)
export LAYOUT_SPARES

# CONSTRAINTS
# Every mode's SDC of every grade is written from constraints/grades.toml.
SDC_FILES = $(foreach grade,$(GRADES),constraints/func_$(grade).sdc constraints/shift_$(grade).sdc)

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk

FINAL_DEF ?= $(BUILD_DIR)/6_final.def

.DEFAULT_GOAL := synth
.PHONY: sdc sdc-check synth synth-units equiv early bench ci model signoff feed-points

$(BUILD_DIR) $(BUILD_DIR)/units:
	mkdir -p $@

# CONSTRAINTS
# The generator rewrites only the files whose text changes, so the synthesis and layout that
# read them rerun only for a real change.
$(SDC_FILES) &: constraints/grades.toml scripts/make_sdc.py
	@python3 scripts/make_sdc.py

sdc: $(SDC_FILES)

sdc-check:
	python3 scripts/make_sdc.py --check

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

# The options that change the netlist, rewritten only when they change.
$(BUILD_DIR)/synth_options: FORCE_SYNTH | $(BUILD_DIR)
	@echo "keep=$(SYNTH_KEEP_NETS) cells=$(SYNTH_CELLS) goal=$(SYNTH_GOAL)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE_SYNTH
FORCE_SYNTH:

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_KEEP_NETS) $(BUILD_DIR)/synth_options | $(BUILD_DIR)
	$(SYNTH_RUN)
	tclsh tools/unit_cells.tcl $@ > $(BUILD_DIR)/synth_units.txt

synth-units: | $(BUILD_DIR)/units
	$(SYNTH_UNITS_RUN)
	tclsh tools/unit_cells.tcl $(BUILD_DIR)/units/synth.v | tee $(BUILD_DIR)/units/cells.txt

# EQUIVALENCE
# The placed netlist when it was made from the current synthesis, else the synthesized one.
# Decided when the recipe runs, because ci places first in the same make run.
# EQUIV_NETLIST names another netlist.
EQUIV_NETLIST ?=

equiv: $(BUILD_DIR)/synth.v
	netlist=$(EQUIV_NETLIST); \
	if [ -z "$$netlist" ]; then \
		netlist=$(BUILD_DIR)/4_place.v; \
		if [ ! $$netlist -nt $(BUILD_DIR)/synth.v ]; then \
			[ -f $$netlist ] && echo "$$netlist is older than the synthesized netlist, which is checked instead"; \
			netlist=$(BUILD_DIR)/synth.v; \
		fi; \
	fi; \
	$(EQUIV_RUN) $$netlist $(BUILD_DIR)/equiv

# SIGN-OFF
early:
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD_DIR)/4_place.def \
		--out build/signoff/$(basename $(notdir $(CONFIG))).early

# The [power] block of the configuration, from the final layout's M9 supply pins.
feed-points: $(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF)

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants

# Both revisions are rebuilt to GDS. Then each revision is signed off under both grades, with the
# two runs side by side, and our own checks run on its layout: those that read only the layout
# once, and those that read a grade's constraints or design file once for each grade. Every step
# runs even when one before it fails, and only SIGNOFF PASS on all four configurations passes.
SIGNOFF_OUT = build/signoff
ECO_DIR = build/eco
SIGNOFF_BASE = $(TOP)_900 $(TOP)
SIGNOFF_ECO = $(TOP)_900_eco $(TOP)_eco
# A whole sign-off run peaks at about 17.5 GiB for the base and over 23 GiB for the ECO, where
# two ECO runs side by side, with anything beside them, ran the 47 GiB machine out of memory
# (s17). So each pair of runs holds one of each grade and one of each revision, at most two run
# side by side, and layouts are built and own checks run only while no sign-off run is active.
SIGNOFF_PAIRS = signoff-pair-1 signoff-pair-2
SIGNOFF_PAIR_1 = $(TOP)_900 $(TOP)_eco
SIGNOFF_PAIR_2 = $(TOP)_900_eco $(TOP)
SIGNOFF_STEPS = $(SIGNOFF_PAIRS) checks-base checks-eco
# Flags for every sign-off run, such as --release for the release bars.
SIGNOFF_FLAGS ?=
# Each run of a pair takes half of the cores. The layout keeps THREADS, at which it repeats exactly.
SIGNOFF_JOBS ?= $(shell jobs=$$(( $$(nproc) / 2 )); echo $$(( jobs > 0 ? jobs : 1 )))

# Every step's peak memory, and the machine's, go to build/signoff/memory.tsv.
MEMORY_TABLE = $(SIGNOFF_OUT)/memory.tsv
MEASURE = python3 scripts/peak_memory.py --out $(MEMORY_TABLE) --label

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(MEMORY_TABLE)
	$(MEASURE) layout-base -- $(MAKE) final
	$(MEASURE) layout-eco -- sh -c '$(MAKE) eco-synth && $(MAKE) eco-final && $(MAKE) eco-sources'
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(MEASURE) $$step -- $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	column -t $(MEMORY_TABLE); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, base and ECO revisions at 900 and 800 MHz"

.PHONY: signoff-base signoff-eco $(SIGNOFF_PAIRS) checks-base checks-eco \
	$(addprefix signoff-run-,$(SIGNOFF_BASE) $(SIGNOFF_ECO))

# The console shows each run's output when it ends; its log grows as it runs.
signoff-pair-1: eco-sources
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_PAIR_1))

signoff-pair-2: eco-sources
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_PAIR_2))

# One revision's two runs, for a run by hand.
signoff-base:
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_BASE))

signoff-eco: eco-sources
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_ECO))

$(addprefix signoff-run-,$(SIGNOFF_BASE) $(SIGNOFF_ECO)): signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(MEASURE) $* -- signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* 2>&1 \
		| tee $(SIGNOFF_OUT)/$*.log
	@tail -1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF PASS' || { echo "signoff: $* is not SIGNOFF PASS"; exit 1; }

# Every own check at 900 MHz, then those that read the 800 MHz grade's files.
checks-base:
	@failed=; \
	$(MEASURE) checks-base-900 -- $(MAKE) -k checks scan-shift GRADE=900 || failed="$$failed 900"; \
	$(MEASURE) checks-base-800 -- $(MAKE) -k grade-checks GRADE=800 || failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-base: FAIL at$$failed MHz"; exit 1; fi

checks-eco:
	@failed=; \
	$(MEASURE) checks-eco-900 -- $(MAKE) -k eco-checks GRADE=900 || failed="$$failed 900"; \
	$(MEASURE) checks-eco-800 -- $(MAKE) -k eco-grade-checks GRADE=800 || failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-eco: FAIL at$$failed MHz"; exit 1; fi

ci:
	$(MAKE) sdc-check
	$(MAKE) bench
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) final
	$(MAKE) checks
	$(MAKE) scan-shift
	$(MAKE) views-base
	$(MAKE) eco-synth
	$(MAKE) eco-equiv
	$(MAKE) eco-bench
	$(MAKE) eco-final
	$(MAKE) eco-count
	$(MAKE) eco-floorplan
	$(MAKE) eco-equiv-final
	$(MAKE) eco-layout-checks
	$(MAKE) eco-clock-check
	$(MAKE) views-eco

model:
	$(MAKE) -C model

# HAND-OFF VIEWS
# Each revision's views beside its final layout, in build/frome_sf/views and build/eco/views.
.PHONY: views views-base views-eco
views: views-base views-eco

views-base:
	$(MAKE) level-views

views-eco:
	$(MAKE) level-views LAYOUT_DIR=$(ECO_DIR)

-include scripts/checks.mk
-include eco/eco.mk
-include eco/bench.mk
-include eco/layout.mk
-include metal/sources.mk
-include metal/bench.mk
-include metal/layout.mk
