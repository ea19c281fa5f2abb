# Checks beside the sign-off command: four-state reset, scan shift and flat timing

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
FLAT_THREADS ?= 4
CHECK_ROW_DIR := $(BUILD)/spb_row
CHECK_TOP_DIR := $(BUILD)/spb_top

.PHONY: check-four-state check-scan-shift check-flat-timing checks-selftest size-top
.PHONY: selftest-four-state selftest-scan-shift selftest-flat-timing selftest-plan-pins

# four-state reset on the RTL, or on the synthesized or final netlists of both levels
FOUR_STATE_VIEW ?= rtl
FOUR_STATE_SOURCES_rtl := $(RTL)
FOUR_STATE_SOURCES_synth := $(CHECK_TOP_DIR)/synth.v $(CHECK_ROW_DIR)/synth.v
FOUR_STATE_SOURCES_final := $(CHECK_TOP_DIR)/final.v $(CHECK_ROW_DIR)/final.v

check-four-state:
	@test -n "$(FOUR_STATE_SOURCES_$(FOUR_STATE_VIEW))" || \
	  { echo "FOUR-STATE FAIL: FOUR_STATE_VIEW must be rtl, synth or final"; exit 1; }
	checks/four_state.sh $(CHECKS_DIR)/four_state_$(FOUR_STATE_VIEW) $(FOUR_STATE_SOURCES_$(FOUR_STATE_VIEW))

# scan shift through the four chains of the routed row, or of the assembled top
SCAN_LEVEL ?= row
SCAN_ROW_NETLIST ?= $(CHECK_ROW_DIR)/final.v
SCAN_ROW_CHAINS ?= $(CHECK_ROW_DIR)/scan_chains.txt
SCAN_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final.v
SCAN_TOP_CHAINS ?= $(CHECK_TOP_DIR)/scan_chains.txt
SCAN_ARGUMENTS_row := $(SCAN_ROW_NETLIST) $(SCAN_ROW_CHAINS)
SCAN_ARGUMENTS_top := $(SCAN_ROW_NETLIST) $(SCAN_ROW_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS)

check-scan-shift:
	@test -n "$(SCAN_ARGUMENTS_$(SCAN_LEVEL))" || { echo "SCAN SHIFT FAIL: SCAN_LEVEL must be row or top"; exit 1; }
	THREADS=$(CHECK_THREADS) checks/scan_shift.sh $(CHECKS_DIR)/scan_$(SCAN_LEVEL) $(SCAN_ARGUMENTS_$(SCAN_LEVEL))

# flat timing of both levels, every mode at the slow and fast corners; the trial
# view reads the synthesized netlists with ideal clocks and no parasitics
FLAT_VIEW ?= final
FLAT_ENV_final := VIEW=final ROW_NETLIST=$(CHECK_ROW_DIR)/final.v TOP_NETLIST=$(CHECK_TOP_DIR)/final.v \
  ROW_SPEF_STEM=$(CHECK_ROW_DIR)/final TOP_SPEF_STEM=$(CHECK_TOP_DIR)/final
FLAT_ENV_trial := VIEW=trial ROW_NETLIST=$(CHECK_ROW_DIR)/synth.v TOP_NETLIST=$(CHECK_TOP_DIR)/synth.v

check-flat-timing:
	@test -n "$(FLAT_ENV_$(FLAT_VIEW))" || { echo "FLAT TIMING FAIL: FLAT_VIEW must be final or trial"; exit 1; }
	$(FLAT_ENV_$(FLAT_VIEW)) THREADS=$(FLAT_THREADS) checks/flat_timing.sh $(CHECKS_DIR)/flat_$(FLAT_VIEW)

# cells and area of each unit of the top, synthesized with its hierarchy kept
size-top:
	mkdir -p $(CHECKS_DIR)/top_size
	OUT=$(CHECKS_DIR)/top_size RTL="$(RTL)" SRAMS=$(SRAM) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) THREADS=$(CHECK_THREADS) \
	  yosys -q -l $(CHECKS_DIR)/top_size/size.log -c checks/top_size.tcl
	@cat $(CHECKS_DIR)/top_size/top_size.txt

# Nets across the spine and each bank channel against the free tracks of each layer, on a
# floorplan or a placed or globally routed top
TRACK_DB ?= $(CHECK_TOP_DIR)/global_route.odb
TRACK_DIR := $(CHECKS_DIR)/track_budget

