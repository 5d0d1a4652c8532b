SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS ?= yosys
# Every OpenROAD stage runs at one thread count, since a stage repeats
# exactly only at a fixed count; flow/setup.tcl reads it from THREADS. Runs
# side by side keep the default of 8, and the release run, alone on the
# machine, gives THREADS=14.
THREADS ?= 8
export THREADS
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
SIGNOFF ?= signoff

.PHONY: all model ci-link link-synth link-floorplan link-pdn link-place link-cts link-global-route link-route link-final link-gds link-views link-check-floorplan test-check-floorplan FORCE

all: link-place

model:
	$(MAKE) -C model/murphi

# link partition
LINK ?= build/psw_link
LINK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/psw_link.json"))["files"]))')
LINK_ENV = BLOCK=psw_link BUILD=$(LINK)
LINK_CONFIG = flow/psw_link/config.tcl
LINK_SDC = constraints/psw_link.func.sdc constraints/psw_link.shift.sdc
LINK_SIGNOFF ?= signoff/psw_link.toml

link-synth: $(LINK)/1_synth.v
link-floorplan: $(LINK)/2_floorplan.odb
link-pdn: $(LINK)/3_pdn.odb
link-place: $(LINK)/4_place.odb

# A stamp holds the digest of a stage's inputs and is rewritten only when
# that digest changes, so a checkout laid anew over a kept build folder
# reruns only the stages whose inputs differ in content.
$(LINK)/stamps/%: FORCE
	@mkdir -p $(@D) $(LINK)/logs $(LINK)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "$(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(LINK)/stamps/synth: $(LINK_RTL) flow/synth.tcl $(LINK_CONFIG)
$(LINK)/stamps/floorplan: $(LINK)/1_synth.v flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/psw_link/pins.tcl $(LINK_CONFIG) $(LINK_SDC)
$(LINK)/stamps/pdn: $(LINK)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl $(LINK_CONFIG)
$(LINK)/stamps/place: $(LINK)/3_pdn.odb flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/place.tcl flow/report.tcl $(LINK_CONFIG) $(LINK_SDC)

# run a stage, keep its log and its run time
stage = /usr/bin/time -f "$(2) %e s" -a -o $(LINK)/logs/times.txt $(1) 2>&1 | tee $(LINK)/logs/$(2).log

$(LINK)/1_synth.v: $(LINK)/stamps/synth
	$(call stage,env $(LINK_ENV) RTL_FILES="$(LINK_RTL)" $(YOSYS) -c flow/synth.tcl,1_synth)

