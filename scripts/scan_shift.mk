# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS ?= $(BUILD_DIR)/5_2_scan_chains.txt

.PHONY: scan-shift

scan-shift:
	@if [ -z "$(SCAN_SHIFT_SIM)" ]; then echo "scan-shift: FAIL no simulator command, tools/checks.mk is missing"; exit 1; fi
	sh scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD_DIR)/scan_shift $(PLATFORM_DIR)/verilog/stdcell $(SCAN_SHIFT_SIM)
