# ----------------------------------------------------------------------------
# config.mk : flow settings for the lre block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN_NAME   := lre_top
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
export LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
export NUM_THREADS   ?= 8

# LVT is the primary flavour. SLVT is a second one that only timing repair may
# pick, and RVT is loaded for the clock gate that the RTL instantiates and for
# the port driver of the SDC.
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz

export MACROS        := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS    := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Slow corner for synthesis and placement
export LIBS_SS       := $(call lib_set,L,SS) $(call lib_set,SL,SS) $(call lib_set,R,SS) $(MACRO_LIBS)
export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export SET_RC_TCL    := $(PLATFORM_DIR)/setRC.tcl

# The platform's list, plus DFFHQx4, which has no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# ABC maps to LVT alone. ORFS's area script maps for delay, and left about
# 100 ps more slack after placement than its speed script, for a quarter more
# cells. No full-adder map, as the kit's FAx1 and HAxp5 are slow.
export SYNTH_LIBS          := $(call lib_set,L,SS)
export SYNTH_DFF_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_CLOCK_PS      := 941
export SYNTH_ABC_SCRIPT    := $(FLOW_HOME)/scripts/abc_area.script
export SYNTH_EXTRA_MAP     := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export TIE_HI              := TIEHIx1_ASAP7_75t_L H
export TIE_LO              := TIELOx1_ASAP7_75t_L L
export ABC_DRIVER          := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF         := 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export SITE                := asap7sc7p5t
export CORE_UTILIZATION    := 0.52
export CORE_ASPECT         := 1.25

# Core outline fixed at RTL freeze: 52% at synthesis of the frozen RTL, run R1
export CORE_WIDTH_UM       := 268.326
export CORE_HEIGHT_UM      := 214.650
export KEEPOUT_UM          := 30.0
export KEEPOUT_HALO_UM     := 2.0
export MACRO_HALO_UM       := 2.0
export UBUF_CHANNEL_UM     := 12.0
export MIN_ROUTING_LAYER   := M2
export MAX_ROUTING_LAYER   := M7
export TAP_CELL            := TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       := 0.70
export GPL_TIMING_DRIVEN   ?= 1
export SETUP_MARGIN_PS     := 0
export PLACE_REPAIR_TIMING ?= 1

# Liberty allows 320 ps. Every repair from placement on aims lower, as the
# scan enable tree of run R1 came out at 342 ps on extracted parasitics at the
# fast corner.
export MAX_SLEW_PS         := 260

# One BUFx10 net of 77 loads in the BIST compare of run R4 met the slew
# target on placement parasitics and reached 378 ps once routed and
# extracted. Nets are split at 32 loads.
export MAX_FANOUT          := 32

# Scan enable tree: 24 enables a leaf buffer, 8 buffers a level above
export SCAN_ENABLE_LEAF_FANOUT  := 24
export SCAN_ENABLE_UPPER_FANOUT := 8
export SCAN_ENABLE_LEAF_BUFFER  := BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_UPPER_BUFFER := BUFx12f_ASAP7_75t_L
