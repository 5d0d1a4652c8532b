.PHONY: top-synth top-floorplan top-pdn top-place ci-top top-check-floorplan

# top, with the partition as a black box
TOP ?= build/psw_top
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/psw_top.json"))["files"] if not f.startswith("rtl/link/")))')
TOP_LINK_LEF ?= $(LINK)/psw_link.lef
TOP_LINK_LIB ?= $(LINK)/psw_link.slow.lib
TOP_ENV = BLOCK=psw_top BUILD=$(TOP) LINK_LEF=$(TOP_LINK_LEF) LINK_LIB=$(TOP_LINK_LIB)
TOP_CONFIG = flow/psw_top/config.tcl flow/psw_top/macros.tcl
TOP_SDC = constraints/psw_top.func.sdc constraints/psw_top.shift.sdc
TOP_SIGNOFF ?= signoff/psw_top.toml
TOP_SRAM_LIBS = $(foreach sram,fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

$(TOP)/stamps/%: FORCE
	@mkdir -p $(@D) $(TOP)/logs $(TOP)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo "$(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(TOP)/stamps/synth: $(TOP_RTL) rtl/link/psw_link.v flow/synth.tcl $(TOP_CONFIG)
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_LINK_LEF) $(TOP_LINK_LIB) flow/setup.tcl flow/scan.tcl flow/psw_top/floorplan.tcl flow/psw_top/regions.tcl $(TOP_CONFIG) $(TOP_SDC)
$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb flow/setup.tcl flow/psw_top/pdn.tcl $(TOP_CONFIG)
$(TOP)/stamps/place: $(TOP)/3_pdn.odb flow/setup.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl flow/psw_top/scan.tcl flow/psw_top/place.tcl $(TOP_CONFIG) $(TOP_SDC)

top_stage = /usr/bin/time -f "$(2) %e s" -a -o $(TOP)/logs/times.txt $(1) 2>&1 | tee $(TOP)/logs/$(2).log

# the SRAMs and the hardened partition enter synthesis as empty modules with
# their ports, taken from the SRAMs' Liberty and the partition's RTL
$(TOP)/blackboxes.v: $(TOP)/stamps/synth
	$(YOSYS) -q -p "read_liberty -lib $(TOP_SRAM_LIBS); read_verilog -sv -lib rtl/link/psw_link.v; write_verilog -blackboxes $@"

$(TOP)/1_synth.v: $(TOP)/stamps/synth $(TOP)/blackboxes.v
	$(call top_stage,env $(TOP_ENV) RTL_FILES="$(TOP_RTL) $(TOP)/blackboxes.v" $(YOSYS) -c flow/synth.tcl,1_synth)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call top_stage,env $(TOP_ENV) $(OPENROAD) flow/psw_top/floorplan.tcl,2_floorplan)

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call top_stage,env $(TOP_ENV) $(OPENROAD) flow/psw_top/pdn.tcl,3_pdn)

$(TOP)/4_place.odb: $(TOP)/stamps/place
	$(call top_stage,env $(TOP_ENV) $(OPENROAD) flow/psw_top/place.tcl,4_place)

# channels and logic regions on the placed top
top-check-floorplan: $(TOP)/4_place.odb
	env $(TOP_ENV) DATABASE=$(TOP)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# constraints in both modes on the synthesized netlist
ci-top: $(TOP)/1_synth.v
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP)/1_synth.v --out $(TOP)/early

# clock tree, routing and finishing, with the partition's routed views
.PHONY: top-cts top-global-route top-route top-eco top-eco-final top-eco-vt top-final top-gds
top-cts: $(TOP)/5_cts.odb
top-global-route: $(TOP)/6_1_global_route.odb
top-route: $(TOP)/6_2_route.odb
top-eco: $(TOP)/6_3_eco.odb
top-eco-final: $(TOP)/6_4_eco.odb
top-eco-vt: $(TOP)/6_5_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

