SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG ?= signoff/waiuku_icp.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SCAN_PACKAGE := $(firstword $(RTL_FILES))
export THREADS BUILD FLOW_HOME RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
LOGS := $(BUILD)/logs
TIMED = /usr/bin/time -f "$(1) %e s" -o $(LOGS)/$(1).time

SETTINGS := flow/settings
COMMON := $(SETTINGS)/common.tcl flow/libraries.tcl flow/parasitics.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth floorplan pdn place cts route groute trunk droute eco finish gds check-floorplan check-floorplan-test early sim ci clean-flow FORCE
all: place

# STAGE INPUTS
# A stage reruns when the content of one of its inputs changes, never for a newer date alone. The stamp holds
# the inputs' digests without their paths, so BUILD spelt another way (absolute, through a link) reruns nothing.
synth_inputs := flow/synth.tcl $(SETTINGS)/common.tcl $(SETTINGS)/synth.tcl $(RTL_FILES)
floorplan_inputs := flow/floorplan.tcl $(COMMON) $(SETTINGS)/scan.tcl $(SETTINGS)/floorplan.tcl $(BUILD)/synth.v
pdn_inputs := flow/pdn.tcl $(COMMON) $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl $(BUILD)/floorplan.odb
place_inputs := flow/place.tcl flow/spares.tcl flow/spare_sites.py flow/clock_root.tcl flow/clock_leaves.tcl flow/clock_clusters.tcl flow/fanout_tree.tcl flow/scan.tcl flow/timing.tcl flow/endpoints.tcl flow/report.tcl $(COMMON) $(SETTINGS)/scan.tcl \
  $(SETTINGS)/place.tcl $(SDC_FILES) $(SCAN_PACKAGE) $(BUILD)/pdn.odb
cts_inputs := flow/cts.tcl flow/clock_tree.tcl flow/clock_clusters.tcl flow/clock_levels.tcl flow/clock_balance.tcl flow/shift_hold.tcl flow/hold_report.tcl flow/timing.tcl flow/report.tcl $(COMMON) $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl \
  $(SETTINGS)/cts.tcl $(SDC_FILES) $(SCAN_PACKAGE) $(BUILD)/place.odb
route_inputs := flow/route.tcl flow/timing.tcl flow/report.tcl $(COMMON) $(SETTINGS)/scan.tcl $(SETTINGS)/place.tcl \
  $(SETTINGS)/route.tcl $(SDC_FILES) $(SCAN_PACKAGE) $(BUILD)/cts.odb
trunk_inputs := flow/trunk_route.tcl $(SETTINGS)/common.tcl $(SETTINGS)/route.tcl $(BUILD)/groute.odb
droute_inputs := flow/droute.tcl $(SETTINGS)/common.tcl $(SETTINGS)/route.tcl $(BUILD)/trunk.odb
eco_inputs := flow/eco_repair.tcl flow/eco_route.tcl flow/net_wires.tcl flow/extract.tcl flow/hold_report.tcl flow/timing.tcl $(COMMON) $(SETTINGS)/scan.tcl \
  $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl $(SDC_FILES) $(SCAN_PACKAGE) $(BUILD)/route.odb
finish_inputs := flow/finish.tcl $(SETTINGS)/common.tcl $(SETTINGS)/finish.tcl $(BUILD)/route_eco.odb
gds_inputs := $(SETTINGS)/common.tcl $(SETTINGS)/finish.tcl $(BUILD)/final.def

define content_stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(1) | cut -d' ' -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(BUILD)/synth.stamp: $(synth_inputs) FORCE
	$(call content_stamp,$(synth_inputs))
$(BUILD)/floorplan.stamp: $(floorplan_inputs) FORCE
	$(call content_stamp,$(floorplan_inputs))
$(BUILD)/pdn.stamp: $(pdn_inputs) FORCE
	$(call content_stamp,$(pdn_inputs))
$(BUILD)/place.stamp: $(place_inputs) FORCE
	$(call content_stamp,$(place_inputs))
$(BUILD)/cts.stamp: $(cts_inputs) FORCE
	$(call content_stamp,$(cts_inputs))
$(BUILD)/route.stamp: $(route_inputs) FORCE
	$(call content_stamp,$(route_inputs))
$(BUILD)/trunk.stamp: $(trunk_inputs) FORCE
	$(call content_stamp,$(trunk_inputs))
$(BUILD)/droute.stamp: $(droute_inputs) FORCE
	$(call content_stamp,$(droute_inputs))
$(BUILD)/eco.stamp: $(eco_inputs) FORCE
	$(call content_stamp,$(eco_inputs))
$(BUILD)/finish.stamp: $(finish_inputs) FORCE
	$(call content_stamp,$(finish_inputs))
