.PHONY: checks flat-timing clock-tree clock-slew hold-account floorplan-figures checks-standin checks-placed
.PHONY: test-checks test-flat-timing test-clock-tree test-clock-slew test-hold-account test-floorplan-figures

# inputs of the project's own physical checks
CHECK_BUILD ?= build/checks
CHECK_LINK_OUT ?= build/signoff/psw_link
CHECK_TOP_OUT ?= build/signoff/psw_top
CHECK_LINK_REPORT ?= $(CHECK_LINK_OUT)/report.json
CHECK_TOP_REPORT ?= $(CHECK_TOP_OUT)/report.json
CHECK_LINK_DB ?= build/psw_link/6_final.odb
CHECK_TOP_DB ?= build/psw_top/6_final.odb
CHECK_LINK_PLACED ?= build/psw_link/4_place.odb
CHECK_TOP_PLACED ?= build/psw_top/4_place.odb
CHECK_LINK_LEF ?= build/psw_link/psw_link.lef
CHECK_LINK_LIB ?= build/psw_link/psw_link.slow.lib
CHECK_TOP_VIEWS ?= build/psw_top
CHECK_LINK_HOLD_PCT ?= 8
CHECK_TOP_HOLD_PCT ?= 10
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS TT FF
CHECK_IDEAL_CLOCKS ?= 0
CHECK_STA ?= sta -no_splash -exit -threads 4
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CHECK_ENV = LINK_OUT=$(CHECK_LINK_OUT) TOP_OUT=$(CHECK_TOP_OUT) IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) OUT=$(CHECK_BUILD)

checks: flat-timing clock-tree clock-slew hold-account floorplan-figures

# one sta session for each level, mode and corner; every session runs, its
# log stays in the build folder, and the target fails if any session failed
define check_sessions
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=0; for level in $(2); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_BUILD)/logs/$(1)_$${level}_$${mode}_$$corner.log; \
	  echo "== $(1) $$level $$mode $$corner ($$log)"; \
	  if ! env $(CHECK_ENV) LEVEL=$$level MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/$(1).tcl > $$log 2>&1; then \
	    failed=1; grep -q '^FAIL' $$log || echo "FAIL $(1) stopped, see $$log"; fi; \
	  grep -E '^(PASS|FAIL)' $$log || true; \
	done; done; done; exit $$failed
endef

flat-timing:
	$(call check_sessions,flat_timing,psw_top)

# as the sessions above, but the figures that shift only reports are shown
# beside the judged ones
clock-tree:
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  log=$(CHECK_BUILD)/logs/clock_tree_psw_top_$${mode}_$$corner.log; \
	  echo "== clock_tree psw_top $$mode $$corner ($$log)"; \
	  if ! env $(CHECK_ENV) LEVEL=psw_top MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/clock_tree.tcl > $$log 2>&1; then \
	    failed=1; grep -q '^FAIL' $$log || echo "FAIL clock_tree stopped, see $$log"; fi; \
	  grep -E '^(PASS|FAIL|INFO)' $$log || true; \
	done; done; exit $$failed

clock-slew:
	$(call check_sessions,clock_slew,psw_link psw_top)

# the top's late and early timing models against flat timing at its ports,
# a session for each mode and corner with that mode's and corner's views.
# With CHECK_MODEL_TABLES set to a folder (doc for the committed tables), the
# comparison and the models' clock insertion are also written there, and
# CHECK_TOP_RUN and CHECK_TOP_COMMIT must name the run of the views
CHECK_MODEL_TABLES ?=

