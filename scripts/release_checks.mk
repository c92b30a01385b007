# RTL FREEZE AT ANOTHER PERIOD
# The recorded digests hold at 1.25 ns only, so at any other clk period the work tree's RTL is run
# beside the freeze RTL in the traced bench (the ECO's patched bench, as the base revision).
FREEZE_PERIOD ?= 1.111

.PHONY: freeze-compare floorplan-reference floorplan-reference-record eco-floorplan-reference

freeze-compare: eco-sources
	@test -f eco/tb.patch || { echo "freeze-compare: FAIL eco/tb.patch is missing"; exit 1; }
	$(PYTHON) scripts/freeze_compare.py --revision $(RTL_FREEZE) --period $(FREEZE_PERIOD) --bench $(ECO_DIR)/tb \
		--build build/freeze_compare --verilator $(VERILATOR) --threads $(THREADS)

# FLOORPLAN REFERENCE
# Outline, SRAM placement and pins of release 1.2, which every speed grade keeps.
FLOORPLAN_REFERENCE ?= tests/floorplan/release_1_2.txt
FLOORPLAN_REFERENCE_DEF ?= $(BUILD_DIR)/6_final.def
FLOORPLAN_RELEASE ?= 1.2, base revision
FLOORPLAN_LEFS = $(addprefix --lef ,$(UTILIZATION_LEFS))

floorplan-reference:
	$(PYTHON) scripts/floorplan_reference.py $(FLOORPLAN_REFERENCE_DEF) --reference $(FLOORPLAN_REFERENCE) $(FLOORPLAN_LEFS)

floorplan-reference-record:
	$(PYTHON) scripts/floorplan_reference.py $(FLOORPLAN_REFERENCE_DEF) --reference $(FLOORPLAN_REFERENCE) $(FLOORPLAN_LEFS) \
		--record "$(FLOORPLAN_RELEASE)"

eco-floorplan-reference:
	$(MAKE) floorplan-reference FLOORPLAN_REFERENCE_DEF=$(ECO_DIR)/6_final.def
