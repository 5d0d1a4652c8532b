SHELL := bash
.SHELLFLAGS := -eo pipefail -c

SIMS ?= build/sims
SIM_THREADS ?= 4
SIM_OPENROAD = openroad -exit -no_init -threads $(SIM_THREADS)

.PHONY: scan-shift scan-shift-link scan-shift-top test-scan-shift test-scan-order four-state test-four-state test-link-bench FORCE

# scan shift on the final netlists, or on netlists written from the placed
# databases until the final ones exist. The databases are read as they stand
# and are not rebuilt from here. The clock tree stage orders the chains again,
# so a final netlist goes with the chain file of that stage.
scan_final = $(wildcard build/$(1)/6_final.v)
SCAN_LINK_NETLIST ?= $(if $(call scan_final,psw_link),build/psw_link/6_final.v,$(SIMS)/psw_link.4_place.v)
SCAN_LINK_CHAINS ?= $(if $(call scan_final,psw_link),build/psw_link/5_scan_chains.txt,build/psw_link/4_scan_chains.txt)
SCAN_TOP_NETLIST ?= $(if $(call scan_final,psw_top),build/psw_top/6_final.v,$(SIMS)/psw_top.4_place.v)
SCAN_TOP_CHAINS ?= $(if $(call scan_final,psw_top),build/psw_top/5_scan_chains.txt,build/psw_top/4_scan_chains.txt)

# the top's shift reads its twenty chains from the chain order file. With a
# final netlist that is the file in the hand-off, which make handoff writes,
# so that the file handed on is the one checked against the netlist
SCAN_TOP_ORDER ?= $(if $(call scan_final,psw_top),$(HANDOFF)/psw_top/psw_top.scan_chains.txt,$(SIMS)/psw_top.scan_order.txt)

$(SIMS)/%.4_place.v: FORCE
	mkdir -p $(SIMS)
	test -f build/$*/4_place.odb || { echo "no placed database of $*"; exit 1; }
	env DATABASE=build/$*/4_place.odb NETLIST=$@ $(SIM_OPENROAD) scripts/scan_netlist.tcl > $(SIMS)/$*.netlist.log 2>&1

scan-shift: scan-shift-link scan-shift-top

scan-shift-link: $(SCAN_LINK_NETLIST)
	env THREADS=$(SIM_THREADS) SCAN_OUT=$(SIMS)/scan_psw_link \
	  bash scripts/scan_shift.sh psw_link $(SCAN_LINK_NETLIST) $(SCAN_LINK_CHAINS)

$(SIMS)/psw_top.scan_order.txt: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_LINK_CHAINS) scripts/chain_order.py
	python3 scripts/chain_order.py --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --top psw_top \
	  --partition-chains $(SCAN_LINK_CHAINS) --out $@

# the top with the partition's netlist in each of its four places
scan-shift-top: $(SCAN_TOP_ORDER) $(SCAN_TOP_NETLIST) $(SCAN_LINK_NETLIST)
	env THREADS=$(SIM_THREADS) SCAN_OUT=$(SIMS)/scan_psw_top \
	  bash scripts/scan_shift.sh psw_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_ORDER) $(SCAN_LINK_NETLIST)

# a partition netlist with one flop cut out of chain 2 must fail the shift
SCAN_TEST = $(SIMS)/test_scan_shift
test-scan-shift: $(SCAN_LINK_NETLIST)
	mkdir -p $(SCAN_TEST)
	python3 tests/scan_break.py $(SCAN_LINK_NETLIST) $(SCAN_LINK_CHAINS) 2 350 $(SCAN_TEST)/psw_link.broken.v
	if env THREADS=$(SIM_THREADS) SCAN_OUT=$(SCAN_TEST)/run bash scripts/scan_shift.sh psw_link \
	  $(SCAN_TEST)/psw_link.broken.v $(SCAN_LINK_CHAINS) > $(SCAN_TEST)/run.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep -q '^SCAN FAIL chain 2: ' $(SCAN_TEST)/run.log || { echo "the simulation missed the broken chain 2"; exit 1; }
	for chain in 0 1 3; do \
	  grep -q "^SCAN chain $$chain: " $(SCAN_TEST)/run.log || { echo "chain $$chain failed as well"; exit 1; }; done
	grep '^SCAN' $(SCAN_TEST)/run.log
	echo "scan shift caught the broken chain"

