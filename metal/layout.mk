# METAL STEPPING LAYOUTS
# Each stepping is made on its revision's routed database in metal and vias alone: the base
# metal stepping on build/frome_sf, the ECO metal stepping on build/eco. The rules below build
# one stepping, named by METAL_DIR and METAL_BASE_DIR; metal-final and eco-metal-final call
# them for each.
METAL_DIR ?= build/metal
ECO_METAL_DIR ?= build/eco_metal
METAL_BASE_DIR ?= build/frome_sf
METAL_HASH = $(METAL_DIR)/hash
METAL_PYTHON ?= OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
	$(if $(LAYOUT_PYTHON),$(LAYOUT_PYTHON),python3)

# The spare gates of the base layout's groups (flow/settings.tcl), which alone may build a
# metal change, beside the flops, ties and SRAMs that a whole synthesis needs.
METAL_CELLS = $(addsuffix _ASAP7_75t_L,$(filter-out SDFH%,$(sort $(shell awk '/^set spare_groups /,/^}/' flow/settings.tcl \
	| grep -oE '[A-Z][A-Z0-9]*x[0-9]+'))))

.PHONY: metal-final eco-metal-final metal-layout metal-patch metal-prove FORCE_METAL_LAYOUT
FORCE_METAL_LAYOUT:

# The cone, built alone from the spare cells, is the same text for both steppings.
METAL_CONE ?= build/metal/cone/synth.v

metal-final: metal-sources
	$(MAKE) --no-print-directory metal-cone metal-synth
	$(MAKE) --no-print-directory metal-layout METAL_DIR=$(METAL_DIR) METAL_BASE_DIR=build/frome_sf

eco-metal-final: metal-sources
	$(MAKE) --no-print-directory metal-cone metal-synth
	$(MAKE) --no-print-directory metal-layout METAL_DIR=$(ECO_METAL_DIR) METAL_BASE_DIR=$(ECO_DIR)

define metal_stamp
$(METAL_HASH)/$(1).sha: $(2) FORCE_METAL_LAYOUT
	@mkdir -p $$(@D)
	@sha256sum < $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

metal_files = cone:$(METAL_CONE) cone_ports:metal/cone_ports.txt metal_cone.py:scripts/metal_cone.py base_odb:$(METAL_BASE_DIR)/6_final.odb base_netlist:$(METAL_BASE_DIR)/6_final.v \
	base_spef:$(METAL_BASE_DIR)/6_final.spef netlist:$(METAL_DIR)/synth.v patch:$(METAL_DIR)/patch.txt eco_patch.py:scripts/eco_patch.py \
	metal.tcl:flow/metal.tcl settings.tcl:flow/settings.tcl layout_options:tools/layout_options.tcl \
	merge_gds.py:scripts/merge_gds.py
