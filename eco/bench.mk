# ECO BENCH
# The patched bench runs on the base RTL with +revision=base and on the ECO RTL with +revision=eco,
# at the clock period of the grade's design file. Each grade builds in a folder of its own, so that
# both grades can run at once.
ECO_DIR ?= build/eco
ECO_BENCH_BUILD ?= $(ECO_DIR)/bench_$(GRADE)
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

ECO_BENCH_RUN = $(PYTHON) scripts/eco_trace_compare.py --design $(GRADE_DESIGN) --bench $(ECO_DIR)/tb --eco-rtl $(ECO_DIR)/rtl \
                --build $(ECO_BENCH_BUILD) --verilator $(VERILATOR) --threads $(THREADS)

.PHONY: eco-bench eco-trace-compare

# The directed cases of a commit against a snoop, in every order, on both revisions
eco-bench: eco-sources
	@test -f eco/tb.patch || { echo "eco-bench: FAIL eco/tb.patch is missing"; exit 1; }
	$(ECO_BENCH_RUN) --name eco-bench --run "+test=commit_order +seed=1"

# Every run of the base bench on both revisions, with the port traces compared
eco-trace-compare: eco-sources
	@test -f eco/tb.patch || { echo "eco-trace-compare: FAIL eco/tb.patch is missing"; exit 1; }
	$(ECO_BENCH_RUN) --name eco-trace-compare
