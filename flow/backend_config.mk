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
# Free leaves of 40 sinks. A leaf 65 um across in run R4 reached 104.5 ps
# of clock-pin slew at TT once routed (limit 60), so leaves span 30 um at
# most. Smaller leaves raised the skew in the run R2 trial (30 sinks within
# 30 um), which the branch balancing below now takes out.
export CTS_CLUSTER_SIZE  := 40
export CTS_CLUSTER_UM    := 30

# Clock gates are cloned down to one leaf each. A leaf of 32 flops loads its
# gate with 15.7 fF of clock pins and about 40 um of M2 and M3 (6.8 fF), which
# ICGx5 drives at TT in 39 ps from a 20 ps input slew. That leaves a third of
# the specification's 60 ps for the wire and for sparse clusters.
export CTS_CLOCK_GATE    := ICGx5_ASAP7_75t_L
export CLOCK_GATE_SINKS  := 32

# Trunk nets run at 30 to 70 ps of slew at SS. One at 300 ps in run R5 put
# its 16 leaves 85 ps late, so a trunk over 120 ps gets a repeater for its
# far loads. A leaf net gets one where its typical slew, the mean of the
# slow and fast ones, is over 55 ps, 5 ps under the specification's
# clock-pin slew limit at TT. The limit of 85 ps at SS used before assumed
# driver-limited slews (BUFx12f, 1.46 times TT at SS), and run R7 left two
# wire-limited leaves at 65.5 and 68.7 ps TT under it.
export CLOCK_TRUNK_SLEW_PS   := 120
export CLOCK_LEAF_SLEW_PS    := 55

# Branch balancing after the tree and again at global route: delay buffers
# of about 20 ps at SS, up to eight a branch, and earlier taps within 40 um
# for late branches. Branches within 10 ps of the registers' mean arrival
# are left alone. Four passes took the SS skew of run R4's tree from 68 to
# 51 ps in a trial on the placement estimate. The fifth only adds delay.
export BALANCE_BUFFER        := BUFx4f_ASAP7_75t_L
export BALANCE_STEP_PS       := 20
export BALANCE_TOLERANCE_PS  := 10
export BALANCE_MAX_BUFFERS   := 8
export BALANCE_TAP_RADIUS_UM := 40
export BALANCE_PASSES        := 5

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
# Run R1 closed setup to 0 ps in the flow and missed it by 14 ps on extracted
# parasitics, so the setup margins cover that.
export CTS_SETUP_MARGIN_PS  := 10
export GRT_SETUP_MARGIN_PS  := 15

# The SDC already carries sign-off's 8 ps of hold uncertainty, so a hold
# margin covers only the flow's own estimate. R1 closed hold at +5 ps on
# global-route parasitics and read -0.4 ps at SS and -8.6 ps at FF once
# extracted, so the estimate was 5 ps optimistic at SS and 14 ps at FF. One
# repair serves both corners, so the fast corner sets the margin. After the
# tree, on placement parasitics, only real misses are repaired: the 15 ps
# margin there took 9,700 buffers in R3, which lengthened the lane paths.
export CTS_HOLD_MARGIN_PS   := 0
export HOLD_MARGIN_PS       := 14

# In shift every chain link is a hold path. A 20 ps margin there took 13,700
# buffers in run R4. Only real misses are repaired after the tree, and the
# ECO repairs shift hold again on extracted parasitics.
export SHIFT_HOLD_MARGIN_PS := 0

# Candidate taps that the second pass of the test clock tap tries
export TEST_TAP_TRIALS      := 6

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
# R1 gained 16.6 ps from global route to extraction (-29.9 to -13.3 ps), and
# the ECO stage repairs the rest on extracted parasitics.
export GRT_MIN_SETUP_PS     := -40
export DETAILED_ROUTE_ITERS := 64

# The detailed router peaked at 42.6 GB with eight threads in run R1, on a
# machine of 47 GB. Six threads leave room for the rest.
export DETAILED_ROUTE_THREADS := 6

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO is judged on extracted parasitics, which read within 1 ps of the
# sign-off's in run R1. The margins cover the rerouted nets only.
export ECO_SETUP_MARGIN_PS := 5
export ECO_HOLD_MARGIN_PS  := 3
# The Liberty's 320 ps less the flow's and the sign-off's extraction spread
export ECO_SLEW_PS         := 300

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
