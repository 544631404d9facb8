# HAND-OFF
# What chip integration takes from a finished build, in one folder, with every view read back once
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
PIN_ORDER := doc/noc_pin_order.txt
STA := sta -no_init -no_splash -exit
TOP := waiuku_icp

.PHONY: handoff handoff-test noc-pin-order
.PRECIOUS: $(HANDOFF_WORK)/%.sha256

# FINISHED BUILD
# Its files are followed by their content. Named as prerequisites they would pull in the stage rules above,
# which rerun every stage whose stamp is missing, as in a build folder copied from a run.
$(HANDOFF_WORK)/%.sha256: FORCE
	@mkdir -p $(@D) $(HANDOFF_REPORTS) $(LOGS)
	@test -f $(BUILD)/$* || { echo "$(BUILD)/$* is missing, and the hand-off takes a finished build"; exit 1; }
	@sha256sum $(BUILD)/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

final_db := $(HANDOFF_WORK)/final.odb.sha256

$(HANDOFF)/$(TOP).odb: $(final_db)
	cp $(BUILD)/final.odb $@
$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/final.gds.sha256
	cp $(BUILD)/final.gds $@
$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/final.v.sha256
	cp $(BUILD)/final.v $@

# Run a session into its own log, and show the end of the log when it fails
define session
	$(call TIMED,handoff_$(1)) $(2) > $(LOGS)/handoff_$(1).log 2>&1 || { tail -5 $(LOGS)/handoff_$(1).log; exit 1; }
endef

# PARASITICS
# ASAP7 has one set of RC rules, so one extraction serves every corner, in the flow's own session
$(HANDOFF)/$(TOP)_SS.spef: $(final_db) flow/extract.tcl $(SETTINGS)/common.tcl
	$(call session,extract,env DATABASE=$(BUILD)/final.odb SPEF=$@ $(OPENROAD) flow/extract.tcl)
$(HANDOFF)/$(TOP)_TT.spef $(HANDOFF)/$(TOP)_FF.spef: $(HANDOFF)/$(TOP)_SS.spef
	ln -f $< $@

# LIBERTY AND SDC
# write_timing_model adds the clock port's driving cell to every arc, so the Liberty views are timed from run-time
# copies of the constraints without set_driving_cell. The SDC views are written from the committed constraints.
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e 's#^source constraints/common.sdc#source $(@D)/common.sdc#' $< > $@
	@if grep -q "set_driving_cell\|source constraints/" $@; then echo "$@ still drives its inputs or reads constraints/"; exit 1; fi

view_inputs := flow/views.tcl flow/timing.tcl $(COMMON) $(SETTINGS)/scan.tcl $(SCAN_PACKAGE) $(final_db)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF_REPORTS)/clock_insertion_%.txt: $(HANDOFF)/$(TOP)_%.spef $(view_inputs) \
  $(HANDOFF_WORK)/sdc/func.sdc $(HANDOFF_WORK)/sdc/common.sdc
	$(call session,liberty_$*,env CORNER=$* VIEW=liberty VIEW_SDC=$(HANDOFF_WORK)/sdc/func.sdc HANDOFF=$(HANDOFF) \
	  $(OPENROAD) flow/views.tcl)

# The reference pins of the port delays are chosen on the extracted tree, as at sign-off
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP)_SS.spef $(view_inputs) $(SDC_FILES)
	$(call session,sdc_$*,env CORNER=SS VIEW=sdc MODE=$* HANDOFF=$(HANDOFF) $(OPENROAD) flow/views.tcl)

# ABSTRACT
$(HANDOFF)/$(TOP).lef: $(final_db) scripts/abstract_lef.tcl scripts/abstract_lef.py $(SETTINGS)/common.tcl
	$(call session,abstract,env ABSTRACT_DB=$(BUILD)/final.odb ABSTRACT_RAW=$(HANDOFF_WORK)/whole_layers.lef \
	  ABSTRACT_OPENINGS=$(HANDOFF_WORK)/openings.txt $(OPENROAD) scripts/abstract_lef.tcl)
	python3 scripts/abstract_lef.py $(HANDOFF_WORK)/whole_layers.lef $(HANDOFF_WORK)/openings.txt $@

