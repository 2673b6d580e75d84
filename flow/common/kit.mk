# ============================================================================
# kit.mk : ASAP7 views used by every level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# RVT comes first and gives the flops and clock buffers; LVT and SLVT are
# there for paths that need them (SLVT at most 35% of cells).
KIT_VT_TAGS  := R L SL
KIT_VT_NAMES := RVT LVT SLVT

kit_libs = $(foreach vt,$(KIT_VT_NAMES),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

KIT_TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach tag,$(KIT_VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_LEFS      := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
KIT_RC_TCL    := $(PLATFORM_DIR)/setRC.tcl
KIT_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAM_NAME := fakeregfile_128x64
SRAM_LIB  := $(KIT_LIB_DIR)/$(SRAM_NAME).lib
SRAM_LEF  := $(KIT_LEF_DIR)/$(SRAM_NAME).lef

# ----------------------------------------------------------------------------
# Cells left out of synthesis
# ----------------------------------------------------------------------------
# The stock platform bars the smallest drives. DFFHQx4, DFFLQx4 and the
# set-reset flop have no scan twin, and scan flops and clock gates come only
# from the scan swap and the RTL's wrappers.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*

# Layout may size scan flops but never brings back a plain flop.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQN* ICG*