.PHONY: check-track-budget selftest-track-budget

check-track-budget:
	@test -f $(TRACK_DB) || { echo "TRACK BUDGET FAIL: no database $(TRACK_DB)"; exit 1; }
	mkdir -p $(TRACK_DIR)
	TRACK_DB=$(TRACK_DB) openroad -no_init -threads $(CHECK_THREADS) -exit checks/track_budget.tcl 2>&1 | tee $(TRACK_DIR)/report.txt

# Each check must fail on its own bad input, with the message that names the fault.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

checks-selftest: selftest-four-state selftest-scan-shift selftest-flat-timing selftest-plan-pins

selftest-four-state:
	rm -rf $(SELFTEST_DIR)/four_state
	mkdir -p $(SELFTEST_DIR)/four_state
	cp -r rtl $(SELFTEST_DIR)/four_state/rtl
	patch -p1 -s -d $(SELFTEST_DIR)/four_state < tests/cases/checks_four_state_no_reset.patch
	! checks/four_state.sh $(SELFTEST_DIR)/four_state/run $(addprefix $(SELFTEST_DIR)/four_state/,$(RTL)) \
	  > $(SELFTEST_DIR)/four_state.log 2>&1
	grep -q '^fit_req_ready is unknown' $(SELFTEST_DIR)/four_state.log
	grep -q '^FOUR-STATE FAIL' $(SELFTEST_DIR)/four_state.log
	@echo "four-state check failed on the RTL without the holding register's reset, as it must"

# The scan bad input bypasses one flip-flop in the middle of chain 2.
selftest-scan-shift:
	mkdir -p $(SELFTEST_DIR)/scan
	python3 tests/cases/checks_break_chain.py $(SCAN_ROW_NETLIST) $(SCAN_ROW_CHAINS) $(SELFTEST_DIR)/scan/broken.v \
	  | tee $(SELFTEST_DIR)/scan/broken.txt
	! THREADS=$(CHECK_THREADS) checks/scan_shift.sh $(SELFTEST_DIR)/scan/run $(SELFTEST_DIR)/scan/broken.v \
	  $(SCAN_ROW_CHAINS) > $(SELFTEST_DIR)/scan.log 2>&1
	grep -q "^chain 2 is $$(grep -o '[0-9]* long$$' $(SELFTEST_DIR)/scan/broken.txt | cut -d' ' -f1) flip-flops long" \
	  $(SELFTEST_DIR)/scan.log
	grep -q '^SCAN SHIFT FAIL' $(SELFTEST_DIR)/scan.log
	@echo "scan shift check failed on the netlist with a bypassed flip-flop, as it must"

# The shift constraints with a period of 1 ns in place of 40 must fail setup, where the
# same session with the true period does not.
FLAT_SELFTEST_VIEW ?= trial

selftest-flat-timing:
	mkdir -p $(SELFTEST_DIR)/flat
	sed 's/-period 40.0 /-period 1.0 /' constraints/spb_top_shift.sdc > $(SELFTEST_DIR)/flat/short_period.sdc
	! cmp -s constraints/spb_top_shift.sdc $(SELFTEST_DIR)/flat/short_period.sdc
	$(FLAT_ENV_$(FLAT_SELFTEST_VIEW)) THREADS=$(FLAT_THREADS) \
	  checks/flat_timing.sh $(SELFTEST_DIR)/flat/true shift slow > $(SELFTEST_DIR)/flat_true.log 2>&1 || true
	grep -q '^shift slow .*setup WNS' $(SELFTEST_DIR)/flat_true.log
	! grep -q 'setup slack is negative' $(SELFTEST_DIR)/flat_true.log
	! $(FLAT_ENV_$(FLAT_SELFTEST_VIEW)) SDC=$(SELFTEST_DIR)/flat/short_period.sdc THREADS=$(FLAT_THREADS) \
	  checks/flat_timing.sh $(SELFTEST_DIR)/flat/short shift slow > $(SELFTEST_DIR)/flat_short.log 2>&1
	grep -q '^FLAT TIMING FAIL shift slow: setup slack is negative' $(SELFTEST_DIR)/flat_short.log
	@echo "flat timing check failed on the cut shift period, as it must"