# RULES REPORT
# The report goes out with whatever it finds, and a run that stops before its verdict fails
$(HANDOFF_REPORTS)/check_rules.txt: $(final_db) scripts/check_rules.tcl $(SETTINGS)/common.tcl $(SETTINGS)/place.tcl
	CHECK_DB=$(BUILD)/final.odb $(call TIMED,handoff_check_rules) $(OPENROAD) scripts/check_rules.tcl \
	  > $(LOGS)/handoff_check_rules.log 2>&1 || echo "check_rules found failures, which the report lists"
	@if ! grep -q "^check_rules: " $(LOGS)/handoff_check_rules.log; then \
	  echo "check_rules gave no verdict"; tail -5 $(LOGS)/handoff_check_rules.log; exit 1; \
	fi
	grep -v "^\[INFO" $(LOGS)/handoff_check_rules.log > $@

# NOC PIN ORDER
# The committed order must match the specification and equal the order generated from this database
$(HANDOFF)/noc_pin_order.txt: $(final_db) scripts/pin_order.tcl
	$(call session,pin_order,env PIN_DB=$(BUILD)/final.odb PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl)

$(HANDOFF_REPORTS)/pin_order_check.txt: $(HANDOFF)/noc_pin_order.txt $(PIN_ORDER) scripts/check_pin_order.py
	python3 scripts/check_pin_order.py $(PIN_ORDER) --against $< > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@

noc-pin-order:
	PIN_DB=$(BUILD)/final.odb PIN_ORDER=$(PIN_ORDER) $(OPENROAD) scripts/pin_order.tcl

# READ-BACK
# Each view is read once in a fresh session. A session that exits with an error, or prints one, fails.
define read_back
	$(call TIMED,handoff_$(1)) $(2) > $(LOGS)/handoff_$(1).log 2>&1; status=$$?; \
	grep "^LOADED\|^FAIL\|^INFO\|^read_" $(LOGS)/handoff_$(1).log > $@.new; \
	if [ $$status != 0 ] || grep -q "^Error\|^\[ERROR" $(LOGS)/handoff_$(1).log; then \
	  grep "^FAIL\|^Error\|^\[ERROR" $(LOGS)/handoff_$(1).log; tail -3 $(LOGS)/handoff_$(1).log; rm $@.new; exit 1; \
	fi; \
	mv $@.new $@
endef

read_views = env VIEW_CORNER=$(1) VIEW_LIBERTY=$(HANDOFF)/$(TOP)_$(1).lib VIEW_NETLIST=$(HANDOFF)/$(TOP).v \
  VIEW_SPEF=$(HANDOFF)/$(TOP)_$(1).spef VIEW_SDC="$(2)" $(STA) -threads $(THREADS) scripts/read_views.tcl

$(HANDOFF_REPORTS)/read_views_%_func.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP)_func.sdc scripts/read_views.tcl
	$(call read_back,read_views_$*_func,$(call read_views,$*,$(HANDOFF)/$(TOP)_func.sdc))
$(HANDOFF_REPORTS)/read_views_%_shift.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP)_shift.sdc scripts/read_views.tcl
	$(call read_back,read_views_$*_shift,$(call read_views,$*,$(HANDOFF)/$(TOP)_shift.sdc))

liberty_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
$(HANDOFF_REPORTS)/read_abstract.txt: $(HANDOFF)/$(TOP).lef $(liberty_views) scripts/read_abstract.tcl
	$(call read_back,read_abstract,env ABSTRACT_LEF=$< LIBERTY_VIEWS="$(liberty_views)" $(OPENROAD) scripts/read_abstract.tcl)

# FOLDER
handoff_views := $(addprefix $(HANDOFF)/$(TOP),.odb .gds .lef .v) $(liberty_views) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) $(HANDOFF)/noc_pin_order.txt
handoff_reports := $(addprefix $(HANDOFF_REPORTS)/,check_rules.txt pin_order_check.txt read_abstract.txt \
  read_views_SS_shift.txt $(foreach corner,$(HANDOFF_CORNERS),read_views_$(corner)_func.txt clock_insertion_$(corner).txt))

$(HANDOFF)/MANIFEST: $(handoff_views) $(handoff_reports)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > MANIFEST

