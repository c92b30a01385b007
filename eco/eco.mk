# ECO REVISION
ECO_DIR ?= build/eco
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
NETLIST ?= $(ECO_DIR)/synth.v

.PHONY: eco-sources eco-synth eco-equiv

# Copies a source folder into ECO_DIR with a patch applied, and only when the digest of the
# folder and the patch has changed, so that the copy keeps its timestamps for the sub-makes.
define eco_copy
	sum=$$(find $(1) $(2) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum); \
	if [ -d $(ECO_DIR)/$(1) ] && [ "$$sum" = "$$(cat $(ECO_DIR)/$(1).sum 2>/dev/null)" ]; then \
		echo "$(ECO_DIR)/$(1) is up to date"; \
	else \
		rm -rf $(ECO_DIR)/$(1) $(ECO_DIR)/$(1).new $(ECO_DIR)/$(1).sum; \
		cp -r $(1) $(ECO_DIR)/$(1).new; \
		patch -p1 -d $(ECO_DIR)/$(1).new --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $(2) \
			|| { echo "$(2) does not apply cleanly to $(1)/"; rm -rf $(ECO_DIR)/$(1).new; exit 1; }; \
		mv $(ECO_DIR)/$(1).new $(ECO_DIR)/$(1); \
		echo "$$sum" > $(ECO_DIR)/$(1).sum; \
	fi
endef

eco-sources:
	mkdir -p $(ECO_DIR)
	@$(call eco_copy,rtl,eco/rtl.patch)
	@if [ -f eco/tb.patch ]; then \
		$(call eco_copy,tb,eco/tb.patch); \
	else \
		rm -rf $(ECO_DIR)/tb $(ECO_DIR)/tb.sum; \
	fi

# SYNTHESIS AND EQUIVALENCE
# The top Makefile's own rules, with the same constraints and libraries, on the patched copy.
eco-synth: eco-sources
	$(MAKE) -f Makefile synth BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv: eco-sources
	$(MAKE) -f Makefile equiv BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(NETLIST)
