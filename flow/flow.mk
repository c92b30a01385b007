# LAYOUT FILES
LAYOUT_DIR ?= build/frome_sf
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth.v
LAYOUT_SDC ?= constraints/func_900.sdc
LAYOUT_PICTURE ?= $(LAYOUT_DIR)/frome_sf.png
LAYOUT_HASH = $(LAYOUT_DIR)/hash
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

OPENROAD ?= openroad

# CONTENT STAMPS
# A stamp is rewritten only when the content of what it follows changes, so a stage reruns
# for a real change and not for a new time on an unchanged file.
define file_stamp
$(LAYOUT_HASH)/$(1).sha: $(2) FORCE_LAYOUT
	@mkdir -p $$(@D)
	@sha256sum < $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

layout_files = netlist:$(LAYOUT_NETLIST) sdc:$(LAYOUT_SDC) layout_options:tools/layout_options.tcl hooks:metal/hooks.txt \
	floorplan.tcl:flow/floorplan.tcl pin_reference:tests/floorplan/release_1_2.txt scan_swap.tcl:flow/scan_swap.tcl taps.tcl:flow/taps.tcl \
	pdn.tcl:flow/pdn.tcl global_place.tcl:flow/global_place.tcl spares.tcl:flow/spares.tcl detail_place.tcl:flow/detail_place.tcl
