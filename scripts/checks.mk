# PROJECT CHECKS
-include tools/checks.mk
include scripts/scan_shift.mk
include scripts/release_checks.mk

PYTHON ?= python3
VERILATOR ?= verilator
TRACE_REFERENCE ?= tests/cases/trace_digests.txt
CHECK_NETLIST ?= $(BUILD_DIR)/6_final.v
UTILIZATION_DEF ?= $(BUILD_DIR)/6_final.def
UTILIZATION_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: checks grade-checks trace-match trace-record four-state slvt-share utilization clock-check hold-count hold-classes \
	spare-report

checks: trace-match freeze-compare four-state slvt-share utilization clock-check hold-count floorplan-reference
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD_DIR)/6_final.def

# Those of the checks above that read the grade's constraints or design file
grade-checks: clock-check

# TRACE MATCH
trace-match:
	$(PYTHON) scripts/trace_match.py --build $(BUILD_DIR)/trace_match --reference $(TRACE_REFERENCE) \
		--verilator $(VERILATOR) --threads $(THREADS)

# The reference comes from the frozen RTL, read from git, whatever the work tree holds.
RTL_FREEZE ?= 9926252

trace-record:
	$(PYTHON) scripts/trace_match.py --record --rtl-revision $(RTL_FREEZE) --build $(BUILD_DIR)/trace_match \
		--reference $(TRACE_REFERENCE) --verilator $(VERILATOR) --threads $(THREADS)

# NETLIST AND LAYOUT
four-state:
	@if [ -z "$(FOUR_STATE_SIM)" ]; then echo "four-state: FAIL no simulator command, tools/checks.mk is missing"; exit 1; fi
	sh scripts/four_state.sh $(CHECK_NETLIST) $(BUILD_DIR)/four_state $(PLATFORM_DIR)/verilog/stdcell $(FOUR_STATE_SIM)

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(CHECK_NETLIST)

utilization:
	$(PYTHON) scripts/utilization.py $(UTILIZATION_DEF) $(UTILIZATION_LEFS)

# SPARES
# Spare groups by region, their reach and cover of the band, and the spare flops' clock leaves and
# chains, on the final DEF by default.
SPARE_REPORT_DEF ?= $(BUILD_DIR)/6_final.def

spare-report:
	$(PYTHON) scripts/spare_report.py $(SPARE_REPORT_DEF) $(UTILIZATION_LEFS)

# CLOCK TREE
# Each mode of the grade is timed in a session of its own, so that no constraint of one mode is
# left in the other.
CLOCK_CHECK_DB ?= $(BUILD_DIR)/6_final.odb
CLOCK_CHECK_MODES = func shift

clock-check: $(foreach mode,$(CLOCK_CHECK_MODES),constraints/$(mode)_$(GRADE).sdc)
	@if [ -z "$(PNR_RUN)" ]; then echo "clock-check: FAIL no layout tool command, tools/tools.mk is missing"; exit 1; fi
	@failed=; \
	for mode in $(CLOCK_CHECK_MODES); do \
		CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_CHECK_SDC=constraints/$${mode}_$(GRADE).sdc $(PNR_RUN) scripts/clock_check.tcl \
			|| failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-check: FAIL in mode$$failed, $(GRADE) MHz grade"; exit 1; fi; \
	echo "clock-check: PASS, $(GRADE) MHz grade"

# HOLD REPAIR
# Hold-repair instances of the base's final layout, from its netlist and the stage logs, against
# the release's goal of a third of release 1.0's 3,641.
HOLD_CELL_GOAL = 1200
HOLD_LOGS = $(addprefix $(BUILD_DIR)/,4_place.log 5_2_cts.log 5_3_route.log)

hold-count:
	$(PYTHON) scripts/hold_count.py --netlist $(BUILD_DIR)/6_final.v --goal $(HOLD_CELL_GOAL) \
		$(addprefix --log ,$(HOLD_LOGS))

# Each hold cell by the worst hold path through it, on any stage's database (the final one by
# default), under the grade's functional SDC.
HOLD_CLASSES_DB ?= $(BUILD_DIR)/6_final.odb
HOLD_CLASSES_TSV ?= $(basename $(HOLD_CLASSES_DB))_hold_classes_$(GRADE).tsv

hold-classes: constraints/func_$(GRADE).sdc
	@if [ -z "$(PNR_RUN)" ]; then echo "hold-classes: FAIL no layout tool command, tools/tools.mk is missing"; exit 1; fi
	HOLD_CLASSES_DB=$(HOLD_CLASSES_DB) HOLD_CLASSES_TSV=$(HOLD_CLASSES_TSV) LAYOUT_SDC=constraints/func_$(GRADE).sdc \
		$(PNR_RUN) scripts/hold_classes.tcl

# ECO REVISION
# The same checks on the ECO layout, with the port-trace comparison against the base in place
# of the recorded digests, the proof against the patched RTL and the instance count.
ECO_DIR ?= build/eco
ECO_CHECK_STEPS = eco-layout-checks eco-clock-check eco-floorplan eco-floorplan-reference eco-equiv-final eco-bench \
	eco-trace-compare eco-count
ECO_GRADE_CHECK_STEPS = eco-clock-check eco-bench eco-trace-compare

.PHONY: eco-checks eco-grade-checks eco-layout-checks eco-clock-check eco-floorplan eco-equiv-final eco-count

define run_steps
	@failed=; \
	for step in $(2); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed, $(GRADE) MHz grade"; exit 1; fi; \
	echo "$(1): PASS, $(GRADE) MHz grade"
endef

eco-checks:
	$(call run_steps,eco-checks,$(ECO_CHECK_STEPS))

eco-grade-checks:
	$(call run_steps,eco-grade-checks,$(ECO_GRADE_CHECK_STEPS))

eco-layout-checks:
	$(MAKE) -k four-state slvt-share scan-shift BUILD_DIR=$(ECO_DIR) SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt
	$(PYTHON) scripts/utilization.py $(ECO_DIR)/6_final.def $(UTILIZATION_LEFS)

eco-clock-check:
	$(MAKE) clock-check BUILD_DIR=$(ECO_DIR)

# The ECO region is judged where the base's floorplan drew it, with the ECO layout's cells in it.
eco-floorplan:
	ECO_REGION_DEF=$(BUILD_DIR)/6_final.def $(MAKE) check-floorplan FLOORPLAN_DEF=$(ECO_DIR)/6_final.def

eco-equiv-final:
	$(MAKE) eco-equiv NETLIST=$(ECO_DIR)/6_final.v

# Added, moved, resized and removed cells of the ECO layout against the base's, fill apart, within
# the ECO budget of flow/settings.tcl.
ECO_BUDGET = $(shell awk '/^set eco_instances / {print $$3}' flow/settings.tcl)
ECO_FILL = $(shell awk '/^set fill_cells / {gsub(/[{}]/, ""); for (i = 3; i <= NF; i++) print $$i}' flow/settings.tcl)
eco-count:
	@if [ -z "$(ECO_BUDGET)" ]; then echo "eco-count: FAIL no budget in flow/settings.tcl"; exit 1; fi
	$(PYTHON) scripts/eco_count.py --base $(BUILD_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
		--budget $(ECO_BUDGET) $(addprefix --fill ,$(ECO_FILL))