# The pin bad input swaps fit_req_valid with clk on the north edge and moves cfg_req to the
# south edge. The final plan check must pass the pins of the true database and give exactly
# these three pin lines on the copy.
PLAN_PINS_SELFTEST_ODB ?= $(BUILD)/spb_top/final.odb
PLAN_PINS_DIR := $(SELFTEST_DIR)/plan_pins
PLAN_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

selftest-plan-pins:
	mkdir -p $(PLAN_PINS_DIR)
	@test -f $(PLAN_PINS_SELFTEST_ODB) || { echo "PLAN FINAL FAIL: missing $(PLAN_PINS_SELFTEST_ODB)"; exit 1; }
	IN=$(PLAN_PINS_SELFTEST_ODB) DESIGN=spb_top OUT=$(PLAN_PINS_DIR)/true.txt \
	  $(PLAN_OPENROAD) checks/plan_final.tcl > $(PLAN_PINS_DIR)/true.log 2>&1 || true
	grep -q '^PLAN FINAL PASS: .* pins on their edges in the order of the pin specification$$' $(PLAN_PINS_DIR)/true.txt
	IN=$(PLAN_PINS_SELFTEST_ODB) OUT=$(PLAN_PINS_DIR)/bad.odb \
	  $(PLAN_OPENROAD) tests/cases/checks_plan_pin_order.tcl > $(PLAN_PINS_DIR)/bad.log 2>&1
	! IN=$(PLAN_PINS_DIR)/bad.odb DESIGN=spb_top OUT=$(PLAN_PINS_DIR)/bad.txt \
	  $(PLAN_OPENROAD) checks/plan_final.tcl > $(PLAN_PINS_DIR)/bad_check.log 2>&1
	grep -q '^PLAN FINAL FAIL: north pin clk (position [0-9]*) lies west of fit_req_ready ' $(PLAN_PINS_DIR)/bad.txt
	grep -q '^PLAN FINAL FAIL: north pin fit_event_done (position [0-9]*) lies west of fit_req_valid ' $(PLAN_PINS_DIR)/bad.txt
	grep -q '^PLAN FINAL FAIL: pin cfg_req is on the south edge, not west$$' $(PLAN_PINS_DIR)/bad.txt
	test "$$(grep -c '^PLAN FINAL FAIL: .*pin' $(PLAN_PINS_DIR)/bad.txt)" -eq 3
	@echo "final plan check failed on the top with two north pins swapped and cfg_req on the south edge, as it must"

# The southern west bank channel, which passes on the true database, must fail once a routing
# obstruction narrows it to a fifth of its height beside its mouth.
checks-selftest: selftest-track-budget

selftest-track-budget:
	@test -f $(TRACK_DB) || { echo "TRACK BUDGET FAIL: no database $(TRACK_DB)"; exit 1; }
	mkdir -p $(SELFTEST_DIR)/track_budget
	TRACK_DB=$(TRACK_DB) openroad -no_init -threads $(CHECK_THREADS) -exit checks/track_budget.tcl > $(SELFTEST_DIR)/track_budget/true.log 2>&1 || true
	grep -q '^W3, banks 6, 7 .* pass$$' $(SELFTEST_DIR)/track_budget/true.log
	IN=$(TRACK_DB) OUT=$(SELFTEST_DIR)/track_budget/narrow.odb \
	  openroad -no_init -threads $(CHECK_THREADS) -exit tests/cases/checks_track_budget_narrow_channel.tcl > $(SELFTEST_DIR)/track_budget/edit.log 2>&1
	! TRACK_DB=$(SELFTEST_DIR)/track_budget/narrow.odb openroad -no_init -threads $(CHECK_THREADS) -exit checks/track_budget.tcl \
	  > $(SELFTEST_DIR)/track_budget/narrow.log 2>&1
	grep -q '^TRACK BUDGET FAIL: W3, banks 6, 7 needs' $(SELFTEST_DIR)/track_budget/narrow.log
	@echo "track budget failed on the narrowed bank channel, as it must"

# Tie nets against their tie cell's max_capacitance at slow, the pins' own load included. The
# timer skips constant nets, so neither the flow's repair nor sign-off sees them.
TIE_LEVEL ?= spb_row
TIE_DB ?= $(BUILD)/$(TIE_LEVEL)/final.odb
TIE_SPEF ?= $(BUILD)/$(TIE_LEVEL)/final_slow.spef
TIE_DIR = $(CHECKS_DIR)/tie_load_$(TIE_LEVEL)
TIE_KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIE_LIBERTY_spb_row := $(TIE_KIT_LIBERTY)
TIE_LIBERTY_spb_top := $(TIE_KIT_LIBERTY) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(ROW_VIEWS)/spb_row_slow.lib
TIE_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-tie-load selftest-tie-load

