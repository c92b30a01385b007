# ECO LAYOUT
# The ECO revision's layout, patched into the base revision's routed database.
ECO_DIR ?= build/eco
ECO_BASE_DIR ?= build/frome_sf
ECO_NETLIST ?= $(ECO_DIR)/synth.v
# NumPy's own threads are held to the flow's count.
ECO_PYTHON ?= OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
	$(if $(LAYOUT_PYTHON),$(LAYOUT_PYTHON),python3)
ECO_HASH = $(ECO_DIR)/hash

.PHONY: eco-final eco-patch eco-patch-check eco-prove FORCE_ECO_LAYOUT
FORCE_ECO_LAYOUT:

# CONTENT STAMPS
# As in the layout flow, a stamp changes only with the content of what it follows.
define eco_stamp
$(ECO_HASH)/$(1).sha: $(2) FORCE_ECO_LAYOUT
	@mkdir -p $$(@D)
	@sha256sum < $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco_files = base_odb:$(ECO_BASE_DIR)/6_final.odb base_netlist:$(ECO_BASE_DIR)/6_final.v \
	base_spef:$(ECO_BASE_DIR)/6_final.spef base_chains:$(ECO_BASE_DIR)/5_2_scan_chains.txt \
	netlist:$(ECO_NETLIST) patch:$(ECO_DIR)/patch.txt eco_patch.py:scripts/eco_patch.py \
	eco_rewire.py:scripts/eco_rewire.py \
	eco.tcl:flow/eco.tcl settings.tcl:flow/settings.tcl layout_options:tools/layout_options.tcl merge_gds.py:scripts/merge_gds.py
$(foreach entry,$(eco_files),$(eval $(call eco_stamp,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

eco_stamps = $(patsubst %,$(ECO_HASH)/%.sha,$(1))

# PATCH
# Functional mode holds scan_en at 0, and the scan outputs are wired to the chains in the base
# alone, so they are not compared. The patch moves the base's commit masks to the new flops
# (scripts/eco_rewire.py), and is proved against the synthesized netlist before it is written.
ECO_PATCH_ARGS = $(addprefix --liberty ,$(SYNTH_LIBS) $(LAYOUT_LIBS)) --constant scan_en=0 --ignore 'scan_out*'
# The layout's unused spare cells have no twin in a synthesized netlist and are left out of a proof.
SPARE_ARGS = --spares '$(shell awk '/^set spare_pattern / {print $$3}' flow/settings.tcl)'

$(ECO_DIR)/patch.txt: $(call eco_stamps,base_netlist netlist eco_patch.py eco_rewire.py)
	@echo "eco: patch"
	@$(ECO_PYTHON) scripts/eco_rewire.py --base $(ECO_BASE_DIR)/6_final.v --patched $(ECO_NETLIST) \
		$(ECO_PATCH_ARGS) --prove $(ECO_DIR)/patch_proof --out $@.new > $(ECO_DIR)/patch.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(Check|Proof|Patch):' $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.txt

# The base's own synthesized netlist has the function of its routed netlist, so the patch
# between them must be empty.
eco-patch-check:
	@mkdir -p $(ECO_DIR)
	$(ECO_PYTHON) scripts/eco_patch.py --base $(ECO_BASE_DIR)/6_final.v --patched $(ECO_BASE_DIR)/synth.v \
		$(ECO_PATCH_ARGS) $(SPARE_ARGS) --expect-same --prove $(ECO_DIR)/patch_check_proof --out $(ECO_DIR)/patch_check.txt \
		> $(ECO_DIR)/patch_check.log 2>&1 || { tail -20 $(ECO_DIR)/patch_check.log; exit 1; }
	@grep -E '^(Changed register inputs|Proof):' $(ECO_DIR)/patch_check.log

# LAYOUT
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: \
		$(call eco_stamps,patch base_odb base_spef base_chains eco.tcl settings.tcl layout_options)
	@echo "eco: layout"
	@start=$$(date +%s); \
	if ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.txt \
			$(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/6_final.log 2>&1; then \
		echo "eco: layout done in $$(( $$(date +%s) - start )) s"; \
		grep -E '^(ECO cells|Router violations|Hold buffers|Conflict loop)' $(ECO_DIR)/6_final.log; \
	else \
		tail -40 $(ECO_DIR)/6_final.log; echo "eco: layout failed, see $(ECO_DIR)/6_final.log"; exit 1; \
	fi

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(call eco_stamps,merge_gds.py)
	@echo "eco: gds"
	@$(ECO_PYTHON) scripts/merge_gds.py --def $(ECO_DIR)/6_final.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --abstract $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $@ \
		> $(ECO_DIR)/6_final_gds.log 2>&1 || { cat $(ECO_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/6_final_gds.log

# PROOF OF THE ROUTED NETLIST
# The ECO layout's netlist against the synthesized one, register by register, with scan_en at 0.
# The synthesized netlist is proved against the RTL by eco-equiv.
$(ECO_DIR)/6_final_proof.txt: $(ECO_DIR)/6_final.v $(call eco_stamps,netlist eco_patch.py)
	@echo "eco: proof of the routed netlist"
	@$(ECO_PYTHON) scripts/eco_patch.py --base $(ECO_DIR)/6_final.v --patched $(ECO_NETLIST) $(ECO_PATCH_ARGS) $(SPARE_ARGS) \
		--expect-same --prove $(ECO_DIR)/final_proof --out $@.new > $(ECO_DIR)/6_final_proof.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/6_final_proof.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^Proof:' $(ECO_DIR)/6_final_proof.log

eco-prove: $(ECO_DIR)/6_final_proof.txt

eco-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
	$(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final_proof.txt