$(foreach entry,$(metal_files),$(eval $(call metal_stamp,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

metal_stamps = $(patsubst %,$(METAL_HASH)/%.sha,$(1))

# PATCH
# The change's cone, built alone from the spare cells (metal-cone), is wired onto the nets that
# synthesis kept for it (metal/hooks.txt), as metal/cone_ports.txt names them.
METAL_PATCH_ARGS = $(addprefix --liberty ,$(SYNTH_LIBS) $(LAYOUT_LIBS)) --constant scan_en=0 --ignore 'scan_out*'

$(METAL_DIR)/patch.txt: $(call metal_stamps,base_netlist cone cone_ports metal_cone.py)
	@echo "metal: patch"
	@mkdir -p $(METAL_DIR)
	@$(METAL_PYTHON) scripts/metal_cone.py --base $(METAL_BASE_DIR)/6_final.v --cone $(METAL_CONE) \
		--ports metal/cone_ports.txt $(addprefix --liberty ,$(SYNTH_LIBS) $(LAYOUT_LIBS)) --out $@.new \
		> $(METAL_DIR)/patch.log 2>&1 || { tail -20 $(METAL_DIR)/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(METAL_DIR)/patch.log

metal-patch: $(METAL_DIR)/patch.txt

# LAYOUT
$(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final.spef &: \
		$(call metal_stamps,patch base_odb base_spef metal.tcl settings.tcl layout_options)
	@echo "metal: layout of $(METAL_DIR) on $(METAL_BASE_DIR)"
	@start=$$(date +%s); \
	if METAL_BASE_DIR=$(METAL_BASE_DIR) METAL_DIR=$(METAL_DIR) METAL_PATCH=$(METAL_DIR)/patch.txt \
			$(PNR_RUN) flow/metal.tcl > $(METAL_DIR)/6_final.log 2>&1; then \
		echo "metal: layout done in $$(( $$(date +%s) - start )) s"; \
		grep -E '^(Patch|Free spares: [0-9]|Spares used by type|Router violations|Base layers|Change routed)' $(METAL_DIR)/6_final.log; \
	else \
		tail -40 $(METAL_DIR)/6_final.log; echo "metal: layout failed, see $(METAL_DIR)/6_final.log"; exit 1; \
	fi

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def $(call metal_stamps,merge_gds.py)
	@echo "metal: gds"
	@$(METAL_PYTHON) scripts/merge_gds.py --def $(METAL_DIR)/6_final.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --abstract $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $@ \
		> $(METAL_DIR)/6_final_gds.log 2>&1 || { cat $(METAL_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_DIR)/6_final_gds.log

# PROOF OF THE ROUTED NETLIST
# The stepping's layout netlist against the patched RTL's own synthesized netlist.
$(METAL_DIR)/6_final_proof.txt: $(METAL_DIR)/6_final.v $(call metal_stamps,netlist eco_patch.py)
	@echo "metal: proof of the routed netlist"
	@$(METAL_PYTHON) scripts/eco_patch.py --base $(METAL_DIR)/6_final.v --patched $(METAL_DIR)/synth.v $(METAL_PATCH_ARGS) \
		$(SPARE_ARGS) --register-map $(METAL_DIR)/register_map.txt --expect-same --prove $(METAL_DIR)/final_proof --out $@.new > $(METAL_DIR)/6_final_proof.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/6_final_proof.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^Proof:' $(METAL_DIR)/6_final_proof.log

metal-prove: $(METAL_DIR)/6_final_proof.txt

metal-layout: $(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final.spef \
	$(METAL_DIR)/6_final.gds $(METAL_DIR)/6_final_proof.txt

# OWN CHECKS
# The layout checks of the base and ECO revisions, on the stepping's layout, and what only a
# metal change needs: no instance of its start added, removed, moved or resized (fill included)
# and the proof of its netlist. The hold cells are those of the start's stage logs.
METAL_HOLD_LOGS = $(addprefix build/frome_sf/,4_place.log 5_2_cts.log 5_3_route.log) \
	$(if $(filter build/frome_sf,$(METAL_BASE_DIR)),,$(METAL_BASE_DIR)/6_final.log)
METAL_CHECK_STEPS = metal-layout-checks metal-clock-check metal-floorplan metal-floorplan-reference metal-count \
	metal-prove metal-equiv-final
METAL_GRADE_CHECK_STEPS = metal-clock-check

.PHONY: metal-checks metal-grade-checks metal-layout-checks metal-clock-check metal-floorplan metal-floorplan-reference \
	metal-count metal-equiv-final

metal-checks:
	$(call run_steps,metal-checks $(METAL_DIR),$(METAL_CHECK_STEPS))

metal-grade-checks:
	$(call run_steps,metal-grade-checks $(METAL_DIR),$(METAL_GRADE_CHECK_STEPS))

metal-layout-checks:
	$(MAKE) -k four-state slvt-share scan-shift BUILD_DIR=$(METAL_DIR) SCAN_CHAINS=$(METAL_DIR)/scan_chains.txt
	$(PYTHON) scripts/utilization.py $(METAL_DIR)/6_final.def $(UTILIZATION_LEFS)
	$(PYTHON) scripts/hold_count.py --netlist $(METAL_DIR)/6_final.v --goal $(HOLD_CELL_GOAL) \
		$(addprefix --log ,$(METAL_HOLD_LOGS))

metal-clock-check:
	$(MAKE) clock-check BUILD_DIR=$(METAL_DIR)

# The base stepping keeps the base's ECO region with its partial blockage. The ECO layout has
# none left, so the ECO stepping's region is judged in the base's final DEF, as the ECO's is.
metal-floorplan:
	$(if $(filter build/frome_sf,$(METAL_BASE_DIR)),,ECO_REGION_DEF=build/frome_sf/6_final.def) \
		$(MAKE) check-floorplan FLOORPLAN_DEF=$(METAL_DIR)/6_final.def

metal-floorplan-reference:
	$(MAKE) floorplan-reference FLOORPLAN_REFERENCE_DEF=$(METAL_DIR)/6_final.def

# Every instance counts here, fill too, and none may change.
metal-count:
	$(PYTHON) scripts/eco_count.py --base $(METAL_BASE_DIR)/6_final.def --eco $(METAL_DIR)/6_final.def --budget 0

# The steppings exist only on the spare base, so their netlists are always built with the kept nets.
# The spare flop that holds SIG_OFF keeps its spare name in the routed netlist, and the check
# cannot pair it with the RTL's register (it gave up after 1,372 s), so a copy of the netlist
# names it after the register (scripts/map_registers.py) and is checked in its place.
metal-equiv-final:
	$(PYTHON) scripts/map_registers.py --map $(METAL_DIR)/register_map.txt --synth $(METAL_DIR)/synth.v \
		--netlist $(METAL_DIR)/6_final.v --out $(METAL_DIR)/equiv_netlist.v
	$(MAKE) equiv SPARES=1 BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" EQUIV_NETLIST=$(METAL_DIR)/equiv_netlist.v
