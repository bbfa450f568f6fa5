# ----------------------------------------------------------------------------
# Makefile : lre block flow from RTL to placement
# ----------------------------------------------------------------------------

include flow/config.mk

DESIGN_JSON ?= design.json
export BUILD_DIR ?= build/lre
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
SDC_FILES := constraints/lre_common.sdc constraints/lre_func.sdc constraints/lre_bist.sdc \
             constraints/lre_shift.sdc flow/lre_flow.sdc
MODES := func bist shift

IMAGE ?= runs/lre_place.png

.PHONY: synth floorplan place reports image ci-place early clean-lre

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb reports

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The file list comes from the design file, whose other fields change often
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/config.mk
	mkdir -p $(BUILD_DIR)/logs
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                              flow/pdn.tcl $(SDC_FILES)
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb flow/setup.tcl flow/place.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Timing by mode at the slow corner
# ----------------------------------------------------------------------------
reports: $(foreach m,func bist,$(BUILD_DIR)/reports/3_place_$(m).rpt)

$(BUILD_DIR)/reports/3_place_%.rpt: $(BUILD_DIR)/3_place.odb flow/report_mode.tcl $(SDC_FILES)
	MODE=$* $(OPENROAD) -log $(BUILD_DIR)/logs/3_report_$*.log flow/report_mode.tcl

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------
image: $(IMAGE)

$(IMAGE): $(BUILD_DIR)/3_place.odb flow/layout_image.py
	klayout -zz -rd def_file=$(BUILD_DIR)/3_place.def -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -r flow/layout_image.py

# ----------------------------------------------------------------------------
# CI: placement held to the constraints and the floorplan
# ----------------------------------------------------------------------------
ci-place: $(BUILD_DIR)/3_place.odb
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/logs/ci_$$mode.log flow/ci_check.tcl || exit 1; \
	  if grep -E '\[WARNING STA-[0-9]+\]' $(BUILD_DIR)/logs/ci_$$mode.log; then \
	    echo "ci-place: STA warnings in mode $$mode"; exit 1; \
	  fi; \
	done
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def \
	  --area $(BUILD_DIR)/reports/floorplan_area.txt --config flow/config.mk \
	  --lef $(SC_LEFS) $(MACRO_LEFS)

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/lre.toml --early $(BUILD_DIR)/3_place.odb

clean-lre:
	rm -rf $(BUILD_DIR)