check-tie-load:
	@test -n "$(TIE_LIBERTY_$(TIE_LEVEL))" || { echo "TIE LOAD FAIL: TIE_LEVEL must be spb_row or spb_top"; exit 1; }
	mkdir -p $(TIE_DIR)
	rm -f $(TIE_DIR)/ties.tsv
	TIE_DB=$(TIE_DB) TIE_LIBERTY="$(TIE_LIBERTY_$(TIE_LEVEL))" TIE_TABLE=$(TIE_DIR)/ties.tsv \
	  $(TIE_OPENROAD) checks/tie_load.tcl > $(TIE_DIR)/ties.log 2>&1 || \
	  { grep '^TIE LOAD FAIL' $(TIE_DIR)/ties.log || echo "TIE LOAD FAIL: tie nets not read, see $(TIE_DIR)/ties.log"; exit 1; }
	python3 checks/tie_load.py --table $(TIE_DIR)/ties.tsv --spef $(TIE_SPEF) --design $(TIE_LEVEL) \
	  --out $(TIE_DIR)/report.txt

# The bad input's low net carries eight sg13g2_buf_16 inputs (138 fF) and 180 fF of wire, each
# under 300 fF alone, and its high net 25 fF. The check must fail the low net alone, then fail
# on the same parasitics without the high net and with a capacitance that lacks its value.
TIE_SELFTEST_DIR := $(SELFTEST_DIR)/tie_load
TIE_CASE := tests/cases/checks_tie_load_over

checks-selftest: selftest-tie-load

selftest-tie-load:
	mkdir -p $(TIE_SELFTEST_DIR)
	OUT=$(TIE_SELFTEST_DIR)/case.odb $(TIE_OPENROAD) $(TIE_CASE).tcl > $(TIE_SELFTEST_DIR)/case.log 2>&1
	! $(MAKE) --no-print-directory check-tie-load TIE_LEVEL=spb_row TIE_DIR=$(TIE_SELFTEST_DIR)/over \
	  TIE_DB=$(TIE_SELFTEST_DIR)/case.odb TIE_SPEF=$(TIE_CASE).spef > $(TIE_SELFTEST_DIR)/over.log 2>&1
	grep -q '^TIE LOAD FAIL: net low, tie cell sg13g2_tielo (low_tie), 318\.2 fF (pins 138\.2 fF, wire 180\.0 fF, 8 loads) against max_capacitance 300 fF at slow$$' \
	  $(TIE_SELFTEST_DIR)/over/report.txt
	test "$$(grep -c '^TIE LOAD FAIL: net ' $(TIE_SELFTEST_DIR)/over/report.txt)" -eq 1
	grep -q '^TIE LOAD FAIL: 1 of 2 tie nets ' $(TIE_SELFTEST_DIR)/over/report.txt
	sed '/^\*D_NET \*2 /,/^\*END/d' $(TIE_CASE).spef > $(TIE_SELFTEST_DIR)/no_high.spef
	! python3 checks/tie_load.py --table $(TIE_SELFTEST_DIR)/over/ties.tsv --spef $(TIE_SELFTEST_DIR)/no_high.spef \
	  --design tie_case --out $(TIE_SELFTEST_DIR)/no_high.txt > /dev/null
	grep -q '^TIE LOAD FAIL: net high of high_tie has no parasitics in ' $(TIE_SELFTEST_DIR)/no_high.txt
	sed 's/^\*CAP$$/*CAP\n1 *3:L_LO/' $(TIE_CASE).spef > $(TIE_SELFTEST_DIR)/unread.spef
	! python3 checks/tie_load.py --table $(TIE_SELFTEST_DIR)/over/ties.tsv --spef $(TIE_SELFTEST_DIR)/unread.spef \
	  --design tie_case --out $(TIE_SELFTEST_DIR)/unread.txt > /dev/null
	grep -q '^TIE LOAD FAIL: .*unread.spef:[0-9]*: not read: 1 \*3:L_LO$$' $(TIE_SELFTEST_DIR)/unread.txt
	@echo "tie load check failed on the overloaded tie net, on a net without parasitics and on an unread line, as it must"