# a chain order file with two flops swapped, a chain on the wrong clock and
# a chain one flop short must fail the top's shift on those three chains alone
test-scan-order: $(SCAN_TOP_ORDER) $(SCAN_TOP_NETLIST) $(SCAN_LINK_NETLIST)
	mkdir -p $(SCAN_TEST)
	python3 tests/cases/chain_order_faults.py $(SCAN_TOP_ORDER) $(SCAN_TEST)/psw_top.faulty_order.txt
	if env THREADS=$(SIM_THREADS) SCAN_OUT=$(SCAN_TEST)/top bash scripts/scan_shift.sh psw_top $(SCAN_TOP_NETLIST) \
	  $(SCAN_TEST)/psw_top.faulty_order.txt $(SCAN_LINK_NETLIST) > $(SCAN_TEST)/top.log 2>&1; then \
	  echo "scan shift passed a faulty chain order file"; exit 1; fi
	for fault in "FAIL psw_top chain 5: order differs from the chain file at flop 100" \
	  "FAIL psw_top chain 17: [0-9]+ flops are not on reg_clk" "FAIL psw_top chain 19: netlist has [0-9]+ flops" \
	  "FAIL chain 19: "; do \
	  grep -Eq "^SCAN $$fault" $(SCAN_TEST)/top.log || { echo "missed: $$fault"; exit 1; }; done
	if grep -E '^SCAN FAIL psw_top chain ([0-9]|1[0-8]):' $(SCAN_TEST)/top.log | grep -Ev 'chain (5|17):'; then \
	  echo "the trace failed a chain without a fault"; exit 1; fi
	for chain in $$(seq 0 18); do \
	  grep -q "^SCAN chain $$chain: " $(SCAN_TEST)/top.log || { echo "chain $$chain failed the shift as well"; exit 1; }; done
	grep '^SCAN.*FAIL' $(SCAN_TEST)/top.log
	echo "scan shift caught the faulty chain order file"

# four-state simulation of the RTL from reset, the partition alone and the top
four-state:
	env FOUR_STATE_OUT=$(SIMS)/four_state_psw_link bash scripts/four_state.sh psw_link
	env FOUR_STATE_OUT=$(SIMS)/four_state_psw_top bash scripts/four_state.sh psw_top

# a domain left out of reset must show unknown control outputs at both levels
FOUR_STATE_TEST = $(SIMS)/test_four_state
test-four-state:
	mkdir -p $(FOUR_STATE_TEST)
	for level in psw_link psw_top; do \
	  if env FOUR_STATE_OUT=$(FOUR_STATE_TEST)/$$level bash scripts/four_state.sh $$level plant \
	    > $(FOUR_STATE_TEST)/$$level.log 2>&1; then \
	    echo "four-state simulation of $$level passed with a reset left out"; exit 1; fi; \
	  grep -q '^FOUR STATE FAIL .* unknown at core cycle' $(FOUR_STATE_TEST)/$$level.log \
	    || { echo "$$level failed without an unknown control output"; exit 1; }; \
	  grep -m 3 '^FOUR STATE FAIL' $(FOUR_STATE_TEST)/$$level.log; done
	echo "four-state simulation caught the reset left out at both levels"

# the partition bench's rx reset within a core reset must pass on the design
# and fail on two planted faults: the delineator held by the core reset, and a
# write side that writes while the flush request is still high. The clock
# gate is the model that the scan shift uses
LINK_BENCH_TEST = $(SIMS)/test_link_bench
LINK_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/psw_link.json"))["files"]))')
LINK_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
  --top-module psw_link_tb -o bench

test-link-bench:
	mkdir -p $(LINK_BENCH_TEST)/design $(LINK_BENCH_TEST)/delineator $(LINK_BENCH_TEST)/write_side
	cp rtl/link/psw_link.v $(LINK_BENCH_TEST)/design/psw_link.v
	sed '/u_delineate (/,/);/ s/(rx_reset_n)/(rx_reset_n \&\& core_reset_n)/' rtl/link/psw_link.v \
	  > $(LINK_BENCH_TEST)/delineator/psw_link.v
	sed 's/assign write_hold = .*;/assign write_hold = flush_busy;/' rtl/link/link_fifo.v \
	  > $(LINK_BENCH_TEST)/write_side/link_fifo.v
	for case in design delineator write_side; do \
	  dir=$(LINK_BENCH_TEST)/$$case; file=$$(cd $$dir && ls *.v); \
	  if [ $$case != design ] && cmp -s $$dir/$$file rtl/link/$$file; then echo "the $$case fault was not planted"; exit 1; fi; \
	  sources=$$(echo $(LINK_BENCH_FILES) | sed "s|rtl/link/$$file|$$dir/$$file|"); \
	  $(LINK_BENCH_VERILATOR) --Mdir $$dir/obj tests/scan_icg.v $$sources tb/psw_link_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "the $$case bench did not build"; exit 1; }; \
	  $$dir/obj/bench +test=rx_reset_in_core_reset > $$dir/run.log 2>&1 || true; \
	done
	if grep -m 5 -E '^(ERROR|BENCH FAIL)' $(LINK_BENCH_TEST)/design/run.log \
	  || ! grep -q '^BENCH PASS' $(LINK_BENCH_TEST)/design/run.log; then echo "the design failed"; exit 1; fi
	for case in delineator write_side; do \
	  if grep -q '^BENCH PASS' $(LINK_BENCH_TEST)/$$case/run.log; then echo "the $$case fault passed"; exit 1; fi; done
	for fault in "delineator:link_sync high at core cycle" "delineator:link_fault low at core cycle" \
	  "delineator:expected first" "write_side:drop_pulse, at most 0 expected"; do \
	  grep -m 1 "^ERROR .*$${fault#*:}" $(LINK_BENCH_TEST)/$${fault%%:*}/run.log || { echo "missed: $$fault"; exit 1; }; done
	echo "the partition bench caught both planted faults"

FORCE:
