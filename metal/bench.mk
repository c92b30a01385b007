# METAL STEPPINGS' BENCH
# Each stepping's bench is its revision's bench with metal/tb.patch on top. The revision's runs
# go on the revision's RTL and on the stepping's RTL with SIG_OFF left at 0, and the port traces
# must agree edge for edge but for the ID read. The stepping's own cases run on its RTL alone.
# The clock period comes from the grade's design file and is given at run time, so both grades
# of a stepping share one build, and must run one after the other.
METAL_DIR ?= build/metal
ECO_METAL_DIR ?= build/eco_metal
ECO_DIR ?= build/eco
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

ECO_DESIGN_900 = eco/design_900.json
ECO_DESIGN_800 = eco/design.json
METAL_CASES = +test=sig_off +seed=1

.PHONY: metal-bench-sources metal-bench metal-trace-compare eco-metal-bench eco-metal-trace-compare \
	metal-bench-all metal-coverage metal-mutants metal-fault

# Copies tb/ into the folder $(1) with the patches $(2) applied in their order, when the digest
# of tb/ and the patches has changed
define metal_bench_copy
	sum=$$(find tb $(2) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum); \
	if [ -d $(1)/tb ] && [ "$$sum" = "$$(cat $(1)/tb.sum 2>/dev/null)" ]; then \
		echo "$(1)/tb is up to date"; \
	else \
		rm -rf $(1)/tb $(1)/tb.new $(1)/tb.sum; \
		mkdir -p $(1); \
		cp -r tb $(1)/tb.new; \
		for patch in $(2); do \
			patch -p1 -d $(1)/tb.new --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $$patch \
				|| { echo "$$patch does not apply cleanly in $(1)/tb"; rm -rf $(1)/tb.new; exit 1; }; \
		done; \
		mv $(1)/tb.new $(1)/tb; \
		echo "$$sum" > $(1)/tb.sum; \
	fi
endef

# The RTL copies come from metal/sources.mk. Without it every target here fails.
ifeq ($(wildcard metal/sources.mk),)
metal-sources:
	@echo "metal-sources: FAIL metal/sources.mk is missing"; exit 1
endif

metal-bench-sources: metal-sources eco-sources
	@test -f metal/tb.patch || { echo "metal-bench-sources: FAIL metal/tb.patch is missing"; exit 1; }
	@$(call metal_bench_copy,$(METAL_DIR),metal/tb.patch)
	@$(call metal_bench_copy,$(ECO_METAL_DIR),eco/tb.patch metal/tb.patch)

METAL_RUN = $(PYTHON) scripts/metal_trace_compare.py --design $(GRADE_DESIGN) --verilator $(VERILATOR) --threads $(THREADS)
METAL_BASE_RUN = $(METAL_RUN) --bench $(METAL_DIR)/tb --stepping-rtl $(METAL_DIR)/rtl --build $(METAL_DIR)/bench \
                 --out $(METAL_DIR)/bench/$(GRADE)
METAL_ECO_RUN = $(METAL_RUN) --bench $(ECO_METAL_DIR)/tb --stepping-rtl $(ECO_METAL_DIR)/rtl --build $(ECO_METAL_DIR)/bench \
                --out $(ECO_METAL_DIR)/bench/$(GRADE)

# BASE METAL STEPPING
metal-bench: metal-bench-sources
	$(METAL_BASE_RUN) --name metal-bench --run "$(METAL_CASES)"

metal-trace-compare: metal-bench-sources
	$(METAL_BASE_RUN) --name metal-trace-compare --revision-rtl rtl

# ECO METAL STEPPING
eco-metal-bench: metal-bench-sources
	$(METAL_ECO_RUN) --name eco-metal-bench --run "$(METAL_CASES) +revision=eco"

eco-metal-trace-compare: metal-bench-sources
	$(METAL_ECO_RUN) --name eco-metal-trace-compare --runs $(ECO_DESIGN_$(GRADE)) --revision-rtl $(ECO_DIR)/rtl

