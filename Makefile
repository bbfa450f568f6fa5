# ----------------------------------------------------------------------------
# Makefile : lre block flow, checks and tests
# ----------------------------------------------------------------------------

include flow/config.mk

DESIGN_JSON ?= design.json
export BUILD_DIR ?= build/lre
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
SDC_FILES := constraints/lre_common.sdc constraints/lre_func.sdc constraints/lre_bist.sdc \
             constraints/lre_shift.sdc flow/lre_flow.sdc
MODES := func bist shift
SIGNOFF_OUT := build/signoff_runs

IMAGE ?= runs/lre_place.png

.PHONY: synth floorplan global-place place reports image route-image ci-place early clean-lre \
        ci test model-test corr-test bench fourstate scan-check signoff handoff FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global-place: $(BUILD_DIR)/3_1_gpl.odb
place: $(BUILD_DIR)/3_place.odb reports

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage depends on the content of its inputs, not on their dates: each stamp
# holds a hash of the stage's inputs and is rewritten only when it changes, so
# a fresh checkout reuses the stages that its files still match.
STAMPS := $(BUILD_DIR)/stamps
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/config.mk
# Synthesis reads the file list of design.json, not its bench settings
SYNTH_TEXT := $(RTL_FILES)
FLOORPLAN_INPUTS := flow/config.mk flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC_FILES)
GPL_INPUTS := flow/config.mk flow/setup.tcl flow/global_place.tcl flow/lre_flow.sdc
PLACE_INPUTS := flow/config.mk flow/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/cluster.tcl \
                flow/scan_enable_tree.tcl flow/lre_flow.sdc

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $($(subst -,_,$*)_TEXT),echo '$($(subst -,_,$*)_TEXT)';) cat $($(subst -,_,$*)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD_DIR)/1_synth.v: $(STAMPS)/SYNTH.sha
	mkdir -p $(BUILD_DIR)/logs
	yosys -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/FLOORPLAN.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_1_gpl.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/GPL.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_gpl.log flow/global_place.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_gpl.odb $(STAMPS)/PLACE.sha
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

# The same picture of the final layout, fill included
route-image: $(BUILD_DIR)/6_final.odb flow/layout_image.py
	klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd png=runs/lre_route.png \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -r flow/layout_image.py

# ----------------------------------------------------------------------------
# Placement held to the constraints and the floorplan
# ----------------------------------------------------------------------------
CI_STAGE ?= 3_1_gpl
export CI_STAGE

ci-place: $(BUILD_DIR)/$(CI_STAGE).odb
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/logs/ci_$$mode.log flow/ci_check.tcl || exit 1; \
	  if grep -E '\[WARNING STA-[0-9]+\]' $(BUILD_DIR)/logs/ci_$$mode.log; then \
	    echo "ci-place: STA warnings in mode $$mode"; exit 1; \
	  fi; \
	done
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/$(CI_STAGE).def \
	  --area $(BUILD_DIR)/reports/floorplan_area.txt --config flow/config.mk \
	  --lef $(SC_LEFS) $(MACRO_LEFS)

early: $(BUILD_DIR)/$(CI_STAGE).odb
	signoff run signoff/lre.toml --early $(BUILD_DIR)/$(CI_STAGE).odb

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
model-test:
	python3 model/lre_model.py --self-test
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases > /dev/null
	diff -r -q tests/cases build/cases

