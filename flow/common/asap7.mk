# ============================================================================
# asap7.mk  Kit libraries and cell choices of both levels
# ============================================================================

PLATFORM     := asap7
KIT_DIR      := $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_LIB_DIR  := $(KIT_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# RVT first, so it sets the units and gives the flops and clock buffers.
# SLVT is left out to keep well inside the specification's SLVT share.
VT_LIST := R L

kit_libs = $(foreach vt,$(VT_LIST), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)
TYP_LIBS  := $(call kit_libs,TT)

KIT_LEFS := $(foreach vt,$(VT_LIST),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# ----------------------------------------------------------------------------
# Cells kept out of synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin with the same output, and the scan flops are
# swapped in during layout. Latches and set/reset flops have no use here.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
