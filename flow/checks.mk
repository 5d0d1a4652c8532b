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
CHECK_ENV = LINK_OUT=$(CHECK_LINK_OUT) TOP_OUT=$(CHECK_TOP_OUT) IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS)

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
	  grep -E '^(PASS|FAIL)|^no clock' $$log || true; \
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

# the top's timing model against flat timing at its ports, a session for
# each corner with that corner's view
.PHONY: model-check test-model-check
model-check:
	@mkdir -p $(CHECK_BUILD)/logs
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  view=$$(echo $$corner | sed 's/SS/slow/; s/TT/typical/; s/FF/fast/'); \
	  log=$(CHECK_BUILD)/logs/model_check_psw_top_func_$$corner.log; \
	  echo "== model_check psw_top func $$corner ($$log)"; \
	  if ! env $(CHECK_ENV) MODE=func CORNER=$$corner MODEL=$(CHECK_TOP_VIEWS)/psw_top.$$view.lib OUT=$(CHECK_BUILD) \
	    $(CHECK_STA) scripts/model_check.tcl > $$log 2>&1; then \
	    failed=1; grep -q '^FAIL' $$log || echo "FAIL model_check stopped, see $$log"; fi; \
	  grep -E '^(PASS|FAIL)' $$log || true; \
	done; exit $$failed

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

test-checks: test-flat-timing test-clock-tree test-clock-slew test-hold-account test-floorplan-figures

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

test-clock-slew: checks-standin
	env $(CHECK_STANDIN_ENV) LEVEL=psw_link $(CHECK_STA) scripts/clock_slew.tcl > $(CHECK_TESTS)/clock_slew_plain.log 2>&1
	grep '^no clock-path slew limit in the SDC' $(CHECK_TESTS)/clock_slew_plain.log
	printf 'source constraints/psw_link.func.sdc\nset_max_transition -clock_path 60 [get_clocks core_clk]\n' > $(CHECK_TESTS)/slew_limit.sdc
	if env $(CHECK_STANDIN_ENV) LEVEL=psw_link SDC=$(CHECK_TESTS)/slew_limit.sdc $(CHECK_STA) scripts/clock_slew.tcl \
	  > $(CHECK_TESTS)/clock_slew_limit.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL clock slew func TT core_clk' $(CHECK_TESTS)/clock_slew_limit.log
	echo "clock_slew caught the planted limit"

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
	if env $(CHECK_STANDIN_ENV) MODEL=$(CHECK_TESTS)/no_model.lib OUT=$(CHECK_TESTS) $(CHECK_STA) scripts/model_check.tcl \
	  > $(CHECK_TESTS)/model_check_missing.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL model_check TT: model .*no_model.lib is missing' $(CHECK_TESTS)/model_check_missing.log
	env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 OUT=$(CHECK_TESTS) $(CHECK_STA) tests/cases/model_check_faults.tcl \
	  > $(CHECK_TESTS)/model_check_faults.log 2>&1
	if env $(CHECK_STANDIN_ENV) IDEAL_CLOCKS=1 MODEL=$(CHECK_TESTS)/model_planted.lib OUT=$(CHECK_TESTS) $(CHECK_STA) scripts/model_check.tcl \
	  > $(CHECK_TESTS)/model_check_planted.log 2>&1; then $(PLANTED_PASSED); fi
	grep '^FAIL func TT core_clk setup .* worst  *+50.0 ps (tod\[0\] rise)' $(CHECK_TESTS)/model_check_planted.log
	grep '^FAIL model_check TT: hold core_clk ^ tod\[1\] rise has no figure in the model' $(CHECK_TESTS)/model_check_planted.log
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
