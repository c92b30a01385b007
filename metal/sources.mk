# METAL STEPPINGS
# The base metal stepping is rtl/ with metal/rtl.patch, the ECO metal stepping rtl/ with
# eco/rtl.patch and then metal/rtl.patch.
METAL_DIR ?= build/metal
ECO_METAL_DIR ?= build/eco_metal
METAL_PATCHES = metal/rtl.patch
ECO_METAL_PATCHES = eco/rtl.patch metal/rtl.patch
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(RTL_FILES))
ECO_METAL_RTL_FILES = $(patsubst rtl/%,$(ECO_METAL_DIR)/rtl/%,$(RTL_FILES))
METAL_NETLIST ?= $(METAL_DIR)/synth.v
ECO_METAL_NETLIST ?= $(ECO_METAL_DIR)/synth.v

.PHONY: metal-sources metal-synth metal-equiv metal-unit metal-cone

# Copies rtl/ into the folder $(1) with the patches $(2) applied in their order, and only when
# the digest of rtl/ and the patches has changed, so that the copy keeps its timestamps for the
# sub-makes.
define metal_copy
	sum=$$(find rtl $(2) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum); \
	if [ -d $(1)/rtl ] && [ "$$sum" = "$$(cat $(1)/rtl.sum 2>/dev/null)" ]; then \
		echo "$(1)/rtl is up to date"; \
	else \
		rm -rf $(1)/rtl $(1)/rtl.new $(1)/rtl.sum; \
		mkdir -p $(1); \
		cp -r rtl $(1)/rtl.new; \
		for patch in $(2); do \
			patch -p1 -d $(1)/rtl.new --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $$patch \
				|| { echo "$$patch does not apply cleanly in $(1)/rtl"; rm -rf $(1)/rtl.new; exit 1; }; \
		done; \
		mv $(1)/rtl.new $(1)/rtl; \
		echo "$$sum" > $(1)/rtl.sum; \
	fi
endef

metal-sources:
	@$(call metal_copy,$(METAL_DIR),$(METAL_PATCHES))
	@$(call metal_copy,$(ECO_METAL_DIR),$(ECO_METAL_PATCHES))

# SYNTHESIS AND EQUIVALENCE
# The top Makefile's own rules, with the same constraints and libraries, on each patched copy.
# The steppings exist only on the spare base, so they are always built with the kept nets.
metal-synth: metal-sources
	$(MAKE) -f Makefile synth SPARES=1 BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)"
	$(MAKE) -f Makefile synth SPARES=1 BUILD_DIR=$(ECO_METAL_DIR) RTL_FILES="$(ECO_METAL_RTL_FILES)"

# Both steppings are proved even when the first fails.
metal-equiv: metal-sources
	@failed=; \
	$(MAKE) -f Makefile equiv SPARES=1 BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
		EQUIV_NETLIST=$(METAL_NETLIST) || failed="$$failed base"; \
	$(MAKE) -f Makefile equiv SPARES=1 BUILD_DIR=$(ECO_METAL_DIR) RTL_FILES="$(ECO_METAL_RTL_FILES)" \
		EQUIV_NETLIST=$(ECO_METAL_NETLIST) || failed="$$failed ECO"; \
	if [ -n "$$failed" ]; then echo "metal-equiv: FAIL on the$$failed metal stepping"; exit 1; fi

# UNIT CASES
# Directed cases of the patched conflict unit and CSRs on each stepping, with the kit's model
# of the clock gate.
METAL_UNIT_FILES = sf_pkg.sv sf_sync.sv sf_clock_gate.sv sf_signature.sv sf_csr.sv sf_conflict.sv

metal-unit: metal-sources
	@if [ -z "$(SIG_OFF_SIM)" ]; then echo "metal-unit: FAIL no simulator command, tools/checks.mk is missing"; exit 1; fi
	@failed=; \
	for folder in $(METAL_DIR) $(ECO_METAL_DIR); do \
		python3 scripts/cell_models.py $$folder/unit/cells.v $$folder/rtl/sf_clock_gate.sv \
			$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v > /dev/null || exit 1; \
		timeout 600 $(SIG_OFF_SIM) $$folder/unit/cells.v $(addprefix $$folder/rtl/,$(METAL_UNIT_FILES)) \
			tests/sig_off_tb.sv > $$folder/unit/sim.log 2>&1; \
		grep -E "^FAIL|SIG-OFF" $$folder/unit/sim.log | sed "s|^|$$folder: |"; \
		grep -q "^SIG-OFF PASS" $$folder/unit/sim.log || failed="$$failed $$folder"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-unit: FAIL in$$failed"; exit 1; fi

# SPARE CELLS
# The change's cone alone (SIG_OFF with its write and read-back, and the update-abort merge),
# built from the spare cell types, and the base's merge built the same way beside it. One count
# serves both steppings, since their control registers and merges are the same text, which the
# recipe checks on the patched copies.
SPARE_CELLS = $(patsubst %_ASAP7_75t_L,%,$(METAL_CELLS)) DFFHQNx1
CONE_FILES = rtl/sf_pkg.sv metal/sig_off_cone.sv
CONE_OUT = $(METAL_DIR)/cone
# The cone sits inside the conflict loop, so it is built to this period (ps) for depth, not for area.
CONE_PERIOD ?= 200
MERGE_TEXT = sed -n '/sig_off_abort\[t\] = 1.b0;/,/^  end$$/p'

metal-cone: metal-sources
	@cmp $(METAL_DIR)/rtl/sf_csr.sv $(ECO_METAL_DIR)/rtl/sf_csr.sv
	@merge=$$($(MERGE_TEXT) $(METAL_DIR)/rtl/sf_conflict.sv); \
	echo "$$merge" | grep -q sig_off || { echo "metal-cone: no SIG_OFF term in the merge"; exit 1; }; \
	for file in $(ECO_METAL_DIR)/rtl/sf_conflict.sv metal/sig_off_cone.sv; do \
		[ "$$merge" = "$$($(MERGE_TEXT) $$file)" ] \
			|| { echo "metal-cone: the merge of $$file differs from the base metal stepping's"; exit 1; }; \
	done
	@mkdir -p $(CONE_OUT)
	@SPARE_OUT=$(CONE_OUT) SPARE_TOP=sig_off_cone SPARE_FILES="$(CONE_FILES)" SPARE_PARAMETERS= SPARE_PERIOD=$(CONE_PERIOD) \
		SPARE_CELLS="$(addsuffix _ASAP7_75t_L,$(SPARE_CELLS))" \
		$(SPARE_RUN) > $(CONE_OUT)/synth.log 2>&1 || { tail -20 $(CONE_OUT)/synth.log; exit 1; }
	@python3 scripts/spare_cells.py --cells "$(SPARE_CELLS)" cone=$(CONE_OUT)/synth.v > $(METAL_DIR)/cone_cells.txt; \
	status=$$?; cat $(METAL_DIR)/cone_cells.txt; exit $$status