.PHONY: model-check test-model-check
model-check:
	@mkdir -p $(CHECK_BUILD)/logs
	@rm -f $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/model_check_$(mode)_$(corner).txt))
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  view=$$(echo $$corner | sed 's/SS/slow/; s/TT/typical/; s/FF/fast/'); \
	  prefix=psw_top$$(test $$mode = func || echo .$$mode); \
	  log=$(CHECK_BUILD)/logs/model_check_psw_top_$${mode}_$$corner.log; \
	  echo "== model_check psw_top $$mode $$corner ($$log)"; \
	  if ! env $(CHECK_ENV) MODE=$$mode CORNER=$$corner OUT=$(CHECK_BUILD) \
	    LATE_MODEL=$(CHECK_TOP_VIEWS)/$$prefix.$$view.lib EARLY_MODEL=$(CHECK_TOP_VIEWS)/$$prefix.$$view.early.lib \
	    $(CHECK_STA) scripts/model_check.tcl > $$log 2>&1; then \
	    failed=1; grep -q '^FAIL' $$log || echo "FAIL model_check stopped, see $$log"; fi; \
	  grep -E '^(PASS|FAIL)' $$log || true; \
	done; done; \
	$(if $(CHECK_MODEL_TABLES),env FIGURES=$(CHECK_BUILD) RUN=$(CHECK_TOP_RUN) COMMIT=$(CHECK_TOP_COMMIT) \
	  CHECK_TABLE=$(CHECK_MODEL_TABLES)/model_check_psw_top.rst INSERTION_TABLE=$(CHECK_MODEL_TABLES)/insertion_psw_top.rst \
	  tclsh scripts/model_tables.tcl || failed=1;) \
	exit $$failed

# the top's slack across the partition boundary read with the partition's
# views against flat timing, on the cell outputs, tod and the status
# outputs, a session for each mode and corner
CHECK_LINK_VIEWS ?= build/psw_link

.PHONY: view-agreement test-view-agreement
view-agreement: CHECK_ENV += LINK_VIEWS=$(CHECK_LINK_VIEWS)
view-agreement:
	$(call check_sessions,view_agreement,psw_top)

# a view that is missing, and one with every tod setup check 200 ps longer,
# on the sign-off layouts
test-view-agreement:
	mkdir -p $(CHECK_TESTS)/views
	if env $(CHECK_ENV) LINK_VIEWS=$(CHECK_TESTS)/no_views MODE=func CORNER=TT OUT=$(CHECK_TESTS) \
	  $(CHECK_STA) scripts/view_agreement.tcl > $(CHECK_TESTS)/view_agreement_missing.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL view_agreement func TT: .*no_views/psw_link.typical.lib is missing' $(CHECK_TESTS)/view_agreement_missing.log
	env VIEW=$(CHECK_LINK_VIEWS)/psw_link.typical.lib RAISE=200 OUT=$(CHECK_TESTS)/views/psw_link.typical.lib \
	  tclsh tests/cases/view_agreement_fault.tcl
	if env $(CHECK_ENV) LINK_VIEWS=$(CHECK_TESTS)/views MODE=func CORNER=TT OUT=$(CHECK_TESTS) \
	  $(CHECK_STA) scripts/view_agreement.tcl > $(CHECK_TESTS)/view_agreement_raised.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL tod *setup func TT .* difference *-[12][0-9][0-9]\.[0-9] ps' $(CHECK_TESTS)/view_agreement_raised.log
	echo "view_agreement caught every planted fault"

# with CHECK_HOLD_TABLES set to a folder (doc for the committed tables), each
# level's account is also written there as hold_account_LEVEL.rst, and each
# level then needs the name and commit of the run its layout came from
CHECK_HOLD_TABLES ?=
CHECK_LINK_RUN ?=
CHECK_LINK_COMMIT ?=
CHECK_TOP_RUN ?=
CHECK_TOP_COMMIT ?=

hold-account:
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=0; \
	for run in "psw_link $(CHECK_LINK_DB) $(CHECK_LINK_REPORT) $(CHECK_LINK_HOLD_PCT) RUN=$(CHECK_LINK_RUN) COMMIT=$(CHECK_LINK_COMMIT)" \
	           "psw_top $(CHECK_TOP_DB) $(CHECK_TOP_REPORT) $(CHECK_TOP_HOLD_PCT) RUN=$(CHECK_TOP_RUN) COMMIT=$(CHECK_TOP_COMMIT)"; do \
	  set -- $$run; \
	  env LEVEL=$$1 DATABASE=$$2 REPORT=$$3 HOLD_LIMIT_PCT=$$4 $$5 $$6 \
	    $(if $(CHECK_HOLD_TABLES),TABLE=$(CHECK_HOLD_TABLES)/hold_account_$$1.rst) $(CHECK_OPENROAD) scripts/hold_account.tcl \
	    > $(CHECK_BUILD)/logs/hold_account_$$1.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|psw_| )' $(CHECK_BUILD)/logs/hold_account_$$1.log || echo "FAIL hold_account $$1 stopped"; \
	done; exit $$failed

