# ASAP7 views for both levels

# Speed grade that synthesis and layout close at. Both grades are signed
# off on the same layouts, and the 900 MHz grade's checks set their own.
export SPEED_GRADE := 1ghz

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours, in the order the tools read them
VT_FLAVOURS := L R SL
VT_NAMES := LVT RVT SLVT

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty of one corner (SS, TT or FF) in every flavour
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)

SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# SRAM macros have one typical view, used at every corner
MACROS := fakeram7_64x256 fakeram_256x128
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Keep out flops without a scan twin, scan flops until the swap, and the
# platform's narrow cells that crowd the pins
DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# Synthesis inputs
SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_DONT_USE = $(DONT_USE)
SYNTH_LEAK_PRICE ?= 0.04
EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

# Environment of every router stage
export PLATFORM_DIR TECH_LEF
export CELL_LEFS := $(CELL_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export SLOW_LIBS := $(SLOW_LIBS)
export TYPICAL_LIBS := $(TYPICAL_LIBS)
export FAST_LIBS := $(FAST_LIBS)
export MACRO_LIBS := $(MACRO_LIBS)
export DONT_USE := $(DONT_USE)

# The router may size scan flops, which synthesis never places
export PNR_DONT_USE := $(filter-out SDF*,$(DONT_USE))
export TAP_CELL FILL_CELLS
