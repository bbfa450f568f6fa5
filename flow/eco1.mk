# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the base database
# ----------------------------------------------------------------------------
# Included from the Makefile after the base stages. The base is build/lre,
# the ECO works in build/lre_eco1 on a patched copy of the sources.

ECO1_DIR   := build/lre_eco1
ECO1_SRC   := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1_bist_background.patch
ECO1_STAMPS := $(ECO1_DIR)/stamps

.PHONY: eco1-src eco1-synth eco1-place eco1-route eco1

eco1-src: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-place: $(ECO1_DIR)/5_1_eco_place.odb
eco1-route: $(ECO1_DIR)/5_2_eco_route.odb

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy holds what the patch touches and what the ECO's sign-off and
# benches read: sources, bench, macro models, test cases and the synthesis
# script. Its design.json names its own files.
ECO1_COPY := rtl tb macros tests model design.json flow/synth.tcl
ECO1_SRC_INPUTS := $(ECO1_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv macros/*.sv tests/cases/*) \
                   design.json flow/synth.tcl

$(ECO1_STAMPS)/SRC.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@cat $(ECO1_SRC_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off reads design.json paths from the project's root, so the ECO's
# own design.json beside the copy names the copy's files that way. The copy
# keeps the patched design.json with paths relative to itself.
$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/SRC.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/flow
	cp -r rtl tb macros tests model design.json $(ECO1_SRC)/
	cp flow/synth.tcl $(ECO1_SRC)/flow/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)

$(ECO1_DIR)/design.json: $(ECO1_SRC)/design.json
	python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); p = sys.argv[3] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@ $(ECO1_SRC)

# The rules below read the base from BUILD_DIR. A make that points BUILD_DIR
# at the ECO's folder (the hand-off) takes the ECO's files as they are.
ifneq ($(BUILD_DIR),$(ECO1_DIR))

# ----------------------------------------------------------------------------
# Synthesis of the patched copy and its changes against the base
# ----------------------------------------------------------------------------
$(ECO1_DIR)/1_synth.v: $(ECO1_SRC)/design.json flow/config.mk
	mkdir -p $(ECO1_DIR)/logs
	BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" \
	  yosys -q -l $(ECO1_DIR)/logs/1_synth.log -c $(ECO1_SRC)/flow/synth.tcl

$(ECO1_DIR)/eco1_cones.json: $(ECO1_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --base $(BUILD_DIR)/1_synth.v --eco $(ECO1_DIR)/1_synth.v \
	  --liberty $(LIBS_SS) --work $(ECO1_DIR)/cones --out $@ > $(ECO1_DIR)/logs/eco_cones.log
	head -1 $(ECO1_DIR)/logs/eco_cones.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ECO1_RUN := BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO1_DIR) $(OPENROAD)

# The ECO's routes run alone, so they take more threads than the base's.
# The count is fixed, since the router's result depends on it.
ECO1_ROUTE_THREADS := 10

# The layout steps follow the content of their scripts and settings, as the
# base's stages do
ECO1_LAYOUT_INPUTS := flow/config.mk flow/backend_config.mk flow/lre_flow.sdc flow/eco1.tcl
ECO1_FINISH_INPUTS := flow/config.mk flow/backend_config.mk flow/clock_report.tcl $(SDC_FILES) flow/finish.tcl

$(ECO1_STAMPS)/%.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@cat $(ECO1_$*_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist edits, placement with chains, repairs and global route, detailed
# route, then two rounds of electrical and timing repair of the ECO's nets,
# each with a route where it changed nets. Each step saves its database.
$(ECO1_DIR)/5_0_eco_edit.odb: $(BUILD_DIR)/6_final.odb $(ECO1_DIR)/eco1_cones.json $(ECO1_STAMPS)/LAYOUT.sha
	ECO_STEP=edit $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_0_eco_edit.log flow/eco1.tcl

$(ECO1_DIR)/5_1_eco_place.odb: $(ECO1_DIR)/5_0_eco_edit.odb
	ECO_STEP=place $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_1_eco_place.log flow/eco1.tcl

# The bridged-bit runs on the placed netlist come first, as the detailed
# route takes an hour
$(ECO1_DIR)/5_2_eco_route.odb: $(ECO1_DIR)/5_1_eco_place.odb
	python3 scripts/bridge_test.py --netlist $(ECO1_DIR)/5_1_eco_place.v --build $(ECO1_DIR)/bridge_place
	DETAILED_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) ECO_STEP=route $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_2_eco_route.log flow/eco1.tcl

$(ECO1_DIR)/5_3_eco_repair.odb: $(ECO1_DIR)/5_2_eco_route.odb
	ECO_ROUND=1 ECO_STEP=extract $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_3_eco_extract.log flow/eco1.tcl
	ECO_ROUND=1 ECO_STEP=repair $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_3_eco_repair.log flow/eco1.tcl

$(ECO1_DIR)/5_4_eco_route.odb: $(ECO1_DIR)/5_3_eco_repair.odb
	ECO_ROUND=1 DETAILED_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) ECO_STEP=route_repair $(ECO1_RUN) \
	  -log $(ECO1_DIR)/logs/5_4_eco_route.log flow/eco1.tcl

$(ECO1_DIR)/5_5_eco_repair.odb: $(ECO1_DIR)/5_4_eco_route.odb
	ECO_ROUND=2 ECO_STEP=extract $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_5_eco_extract.log flow/eco1.tcl
	ECO_ROUND=2 ECO_STEP=repair $(ECO1_RUN) -log $(ECO1_DIR)/logs/5_5_eco_repair.log flow/eco1.tcl

$(ECO1_DIR)/5_6_eco_route.odb: $(ECO1_DIR)/5_5_eco_repair.odb
	ECO_ROUND=2 DETAILED_ROUTE_THREADS=$(ECO1_ROUTE_THREADS) ECO_STEP=route_repair $(ECO1_RUN) \
	  -log $(ECO1_DIR)/logs/5_6_eco_route.log flow/eco1.tcl

# Fill, final views and extracted timing by mode, by the base's own script
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/5_6_eco_route.odb $(ECO1_STAMPS)/FINISH.sha
	BUILD_DIR=$(ECO1_DIR) FINISH_FROM=5_6_eco_route \
	  $(OPENROAD) -log $(ECO1_DIR)/logs/6_finish.log flow/finish.tcl
	mkdir -p $(ECO1_DIR)/reports
	cp $(BUILD_DIR)/reports/floorplan_area.txt $(ECO1_DIR)/reports/

# The chains as stitched in the final netlist, the ECO's flops included
$(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/6_final.odb scripts/scan_order.py
	python3 scripts/scan_order.py --netlist $(ECO1_DIR)/6_final.v --out $@

$(ECO1_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $@.new --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(ECO1_DIR)
	sed -e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $@.new > $@
	rm $@.new

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO1_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(ECO1_DIR)/6_final.tmp.gds -rd tech_file=$(ECO1_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/6_gds.log; exit 1; }
	mv $(ECO1_DIR)/6_final.tmp.gds $@
	grep -E 'WARNING|ERROR' $(ECO1_DIR)/logs/6_gds.log || true

eco1: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/scan_chains.txt

endif

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------
# The base's checks run on the ECO's layout with BUILD_DIR set to its folder.
# The four-state run and the bridged-bit runs take the patched copy.
.PHONY: eco1-fourstate eco1-bridge-rtl eco1-bridge-netlist eco1-checks

eco1-fourstate: $(ECO1_DIR)/design.json
	python3 scripts/fourstate_sim.py --design $(ECO1_SRC)/design.json --build $(ECO1_DIR)/fourstate

eco1-bridge-rtl: $(ECO1_DIR)/design.json
	python3 scripts/bridge_test.py --design $(ECO1_SRC)/design.json --build $(ECO1_DIR)/bridge_rtl

eco1-bridge-netlist:
	python3 scripts/bridge_test.py --netlist $(ECO1_DIR)/6_final.v --build $(ECO1_DIR)/bridge_netlist

ECO1_CHECKS := check-power-sources check-floorplan check-scan check-cells scan-sim-final mode-power

.PHONY: check-frozen-list
check-frozen-list:
	python3 scripts/frozen_list.py --changes $(ECO1_DIR)/reports/5_eco_changes.txt \
	  --out $(ECO1_DIR)/lre_eco1.frozen.toml
	cmp $(ECO1_DIR)/lre_eco1.frozen.toml signoff/lre_eco1.frozen.toml \
	  || { echo "signoff: signoff/lre_eco1.frozen.toml differs from $(ECO1_DIR)/lre_eco1.frozen.toml"; exit 1; }

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS) BUILD_DIR=$(ECO1_DIR) || status=1; \
	$(MAKE) --no-print-directory check-frozen-list || status=1; \
	$(MAKE) --no-print-directory eco1-fourstate || status=1; \
	$(MAKE) --no-print-directory eco1-bridge-rtl || status=1; \
	$(MAKE) --no-print-directory eco1-bridge-netlist || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Function of the ECO, for CI
# ----------------------------------------------------------------------------
# The patched copy against its own bench, coverage and mutants, the bridged
# bit lines and the four-state run.
.PHONY: eco1-function
eco1-function: $(ECO1_DIR)/design.json
	signoff run signoff/lre_eco1.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_eco1_function
	$(MAKE) --no-print-directory eco1-bridge-rtl eco1-fourstate