define floorplan_figures
	@mkdir -p $(CHECK_BUILD)/logs
	env DATABASE=$(CHECK_TOP_DB) LINK_DATABASE=$(CHECK_LINK_DB) $(CHECK_OPENROAD) scripts/floorplan_figures.tcl \
	  2>&1 | tee $(CHECK_BUILD)/logs/floorplan_figures.log
endef

floorplan-figures:
	$(floorplan_figures)

# stand-ins for the sign-off folders from the placed databases: their
# netlists, and placement estimates in place of extracted parasitics. The
# flow's databases are never prerequisites here, so that no check starts a
# flow stage; a stand-in is made again when its database is newer
CHECK_STANDIN = $(CHECK_BUILD)/standin
CHECK_STANDIN_LINK_ENV = BLOCK=psw_link
CHECK_STANDIN_TOP_ENV = BLOCK=psw_top LINK_LEF=$(CHECK_LINK_LEF) LINK_LIB=$(CHECK_LINK_LIB)

checks-standin:
	@mkdir -p $(CHECK_BUILD)/logs
	@for run in "psw_link $(CHECK_LINK_PLACED) $(CHECK_STANDIN_LINK_ENV)" "psw_top $(CHECK_TOP_PLACED) $(CHECK_STANDIN_TOP_ENV)"; do \
	  set -- $$run; level=$$1; database=$$2; shift 2; \
	  test -f $$database || { echo "FAIL $$database is missing"; exit 1; }; \
	  netlist=$(CHECK_STANDIN)/$$level/layout/final.v; \
	  if [ -f $$netlist ] && [ $$netlist -nt $$database ] && [ $$netlist -nt tests/cases/checks_standin.tcl ]; then continue; fi; \
	  echo "stand-in for $$level from $$database"; \
	  env "$$@" BUILD=$(CHECK_STANDIN) THREADS=4 DATABASE=$$database OUT=$(CHECK_STANDIN)/$$level \
	    $(CHECK_OPENROAD) tests/cases/checks_standin.tcl > $(CHECK_BUILD)/logs/standin_$$level.log 2>&1 \
	    || { echo "FAIL stand-in for $$level, see $(CHECK_BUILD)/logs/standin_$$level.log"; exit 1; }; \
	done

# floorplan figures, flat timing and the top's channels on the placed
# databases, clocks ideal
checks-placed: CHECK_LINK_OUT = $(CHECK_STANDIN)/psw_link
checks-placed: CHECK_TOP_OUT = $(CHECK_STANDIN)/psw_top
checks-placed: CHECK_IDEAL_CLOCKS = 1
checks-placed: CHECK_LINK_DB = $(CHECK_LINK_PLACED)
checks-placed: CHECK_TOP_DB = $(CHECK_TOP_PLACED)
checks-placed: checks-standin
	$(floorplan_figures)
	$(call check_sessions,flat_timing,psw_top)
	env $(CHECK_STANDIN_TOP_ENV) BUILD=$(CHECK_BUILD) THREADS=4 DATABASE=$(CHECK_TOP_PLACED) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(CHECK_BUILD)/logs/check_floorplan_psw_top.log

# each check must fail on a planted fault, with the line that names it
CHECK_TESTS = $(CHECK_BUILD)/tests
CHECK_STANDIN_ENV = LINK_OUT=$(CHECK_STANDIN)/psw_link TOP_OUT=$(CHECK_STANDIN)/psw_top MODE=func CORNER=TT
PLANTED_PASSED = { echo "$@: a planted fault passed"; exit 1; }

test-checks: test-flat-timing test-clock-tree test-clock-slew test-hold-account test-floorplan-figures test-scan-enable-check