CORR_TB := build/tb/corr
corr-test:
	mkdir -p $(CORR_TB)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --top-module lre_corr_tb --Mdir $(CORR_TB) -j 4 \
	  -o corr_tb rtl/lre_pkg.sv rtl/lre_cg.sv rtl/lre_ram_ubuf.sv rtl/lre_ubuf.sv \
	  rtl/lre_corr_bank.sv rtl/lre_corr_lane.sv rtl/lre_corr.sv macros/*.sv \
	  tb/models/ICGx1_ASAP7_75t_R.sv tb/lre_corr_tb.sv > $(CORR_TB).build.log 2>&1 \
	  || { tail -20 $(CORR_TB).build.log; exit 1; }
	$(CORR_TB)/corr_tb +period_ns=0.941 > $(CORR_TB).log 2>&1
	! grep -q 'BENCH FAIL' $(CORR_TB).log
	grep -B2 -x 'BENCH PASS' $(CORR_TB).log

bench:
	signoff run signoff/lre.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function

fourstate:
	python3 scripts/fourstate_sim.py --build $(BUILD_DIR)/fourstate

# Bridged bit lines in one macro of each kind, on the RTL and the final netlist
.PHONY: bridge-rtl bridge-netlist
bridge-rtl:
	python3 scripts/bridge_test.py --design design.json --build $(BUILD_DIR)/bridge_rtl

bridge-netlist:
	python3 scripts/bridge_test.py --netlist $(BUILD_DIR)/6_final.v --build $(BUILD_DIR)/bridge_netlist

scan-check: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_scan.py --chains $(BUILD_DIR)/scan_chains_place.txt --netlist $(BUILD_DIR)/3_place.v
	python3 scripts/check_cells.py $(BUILD_DIR)/3_place.v
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/3_place.v \
	  --chains $(BUILD_DIR)/scan_chains_place.txt --build $(BUILD_DIR)/scan_sim

# The test command of the README: every check that CI runs. The placement
# checks run in a build folder of their own, placed without timing.
CI_BUILD := build/ci
ci: model-test corr-test bench fourstate bridge-rtl
	$(MAKE) ci-place early BUILD_DIR=$(CI_BUILD) GPL_TIMING_DRIVEN=0

test: ci

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# A timing model for each mode and corner, each written in a session of its
# own, the abstract LEF, the final GDS, netlist and SPEF, the SDC of each mode
# as sign-off reads it, the scan chain order traced in the final netlist and
# the register map from the interface document; then handoff-check reads them
# all back and holds the models to the block's own timing.
export LIBS_TT := $(call lib_set,L,TT) $(call lib_set,SL,TT) $(call lib_set,R,TT) $(MACRO_LIBS)
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_MODELS := $(foreach m,$(MODES),$(foreach c,ss tt ff,$(HANDOFF)/lre_top_$(m)_$(c).lib))
HANDOFF_SDCS := $(foreach m,$(MODES),$(HANDOFF)/lre_$(m).sdc)
HANDOFF_VIEWS := $(HANDOFF_MODELS) $(HANDOFF_SDCS) \
                 $(addprefix $(HANDOFF)/,lre_top.gds lre_top.v lre_top.spef lre_top.lef \
                   lre_top_scan_chains.txt lre_top_bist_map.txt)

.PHONY: handoff-check handoff-views

handoff: handoff-views

# Views of the earlier hand-off that the list no longer holds are removed, as
# the check allows no stray file in the folder.
handoff-views: $(HANDOFF)/README.txt
	rm -f $(HANDOFF)/lre_common.sdc $(HANDOFF)/scan_chains.txt
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --build $(BUILD_DIR) --threads $(NUM_THREADS)

$(HANDOFF)/README.txt: $(HANDOFF_VIEWS) scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --handoff $(HANDOFF) --out $@

$(HANDOFF)/lre_top_%.lib: $(BUILD_DIR)/6_final.odb flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(HANDOFF) $(BUILD_DIR)/logs
	VIEW=$* $(OPENROAD) -log $(BUILD_DIR)/logs/handoff_$*.log flow/handoff.tcl

# OpenROAD's abstract, then the keep-out opened on M1 to M5
$(BUILD_DIR)/lre_top_abstract.lef: $(BUILD_DIR)/6_final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF) $(BUILD_DIR)/logs
	VIEW=abstract $(OPENROAD) -log $(BUILD_DIR)/logs/handoff_abstract.log flow/handoff.tcl

$(HANDOFF)/lre_top.lef: $(BUILD_DIR)/lre_top_abstract.lef scripts/abstract_lef.py flow/config.mk
	python3 scripts/abstract_lef.py --raw $< --out $@ --keepout-um $(KEEPOUT_UM)

$(HANDOFF)/lre_top.gds: $(BUILD_DIR)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/lre_top.v $(HANDOFF)/lre_top.spef: $(HANDOFF)/lre_top.%: $(BUILD_DIR)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD_DIR)/6_final.$* $@

# Traced in the final netlist; the placement's chain file is only compared
$(HANDOFF)/lre_top_scan_chains.txt: $(BUILD_DIR)/6_final.odb scripts/scan_order.py
	mkdir -p $(HANDOFF)
	python3 scripts/scan_order.py --netlist $(BUILD_DIR)/6_final.v --out $@ \
	  $(if $(wildcard $(BUILD_DIR)/scan_chains.txt),--placed $(BUILD_DIR)/scan_chains.txt)

$(HANDOFF)/lre_top_bist_map.txt: doc/interface.rst scripts/bist_map.py
	mkdir -p $(HANDOFF)
	python3 scripts/bist_map.py --doc doc/interface.rst --out $@

$(HANDOFF)/lre_%.sdc: constraints/lre_%.sdc constraints/lre_common.sdc scripts/handoff_sdc.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py --mode-sdc $< --out $@

# ----------------------------------------------------------------------------
# Power and IR drop in bist and shift mode
# ----------------------------------------------------------------------------
# Simulates BIST and scan shift on the final netlist, then takes each mode's
# power at TT and the static drop of both rails at the sign-off's feed points.
# Reads the built files without depending on them. IR_LIMIT_PCT may set a
# lower limit than the specification's.
MODE_POWER := $(BUILD_DIR)/mode_power

.PHONY: mode-power

mode-power:
	mkdir -p $(MODE_POWER) $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/reports/mode_power.txt $(MODE_POWER)/*.txt $(MODE_POWER)/*.json $(MODE_POWER)/*.tsv
	python3 scripts/mode_power_sim.py --netlist $(BUILD_DIR)/6_final.v \
	  --chains $(BUILD_DIR)/scan_chains.txt --build $(MODE_POWER) --jobs 4
	for mode in bist shift; do \
	  for step in power ir; do \
	    MODE=$$mode STEP=$$step $(OPENROAD) -log $(BUILD_DIR)/logs/mode_power_$${mode}_$$step.log \
	      flow/mode_power.tcl || exit 1; \
	  done; \
	done
	python3 scripts/mode_power_report.py --work $(MODE_POWER) --out $(BUILD_DIR)/reports/mode_power.txt \
	  $(if $(IR_LIMIT_PCT),--limit-pct $(IR_LIMIT_PCT))

# ----------------------------------------------------------------------------
# Sign-off of the routed block
# ----------------------------------------------------------------------------
# Rebuilds every stage that its inputs call for, then runs the sign-off
# command and the project's own checks of the final layout and netlist. Every
# check runs even when one before it fails, and the target fails with any.
# The checks read the built files without depending on them, so that each can
# run alone on a build that is already there.
FINAL_LEFS := $(SC_LEFS) $(MACRO_LEFS)
FINAL_CHECKS := check-power-sources check-floorplan check-scan check-cells scan-sim-final fourstate mode-power \
                bridge-netlist

.PHONY: final-checks $(FINAL_CHECKS)

# The own checks of the final layout run beside the sign-off, with their
# output kept in a log that is printed when both have ended.
signoff: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -k final-checks > $(BUILD_DIR)/logs/final_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/lre.toml --record --out $(SIGNOFF_OUT)/lre || status=1; \
	wait $$checks || { echo "signoff: an own check of lre failed"; status=1; }; \
	cat $(BUILD_DIR)/logs/final_checks.log; \
	exit $$status

final-checks: $(FINAL_CHECKS)

check-power-sources:
	python3 scripts/power_sources.py --def $(BUILD_DIR)/6_final.def --out $(BUILD_DIR)/lre.power.toml
	cmp $(BUILD_DIR)/lre.power.toml signoff/lre.power.toml \
	  || { echo "signoff: signoff/lre.power.toml differs from $(BUILD_DIR)/lre.power.toml"; exit 1; }

check-floorplan:
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/6_final.def \
	  --area $(BUILD_DIR)/reports/floorplan_area.txt --config flow/config.mk --lef $(FINAL_LEFS)

check-scan:
	python3 scripts/check_scan.py --chains $(BUILD_DIR)/scan_chains.txt --netlist $(BUILD_DIR)/6_final.v

check-cells:
	python3 scripts/check_cells.py $(BUILD_DIR)/6_final.v

scan-sim-final:
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/6_final.v \
	  --chains $(BUILD_DIR)/scan_chains.txt --build $(BUILD_DIR)/scan_sim_final

# Links of the final chains, within one clock leaf or between two, with
# their buffers, ECO swaps and worst shift hold at SS and FF
.PHONY: chain-report
chain-report:
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_chain_report.log flow/chain_report.tcl

clean-lre:
	rm -rf $(BUILD_DIR)

# Clock tree, routing, finishing and stream-out
include flow/backend.mk