handoff: $(HANDOFF)/MANIFEST
	@echo "hand-off of $(BUILD) in $(HANDOFF):"
	@cd $(HANDOFF_REPORTS) && grep "^read_\|^check_" read_*.txt pin_order_check.txt check_rules.txt
	@cd $(HANDOFF_REPORTS) && grep "^FAIL" read_*.txt pin_order_check.txt check_rules.txt | cut -c1-160 || true
	@cat $(addprefix $(HANDOFF_REPORTS)/clock_insertion_,$(addsuffix .txt,$(HANDOFF_CORNERS)))

# PLANTED FAULTS
# Bits 5 and 6 of noc_flit_out swapped in a copy of the committed order, the tool's whole-layer abstract, and
# an SDC whose port delay names a register that is not in the netlist
handoff-test: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_WORK)/tests
	python3 tests/cases/swap_noc_bits.py $(PIN_ORDER) $(HANDOFF_WORK)/tests/swapped_pin_order.txt
	@if python3 scripts/check_pin_order.py $(HANDOFF_WORK)/tests/swapped_pin_order.txt --against $(HANDOFF)/noc_pin_order.txt \
	    > $(HANDOFF_WORK)/tests/swapped_pin_order.log 2>&1; then \
	  echo "check_pin_order passed the swapped bits"; exit 1; \
	fi
	@if ! grep -q "^FAIL noc_flit_in\[5\] at y" $(HANDOFF_WORK)/tests/swapped_pin_order.log || \
	    ! grep -q "^FAIL noc_flit_in\[6\] at y" $(HANDOFF_WORK)/tests/swapped_pin_order.log || \
	    ! grep -q "^FAIL .* equals the order generated .*first difference" $(HANDOFF_WORK)/tests/swapped_pin_order.log || \
	    [ $$(grep -c "^FAIL" $(HANDOFF_WORK)/tests/swapped_pin_order.log) != 3 ]; then \
	  echo "check_pin_order failed but not on bits 5 and 6 and the stale order alone, see $(HANDOFF_WORK)/tests/swapped_pin_order.log"; exit 1; \
	fi
	@echo "check_pin_order failed on the swapped bits as it should:"; grep "^FAIL" $(HANDOFF_WORK)/tests/swapped_pin_order.log
	@if ABSTRACT_LEF=$(HANDOFF_WORK)/whole_layers.lef LIBERTY_VIEWS="$(liberty_views)" $(OPENROAD) scripts/read_abstract.tcl \
	    > $(HANDOFF_WORK)/tests/whole_layers.log 2>&1; then \
	  echo "read_abstract passed the whole-layer abstract"; exit 1; \
	fi
	@if ! grep -q "^FAIL M6: .* kept tracks, [1-9][0-9]* under an obstruction" $(HANDOFF_WORK)/tests/whole_layers.log || \
	    ! grep -q "^FAIL M7: .* kept tracks, [1-9][0-9]* under an obstruction" $(HANDOFF_WORK)/tests/whole_layers.log; then \
	  echo "read_abstract failed but not on the kept tracks, see $(HANDOFF_WORK)/tests/whole_layers.log"; exit 1; \
	fi
	@echo "read_abstract failed on the whole-layer abstract as it should:"; grep "^FAIL" $(HANDOFF_WORK)/tests/whole_layers.log
	@if $(call read_views,SS,$(HANDOFF)/$(TOP)_func.sdc tests/cases/missing_reference_pin.sdc) \
	    > $(HANDOFF_WORK)/tests/missing_reference_pin.log 2>&1; then \
	  echo "read_views passed the SDC with a missing register"; exit 1; \
	fi
	@if ! grep -q "^FAIL tests/cases/missing_reference_pin.sdc: .*matches nothing" $(HANDOFF_WORK)/tests/missing_reference_pin.log || \
	    [ $$(grep -c "^FAIL" $(HANDOFF_WORK)/tests/missing_reference_pin.log) != 1 ]; then \
	  echo "read_views failed but not on the missing register alone, see $(HANDOFF_WORK)/tests/missing_reference_pin.log"; exit 1; \
	fi
	@echo "read_views failed on the missing register as it should:"; grep "^FAIL" $(HANDOFF_WORK)/tests/missing_reference_pin.log