test-flat-timing: checks-standin
	mkdir -p $(CHECK_TESTS)/link_out/layout $(CHECK_TESTS)/link_out/parasitics
	ln -sf $(abspath $(CHECK_STANDIN))/psw_link/layout/final.v $(CHECK_TESTS)/link_out/layout/final.v
	ln -sf $(abspath $(CHECK_STANDIN))/psw_link/parasitics/SS.spef $(CHECK_TESTS)/link_out/parasitics/SS.spef
	if env $(CHECK_STANDIN_ENV) LINK_OUT=$(CHECK_TESTS)/link_out $(CHECK_STA) scripts/flat_timing.tcl \
	  > $(CHECK_TESTS)/flat_timing_missing.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL .*TT.spef is missing' $(CHECK_TESTS)/flat_timing_missing.log
	printf 'source constraints/psw_top.func.sdc\nset_disable_timing [get_pins u_link0/no_such_pin]\n' > $(CHECK_TESTS)/unmatched.sdc
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 SDC=$(CHECK_TESTS)/unmatched.sdc $(CHECK_STA) scripts/flat_timing.tcl \
	  > $(CHECK_TESTS)/flat_timing_unmatched.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL .*u_link0/no_such_pin.*not found' $(CHECK_TESTS)/flat_timing_unmatched.log
	printf 'source constraints/psw_top.func.sdc\nset_max_delay 10 -to [get_ports out_valid]\n' > $(CHECK_TESTS)/tight.sdc
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 SDC=$(CHECK_TESTS)/tight.sdc $(CHECK_STA) scripts/flat_timing.tcl \
	  > $(CHECK_TESTS)/flat_timing_tight.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL setup func TT core_clk' $(CHECK_TESTS)/flat_timing_tight.log
	printf 'source constraints/psw_top.func.sdc\ndelete_clock [get_clocks reg_clk]\n' > $(CHECK_TESTS)/unclocked.sdc
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 SDC=$(CHECK_TESTS)/unclocked.sdc $(CHECK_STA) scripts/flat_timing.tcl \
	  > $(CHECK_TESTS)/flat_timing_unclocked.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL func TT: u_registers\..*/CLK is unclocked' $(CHECK_TESTS)/flat_timing_unclocked.log
	echo "flat_timing caught every planted fault"

test-clock-tree: checks-standin
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 $(CHECK_STA) scripts/clock_tree.tcl \
	  > $(CHECK_TESTS)/clock_tree_ideal.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL .*clocks are ideal' $(CHECK_TESTS)/clock_tree_ideal.log
	if env $(CHECK_STANDIN_ENV) $(CHECK_STA) scripts/clock_tree.tcl \
	  > $(CHECK_TESTS)/clock_tree_untreed.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL func TT skew u_link0 rx0_clk' $(CHECK_TESTS)/clock_tree_untreed.log
	if env $(CHECK_STANDIN_ENV) MODE=shift SDC=tests/cases/clock_tree_late_reg.sdc $(CHECK_STA) scripts/clock_tree.tcl \
	  > $(CHECK_TESTS)/clock_tree_late_reg.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^INFO shift TT tree top *reg_clk .*offset from core *+200.0 ps' $(CHECK_TESTS)/clock_tree_late_reg.log
	grep '^FAIL shift TT skew scan_clk across every tree *200.0 ps' $(CHECK_TESTS)/clock_tree_late_reg.log
	echo "clock_tree caught every planted fault"

# the stand-in has no tree, so a limit that a tree exceeds is planted on the
# partition's sign-off layout
CHECK_SLEW_ENV = LEVEL=psw_link OUT=$(CHECK_TESTS)

test-clock-slew: checks-standin
	mkdir -p $(CHECK_TESTS)
	sed '/set_max_transition.*-clock_path/d' constraints/psw_link.func.sdc > $(CHECK_TESTS)/slew_none.sdc
	if env $(CHECK_STANDIN_ENV) $(CHECK_SLEW_ENV) SDC=$(CHECK_TESTS)/slew_none.sdc $(CHECK_STA) scripts/clock_slew.tcl \
	  > $(CHECK_TESTS)/clock_slew_none.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL clock slew func TT: no clock-path slew limit' $(CHECK_TESTS)/clock_slew_none.log
	printf 'source $(CHECK_TESTS)/slew_none.sdc\nset_max_transition -clock_path 60 [all_clocks]\n' > $(CHECK_TESTS)/slew_limit.sdc
	if env $(CHECK_STANDIN_ENV) $(CHECK_SLEW_ENV) IDEAL_CLOCKS=1 SDC=$(CHECK_TESTS)/slew_limit.sdc $(CHECK_STA) scripts/clock_slew.tcl \
	  > $(CHECK_TESTS)/clock_slew_ideal.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL clock slew func TT: the clocks are ideal' $(CHECK_TESTS)/clock_slew_ideal.log
	if env $(CHECK_STANDIN_ENV) $(CHECK_SLEW_ENV) SDC=$(CHECK_TESTS)/slew_limit.sdc $(CHECK_STA) scripts/clock_slew.tcl \
	  > $(CHECK_TESTS)/clock_slew_untreed.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL clock slew func TT core_clk: no tree' $(CHECK_TESTS)/clock_slew_untreed.log
	grep '^FAIL clock slew func TT rx_clk: no tree' $(CHECK_TESTS)/clock_slew_untreed.log
	printf 'source $(CHECK_TESTS)/slew_none.sdc\nset_max_transition -clock_path 25 [all_clocks]\n' > $(CHECK_TESTS)/slew_tight.sdc
	if env LINK_OUT=$(CHECK_LINK_OUT) TOP_OUT=$(CHECK_TOP_OUT) MODE=func CORNER=TT $(CHECK_SLEW_ENV) SDC=$(CHECK_TESTS)/slew_tight.sdc \
	  $(CHECK_STA) scripts/clock_slew.tcl > $(CHECK_TESTS)/clock_slew_tight.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL clock slew func TT rx_clk: worst .* limit 25.0 ps, [1-9][0-9]* of [0-9]* pins over' $(CHECK_TESTS)/clock_slew_tight.log
	grep '^PASS clock slew func TT netlist' $(CHECK_TESTS)/clock_slew_tight.log
	echo "clock_slew caught every planted fault"