$(BUILD)/gds.stamp: $(gds_inputs) FORCE
	$(call content_stamp,$(gds_inputs))

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call TIMED,synth) $(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null
	@cat $(BUILD)/reports/synth_units.txt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | sed -e "/PPL-0070\|ODB-0227\|PDN-0110/d"

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call TIMED,pdn) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log | sed -e "/ODB-0227\|PDN-0110/d"

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call TIMED,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | sed -e "/ODB-0227\|PDN-0110/d"

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | sed -e "/ODB-0227\|PDN-0110/d"
	$(call TIMED,shift_hold) env MODE=shift DATABASE=$(BUILD)/cts_func.odb DATABASE_OUT=$@ \
	  $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/shift_hold.log | sed -e "/ODB-0227\|PDN-0110/d"

$(BUILD)/groute.odb: $(BUILD)/route.stamp
	$(call TIMED,route) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log | sed -e "/ODB-0227\|PDN-0110/d"

$(BUILD)/trunk.odb: $(BUILD)/trunk.stamp
	$(call TIMED,trunk) $(OPENROAD) flow/trunk_route.tcl 2>&1 | tee $(LOGS)/trunk.log | grep -v "^\[INFO DRT-00\(8[0-9]\|9[0-9]\)\]"

$(BUILD)/route.odb: $(BUILD)/droute.stamp
	$(call TIMED,droute) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/droute.log | grep -v "^\[INFO DRT-00\(8[0-9]\|9[0-9]\)\]"

# Repair on extracted wires in each mode, then legalization and incremental routing of the nets it touched
$(BUILD)/route_eco.odb: $(BUILD)/eco.stamp
	@mkdir -p $(LOGS)
	env DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/route.spef $(OPENROAD) flow/extract.tcl > $(LOGS)/eco_extract.log 2>&1
	$(call TIMED,eco_func) env MODE=func DATABASE=$(BUILD)/route.odb DATABASE_OUT=$(BUILD)/eco_func.odb SPEF=$(BUILD)/route.spef \
	  $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(LOGS)/eco_func.log | sed -e "/ODB-0227\|PDN-0110/d"
	$(call TIMED,eco_shift) env MODE=shift DATABASE=$(BUILD)/eco_func.odb DATABASE_OUT=$(BUILD)/eco_shift.odb SPEF=$(BUILD)/route.spef \
	  $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(LOGS)/eco_shift.log | sed -e "/ODB-0227\|PDN-0110/d"
	$(call TIMED,eco) env DATABASE=$(BUILD)/eco_shift.odb $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco.log | \
	  grep -v "^\[INFO DRT-00\(8[0-9]\|9[0-9]\)\]"

$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/finish.stamp
	$(call TIMED,finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log | sed -e "/ODB-0227\|PDN-0110/d"

# The stream takes its LEF paths relative to the DEF's folder, so the layer technology is written there
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD) --use-relative-paths
	$(call TIMED,gds) env GDS_ALLOW_EMPTY="$$(sed -n 's/^set gds_allow_empty {\(.*\)}/\1/p' $(SETTINGS)/finish.tcl)" \
	  klayout -zz -rd design_name=waiuku_icp -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log
	@if grep -q "^\[ERROR\]" $(LOGS)/gds.log; then rm -f $@; echo "GDS merge reported errors"; exit 1; fi

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route groute: $(BUILD)/groute.odb
trunk: $(BUILD)/trunk.odb
droute: $(BUILD)/route.odb
eco: $(BUILD)/route_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# CHECKS
check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | sed -e "/ODB-0227\|PDN-0110/d"

# The check must fail on each planted fault, and name it: a mirrored bank, the directory SRAMs abutting as they
# did until run r07, a net named after an instance, and a chain limit below the chains built
check-floorplan-test: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) tests/cases/flip_macro.tcl > $(LOGS)/flip_macro.log 2>&1
	$(OPENROAD) tests/cases/abut_directory.tcl > $(LOGS)/abut_directory.log 2>&1
	$(OPENROAD) tests/cases/clash_names.tcl > $(LOGS)/clash_names.log 2>&1
	@for case in "flipped|$(BUILD)/tests/flipped.odb||is R0 (planned MY" \
	             "abutted|$(BUILD)/tests/abutted.odb||0.000 um above" \
	             "names|$(BUILD)/tests/clashed.odb||shares its name with a net (1 found" \
	             "chain_limit|$(BUILD)/place.odb|tests/cases/short_chain_limit.tcl|more than 10"; do \
	  IFS='|' read name database settings expected <<< "$$case"; \
	  if CHECK_DB=$$database CHECK_SETTINGS=$$settings $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_$$name.log 2>&1; then \
	    echo "check_floorplan passed the planted fault '$$name'"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$expected" $(LOGS)/check_$$name.log; then \
	    echo "check_floorplan failed on '$$name' but did not name the fault ($$expected)"; exit 1; \
	  fi; \
	  echo "check_floorplan failed on '$$name' as it should:"; grep "^FAIL.*$$expected" $(LOGS)/check_$$name.log; \
	done