# Every bench target of both steppings at the grade, each run even when one before it fails
METAL_BENCH_STEPS = metal-bench metal-trace-compare eco-metal-bench eco-metal-trace-compare

metal-bench-all:
	@failed=; \
	for step in $(METAL_BENCH_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-bench-all: FAIL in$$failed, $(GRADE) MHz grade"; exit 1; fi; \
	echo "metal-bench-all: PASS, $(GRADE) MHz grade"

# FAULT
# A copy of the base stepping's RTL whose recall address is inverted while no lane is valid. The
# bench does not look at that payload, so only the port traces tell the stepping from its
# revision, and the target passes when the comparison fails on it.
METAL_FAULT_DIR = $(METAL_DIR)/fault
METAL_FAULT_RUN = +test=latency +seed=1

metal-fault: metal-bench-sources
	rm -rf $(METAL_FAULT_DIR)/rtl
	mkdir -p $(METAL_FAULT_DIR)
	cp -r $(METAL_DIR)/rtl $(METAL_FAULT_DIR)/rtl
	$(PYTHON) tests/faults/damage.py metal-recall-address --rtl $(METAL_FAULT_DIR)/rtl
	@$(METAL_RUN) --name metal-fault --bench $(METAL_DIR)/tb --revision-rtl rtl --stepping-rtl $(METAL_FAULT_DIR)/rtl \
		--build $(METAL_DIR)/bench --tag fault --out $(METAL_FAULT_DIR)/$(GRADE) --run "$(METAL_FAULT_RUN)" \
		| tee $(METAL_FAULT_DIR)/compare.log; \
	grep -q "first differs at clk edge .*snp_rsp_recall_addr" $(METAL_FAULT_DIR)/compare.log \
		|| { echo "metal-fault: FAIL the comparison did not see the damaged recall address"; exit 1; }; \
	echo "metal-fault: PASS, the comparison fails on the damaged stepping"

# COVERAGE AND MUTANTS
# Both steppings, each over its revision's runs and its own cases. The coverage reports the
# points on the lines that metal/rtl.patch adds or changes, and the mutants change those lines.
METAL_SIDE_BASE = --design $(GRADE_DESIGN) --stepping-rtl $(METAL_DIR)/rtl --revision-rtl rtl --bench $(METAL_DIR)/tb \
                  --build $(METAL_DIR)/bench --cases "$(METAL_CASES)" --threads $(THREADS) --verilator $(VERILATOR)
METAL_SIDE_ECO = --design $(GRADE_DESIGN) --runs $(ECO_DESIGN_$(GRADE)) --stepping-rtl $(ECO_METAL_DIR)/rtl \
                 --revision-rtl $(ECO_DIR)/rtl --bench $(ECO_METAL_DIR)/tb --build $(ECO_METAL_DIR)/bench \
                 --cases "$(METAL_CASES) +revision=eco" --threads $(THREADS) --verilator $(VERILATOR)

metal-coverage: metal-bench-sources
	@failed=; \
	$(PYTHON) scripts/metal_coverage.py $(METAL_SIDE_BASE) --out $(METAL_DIR)/coverage --name metal-coverage-base \
		|| failed="$$failed base"; \
	$(PYTHON) scripts/metal_coverage.py $(METAL_SIDE_ECO) --out $(ECO_METAL_DIR)/coverage --name metal-coverage-eco \
		|| failed="$$failed ECO"; \
	if [ -n "$$failed" ]; then echo "metal-coverage: FAIL on the$$failed metal stepping"; exit 1; fi

metal-mutants: metal-bench-sources
	@failed=; \
	$(PYTHON) scripts/metal_mutants.py $(METAL_SIDE_BASE) --out $(METAL_DIR)/mutants --name metal-mutants-base \
		|| failed="$$failed base"; \
	$(PYTHON) scripts/metal_mutants.py $(METAL_SIDE_ECO) --out $(ECO_METAL_DIR)/mutants --name metal-mutants-eco \
		|| failed="$$failed ECO"; \
	if [ -n "$$failed" ]; then echo "metal-mutants: FAIL on the$$failed metal stepping"; exit 1; fi