test-hold-account:
	mkdir -p $(CHECK_TESTS)
	env DATABASE=$(CHECK_LINK_PLACED) OUT=$(CHECK_TESTS)/hold.odb $(CHECK_OPENROAD) tests/cases/hold_account_faults.tcl \
	  > $(CHECK_TESTS)/hold_faults.log 2>&1
	printf '{"checks": {"slack": {"figures": {"hold_slack_func_SS_ns": {"value": 0.012}, "hold_slack_func_TT_ns": {"value": 0.008}}}}}\n' \
	  > $(CHECK_TESTS)/report_partial.json
	rm -f $(CHECK_TESTS)/hold_account*.rst
	if env LEVEL=psw_link DATABASE=$(CHECK_TESTS)/hold.odb REPORT=$(CHECK_TESTS)/report_partial.json \
	  HOLD_LIMIT_PCT=$(CHECK_LINK_HOLD_PCT) TABLE=$(CHECK_TESTS)/hold_account.rst RUN=planted COMMIT=none \
	  $(CHECK_OPENROAD) scripts/hold_account.tcl > $(CHECK_TESTS)/hold_account.log 2>&1; then $(PLANTED_PASSED); fi
	for fault in "psw_link hold cells" ".*has no hold_slack_func_FF_ns"; do \
	  grep "^FAIL $$fault" $(CHECK_TESTS)/hold_account.log || { echo "missed: $$fault"; exit 1; }; done
	grep -A1 'Worst hold slack in ``func`` at FF' $(CHECK_TESTS)/hold_account.rst | grep 'not in the sign-off report'
	{ printf '{"figures": {'; for key in func_SS func_TT func_FF shift_SS shift_TT shift_FF; do \
	  printf '"hold_slack_%s_ns": 0.010, ' $$key; done; printf '"hold_slack_ns": 0.010}}\n'; } > $(CHECK_TESTS)/report_full.json
	if env LEVEL=psw_link DATABASE=$(CHECK_LINK_PLACED) REPORT=$(CHECK_TESTS)/report_full.json \
	  HOLD_LIMIT_PCT=$(CHECK_LINK_HOLD_PCT) TABLE=$(CHECK_TESTS)/hold_account_uncommitted.rst RUN=planted \
	  $(CHECK_OPENROAD) scripts/hold_account.tcl > $(CHECK_TESTS)/hold_account_uncommitted.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL psw_link: COMMIT is not set' $(CHECK_TESTS)/hold_account_uncommitted.log
	test ! -e $(CHECK_TESTS)/hold_account_uncommitted.rst
	env LEVEL=psw_link DATABASE=$(CHECK_LINK_PLACED) REPORT=$(CHECK_TESTS)/report_full.json \
	  HOLD_LIMIT_PCT=$(CHECK_LINK_HOLD_PCT) TABLE=$(CHECK_TESTS)/hold_account_committed.rst RUN=planted COMMIT=none \
	  $(CHECK_OPENROAD) scripts/hold_account.tcl > $(CHECK_TESTS)/hold_account_committed.log 2>&1
	head -n 1 $(CHECK_TESTS)/hold_account_committed.rst | grep -x '.. generated by scripts/hold_account.tcl from run planted at commit none'
	echo "hold_account caught every planted fault"