$(foreach entry,$(layout_files),$(eval $(call file_stamp,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

layout_files_routed = scan_stitch.tcl:flow/scan_stitch.tcl cts.tcl:flow/cts.tcl route.tcl:flow/route.tcl \
	final.tcl:flow/final.tcl merge_gds.py:scripts/merge_gds.py
$(foreach entry,$(layout_files_routed),$(eval $(call file_stamp,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

# The spare groups are placed only with LAYOUT_SPARES=1.
LAYOUT_SPARES ?= 0
export LAYOUT_SPARES
$(LAYOUT_HASH)/spares_option.sha: FORCE_LAYOUT
	@mkdir -p $(@D)
	@echo "$(LAYOUT_SPARES)" | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings are stamped by section, so a change to one stage's settings reruns that stage
# and the ones after it.
sections_common = DESIGN AND FILES|LIBRARIES|ROUTING LAYERS|SHARED STEPS
sections_floorplan = FLOORPLAN
sections_taps = TAPS
sections_pdn = POWER GRID
sections_place = PLACEMENT
sections_spares = SPARES
sections_scan = SCAN CHAINS
sections_cts = SCAN CHAINS|CORNERS|CLOCK TREE
sections_route = SCAN CHAINS|CORNERS|CLOCK TREE|ROUTE
sections_final = SCAN CHAINS|CORNERS|CLOCK TREE|FINAL

$(LAYOUT_HASH)/settings_%.sha: flow/settings.tcl FORCE_LAYOUT
	@mkdir -p $(@D)
	@awk -v sections="|$(sections_$*)|" '/^# [A-Z][A-Z ]*$$/ {section = substr($$0, 3)} \
		index(sections, "|" section "|")' flow/settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamp = $(patsubst %,$(LAYOUT_HASH)/%.sha,$(1))
layout_common = $(call stamp,settings_common layout_options netlist sdc hooks)

# A stage keeps its log beside its database and shows the log's end when it fails.
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if $(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1; then \
		echo "layout: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(LAYOUT_DIR)/$(2).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(2).log"; exit 1; \
	fi
endef

# STAGES
$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(layout_common) \
		$(call stamp,settings_floorplan floorplan.tcl pin_reference scan_swap.tcl)
	$(call run_stage,floorplan,2_floorplan)

$(LAYOUT_DIR)/3_taps.odb: $(LAYOUT_DIR)/2_floorplan.odb $(layout_common) $(call stamp,settings_taps taps.tcl)
	$(call run_stage,taps,3_taps)

$(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_DIR)/3_pdn.def &: $(LAYOUT_DIR)/3_taps.odb $(layout_common) \
		$(call stamp,settings_pdn pdn.tcl)
	$(call run_stage,pdn,3_pdn)

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_pdn.odb $(layout_common) \
		$(call stamp,settings_place global_place.tcl)
	$(call run_stage,global_place,4_global_place)

$(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v &: \
		$(LAYOUT_DIR)/4_global_place.odb $(layout_common) $(call stamp,settings_place detail_place.tcl)
	$(call run_stage,detail_place,4_place)

$(LAYOUT_DIR)/4_spares.odb $(LAYOUT_DIR)/4_spares.def &: $(LAYOUT_DIR)/4_place.odb $(layout_common) \
		$(call stamp,settings_spares spares.tcl spares_option)
	$(call run_stage,spares,4_spares)

$(LAYOUT_DIR)/5_1_scan.odb $(LAYOUT_DIR)/5_1_scan.def $(LAYOUT_DIR)/5_1_scan.v &: \
		$(LAYOUT_DIR)/4_spares.odb $(layout_common) $(call stamp,settings_scan scan_stitch.tcl)
	$(call run_stage,scan_stitch,5_1_scan)

$(LAYOUT_DIR)/5_2_cts.odb $(LAYOUT_DIR)/5_2_cts.def &: $(LAYOUT_DIR)/5_1_scan.odb $(layout_common) \
		$(call stamp,settings_cts cts.tcl)
	$(call run_stage,cts,5_2_cts)

$(LAYOUT_DIR)/5_3_route.odb: $(LAYOUT_DIR)/5_2_cts.odb $(layout_common) $(call stamp,settings_route route.tcl)
	$(call run_stage,route,5_3_route)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: \
		$(LAYOUT_DIR)/5_3_route.odb $(layout_common) $(call stamp,settings_final final.tcl)
	$(call run_stage,final,6_final)

# GDS
# The cells' layouts come from the platform. The SRAM has no GDS there and is streamed as its
# LEF outline alone, which sign-off takes as a black box.
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_LIBRARIES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def $(call stamp,merge_gds.py)
	@echo "layout: gds"
	@$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/6_final.def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --abstract $(PLATFORM_DIR)/lef/fakeram_256x128.lef --out $@ \
		> $(LAYOUT_DIR)/6_final_gds.log 2>&1 || { cat $(LAYOUT_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(LAYOUT_DIR)/6_final_gds.log

# TARGETS
.PHONY: place scan cts route final check-floorplan picture readme-picture FORCE_LAYOUT
FORCE_LAYOUT:

place: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v
scan: $(LAYOUT_DIR)/5_1_scan.odb $(LAYOUT_DIR)/5_1_scan.def $(LAYOUT_DIR)/5_1_scan.v
cts: $(LAYOUT_DIR)/5_2_cts.odb
route: $(LAYOUT_DIR)/5_3_route.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.gds

# The placed layout by default; the routed one with FLOORPLAN_DEF=$(LAYOUT_DIR)/6_final.def.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/4_place.def

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) $(OPENROAD) -no_splash -threads $(THREADS) -exit \
		scripts/check_floorplan.tcl

picture: $(LAYOUT_DIR)/4_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/4_place.def PICTURE_PNG=$(LAYOUT_PICTURE) \
		$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl

# The committed picture for the README: the routed die with its clock wires, at 0.2 um per pixel
# (cells vanish below about 1,200 pixels across), with a box around each spare group, scaled
# down to 32 colours. README_PICTURE_SPARES=0 leaves the spares unmarked.
README_PICTURE_DEF ?= $(LAYOUT_DIR)/6_final.def
README_PICTURE ?= doc/img/frome_sf_routed.png
README_PICTURE_SPARES ?= 1
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef)

readme-picture: $(README_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(README_PICTURE_DEF) PICTURE_PNG=$(LAYOUT_DIR)/routed.png PICTURE_CLOCK_ONLY=1 \
		PICTURE_RESOLUTION=0.2 $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl
	if [ "$(README_PICTURE_SPARES)" = 1 ]; then \
		python3 scripts/mark_spares.py --def $(README_PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
			--image $(LAYOUT_DIR)/routed.png --resolution 0.2 --out $(LAYOUT_DIR)/routed.png; \
	fi
	convert $(LAYOUT_DIR)/routed.png -resize 800x -colors 32 $(README_PICTURE)
