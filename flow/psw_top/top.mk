.PHONY: top-synth top-floorplan top-pdn top-place ci-top

# top, with the partition as a black box
TOP ?= build/psw_top
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/psw_top.json"))["files"] if not f.startswith("rtl/link/")))')
TOP_LINK_LEF ?= $(LINK)/psw_link.lef
TOP_LINK_LIB ?= $(LINK)/psw_link.slow.lib
TOP_ENV = BLOCK=psw_top BUILD=$(TOP) LINK_LEF=$(TOP_LINK_LEF) LINK_LIB=$(TOP_LINK_LIB)
TOP_CONFIG = flow/psw_top/config.tcl flow/psw_top/setup.tcl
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
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_LINK_LEF) $(TOP_LINK_LIB) flow/setup.tcl flow/scan.tcl flow/psw_top/floorplan.tcl $(TOP_CONFIG) $(TOP_SDC)
$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb flow/setup.tcl flow/psw_top/pdn.tcl $(TOP_CONFIG)
$(TOP)/stamps/place: $(TOP)/3_pdn.odb flow/setup.tcl flow/scan.tcl flow/report.tcl flow/psw_top/scan.tcl flow/psw_top/place.tcl $(TOP_CONFIG) $(TOP_SDC)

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

# constraints in both modes on the synthesized netlist
ci-top: $(TOP)/1_synth.v
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP)/1_synth.v --out $(TOP)/early