test-model-check: checks-standin
	mkdir -p $(CHECK_TESTS)
	if env $(CHECK_STANDIN_ENV) LATE_MODEL=$(CHECK_TESTS)/no_model.lib EARLY_MODEL=$(CHECK_TESTS)/no_model.early.lib OUT=$(CHECK_TESTS) \
	  $(CHECK_STA) scripts/model_check.tcl > $(CHECK_TESTS)/model_check_missing.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL model_check func TT: late model .*no_model.lib is missing' $(CHECK_TESTS)/model_check_missing.log
	env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 OUT=$(CHECK_TESTS) $(CHECK_STA) tests/cases/model_check_faults.tcl \
	  > $(CHECK_TESTS)/model_check_faults.log 2>&1
	if env $(CHECK_STANDIN_ENV) MODE=shift LATE_MODEL=$(CHECK_TESTS)/model_written.lib EARLY_MODEL=$(CHECK_TESTS)/no_model.early.lib \
	  OUT=$(CHECK_TESTS) $(CHECK_STA) scripts/model_check.tcl > $(CHECK_TESTS)/model_check_missing_shift.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL model_check shift TT: early model .*no_model.early.lib is missing' $(CHECK_TESTS)/model_check_missing_shift.log
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 LATE_MODEL=$(CHECK_TESTS)/model_planted.lib EARLY_MODEL=$(CHECK_TESTS)/model_planted.early.lib \
	  OUT=$(CHECK_TESTS) $(CHECK_STA) scripts/model_check.tcl > $(CHECK_TESTS)/model_check_planted.log 2>&1; then $(PLANTED_PASSED); fi
	grep -E '^FAIL func TT setup +core_clk tod .* worst +\+(49|50|51)\.[0-9] ps \(tod\[0\] rise\)' $(CHECK_TESTS)/model_check_planted.log
	grep '^FAIL model_check func TT: hold core_clk ^ tod\[1\] rise has no figure in the model' $(CHECK_TESTS)/model_check_planted.log
	grep '^FAIL model_check func TT: hold core_clk ^ tod\[1\] rise is in the late model only' $(CHECK_TESTS)/model_check_planted.log
	grep '^FAIL func TT output_min *core_clk out_valid .* worst  *+[0-9.]* ps (out_valid rise)  1 over' $(CHECK_TESTS)/model_check_planted.log
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 LATE_MODEL=$(CHECK_TESTS)/model_variable.lib EARLY_MODEL=$(CHECK_TESTS)/model_written.early.lib \
	  OUT=$(CHECK_TESTS)/variable $(CHECK_STA) scripts/model_check.tcl > $(CHECK_TESTS)/model_check_variable.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL model_check func TT: .*model_variable.lib: the .* table of .* is not over constrained_pin_transition' $(CHECK_TESTS)/model_check_variable.log
	if env FIGURES=$(CHECK_TESTS) RUN=planted COMMIT=none CHECK_TABLE=$(CHECK_TESTS)/model_check.rst \
	  INSERTION_TABLE=$(CHECK_TESTS)/insertion.rst tclsh scripts/model_tables.tcl > $(CHECK_TESTS)/model_tables_missing.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL model_tables: .*model_check_shift_SS.txt is missing' $(CHECK_TESTS)/model_tables_missing.log
	mkdir -p $(CHECK_TESTS)/figures
	for name in func_SS func_TT func_FF shift_SS shift_TT shift_FF; do \
	  cp $(CHECK_TESTS)/model_check_func_TT.txt $(CHECK_TESTS)/figures/model_check_$$name.txt; done
	env FIGURES=$(CHECK_TESTS)/figures RUN=planted COMMIT=none CHECK_TABLE=$(CHECK_TESTS)/model_check.rst \
	  INSERTION_TABLE=$(CHECK_TESTS)/insertion.rst tclsh scripts/model_tables.tcl
	head -n 1 $(CHECK_TESTS)/model_check.rst | grep -x '.. generated by scripts/model_tables.tcl from run planted at commit none'
	grep -A5 'Input setup, late model' $(CHECK_TESTS)/model_check.rst | grep -A3 '``tod``' | grep -E '\+(49|50|51)\.[0-9], 1 over'
	echo "model_check caught every planted fault"