early: $(BUILD)/place.odb $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out build/signoff_early 2>&1 | tee $(LOGS)/early.log

# SIMULATION
TEST ?= workload
sim:
	scripts/sim.sh waiuku_icp_tb tb/waiuku_icp_tb.sv +test=$(TEST)

# CONTINUOUS INTEGRATION
# The committed vectors must equal what the model generates now. The function checks of the sign-off command
# and the flow to placement with its checks share no file, so they run side by side, each at THREADS. The
# flow runs to placement, and then the checks on it run side by side, since each writes only its own files:
# one after another they took 273 s on run r25's placement (4 threads), the early sign-off 87 s of it.
.PHONY: ci-function ci-flow
ci:
	python3 model/test_model.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases
	$(MAKE) -j2 --output-sync=target ci-function ci-flow THREADS=$(THREADS)

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function
	$(MAKE) ahb-error-test ahb-error-test-fault status-reset-test status-reset-test-fault

ci-flow:
	$(MAKE) -j1 place THREADS=$(THREADS)
	$(MAKE) -j4 --output-sync=target check-floorplan check-floorplan-test early scan-shift scan-shift-test reset-xcheck \
	  reset-xcheck-test check-spares check-spares-test stamp-spelling-test SPARE_DB=$(BUILD)/place.odb THREADS=$(THREADS)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS
# They read the build folder and write only under build/owncheck, so they never start a flow stage
OWNCHECK = build/owncheck/$(notdir $(BUILD))
.PHONY: scan-shift scan-shift-test reset-xcheck reset-xcheck-test check-rules check-rules-test check-figures check-figures-test \
  check-crossings check-crossings-test

SCAN_DB ?= $(BUILD)/place.odb
scan-shift:
	@mkdir -p $(OWNCHECK)
	python3 scripts/scan_shift.py --build $(BUILD) --db $(SCAN_DB) --out $(OWNCHECK)/scan_shift 2>&1 | tee $(OWNCHECK)/scan_shift.log

# SI of the 100th flop of chain 5 is tied to scan_en in a copy of the database
scan-shift-test:
	@mkdir -p $(OWNCHECK)/tests
	SCAN_DB=$(BUILD)/place.odb SCAN_BROKEN_DB=$(OWNCHECK)/tests/scan_broken.odb \
	  $(OPENROAD) tests/cases/scan_break_chain.tcl > $(OWNCHECK)/tests/scan_break_chain.log 2>&1
	@if python3 scripts/scan_shift.py --build $(BUILD) --db $(OWNCHECK)/tests/scan_broken.odb \
	    --out $(OWNCHECK)/tests/scan_broken > $(OWNCHECK)/tests/scan_broken.log 2>&1; then \
	  echo "scan_shift passed the broken chain 5"; exit 1; \
	fi
	@if ! grep -q "^FAIL chain 5 " $(OWNCHECK)/tests/scan_broken.log || [ $$(grep -c "^FAIL chain" $(OWNCHECK)/tests/scan_broken.log) != 1 ]; then \
	  echo "scan_shift failed but did not name chain 5 alone, see $(OWNCHECK)/tests/scan_broken.log"; exit 1; \
	fi
	@echo "scan_shift failed on the broken chain as it should:"; grep "^FAIL chain" $(OWNCHECK)/tests/scan_broken.log

reset-xcheck:
	@mkdir -p $(OWNCHECK)
	python3 scripts/reset_xcheck.py --build $(BUILD) --out $(OWNCHECK)/reset_xcheck 2>&1 | tee $(OWNCHECK)/reset_xcheck.log

# The pt_ready flop of a copy of the netlist holds its own output instead of resetting
reset-xcheck-test:
	@mkdir -p $(OWNCHECK)/tests
	python3 tests/cases/reset_drop_reset.py $(BUILD)/synth.v $(OWNCHECK)/tests/reset_broken.v
	@if python3 scripts/reset_xcheck.py --build $(BUILD) --netlist $(OWNCHECK)/tests/reset_broken.v \
	    --out $(OWNCHECK)/tests/reset_broken > $(OWNCHECK)/tests/reset_broken.log 2>&1; then \
	  echo "reset_xcheck passed the netlist without the pt_ready reset"; exit 1; \
	fi
	@if ! grep -q "^FAIL pt_ready is unknown" $(OWNCHECK)/tests/reset_broken.log; then \
	  echo "reset_xcheck failed but did not name pt_ready, see $(OWNCHECK)/tests/reset_broken.log"; exit 1; \
	fi
	@echo "reset_xcheck failed on the lost reset as it should:"; grep "^FAIL" $(OWNCHECK)/tests/reset_broken.log