TOP_CLOSURE = $(TOP_CONFIG) flow/psw_top/closure.tcl flow/psw_top/tree.tcl
TOP_LINK_VIEWS = $(TOP_LINK_LEF) $(TOP_LINK_LIB) $(subst .slow.,.typical.,$(TOP_LINK_LIB)) $(subst .slow.,.fast.,$(TOP_LINK_LIB))
$(TOP)/stamps/cts: $(TOP)/4_place.odb $(TOP_LINK_VIEWS) flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/cts.tcl flow/report.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/global_route: $(TOP)/5_cts.odb flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/global_route.tcl flow/report.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/detail_route: $(TOP)/6_1_global_route.odb flow/setup.tcl flow/detail_route.tcl $(TOP_CLOSURE)
$(TOP)/stamps/eco: $(TOP)/6_2_route.odb flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/eco_common.tcl flow/eco.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/eco_final: $(TOP)/6_3_eco.odb flow/setup.tcl flow/scan.tcl flow/clock.tcl flow/eco_common.tcl flow/eco_final.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/eco_vt: $(TOP)/6_4_eco.odb flow/setup.tcl flow/eco_common.tcl flow/eco_vt.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/finish: $(TOP)/6_5_eco.odb flow/setup.tcl flow/finish.tcl flow/report.tcl $(TOP_CLOSURE) $(TOP_SDC)
$(TOP)/stamps/gds: $(TOP)/6_final.def $(LINK)/6_final.gds scripts/def_to_gds.py

$(TOP)/5_cts.odb: $(TOP)/stamps/cts
	$(call top_stage,env $(TOP_ENV) CORNERS="SS FF" $(OPENROAD) flow/cts.tcl,5_cts)

$(TOP)/6_1_global_route.odb: $(TOP)/stamps/global_route
	$(call top_stage,env $(TOP_ENV) CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl,6_1_global_route)

$(TOP)/6_2_route.odb: $(TOP)/stamps/detail_route
	$(call top_stage,env $(TOP_ENV) $(OPENROAD) flow/detail_route.tcl,6_2_route)

# the last violations of the routed top, by a scripted ECO on its own
# extraction; its record is reports/6_3_eco.txt
$(TOP)/6_3_eco.odb: $(TOP)/stamps/eco
	$(call top_stage,env $(TOP_ENV) CORNERS="SS FF" $(OPENROAD) flow/eco.tcl,6_3_eco)

# a second round on the first one's routing and extraction, which edits no
# tree above the leaves but a net over the slew limit; its record is
# reports/6_4_eco.txt
$(TOP)/6_4_eco.odb: $(TOP)/stamps/eco_final
	$(call top_stage,env $(TOP_ENV) CORNERS="SS FF" $(OPENROAD) flow/eco_final.tcl,6_4_eco)

# hold and then setup misses of a few ps mended by threshold voltage on the
# second round's extraction, which no cell or wire change makes stale; its
# record is reports/6_5_eco.txt
$(TOP)/6_5_eco.odb: $(TOP)/stamps/eco_vt
	$(call top_stage,env $(TOP_ENV) CORNERS="SS FF" $(OPENROAD) flow/eco_vt.tcl,6_5_eco)