test-floorplan-figures:
	mkdir -p $(CHECK_TESTS)
	env LINK_DATABASE=$(CHECK_LINK_PLACED) LINK_OUT=$(CHECK_TESTS)/floorplan_link.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_figures_faults.tcl > $(CHECK_TESTS)/floorplan_faults.log 2>&1
	if env DATABASE=$(CHECK_TOP_PLACED) LINK_DATABASE=$(CHECK_TESTS)/floorplan_link.odb \
	  $(CHECK_OPENROAD) scripts/floorplan_figures.tcl > $(CHECK_TESTS)/floorplan_figures.log 2>&1; then $(PLANTED_PASSED); fi
	for fault in "SLVT" "partition utilization"; do \
	  grep "^FAIL $$fault" $(CHECK_TESTS)/floorplan_figures.log || { echo "missed: $$fault"; exit 1; }; done
	echo "floorplan_figures caught every planted fault"

# the shift mode's hold false path to every synchronizer's first stage
# holds only while each first stage's scan enable follows scan_en, which
# this proves on the final databases of both levels
.PHONY: scan-enable-check test-scan-enable-check
scan-enable-check:
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=0; for run in "psw_link $(CHECK_LINK_DB)" "psw_top $(CHECK_TOP_DB)"; do \
	  set -- $$run; log=$(CHECK_BUILD)/logs/scan_enable_$$1.log; \
	  echo "== scan_enable_check $$1 ($$log)"; \
	  if ! env LEVEL=$$1 DATABASE=$$2 $(CHECK_OPENROAD) scripts/scan_enable_check.tcl > $$log 2>&1; then \
	    failed=1; grep -q '^FAIL' $$log || echo "FAIL scan_enable_check $$1 stopped, see $$log"; fi; \
	  grep -E '^(PASS|FAIL)' $$log || true; \
	done; exit $$failed

# copies of both databases with an inverter, a gate and a tie on scan
# enables and a first stage without scan, each reported by name, and a
# scan cell whose enable selects D
test-scan-enable-check:
	@mkdir -p $(CHECK_TESTS)
	@for run in "psw_link $(CHECK_LINK_DB)" "psw_top $(CHECK_TOP_DB)"; do \
	  set -- $$run; faulty=$(CHECK_TESTS)/scan_enable_$$1; \
	  env LEVEL=$$1 DATABASE=$$2 OUT=$$faulty.odb EXPECTED=$$faulty.expected $(CHECK_OPENROAD) \
	    tests/cases/scan_enable_faults.tcl > $$faulty.plant.log 2>&1; \
	  if env LEVEL=$$1 DATABASE=$$faulty.odb $(CHECK_OPENROAD) scripts/scan_enable_check.tcl > $$faulty.log 2>&1; then \
	    $(PLANTED_PASSED); fi; \
	  while read -r line; do grep -F -- "$$line" $$faulty.log || { echo "missed: $$line"; exit 1; }; done < $$faulty.expected; \
	  if [ "$$(grep -c "^FAIL $$1 " $$faulty.log)" != "$$(wc -l < $$faulty.expected)" ]; then \
	    echo "scan_enable_check failed an unplanted first stage of $$1"; exit 1; fi; \
	  grep "^FAIL $$1:" $$faulty.log; \
	done
	@sed 's/(!D \* !SE) + (!D \* !SI) + (SE \* !SI)/(!D * SE) + (!D * !SI) + (!SE * !SI)/' \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib > $(CHECK_TESTS)/scan_enable_inverted.lib
	@if env LEVEL=psw_link DATABASE=$(CHECK_LINK_DB) SCAN_CELL_LIBERTY=$(CHECK_TESTS)/scan_enable_inverted.lib \
	  $(CHECK_OPENROAD) scripts/scan_enable_check.tcl > $(CHECK_TESTS)/scan_enable_inverted.log 2>&1; then $(PLANTED_PASSED); fi
	@grep -m 1 '^FAIL psw_link .*: next_state ".*" of SDFHx1_ASAP7_75t_R does not take D with SE low' $(CHECK_TESTS)/scan_enable_inverted.log
	@echo "scan_enable_check caught every planted fault"