$(LINK)/2_floorplan.odb: $(LINK)/stamps/floorplan
	$(call stage,env $(LINK_ENV) $(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(LINK)/3_pdn.odb: $(LINK)/stamps/pdn
	$(call stage,env $(LINK_ENV) $(OPENROAD) flow/pdn.tcl,3_pdn)

$(LINK)/4_place.odb: $(LINK)/stamps/place
	$(call stage,env $(LINK_ENV) $(OPENROAD) flow/place.tcl,4_place)

# clock tree, routing and finishing; hold is repaired against the fast corner
link-cts: $(LINK)/5_cts.odb
link-global-route: $(LINK)/6_1_global_route.odb
link-route: $(LINK)/6_2_route.odb
link-final: $(LINK)/6_final.odb
link-gds: $(LINK)/6_final.gds

LINK_CLOSURE = $(LINK_CONFIG) flow/psw_link/closure.tcl
$(LINK)/stamps/cts: $(LINK)/4_place.odb flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/cts.tcl flow/report.tcl $(LINK_CLOSURE) $(LINK_SDC)
$(LINK)/stamps/global_route: $(LINK)/5_cts.odb flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/global_route.tcl flow/report.tcl $(LINK_CLOSURE) $(LINK_SDC)
$(LINK)/stamps/detail_route: $(LINK)/6_1_global_route.odb flow/setup.tcl flow/detail_route.tcl $(LINK_CLOSURE)
$(LINK)/stamps/finish: $(LINK)/6_2_route.odb flow/setup.tcl flow/finish.tcl flow/report.tcl $(LINK_CLOSURE) $(LINK_SDC)
$(LINK)/stamps/gds: $(LINK)/6_final.def scripts/def_to_gds.py

$(LINK)/5_cts.odb: $(LINK)/stamps/cts
	$(call stage,env $(LINK_ENV) CORNERS="SS FF" $(OPENROAD) flow/cts.tcl,5_cts)

$(LINK)/6_1_global_route.odb: $(LINK)/stamps/global_route
	$(call stage,env $(LINK_ENV) CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl,6_1_global_route)

$(LINK)/6_2_route.odb: $(LINK)/stamps/detail_route
	$(call stage,env $(LINK_ENV) $(OPENROAD) flow/detail_route.tcl,6_2_route)

$(LINK)/6_final.odb $(LINK)/6_final.v $(LINK)/6_final.def $(LINK)/6_final.spef &: $(LINK)/stamps/finish
	$(call stage,env $(LINK_ENV) $(OPENROAD) flow/finish.tcl,6_final)

# the kit's layer map, with the LEFs named here in place of the map's own
KIT = $(FLOW_HOME)/platforms/asap7
KIT_CELL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
def_to_gds = klayout -zz -r scripts/def_to_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd def=$(1) -rd top=$(2) \
  -rd lefs="$(3)" -rd gds="$(4)" -rd out=$(5) -rd allow_empty='$(6)'

$(LINK)/6_final.gds: $(LINK)/stamps/gds
	$(call stage,$(call def_to_gds,$(LINK)/6_final.def,psw_link,$(KIT_CELL_LEFS),$(KIT_CELL_GDS),$@.partial.gds,^$$) && mv $@.partial.gds $@,6_gds)

# abstract and timing models for the top, one session for each corner, from
# the routed partition with its extracted parasitics
LINK_VIEW_SOURCE ?= $(LINK)/6_final.odb
LINK_VIEW_SPEF ?= $(LINK)/6_final.spef
LINK_VIEW_ENV = $(LINK_ENV) DATABASE=$(LINK_VIEW_SOURCE) $(if $(LINK_VIEW_SPEF),SPEF=$(LINK_VIEW_SPEF))

link-views: $(LINK)/psw_link.lef $(LINK)/psw_link.slow.lib $(LINK)/psw_link.typical.lib $(LINK)/psw_link.fast.lib \
  $(foreach view,slow typical fast,$(LINK)/psw_link.$(view).late.lib $(LINK)/psw_link.$(view).early.lib)

$(LINK)/stamps/views: $(LINK_VIEW_SOURCE) $(LINK_VIEW_SPEF) flow/setup.tcl flow/views.tcl flow/view_checks.tcl flow/early_model.tcl $(LINK_CONFIG) constraints/psw_link.func.sdc

# Each corner writes a late and an early model, which the top's views read
# for max and for min. Setup binds at SS, so the slow and typical views that
# the top's flow reads are the late models, and hold binds at FF, so the
# fast view is the early one. A single clock-to-output table serves both
# checks in a parent that reads one view a corner, and the late one read
# hold 9 to 17 ps optimistic at SS.
$(LINK)/psw_link.lef $(LINK)/psw_link.slow.lib $(LINK)/psw_link.slow.late.lib $(LINK)/psw_link.slow.early.lib &: $(LINK)/stamps/views
	$(call stage,env $(LINK_VIEW_ENV) CORNER=SS LIBERTY=$(LINK)/psw_link.slow.late.lib EARLY_LIBERTY=$(LINK)/psw_link.slow.early.lib \
	  LEF=$(LINK)/psw_link.lef $(OPENROAD) flow/views.tcl,views_slow)
	cp $(LINK)/psw_link.slow.late.lib $(LINK)/psw_link.slow.lib

$(LINK)/psw_link.typical.lib $(LINK)/psw_link.typical.late.lib $(LINK)/psw_link.typical.early.lib &: $(LINK)/stamps/views
	$(call stage,env $(LINK_VIEW_ENV) CORNER=TT LIBERTY=$(LINK)/psw_link.typical.late.lib EARLY_LIBERTY=$(LINK)/psw_link.typical.early.lib \
	  $(OPENROAD) flow/views.tcl,views_typical)
	cp $(LINK)/psw_link.typical.late.lib $(LINK)/psw_link.typical.lib

$(LINK)/psw_link.fast.lib $(LINK)/psw_link.fast.late.lib $(LINK)/psw_link.fast.early.lib &: $(LINK)/stamps/views
	$(call stage,env $(LINK_VIEW_ENV) CORNER=FF LIBERTY=$(LINK)/psw_link.fast.late.lib EARLY_LIBERTY=$(LINK)/psw_link.fast.early.lib \
	  $(OPENROAD) flow/views.tcl,views_fast)
	cp $(LINK)/psw_link.fast.early.lib $(LINK)/psw_link.fast.lib

# floorplan and scan targets on the placed partition
link-check-floorplan: $(LINK)/4_place.odb
	env $(LINK_ENV) DATABASE=$(LINK)/4_place.odb CHAINS=$(LINK)/4_scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LINK)/logs/check_floorplan.log

# the floorplan check must reject a database with known faults
test-check-floorplan: $(LINK)/4_place.odb
	mkdir -p $(LINK)/tests
	env $(LINK_ENV) DATABASE=$(LINK)/4_place.odb CHAINS=$(LINK)/4_scan_chains.txt \
	  $(OPENROAD) tests/cases/check_floorplan_faults.tcl > $(LINK)/tests/faults.log 2>&1
	if env $(LINK_ENV) DATABASE=$(LINK)/tests/faults.odb CHAINS=$(LINK)/tests/faults_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LINK)/tests/check.log 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; fi
	for fault in "pin rx_clk" "chain 1 mixes" "chain 3 ends on" "utilization" "plain channel planted_macro_0 to planted_macro_1" \
	  "logic region planted_empty" "logic region planted_malformed"; do \
	  grep -q "FAIL $$fault" $(LINK)/tests/check.log || { echo "missed: $$fault"; exit 1; }; done
	if grep -E "FAIL (plain channel planted_macro_[12]|logic region planted_logic)" $(LINK)/tests/check.log; then \
	  echo "check_floorplan failed a channel within its limit or its logic region"; exit 1; fi
	echo "check_floorplan caught every planted fault"