$(TOP)/6_final.odb $(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.spef &: $(TOP)/stamps/finish
	$(call top_stage,env $(TOP_ENV) ROUTED=$(TOP)/6_5_eco.odb $(OPENROAD) flow/finish.tcl,6_final)

# the memories have no layout in the kit and stay empty cells
TOP_MACRO_LEFS = $(foreach sram,fakeram7_256x256 fakeregfile_128x64 fakeram7_128x64,$(KIT)/lef/$(sram).lef) $(TOP_LINK_LEF)
$(TOP)/6_final.gds: $(TOP)/stamps/gds
	$(call top_stage,$(call def_to_gds,$(TOP)/6_final.def,psw_top,$(KIT_CELL_LEFS) $(TOP_MACRO_LEFS),$(KIT_CELL_GDS) $(LINK)/6_final.gds,$@.partial.gds,^fake) && mv $@.partial.gds $@,6_gds)

# the top's own timing views and abstract, one session for each mode and
# corner, which writes the late model and the early one beside it. The
# session reads each partition's late view, and its early view for min.
TOP_LINK_LATE_LIB = $(subst .slow.,.slow.late.,$(TOP_LINK_LIB))
TOP_LINK_BOUND_VIEWS = $(foreach view,slow typical fast,$(foreach bound,late early,$(subst .slow.,.$(view).$(bound).,$(TOP_LINK_LIB))))
TOP_VIEW_ENV = $(filter-out LINK_LIB=%,$(TOP_ENV)) LINK_LIB=$(TOP_LINK_LATE_LIB) DATABASE=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef
TOP_VIEW_LIBS = $(foreach stem,psw_top psw_top.shift,$(foreach view,slow typical fast,$(TOP)/$(stem).$(view).lib $(TOP)/$(stem).$(view).early.lib))
.PHONY: top-views
top-views: $(TOP)/psw_top.lef $(TOP_VIEW_LIBS)

$(TOP)/stamps/views: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_LINK_LEF) $(TOP_LINK_BOUND_VIEWS) flow/setup.tcl flow/views.tcl \
  flow/view_checks.tcl flow/early_model.tcl $(TOP_CONFIG) $(TOP_SDC)

$(TOP)/psw_top.lef $(TOP)/psw_top.slow.lib $(TOP)/psw_top.slow.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=func CORNER=SS LIBERTY=$(TOP)/psw_top.slow.lib EARLY_LIBERTY=$(TOP)/psw_top.slow.early.lib \
	  LEF=$(TOP)/psw_top.lef $(OPENROAD) flow/views.tcl,views_slow)

$(TOP)/psw_top.typical.lib $(TOP)/psw_top.typical.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=func CORNER=TT LIBERTY=$(TOP)/psw_top.typical.lib EARLY_LIBERTY=$(TOP)/psw_top.typical.early.lib \
	  $(OPENROAD) flow/views.tcl,views_typical)

$(TOP)/psw_top.fast.lib $(TOP)/psw_top.fast.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=func CORNER=FF LIBERTY=$(TOP)/psw_top.fast.lib EARLY_LIBERTY=$(TOP)/psw_top.fast.early.lib \
	  $(OPENROAD) flow/views.tcl,views_fast)

$(TOP)/psw_top.shift.slow.lib $(TOP)/psw_top.shift.slow.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=shift CORNER=SS LIBERTY=$(TOP)/psw_top.shift.slow.lib EARLY_LIBERTY=$(TOP)/psw_top.shift.slow.early.lib \
	  $(OPENROAD) flow/views.tcl,views_shift_slow)

$(TOP)/psw_top.shift.typical.lib $(TOP)/psw_top.shift.typical.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=shift CORNER=TT LIBERTY=$(TOP)/psw_top.shift.typical.lib EARLY_LIBERTY=$(TOP)/psw_top.shift.typical.early.lib \
	  $(OPENROAD) flow/views.tcl,views_shift_typical)

$(TOP)/psw_top.shift.fast.lib $(TOP)/psw_top.shift.fast.early.lib &: $(TOP)/stamps/views
	$(call top_stage,env $(TOP_VIEW_ENV) MODE=shift CORNER=FF LIBERTY=$(TOP)/psw_top.shift.fast.lib EARLY_LIBERTY=$(TOP)/psw_top.shift.fast.early.lib \
	  $(OPENROAD) flow/views.tcl,views_shift_fast)

