# RTL FREEZE AT ANOTHER PERIOD
# The recorded digests hold at 1.25 ns only, so at any other clk period the work tree's RTL is run
# beside the freeze RTL in the traced bench (the ECO's patched bench, as the base revision).
FREEZE_PERIOD ?= 1.111

.PHONY: freeze-compare

freeze-compare: eco-sources
	@test -f eco/tb.patch || { echo "freeze-compare: FAIL eco/tb.patch is missing"; exit 1; }
	$(PYTHON) scripts/freeze_compare.py --revision $(RTL_FREEZE) --period $(FREEZE_PERIOD) --bench $(ECO_DIR)/tb \
		--build build/freeze_compare --verilator $(VERILATOR) --threads $(THREADS)