# constraints in both modes, supplies and macros on the placed partition
ci-link: link-check-floorplan
	for mode in func shift; do \
	  env $(LINK_ENV) MODE=$$mode DATABASE=$(LINK)/4_place.odb $(OPENROAD) flow/check_design.tcl \
	    2>&1 | tee $(LINK)/logs/check_$$mode.log; done
	if grep -E 'STA-[0-9]+.*not found' $(LINK)/logs/{2_floorplan,4_place,check_func,check_shift}.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	$(SIGNOFF) run $(LINK_SIGNOFF) --early $(LINK)/4_place.odb --out $(LINK)/early

FORCE:

# top level
include flow/psw_top/top.mk

# the project's own checks of what the sign-off command does not judge
include flow/checks.mk
include flow/sims.mk

# landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# layout pictures for the documents: the routed partition and the placed top
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: pictures
# the top is drawn after its last ECO round and before fill, whose cells
# would cover its wires
pictures: $(LINK)/6_final.def $(TOP)/6_4_eco.odb
	mkdir -p build/pictures
	env DATABASE=$(TOP)/6_4_eco.odb DEF=build/pictures/top.def $(OPENROAD) flow/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(LINK)/6_final.def -rd out=doc/images/psw_link_routed.png \
	  -rd width=900 -rd lefs="$(PICTURE_LEFS)"
	klayout -zz -r scripts/layout_picture.py -rd def=build/pictures/top.def -rd out=doc/images/psw_top_routed.png \
	  -rd width=1400 -rd lefs="$(PICTURE_LEFS) $(foreach sram,fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64,$(KIT_LEF)/$(sram).lef) $(LINK)/psw_link.lef"

# every level to GDS, the sign-off command on each, then the project's own
# checks; every step runs, and the target fails when any of them failed.
# SIGNOFF_ARGS passes flags to both sign-off runs (--release for a release).
# The timing checks and the model check run CHECK_JOBS targets side by side,
# each session at 4 threads; they share no output file.
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 3
.PHONY: signoff
signoff:
	failed=0; \
	$(MAKE) handoff || failed=1; \
	$(SIGNOFF) run $(LINK_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/psw_link || failed=1; \
	$(SIGNOFF) run $(TOP_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/psw_top || failed=1; \
	$(MAKE) -k -j$(CHECK_JOBS) checks model-check || failed=1; \
	$(MAKE) scan-shift four-state || failed=1; \
	$(MAKE) scan-enable-check || failed=1; \
	$(MAKE) top-check-floorplan || failed=1; \
	test $$failed = 0
