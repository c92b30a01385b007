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
# From release 2.1 the base holds spare cells for metal-only steppings: synthesis keeps the nets
# that the metal change hooks onto (metal/hooks.txt), and the layout gets its spare groups.
# Release 2.1's layouts were built at THREADS=4, at which they repeat exactly. SPARES=0 with
# THREADS=8 builds release 2.0's layouts, which have no spares, byte for byte.
SPARES ?= 1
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
.PHONY: sdc sdc-check synth synth-units equiv early bench patched-coverage ci model signoff feed-points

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
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

# Sign-off's coverage of the ECO revision and both metal steppings, on the patched copies of the
# RTL and bench, each run even when one before it fails. One grade is enough, because the runs
# are the same at both grades and only the clock period given to the bench differs.
PATCHED_COVERAGE = $(TOP)_900_eco $(TOP)_900_metal $(TOP)_900_eco_metal

patched-coverage: eco-sources metal-bench-sources
	@failed=; \
	for config in $(PATCHED_COVERAGE); do \
		signoff run signoff/$$config.toml -j $(THREADS) --only coverage --out build/signoff/$$config.coverage \
			|| failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "patched-coverage: FAIL in$$failed"; exit 1; fi

# All four layouts are rebuilt to GDS: the base, the ECO revision on it, and the metal stepping of
# each. Then each layout is signed off under both grades, and our own checks run on it: those
# that read only the layout once, and those that read a grade's constraints or design file once
# for each grade. Every step runs even when one before it fails. A run passes on SIGNOFF PASS;
# SIGNOFF OPEN (every failure on the pending list) is printed as open and fails nothing else.
SIGNOFF_OUT = build/signoff
ECO_DIR = build/eco
SIGNOFF_BASE = $(TOP)_900 $(TOP)
SIGNOFF_ECO = $(TOP)_900_eco $(TOP)_eco
SIGNOFF_METAL = $(TOP)_900_metal $(TOP)_metal
SIGNOFF_ECO_METAL = $(TOP)_900_eco_metal $(TOP)_eco_metal
SIGNOFF_CONFIGS = $(SIGNOFF_BASE) $(SIGNOFF_ECO) $(SIGNOFF_METAL) $(SIGNOFF_ECO_METAL)
# A whole sign-off run at 7 jobs peaks at about 17.5 GiB for the base and 23 to 24.5 GiB for an
# ECO run, mostly in the simulator builds that its checks start side by side, and a base run
# and a spare ECO run together ran the 47 GiB machine out of memory (s17, c26). A metal
# stepping's run holds the same checks and is taken to be as large as the ECO's. So each run
# gets 4 jobs, two runs go side by side, one of each grade, never two 800 MHz runs together
# (their faults check builds the simulator), and layouts are built and own checks run only while
# no sign-off run is active. Each set below runs side by side, one set after the other.
SIGNOFF_SETS = 1 2 3 4
SIGNOFF_SET_1 = $(TOP)_900 $(TOP)_eco
SIGNOFF_SET_2 = $(TOP)_900_eco $(TOP)
SIGNOFF_SET_3 = $(TOP)_900_metal $(TOP)_eco_metal
SIGNOFF_SET_4 = $(TOP)_900_eco_metal $(TOP)_metal
SIGNOFF_CHECKS = checks-base checks-eco checks-metal checks-eco-metal
# Flags for every sign-off run, such as --record or --release.
SIGNOFF_FLAGS ?=
# Jobs of each sign-off run. The layouts keep THREADS, at which they repeat exactly.
SIGNOFF_JOBS ?= 4

# Every step's peak memory, and the machine's, go to build/signoff/memory.tsv.
MEMORY_TABLE = $(SIGNOFF_OUT)/memory.tsv
MEASURE = python3 scripts/peak_memory.py --out $(MEMORY_TABLE) --label
SIGNOFF_LAYOUTS = layout-base layout-eco layout-metal

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(MEMORY_TABLE) $(SIGNOFF_OUT)/verdicts.txt
	$(MEASURE) layout-base -- $(MAKE) final
	$(MEASURE) layout-eco -- sh -c '$(MAKE) eco-synth && $(MAKE) eco-final && $(MAKE) eco-sources'
	$(MEASURE) layout-metal -- sh -c '$(MAKE) metal-final && $(MAKE) eco-metal-final'
	@failed=; \
	for set in $(SIGNOFF_SETS); do \
		echo "signoff: set $$set"; \
		$(MEASURE) signoff-set-$$set -- $(MAKE) --no-print-directory signoff-set-$$set || failed="$$failed set-$$set"; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
		echo "signoff: $$step"; \
		$(MEASURE) $$step -- $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	column -t $(MEMORY_TABLE); \
	cat $(SIGNOFF_OUT)/verdicts.txt; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	open=$$(awk '$$2 == "OPEN" { printf " %s", $$1 }' $(SIGNOFF_OUT)/verdicts.txt); \
	if [ -n "$$open" ]; then echo "signoff: OPEN in$$open, the rest SIGNOFF PASS with every own check"; \
	else echo "signoff: PASS, four layouts at 900 and 800 MHz"; fi

