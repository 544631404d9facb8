# METAL-ONLY ECO
# A functional change built from the spare cells of the released base, in metal only. Its folder under eco/
# holds the RTL patch, its own bench case and its sign-off configuration.
ECO ?= eco/trial
ECO_NAME = $(notdir $(ECO))
ECO_BUILD ?= build/eco/$(ECO_NAME)
ECO_BASE ?= build/base/flow
ECO_BASE_SOURCE ?= build/base/source
ECO_THREADS ?= 8
BASE_COMMIT := $(shell cat eco/base_commit 2>/dev/null)
ECO_LOGS = $(ECO_BUILD)/logs

.PHONY: metal-eco metal-eco-signoff metal-eco-patch-test

# RELEASED BASE
# Found by content: its DEF and netlist must match the digests recorded at release. The base's files are never
# prerequisites, since those would pull in the stage rules of this checkout. A missing base is built again from
# the release commit, in a work tree of its own, never from this checkout's RTL; a folder that holds part of a
# build is refused rather than completed.
$(ECO_BUILD)/base.stamp: eco/base.sha256 FORCE
	@test -n "$(BASE_COMMIT)" || { echo "eco/base_commit names no release commit"; exit 1; }
	@if [ ! -f $(ECO_BASE)/final.def ]; then \
	  if [ -e $(ECO_BASE) ] && [ -n "$$(ls -A $(ECO_BASE))" ]; then \
	    echo "$(ECO_BASE) holds part of a build and no final.def: give an empty folder or a finished base"; exit 1; fi; \
	  echo "building the base again from release commit $(BASE_COMMIT) in $(ECO_BASE_SOURCE)"; \
	  rm -rf $(ECO_BASE_SOURCE); git worktree prune; \
	  git worktree add --detach $(ECO_BASE_SOURCE) $(BASE_COMMIT) && \
	  env -u MAKEFLAGS $(MAKE) -C $(ECO_BASE_SOURCE) gds BUILD=$(abspath $(ECO_BASE)) THREADS=$(ECO_THREADS) || exit 1; \
	fi
	cd $(ECO_BASE) && sha256sum --check --strict $(abspath eco/base.sha256)
	$(call content_stamp,eco/base.sha256)

# CHANGED RTL
# The patch is applied to a copy; the design's own RTL never takes it
$(ECO_BUILD)/rtl.stamp: $(ECO)/rtl.patch $(RTL_FILES) FORCE
	$(call content_stamp,$(ECO)/rtl.patch $(RTL_FILES))

$(ECO_BUILD)/rtl/.patched: $(ECO_BUILD)/rtl.stamp
	rm -rf $(ECO_BUILD)/rtl && mkdir -p $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO)/rtl.patch)
	touch $@

ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL_FILES)))

# The sign-off's design file names the changed copy in place of the design's RTL
$(ECO_BUILD)/design.json: $(DESIGN_JSON) $(ECO_BUILD)/rtl/.patched
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	  design["files"] = ["$(ECO_BUILD)/rtl/" + path.split("/")[-1] for path in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# RESYNTHESIS
# The flow's own synthesis of the changed RTL; this netlist is what the sign-off's equivalence proves the patch against
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/rtl/.patched flow/synth.tcl $(SETTINGS)/synth.tcl $(SETTINGS)/common.tcl
	@mkdir -p $(ECO_LOGS)
	env BUILD=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -l $(ECO_LOGS)/synth.log -c flow/synth.tcl > /dev/null

# PATCH
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/synth/synth.v scripts/eco_patch.py $(ECO_BUILD)/base.stamp
	python3 scripts/eco_patch.py --base $(ECO_BASE)/final.v --new $< --out $@ --report $(ECO_BUILD)/patch.txt \
	  --def $(ECO_BASE)/final.def --work $(ECO_BUILD)/patch 2>&1 | tee $(ECO_LOGS)/patch.log

# SPARES AND METAL
# The stage connects free spares, routes the touched nets alone among the others' wires, checks the patch's
# timing at SS and FF, and streams the GDS. It adds, moves and resizes no cell, and stops where a fix would.
ECO_STAGE := flow/eco_spares.tcl flow/eco_spares_route.py flow/eco_spares_timing.tcl flow/eco_spef_merge.py $(SETTINGS)/metal_eco.tcl \
  flow/eco_def_compare.py
$(ECO_BUILD)/flow/final.gds: $(ECO_BUILD)/patch.json $(ECO_STAGE) $(ECO_BUILD)/base.stamp
	@mkdir -p $(ECO_BUILD)/flow $(ECO_LOGS)
	env BASE_DB=$(ECO_BASE)/final.odb BASE_DEF=$(ECO_BASE)/final.def PATCH=$< ECO_DIR=$(ECO_BUILD)/flow \
	  THREADS=$(ECO_THREADS) /usr/bin/time -f "metal ECO %e s" $(OPENROAD) flow/eco_spares.tcl 2>&1 | \
	  tee $(ECO_LOGS)/spares.log

$(ECO_BUILD)/flow/synth.v: $(ECO_BUILD)/synth/synth.v
	@mkdir -p $(@D)
	cp $< $@

metal-eco: $(ECO_BUILD)/flow/final.gds $(ECO_BUILD)/flow/synth.v $(ECO_BUILD)/design.json

metal-eco-signoff: metal-eco metal-eco-patch-test
	signoff run $(ECO)/waiuku_icp_eco.toml -D eco=$(ECO_BUILD) -D build=$(ECO_BUILD)/flow -D base=$(ECO_BASE) -j $(ECO_THREADS) \
	  --out build/signoff_eco_$(ECO_NAME) 2>&1 | tee $(ECO_LOGS)/signoff.log

# PLANTED FAULT
# Pins A1 and B of the patch's first AOI21 or OAI21 are swapped in a copy, and the patch check must fail on it
metal-eco-patch-test: $(ECO_BUILD)/patch.json
	python3 tests/cases/eco_swap_pins.py $< $(ECO_BUILD)/patch_swapped.json
	@if python3 scripts/eco_patch.py --check --base $(ECO_BASE)/final.v --new $(ECO_BUILD)/synth/synth.v \
	    --out $(ECO_BUILD)/patch_swapped.json --work $(ECO_BUILD)/patch_test > $(ECO_LOGS)/patch_swapped.log 2>&1; then \
	  echo "eco_patch passed the patch with swapped pins"; exit 1; fi
	@grep -q "^ECO PATCH FAIL: the patched base differs" $(ECO_LOGS)/patch_swapped.log || \
	  { echo "eco_patch failed but not on the mismatch, see $(ECO_LOGS)/patch_swapped.log"; exit 1; }
	@echo "eco_patch failed on the swapped pins as it should:"; grep "MISMATCH\|^ECO PATCH FAIL" $(ECO_LOGS)/patch_swapped.log