check-rules:
	@mkdir -p $(OWNCHECK)
	$(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(OWNCHECK)/check_rules.log | grep -v "^\[INFO"

# An M6 strap 0.028 um from a kept track's wire, in a copy of the final database
check-rules-test:
	@mkdir -p $(OWNCHECK)/tests
	RULES_DB=$(BUILD)/final.odb RULES_BROKEN_DB=$(OWNCHECK)/tests/kept_strap.odb \
	  $(OPENROAD) tests/cases/plant_kept_strap.tcl > $(OWNCHECK)/tests/plant_kept_strap.log 2>&1
	@if CHECK_DB=$(OWNCHECK)/tests/kept_strap.odb $(OPENROAD) scripts/check_rules.tcl > $(OWNCHECK)/tests/kept_strap.log 2>&1; then \
	  echo "check_rules passed the planted strap"; exit 1; \
	fi
	@if ! grep -q "^FAIL no shape on or within spacing of a kept.*(1 of .*VDD M6" $(OWNCHECK)/tests/kept_strap.log; then \
	  echo "check_rules failed but did not name the planted strap alone, see $(OWNCHECK)/tests/kept_strap.log"; exit 1; \
	fi
	@echo "check_rules failed on the planted strap as it should:"; grep "^FAIL no shape" $(OWNCHECK)/tests/kept_strap.log

check-figures:
	@mkdir -p $(OWNCHECK)
	$(OPENROAD) scripts/check_figures.tcl 2>&1 | tee $(OWNCHECK)/check_figures.log | grep "^PASS\|^FAIL\|^INFO\|check_figures"

# Buffers, inverters and two-input gates swapped to SLVT in a copy of the final database
check-figures-test:
	@mkdir -p $(OWNCHECK)/tests
	FIGURES_DB=$(BUILD)/final.odb FIGURES_BROKEN_DB=$(OWNCHECK)/tests/slvt.odb \
	  $(OPENROAD) tests/cases/plant_slvt.tcl > $(OWNCHECK)/tests/plant_slvt.log 2>&1
	@if CHECK_DB=$(OWNCHECK)/tests/slvt.odb $(OPENROAD) scripts/check_figures.tcl > $(OWNCHECK)/tests/slvt.log 2>&1; then \
	  echo "check_figures passed the SLVT-heavy copy"; exit 1; \
	fi
	@if ! grep -q "^FAIL SLVT" $(OWNCHECK)/tests/slvt.log; then \
	  echo "check_figures failed but not on the SLVT share, see $(OWNCHECK)/tests/slvt.log"; exit 1; \
	fi
	@echo "check_figures failed on the SLVT-heavy copy as it should:"; grep "^FAIL SLVT" $(OWNCHECK)/tests/slvt.log

# A V6 via with its enclosures at every crossing of a kept M6 and a kept M7 track, on the hand-off's abstract
check-crossings:
	@mkdir -p $(OWNCHECK)
	python3 scripts/check_crossings.py $(BUILD)/handoff/waiuku_icp.lef 2>&1 | tee $(OWNCHECK)/check_crossings.log

# An M7 square inside the via's M7 enclosure at the crossing of kept M6 track 1224 and kept M7 track 2429, off
# the M7 track's centre line, in a copy of the abstract
check-crossings-test:
	@mkdir -p $(OWNCHECK)/tests
	python3 tests/cases/plant_crossing_shape.py $(BUILD)/handoff/waiuku_icp.lef $(OWNCHECK)/tests/crossing_shape.lef
	@if python3 scripts/check_crossings.py $(OWNCHECK)/tests/crossing_shape.lef > $(OWNCHECK)/tests/crossing_shape.log 2>&1; then \
	  echo "check_crossings passed the planted obstruction"; exit 1; \
	fi
	@if ! grep -q "^FAIL .*(1 of [0-9]* crossings blocked, first M6 track 1224 at y 78.352 um and M7 track 2429 at x 155.472 um by OBS M7" \
	    $(OWNCHECK)/tests/crossing_shape.log; then \
	  echo "check_crossings failed but did not name the planted crossing alone, see $(OWNCHECK)/tests/crossing_shape.log"; exit 1; \
	fi
	@echo "check_crossings failed on the planted obstruction as it should:"; grep "^FAIL" $(OWNCHECK)/tests/crossing_shape.log

# SPARE CELLS
# Each gate type of the mix within 30 um of every standard cell, and a spare flop of its own clock within 60 um
# of every register, with the list of spares
SPARE_DB ?= $(BUILD)/final.odb
.PHONY: check-spares check-spares-test spare-list stamp-spelling-test
check-spares:
	@mkdir -p $(OWNCHECK)
	SPARE_DB=$(SPARE_DB) SPARE_LIST=$(OWNCHECK)/spare_list.txt $(OPENROAD) -python scripts/check_spares.py 2>&1 | \
	  tee $(OWNCHECK)/check_spares.log

# The hand-off's list of spares, from a final database: SPARE_LABEL names its run
spare-list:
	SPARE_DB=$(BUILD)/final.odb SPARE_LIST=doc/spare_list.txt SPARE_LABEL="$(SPARE_LABEL)" $(OPENROAD) -python \
	  scripts/check_spares.py

# The spare group nearest the core centre is taken out of a copy of the database
check-spares-test:
	@mkdir -p $(OWNCHECK)/tests
	SPARE_DB=$(SPARE_DB) SPARE_BROKEN_DB=$(OWNCHECK)/tests/spare_group_removed.odb $(OPENROAD) -python \
	  tests/cases/remove_spare_group.py > $(OWNCHECK)/tests/remove_spare_group.log 2>&1
	@if SPARE_DB=$(OWNCHECK)/tests/spare_group_removed.odb $(OPENROAD) -python scripts/check_spares.py \
	    > $(OWNCHECK)/tests/spare_group_removed.log 2>&1; then \
	  echo "check_spares passed the database without a spare group"; exit 1; fi
	@if ! grep -q "^FAIL [0-9]* of [0-9]* standard cells have no spare" $(OWNCHECK)/tests/spare_group_removed.log; then \
	  echo "check_spares failed but not on the distance, see $(OWNCHECK)/tests/spare_group_removed.log"; exit 1; fi
	@echo "check_spares failed on the removed group as it should:"; cat $(OWNCHECK)/tests/remove_spare_group.log; \
	  grep "^FAIL" $(OWNCHECK)/tests/spare_group_removed.log

# STAGE STAMPS
# The same target with BUILD spelt several ways reruns no stage, on this build and on a copy of its first two
# stages in another folder. The copy's floorplan stamp is then spoilt, and the floorplan must run again.
STAMP_TARGET ?= place
stamp-spelling-test:
	@rm -rf $(OWNCHECK)/tests/stamps $(OWNCHECK)/tests/stamp_build
	@mkdir -p $(OWNCHECK)/tests/stamps $(OWNCHECK)/tests/stamp_build
	THREADS=$(THREADS) scripts/stamp_reruns.sh $(STAMP_TARGET) $(BUILD) $(OWNCHECK)/tests/stamps/build
	cp -p $(BUILD)/synth.stamp $(BUILD)/synth.v $(BUILD)/floorplan.stamp $(BUILD)/floorplan.odb $(OWNCHECK)/tests/stamp_build/
	THREADS=$(THREADS) scripts/stamp_reruns.sh floorplan $(OWNCHECK)/tests/stamp_build $(OWNCHECK)/tests/stamps/copy
	@echo planted > $(OWNCHECK)/tests/stamp_build/floorplan.stamp
	@if THREADS=$(THREADS) scripts/stamp_reruns.sh floorplan $(OWNCHECK)/tests/stamp_build $(OWNCHECK)/tests/stamps/planted \
	    > $(OWNCHECK)/tests/stamps/planted.log 2>&1; then \
	  echo "stamp_reruns passed a spoilt floorplan stamp"; exit 1; fi
	@if ! grep -q "^FAIL stage outputs rewritten: .*floorplan.odb" $(OWNCHECK)/tests/stamps/planted.log; then \
	  echo "stamp_reruns failed but not on the floorplan, see $(OWNCHECK)/tests/stamps/planted.log"; exit 1; fi
	@echo "stamp_reruns failed on the spoilt stamp as it should:"; grep "^FAIL" $(OWNCHECK)/tests/stamps/planted.log

# The ECO route's guard on nets without wire and its guides by hand, on five nets of the routed database that
# lose their wires and guides in memory
.PHONY: eco-wires-test
eco-wires-test:
	@mkdir -p $(OWNCHECK)/tests
	env DATABASE=$(BUILD)/route_eco.odb $(OPENROAD) tests/eco_wires_test.tcl 2>&1 | tee $(OWNCHECK)/tests/eco_wires.log
	@grep -q "^PASS eco wires test" $(OWNCHECK)/tests/eco_wires.log

# AHB-LITE ERROR ACROSS A FABRIC RESET
# A directed bench that starts ERROR responses just before the fabric's internal reset takes hold. The sign-off
# runs it in its coverage and mutant checks but not in its bench check, so it is run here as well, and once on a
# copy whose internal reset cuts the second ERROR cycle, where it must fail.
AHB_ERROR_BUILD := build/ahb_error
.PHONY: ahb-error-test ahb-error-test-fault
ahb-error-test:
	@mkdir -p $(AHB_ERROR_BUILD)
	SIM_OUT=$(AHB_ERROR_BUILD)/sim scripts/sim.sh ahb_error_reset_tb tb/ahb_error_reset_tb.sv > $(AHB_ERROR_BUILD)/bench.log 2>&1 || true
	@grep -v "^- " $(AHB_ERROR_BUILD)/bench.log | tail -1 | grep -qx "BENCH PASS" || \
	  { echo "ahb_error_reset_tb did not pass, see $(AHB_ERROR_BUILD)/bench.log"; tail -5 $(AHB_ERROR_BUILD)/bench.log; exit 1; }
	@grep -v "^- " $(AHB_ERROR_BUILD)/bench.log | tail -2

ahb-error-test-fault:
	@mkdir -p $(AHB_ERROR_BUILD)/cut
	python3 tests/cases/ahb_error_cut.py rtl/ahb_slave.sv $(AHB_ERROR_BUILD)/cut/ahb_slave.sv
	SIM_OUT=$(AHB_ERROR_BUILD)/sim_cut SIM_RTL_DIR=$(AHB_ERROR_BUILD)/cut scripts/sim.sh ahb_error_reset_tb \
	  tb/ahb_error_reset_tb.sv > $(AHB_ERROR_BUILD)/cut.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(AHB_ERROR_BUILD)/cut.log; then \
	  echo "ahb_error_reset_tb passed the copy whose reset cuts the ERROR response"; exit 1; fi
	@grep -q "^BENCH FAIL: .*ERROR not completed, (0,1) followed by (0,1)" $(AHB_ERROR_BUILD)/cut.log || \
	  { echo "ahb_error_reset_tb failed but not on the cut ERROR response, see $(AHB_ERROR_BUILD)/cut.log"; exit 1; }
	@echo "ahb_error_reset_tb failed on the copy whose reset cuts the ERROR response, as it should:"; \
	  grep "^BENCH FAIL" $(AHB_ERROR_BUILD)/cut.log

# STATUS EVENTS ACROSS A CORE RESET
# A directed bench that drops a fill beat and pulls rst_core_n low k core cycles later, k from 0 to 40 at three
# clk_fab phases. FILL_LOST must be read once whether or not software clears it during the reset, and must reach
# the fabric within 16 fabric cycles. It also runs once on a copy whose core reset cuts the status handshake,
# as the status crossing did before, where it must report FILL_LOST twice.
STATUS_RESET_BUILD := build/status_reset
.PHONY: status-reset-test status-reset-test-fault
status-reset-test:
	@mkdir -p $(STATUS_RESET_BUILD)
	SIM_OUT=$(STATUS_RESET_BUILD)/sim scripts/sim.sh status_reset_tb tb/status_reset_tb.sv > $(STATUS_RESET_BUILD)/bench.log 2>&1 || true
	@grep -v "^- " $(STATUS_RESET_BUILD)/bench.log | tail -1 | grep -qx "BENCH PASS" || \
	  { echo "status_reset_tb did not pass, see $(STATUS_RESET_BUILD)/bench.log"; tail -5 $(STATUS_RESET_BUILD)/bench.log; exit 1; }
	@grep -v "^- " $(STATUS_RESET_BUILD)/bench.log | tail -2

status-reset-test-fault:
	@mkdir -p $(STATUS_RESET_BUILD)/cut
	python3 tests/cases/status_reset_cut.py rtl/status_crossing.sv $(STATUS_RESET_BUILD)/cut/status_crossing.sv
	SIM_OUT=$(STATUS_RESET_BUILD)/sim_cut SIM_RTL_DIR=$(STATUS_RESET_BUILD)/cut scripts/sim.sh status_reset_tb \
	  tb/status_reset_tb.sv > $(STATUS_RESET_BUILD)/cut.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(STATUS_RESET_BUILD)/cut.log; then \
	  echo "status_reset_tb passed the copy whose core reset cuts the status handshake"; exit 1; fi
	@grep -q "^BENCH FAIL: report k [0-9]*, .*: FILL_LOST reported twice" $(STATUS_RESET_BUILD)/cut.log || \
	  { echo "status_reset_tb failed but not on FILL_LOST reported twice, see $(STATUS_RESET_BUILD)/cut.log"; exit 1; }
	@echo "status_reset_tb failed on the copy whose core reset cuts the status handshake, as it should:"; \
	  grep "^BENCH FAIL" $(STATUS_RESET_BUILD)/cut.log

# ACCUMULATOR SATURATION
# A unit bench of the accumulator that drives totals past both limits and back, which the top-level bench
# cannot reach in its time. It takes about three minutes, so it runs outside CI.
ACCUMULATOR_BUILD := build/accumulator
.PHONY: accumulator-test accumulator-test-mutant
accumulator-test:
	tests/accumulator_bench.sh rtl/mac_accumulator.sv $(ACCUMULATOR_BUILD)/rtl

# Copies whose column_min, then column_max, never loads; the bench must name the first falling, then rising, total
accumulator-test-mutant:
	@mkdir -p $(ACCUMULATOR_BUILD)
	@for case in "column_min|total 4 (J0\*J4): .* expected -9223372036854775808 " \
	             "column_max|total 0 (J0\*J0): .* expected 9223372036854775807 "; do \
	  IFS='|' read -r register expected <<< "$$case"; \
	  python3 tests/cases/mutate_column_min.py rtl/mac_accumulator.sv $(ACCUMULATOR_BUILD)/mac_accumulator_$$register.sv $$register; \
	  if tests/accumulator_bench.sh $(ACCUMULATOR_BUILD)/mac_accumulator_$$register.sv $(ACCUMULATOR_BUILD)/$$register \
	      > $(ACCUMULATOR_BUILD)/$$register.log 2>&1; then \
	    echo "the accumulator bench passed the copy whose $$register never loads"; exit 1; fi; \
	  if ! grep -q "^FAIL pass 0 $$expected" $(ACCUMULATOR_BUILD)/$$register.log; then \
	    echo "the accumulator bench failed on $$register but not on the expected total, see $(ACCUMULATOR_BUILD)/$$register.log"; exit 1; fi; \
	  echo "the accumulator bench failed on the copy whose $$register never loads, as it should:"; \
	  grep "^FAIL pass 0 $$expected" $(ACCUMULATOR_BUILD)/$$register.log; \
	done

# POWER RECORD
# Power by part and clock gating from a sign-off run's power table and activity, and leakage at SS
SIGNOFF_DIR ?= build/signoff
.PHONY: power-parts power-parts-test gating-report leakage-ss leakage-ss-test
power-parts:
	@mkdir -p $(OWNCHECK)
	python3 scripts/power_parts.py --signoff $(SIGNOFF_DIR) --netlist $(BUILD)/final.v --csv $(OWNCHECK)/power_parts.csv \
	  2>&1 | tee $(OWNCHECK)/power_parts.log

gating-report:
	@mkdir -p $(OWNCHECK)
	python3 scripts/gating_report.py --signoff $(SIGNOFF_DIR) --netlist $(BUILD)/final.v 2>&1 | tee $(OWNCHECK)/gating_report.log

leakage-ss:
	@mkdir -p $(OWNCHECK)
	LEAK_DB=$(BUILD)/final.odb LEAK_CORNER=SS $(OPENROAD) scripts/leakage_corner.tcl 2>&1 | tee $(OWNCHECK)/leakage_ss.log

# Cells and area by unit and class at synthesis, and by class at sign-off, adding up to the floorplan's cell
# area and to the sign-off's cell_area_um2
area-units:
	@mkdir -p $(OWNCHECK)
	python3 scripts/area_units.py --run this=$(BUILD)/reports \
	  --final this=$(BUILD)/final.v,$$(python3 -c 'import json; print(json.load(open("$(SIGNOFF_DIR)/report.json"))["figures"]["cell_area_um2"])') \
	  2>&1 | tee $(OWNCHECK)/area_units.txt

# A copy of the floorplan report with 10 um2 more cell area, and a sign-off area 10 um2 off: both must stop it
area-units-test:
	@mkdir -p $(OWNCHECK)/tests/area_units
	cp $(BUILD)/reports/synth_hier_stat.txt $(BUILD)/reports/synth_stat.txt $(OWNCHECK)/tests/area_units/
	python3 tests/cases/shift_floorplan_area.py $(BUILD)/reports/floorplan.txt $(OWNCHECK)/tests/area_units/floorplan.txt 10
	@if python3 scripts/area_units.py --run bad=$(OWNCHECK)/tests/area_units > $(OWNCHECK)/tests/area_units_floorplan.log 2>&1; then \
	  echo "area_units passed a floorplan area 10 um2 off"; exit 1; fi
	@grep -q "but the floorplan reports" $(OWNCHECK)/tests/area_units_floorplan.log || \
	  { echo "area_units failed but did not name the floorplan area"; exit 1; }
	@if python3 scripts/area_units.py --run this=$(BUILD)/reports --final this=$(BUILD)/final.v,1.0 \
	    > $(OWNCHECK)/tests/area_units_final.log 2>&1; then echo "area_units passed a sign-off area of 1.0 um2"; exit 1; fi
	@grep -q "but cell_area_um2 is" $(OWNCHECK)/tests/area_units_final.log || \
	  { echo "area_units failed but did not name cell_area_um2"; exit 1; }
	@echo "area_units failed on both planted faults as it should:"; tail -n1 $(OWNCHECK)/tests/area_units_floorplan.log \
	  $(OWNCHECK)/tests/area_units_final.log

# The first scan flop's row in a copy of the power table loses its total column, and both scripts must stop on it
power-parts-test:
	@mkdir -p $(OWNCHECK)/tests
	python3 tests/cases/corrupt_power_table.py $(SIGNOFF_DIR) $(OWNCHECK)/tests/corrupt_power
	@for script in power_parts gating_report; do \
	  if python3 scripts/$$script.py --signoff $(OWNCHECK)/tests/corrupt_power --netlist $(BUILD)/final.v \
	      > $(OWNCHECK)/tests/corrupt_$$script.log 2>&1; then echo "$$script passed the cut power table"; exit 1; fi; \
	  if ! grep -q "^FAIL .*instances.tsv line [0-9]* has 5 fields" $(OWNCHECK)/tests/corrupt_$$script.log; then \
	    echo "$$script failed but did not name the cut line, see $(OWNCHECK)/tests/corrupt_$$script.log"; exit 1; fi; \
	  echo "$$script failed on the cut power table as it should:"; grep "^FAIL" $(OWNCHECK)/tests/corrupt_$$script.log; \
	done

# A corner that the kit has no Liberty for
leakage-ss-test:
	@mkdir -p $(OWNCHECK)/tests
	@if LEAK_DB=$(BUILD)/final.odb LEAK_CORNER=FFG $(OPENROAD) scripts/leakage_corner.tcl > $(OWNCHECK)/tests/leakage_ffg.log 2>&1; then \
	  echo "leakage_corner passed a corner without Liberty"; exit 1; fi
	@if ! grep -q "^FAIL no FFG Liberty" $(OWNCHECK)/tests/leakage_ffg.log; then \
	  echo "leakage_corner failed but not on the missing Liberty, see $(OWNCHECK)/tests/leakage_ffg.log"; exit 1; fi
	@echo "leakage_corner failed on the corner without Liberty as it should:"; grep "^FAIL" $(OWNCHECK)/tests/leakage_ffg.log

# PICTURES
# The routed block with its clock trunks in red and the spares marked over the cell outlines, and the trunks
# alone over the macros
.PHONY: pictures
pictures: $(BUILD)/final.def
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/final.def -rd png=runs/routed.png -rd lefs="$(GDS_LEFS)" \
	  -rd show="OUTLINE" -rd nets=$(BUILD)/reports/clock_trunks.txt -rd spares=1 -rd width=1000
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/final.def -rd png=runs/clock_tree.png -rd lefs="$(GDS_LEFS)" \
	  -rd show="M3.OBS" -rd nets=$(BUILD)/reports/clock_trunks.txt -rd width=1000

# SIGN-OFF
# The whole flow to GDS, the sign-off command and the project's own checks, each at a fixed thread count,
# since the tools repeat a result exactly only at the same count
SIGNOFF_THREADS := 8
.PHONY: signoff own-checks
signoff:
	$(MAKE) gds handoff BUILD=$(BUILD) THREADS=$(SIGNOFF_THREADS)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) --out build/signoff 2>&1 | tee $(LOGS)/signoff.log
	$(MAKE) own-checks BUILD=$(BUILD) THREADS=$(SIGNOFF_THREADS)

own-checks:
	$(MAKE) check-floorplan check-floorplan-test check-rules check-rules-test check-figures check-figures-test \
	  check-crossings check-crossings-test reset-xcheck reset-xcheck-test scan-shift-test handoff-test eco-wires-test \
	  check-spares check-spares-test BUILD=$(BUILD) THREADS=$(THREADS)
	$(MAKE) scan-shift BUILD=$(BUILD) THREADS=$(THREADS) SCAN_DB=$(BUILD)/final.odb
	$(MAKE) power-parts power-parts-test gating-report leakage-ss leakage-ss-test area-units area-units-test BUILD=$(BUILD) \
	  THREADS=$(THREADS)

include handoff.mk
include eco.mk
