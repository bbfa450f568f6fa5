# ----------------------------------------------------------------------------
# backend_config.mk : clock tree, routing and finishing settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# From the clock tree on, the flow repairs and reports at the slow corner (ss)
# for setup and the fast corner (ff) for hold. The macros have one typical
# view, which both corners share under the SDC's derate.
export LIBS_FF         := $(call lib_set,L,FF) $(call lib_set,SL,FF) $(call lib_set,R,FF) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# average of 51 ohm/um, which sized the stock tree for a much slower wire.
export CTS_WIRE_LAYER    := M5
export CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_L
export CTS_BUFFERS       := BUFx12f_ASAP7_75t_L
# Clusters of 30 sinks within 30 um (run R2 trial) raised the skew at the
# slow corner from 92 to 142 ps and the hold buffers from 7,600 to 13,600.
export CTS_CLUSTER_SIZE  := 40
export CTS_CLUSTER_UM    := 60
export CTS_CLOCK_GATE    := ICGx3_ASAP7_75t_L

# The macros capture their inputs with 55 ps of hold (50 ps and the 10%
# derate). Their clock pins are hung on the register tree where it arrives
# this much ahead of the flops that drive them, at the fast corner.
export MACRO_CLOCK_LEAD_PS := 50
export MACRO_TAP_RADIUS_UM := 120
export MACRO_CLOCK_BUFFER  := BUFx4f_ASAP7_75t_L
export MACRO_BUFFER_PS     := 15

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Run R1 closed to 0 and 5 ps in the flow and then missed setup by 14 ps and
# hold by 9 ps on extracted parasitics, so both margins cover that.
export CTS_SETUP_MARGIN_PS  := 10
export HOLD_MARGIN_PS       := 15
export GRT_SETUP_MARGIN_PS  := 15
export SHIFT_HOLD_MARGIN_PS := 20

# Liberty allows 320 ps. Repair aims lower, as the scan enable tree came out
# at 342 ps on extracted parasitics at the fast corner.
export MAX_SLEW_PS := 260

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7, as M8 and M9 carry the chip's grid. M2 gives up
# more of its tracks for pin access, the other layers keep the platform's
# quarter.
export CLOCK_ROUTING_LAYERS := M4-M7
export ROUTE_ADJUST_M2      := 0.45
export ROUTE_ADJUST_UPPER   := 0.25

# Global route is judged before detailed routing starts
export GRT_MAX_OVERFLOW     := 0
export GRT_MIN_SETUP_PS     := -30
export DETAILED_ROUTE_ITERS := 64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# One filler pair for each flavour, as the placer fills by implant
export FILL_CELLS      := $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                          $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The fake macros ship no layout, so their cells stay empty in the GDS
export GDS_ALLOW_EMPTY := fake.*
