# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing and stream-out
# ----------------------------------------------------------------------------
# Included from the Makefile after its own stages, whose variables it uses.

include flow/backend_config.mk

.PHONY: cts route eco finish

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
BACKEND_INPUTS := flow/config.mk flow/backend_config.mk flow/clock_report.tcl $(SDC_FILES)
CTS_INPUTS     := $(BACKEND_INPUTS) flow/cts.tcl flow/cluster.tcl flow/balance.tcl flow/scan_reorder.tcl
SHIFT_INPUTS   := $(BACKEND_INPUTS) flow/shift_repair.tcl
ROUTE_INPUTS   := $(BACKEND_INPUTS) flow/route.tcl flow/cluster.tcl flow/balance.tcl
DROUTE_INPUTS  := $(BACKEND_INPUTS) flow/detail_route.tcl flow/cluster.tcl flow/balance.tcl
LEAF_INPUTS    := $(BACKEND_INPUTS) flow/leaf_split.tcl
ECO_INPUTS     := $(BACKEND_INPUTS) flow/eco.tcl
FINISH_INPUTS  := $(BACKEND_INPUTS) flow/finish.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_place.odb $(STAMPS)/CTS.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_1_cts.log flow/cts.tcl

# The flow's SDC holds test_mode at 0, so shift mode gets a hold repair of
# its own on the sign-off SDC of that mode.
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_cts.odb $(STAMPS)/SHIFT.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_2_shift.log flow/shift_repair.tcl

# route.tcl stops ahead of detailed routing, with its reasons, when global
# routing overflows or setup is far off. It then leaves 5_1_grt_stopped.odb.
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS)/ROUTE.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_route.log flow/route.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_1_grt.odb $(STAMPS)/DROUTE.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_detail_route.log flow/detail_route.tcl

# Clock leaves over the clock-pin slew target on extracted parasitics are
# split, buffers without a load removed, and the changed nets routed again.
$(BUILD_DIR)/5_2_leaf.odb: $(BUILD_DIR)/5_route.odb $(STAMPS)/LEAF.sha
	LEAF_STEP=judge $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_leaf_judge.log flow/leaf_split.tcl
	LEAF_STEP=edit $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_leaf_edit.log flow/leaf_split.tcl
	LEAF_STEP=route $(OPENROAD) -log $(BUILD_DIR)/logs/5_2_leaf_route.log flow/leaf_split.tcl

# Threshold swaps on extracted parasitics, which leave the routing valid.
# The rerouting ECO (hold in shift, then sizing, buffers and swaps in func
# and bist, with the changed nets routed again) stays available as
# eco-reroute: its detailed route of run R4 did not converge (runs record).
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_2_leaf.odb $(STAMPS)/ECO.sha
	ECO_STEP=swap $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_swap.log flow/eco.tcl
	ECO_STEP=apply $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_apply.log flow/eco.tcl

.PHONY: eco-reroute
eco-reroute: $(BUILD_DIR)/5_2_leaf.odb
	ECO_STEP=shift $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_shift.log flow/eco.tcl
	ECO_STEP=func $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_func.log flow/eco.tcl
	ECO_STEP=route $(OPENROAD) -log $(BUILD_DIR)/logs/5_eco_route.log flow/eco.tcl

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_eco.odb $(STAMPS)/FINISH.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_finish.log flow/finish.tcl

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------
# The technology file finds its LEFs relative to the DEF's folder, so it is
# written there. Placement blockages stay in the DEF and out of the GDS.
$(BUILD_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $@.new --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(BUILD_DIR)
	sed -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $@.new > $@
	rm $@.new

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(BUILD_DIR)/6_final.tmp.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/6_gds.log; exit 1; }
	mv $(BUILD_DIR)/6_final.tmp.gds $@
	grep -E 'WARNING|ERROR' $(BUILD_DIR)/logs/6_gds.log || true