.PHONY: $(addprefix signoff-set-,$(SIGNOFF_SETS)) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) \
	signoff-base signoff-eco signoff-metal signoff-eco-metal $(SIGNOFF_CHECKS)

# The console shows each run's output when it ends; its log grows as it runs.
# The ECO's and both steppings' benches are copied and patched before any run reads them.
$(addprefix signoff-set-,$(SIGNOFF_SETS)): signoff-set-%: eco-sources metal-bench-sources
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_SET_$*))

# One layout's two runs, for a run by hand.
signoff-base:
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_BASE))

signoff-eco signoff-metal signoff-eco-metal: signoff-%: eco-sources metal-bench-sources
	$(MAKE) --no-print-directory -j2 -k -Otarget $(addprefix signoff-run-,$(SIGNOFF_$(subst -,_,$(shell echo $* | tr a-z A-Z))))

# Writes NAME and its verdict (PASS, OPEN or FAIL) to verdicts.txt, and fails on anything but
# SIGNOFF PASS or SIGNOFF OPEN.
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(MEASURE) $* -- signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$* 2>&1 \
		| tee $(SIGNOFF_OUT)/$*.log
	@verdict=$$(tail -1 $(SIGNOFF_OUT)/$*.log | awk '$$1 == "SIGNOFF" { print $$2 }'); \
	echo "$* $${verdict:-none}" >> $(SIGNOFF_OUT)/verdicts.txt; \
	case "$$verdict" in \
		PASS) ;; \
		OPEN) echo "signoff: $* is SIGNOFF OPEN, its failures are on the pending list";; \
		*) echo "signoff: $* is not SIGNOFF PASS"; exit 1;; \
	esac

# Every own check at 900 MHz, then those that read the 800 MHz grade's files.
checks-base:
	@failed=; \
	$(MEASURE) checks-base-900 -- $(MAKE) -k checks scan-shift spare-report GRADE=900 || failed="$$failed 900"; \
	$(MEASURE) checks-base-800 -- $(MAKE) -k grade-checks GRADE=800 || failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-base: FAIL at$$failed MHz"; exit 1; fi

checks-eco:
	@failed=; \
	$(MEASURE) checks-eco-900 -- $(MAKE) -k eco-checks GRADE=900 || failed="$$failed 900"; \
	$(MEASURE) checks-eco-800 -- $(MAKE) -k eco-grade-checks GRADE=800 || failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-eco: FAIL at$$failed MHz"; exit 1; fi

# The steppings' benches run both steppings at a grade (metal-bench-all), so the base
# stepping's checks hold them, with the comparison's fault.
checks-metal:
	@failed=; \
	$(MEASURE) checks-metal-900 -- $(MAKE) -k metal-checks metal-bench-all metal-fault GRADE=900 || failed="$$failed 900"; \
	$(MEASURE) checks-metal-800 -- $(MAKE) -k metal-grade-checks metal-bench-all GRADE=800 || failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-metal: FAIL at$$failed MHz"; exit 1; fi

checks-eco-metal:
	@failed=; \
	$(MEASURE) checks-eco-metal-900 -- $(MAKE) -k metal-checks GRADE=900 METAL_DIR=$(ECO_METAL_DIR) METAL_BASE_DIR=$(ECO_DIR) \
		|| failed="$$failed 900"; \
	$(MEASURE) checks-eco-metal-800 -- $(MAKE) -k metal-grade-checks GRADE=800 METAL_DIR=$(ECO_METAL_DIR) METAL_BASE_DIR=$(ECO_DIR) \
		|| failed="$$failed 800"; \
	if [ -n "$$failed" ]; then echo "checks-eco-metal: FAIL at$$failed MHz"; exit 1; fi

ci:
	$(MAKE) sdc-check
	$(MAKE) bench
	$(MAKE) patched-coverage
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
	$(MAKE) metal-equiv
	$(MAKE) metal-unit
	$(MAKE) metal-final
	$(MAKE) eco-metal-final
	$(MAKE) spare-report
	$(MAKE) metal-checks
	$(MAKE) metal-checks METAL_DIR=$(ECO_METAL_DIR) METAL_BASE_DIR=$(ECO_DIR)
	$(MAKE) metal-bench-all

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