# hand-off views of both levels in one folder each. The final netlist is the
# scan netlist, and the top's chain order file lists all twenty chains with
# the partitions' flops under their instance names. The kit has one set of
# extraction rules, so every corner's SPEF is the same extraction.
HANDOFF ?= build/handoff
.PHONY: handoff
handoff: link-gds link-views top-gds top-views
	mkdir -p $(HANDOFF)/psw_link $(HANDOFF)/psw_top
	cp $(LINK)/6_final.gds $(HANDOFF)/psw_link/psw_link.gds
	cp $(LINK)/6_final.v $(HANDOFF)/psw_link/psw_link.scan.v
	for corner in SS TT FF; do cp $(LINK)/6_final.spef $(HANDOFF)/psw_link/psw_link.$$corner.spef; done
	cp $(LINK)/psw_link.lef $(LINK)/psw_link.slow.lib $(LINK)/psw_link.typical.lib $(LINK)/psw_link.fast.lib $(HANDOFF)/psw_link/
	cp $(LINK_SDC) $(HANDOFF)/psw_link/
	$(PYTHON) scripts/chain_order.py --netlist $(LINK)/6_final.v --chains $(LINK)/5_scan_chains.txt --top psw_link \
	  --out $(HANDOFF)/psw_link/psw_link.scan_chains.txt
	cp $(TOP)/6_final.gds $(HANDOFF)/psw_top/psw_top.gds
	cp $(TOP)/6_final.v $(HANDOFF)/psw_top/psw_top.scan.v
	for corner in SS TT FF; do cp $(TOP)/6_final.spef $(HANDOFF)/psw_top/psw_top.$$corner.spef; done
	cp $(TOP)/psw_top.lef $(TOP_VIEW_LIBS) $(HANDOFF)/psw_top/
	$(PYTHON) scripts/chain_order.py --netlist $(TOP)/6_final.v --chains $(TOP)/5_scan_chains.txt --top psw_top \
	  --partition-chains $(LINK)/5_scan_chains.txt --out $(HANDOFF)/psw_top/psw_top.scan_chains.txt
	cp $(TOP_SDC) $(HANDOFF)/psw_top/

# The ECO's own reading of its last database and extraction against the
# sign-off command's reading of its own parasitics, on the worst setup and
# hold endpoints at SS and FF, one session at a time. The planted test gives
# the net of the state memory's write data pin that binds hold at FF on
# top-023 twenty times its capacitance in the ECO's extraction, which must
# fail hold at FF on that pin.
.PHONY: top-eco-agreement test-top-eco-agreement
TOP_AGREEMENT_OPENROAD ?= openroad -exit -no_init -threads 4
TOP_AGREEMENT ?= build/checks/eco_agreement
TOP_AGREEMENT_SIGNOFF ?= build/signoff/psw_top
TOP_AGREEMENT_ENV = ECO_DATABASE=$(TOP)/6_5_eco.odb SIGNOFF_OUT=$(TOP_AGREEMENT_SIGNOFF) LINK_VIEWS=$(LINK)

top-eco-agreement:
	@mkdir -p $(TOP_AGREEMENT)
	env $(TOP_AGREEMENT_ENV) ECO_SPEF=$(TOP)/6_4_eco.spef OUT=$(TOP_AGREEMENT) \
	  $(TOP_AGREEMENT_OPENROAD) scripts/eco_agreement.tcl 2>&1 | tee $(TOP_AGREEMENT)/eco_agreement.log

test-top-eco-agreement:
	@mkdir -p $(TOP_AGREEMENT)/test
	env SPEF=$(TOP)/6_4_eco.spef PIN=u_state_a.u_ram.u_macro/wdata_in[31] FACTOR=20 OUT=$(TOP_AGREEMENT)/test/planted.spef \
	  $(TOP_AGREEMENT_OPENROAD) tests/cases/eco_agreement_fault.tcl
	if env $(TOP_AGREEMENT_ENV) ECO_SPEF=$(TOP_AGREEMENT)/test/planted.spef OUT=$(TOP_AGREEMENT)/test \
	  $(TOP_AGREEMENT_OPENROAD) scripts/eco_agreement.tcl > $(TOP_AGREEMENT)/test/eco_agreement.log 2>&1; then \
	  echo "$@: a planted fault passed"; exit 1; fi
	grep '^FAIL hold FF: ' $(TOP_AGREEMENT)/test/eco_agreement.log
	awk '/^hold +FF +u_state_a.u_ram.u_macro\/wdata_in\[31\]/ && ($$(NF - 1) > 3.0 || $$(NF - 1) < -3.0) {print; found = 1} END {exit !found}' \
	  $(TOP_AGREEMENT)/test/eco_agreement.log
	echo "eco_agreement caught the planted capacitance"
