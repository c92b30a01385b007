THREADS ?= 4

# LIBRARIES
# LVT is the base flavour. SYNTH_VT = LVT SLVT lets synthesis mix in SLVT cells.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(LIB_DIR)/fakeram_256x128.lib

# Libraries that the layout brings in beside the synthesis ones: the RVT buffer library, whose
# hold cells the layout's hold repair uses, and SLVT, to which setup repair swaps combinational
# cells of late paths. Checks of a laid-out netlist read them beside the synthesis libraries.
SLVT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))
LAYOUT_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(filter-out $(SYNTH_LIBS),$(SLVT_LIBS))

# SYNTHESIS
SYNTH_SDC ?= constraints/func_900.sdc
# SYNTH_CELLS, when set, names the only cells that synthesis may use.
SYNTH_CELLS ?=
# SYNTH_KEEP_NETS names a file of nets that synthesis keeps whole.
SYNTH_KEEP_NETS ?=
# SYNTH_GOAL, when set, is the goal of the build in place of the clock's (area for spare cones).
SYNTH_GOAL ?=
SYNTH_ENV = SYNTH_OUT=$(BUILD_DIR) THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_CELLS="$(SYNTH_CELLS)" SYNTH_KEEP_NETS=$(SYNTH_KEEP_NETS) SYNTH_GOAL=$(SYNTH_GOAL) \
            SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" SIG_BITS=$(SIG_BITS)
SYNTH_RUN = $(SYNTH_ENV) gatesyn tools/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
SYNTH_UNITS_RUN = $(SYNTH_ENV) SYNTH_UNITS=1 gatesyn tools/synth.tcl > $(BUILD_DIR)/units/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/units/synth.log; exit 1; }

# A small block built from the cell types in SPARE_CELLS alone, for area. The caller sets
# SPARE_CELLS, SPARE_OUT, SPARE_TOP, SPARE_FILES and SPARE_PARAMETERS.
SPARE_RUN = THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/spare_synth.tcl

# LAYOUT
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM_RUN = poppy sim

# EQUIVALENCE
EQUIV_RUN = THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS) $(LAYOUT_LIBS)" RTL_FILES="$(RTL_FILES)" SIG_BITS=$(SIG_BITS) \
            STAGES=$(BUILD_DIR)/synth_stages bash tools/equiv.sh
