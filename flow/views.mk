# HAND-OFF VIEWS
LAYOUT_DIR ?= build/frome_sf
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEWS_WORK = $(LAYOUT_DIR)/views_work
VIEW_CORNERS ?= ss tt ff
VIEW_GRADES ?= 900 800
# The SDC views are written for every mode of every grade. The timing models are one set, from
# the 900 MHz functional SDC that the layout is built to, because their arcs do not depend on
# the clock period.
VIEW_SDCS = $(foreach grade,$(VIEW_GRADES),func_$(grade) shift_$(grade))
MODEL_SDC = constraints/func_900.sdc

view_lef = $(VIEWS_DIR)/$(TOP).lef
view_liberty = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
view_sdc = $(foreach sdc,$(VIEW_SDCS),$(VIEWS_DIR)/$(TOP)_$(sdc).sdc)
view_copies = $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).gds
view_files = $(view_lef) $(view_liberty) $(view_sdc) $(view_copies)
view_checks = $(VIEWS_WORK)/models_check.txt $(foreach sdc,$(VIEW_SDCS),$(VIEWS_WORK)/sdc_$(sdc)_check.txt)

# CONTENT STAMPS
# The views follow the content of the final layout, and never start the layout stages:
# make final builds that.
define view_stamp_rule
$(VIEWS_WORK)/hash/$(notdir $(1)).sha: FORCE_VIEWS
	@test -f $(1) || { echo "views: $(1) is missing"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum < $(1) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

view_inputs = $(addprefix $(LAYOUT_DIR)/6_final.,odb spef v gds) flow/views.tcl flow/views_check.tcl \
	flow/settings.tcl $(sort $(MODEL_SDC) $(foreach sdc,$(VIEW_SDCS),constraints/$(sdc).sdc))
$(foreach file,$(view_inputs),$(eval $(call view_stamp_rule,$(file))))

view_stamp = $(patsubst %,$(VIEWS_WORK)/hash/%.sha,$(1))
view_layout = $(call view_stamp,6_final.odb 6_final.spef 6_final.v settings.tcl)

# A session keeps its log in the work folder, and on failure shows the log's end and
# removes its output.
define view_session
	@if [ -z "$(PNR_RUN)" ]; then echo "views: no layout tool command, tools/tools.mk is missing"; exit 1; fi
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: $(2)"
	@start=$$(date +%s); \
	if LAYOUT_DIR=$(LAYOUT_DIR) $(1) $(PNR_RUN) $(3) > $(VIEWS_WORK)/$(2).log 2>&1; then \
		echo "views: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 $(VIEWS_WORK)/$(2).log; rm -f $@; echo "views: $(2) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; \
	fi
endef

# ABSTRACT
$(view_lef): $(view_layout) $(call view_stamp,views.tcl)
	$(call view_session,VIEW=lef VIEW_OUTPUT=$@,lef,flow/views.tcl)

# TIMING MODELS
$(VIEWS_WORK)/func_model.sdc: $(call view_stamp,$(notdir $(MODEL_SDC)))
	@mkdir -p $(@D)
	{ echo "# $(MODEL_SDC) less set_driving_cell, written by flow/views.mk for the timing models"; \
		sed '/^[[:space:]]*set_driving_cell/d' $(MODEL_SDC); } > $@

$(view_liberty): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_WORK)/func_model.sdc $(view_layout) $(call view_stamp,views.tcl)
	$(call view_session,VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$< VIEW_OUTPUT=$@,liberty_$*,flow/views.tcl)

# CONSTRAINTS
$(view_sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_WORK)/hash/%.sdc.sha $(view_layout) $(call view_stamp,views.tcl)
	$(call view_session,VIEW=sdc VIEW_SDC=constraints/$*.sdc VIEW_OUTPUT=$@,sdc_$*,flow/views.tcl)

# COPIES
$(view_copies): $(VIEWS_DIR)/$(TOP).%: $(VIEWS_WORK)/hash/6_final.%.sha
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/6_final.$* $@ || { rm -f $@; exit 1; }

# CHECKS
$(VIEWS_WORK)/models_check.txt: $(view_lef) $(view_liberty) $(view_layout) $(call view_stamp,views_check.tcl)
	$(call view_session,VIEW_CHECK=models VIEW_LEF=$(view_lef) VIEW_LIBERTY="$(view_liberty)" VIEW_OUTPUT=$@,check_models,flow/views_check.tcl)
	@cat $@

# The resolved copy is timed beside the mode's own file, and both must give the same slacks.
$(VIEWS_WORK)/sdc_%_check.txt: $(VIEWS_DIR)/$(TOP)_%.sdc $(view_layout) $(call view_stamp,views_check.tcl)
	$(call view_session,VIEW_CHECK=sdc VIEW_SDC=constraints/$*.sdc VIEW_OUTPUT=$(VIEWS_WORK)/sdc_$*_original.txt,check_sdc_$*_original,flow/views_check.tcl)
	$(call view_session,VIEW_CHECK=sdc VIEW_SDC=$< VIEW_OUTPUT=$(VIEWS_WORK)/sdc_$*_resolved.txt,check_sdc_$*_resolved,flow/views_check.tcl)
	@if diff $(VIEWS_WORK)/sdc_$*_original.txt $(VIEWS_WORK)/sdc_$*_resolved.txt; then \
		cp $(VIEWS_WORK)/sdc_$*_resolved.txt $@; sed 's/^/$*: /' $@; \
	else \
		echo "views: $< times differently from constraints/$*.sdc"; exit 1; \
	fi

# TARGET
.PHONY: level-views FORCE_VIEWS
FORCE_VIEWS:

level-views: $(view_files) $(view_checks)
	@missing=""; \
	for file in $(view_files); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi
	@for file in $(view_files); do printf "views: %12d bytes  %s\n" $$(stat -L -c %s $$file) $$file; done
