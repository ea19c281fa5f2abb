# Bus plan of the routed top: cycle budgets, partition port delays at every copy, segment slack,
# and each segment's layers, feedthrough, stations and repeaters in both databases

BUILD ?= build
BUS_PLAN_DIR ?= $(BUILD)/checks/bus_plan

# BUS_PLAN_VIEW=estimate reads global route's database with estimated parasitics instead of
# the finals, for development only. It never passes.
BUS_PLAN_VIEW ?= final
BUS_PLAN_TOP_DB ?= $(BUILD)/spb_top/$(if $(filter estimate,$(BUS_PLAN_VIEW)),global_route,final).odb
BUS_PLAN_ROW_DB ?= $(BUILD)/spb_row/final.odb
BUS_PLAN_TOP_NETLIST ?= $(BUILD)/spb_top/final.v
BUS_PLAN_TOP_SPEF ?= $(BUILD)/spb_top/final_slow.spef
BUS_PLAN_MODES ?= func shift

BUS_PLAN_ENV = VIEW=$(BUS_PLAN_VIEW) MODES="$(BUS_PLAN_MODES)" THREADS=2 \
  SRAMS=$(or $(SRAM),RM_IHPSG13_1P_256x32_c2_bm_bist) ROW_VIEWS=$(or $(ROW_VIEWS),$(BUILD)/spb_row/final_views) \
  ROW_NETLIST=$(BUILD)/spb_row/final.v ROW_SPEF=$(BUILD)/spb_row/final_slow.spef \
  TOP_NETLIST=$(BUS_PLAN_TOP_NETLIST) TOP_SPEF=$(BUS_PLAN_TOP_SPEF) TOP_DB=$(BUS_PLAN_TOP_DB) ROW_DB=$(BUS_PLAN_ROW_DB)

.PHONY: check-bus-plan selftest-bus-plan

check-bus-plan:
	$(BUS_PLAN_ENV) checks/bus_plan.sh $(BUS_PLAN_DIR)

# A return channel made 3 ns slow must fail row 3's own slot of the return cycle and the
# point inputs of u_row2, and an ADC arc of spb_row without its buffer the stations of the
# ADC feedthroughs, all of which pass on the true layout.
BUS_PLAN_SELFTEST_DIR ?= $(BUILD)/checks/bus_plan_selftest

selftest-bus-plan:
	mkdir -p $(BUS_PLAN_SELFTEST_DIR)
	$(BUS_PLAN_ENV) MODES=func checks/bus_plan.sh $(BUS_PLAN_SELFTEST_DIR)/true > $(BUS_PLAN_SELFTEST_DIR)/true.log 2>&1 || true
	grep -q "^  row 3's own slot  *u_row3 north pins .* PASS$$" $(BUS_PLAN_SELFTEST_DIR)/true.log
	grep -q '^  pt_in_\* slot 0  *inp  *2\.428 .* PASS$$' $(BUS_PLAN_SELFTEST_DIR)/true.log
	awk '/^Segment .*: ADC samples, through u_rowk$$/ { found = 1 } found && /^  stations / { print; exit }' \
	  $(BUS_PLAN_SELFTEST_DIR)/true.log | grep -q '^  stations     PASS '
	! $(BUS_PLAN_ENV) MODES=func CASE=tests/cases/checks_bus_plan_slow_point_driver.tcl \
	  LAYOUT_CASE=tests/cases/checks_bus_plan_no_arc_buffer.tcl \
	  checks/bus_plan.sh $(BUS_PLAN_SELFTEST_DIR)/bad > $(BUS_PLAN_SELFTEST_DIR)/bad.log 2>&1
	grep -q "^  row 3's own slot  *u_row3 north pins .* FAIL$$" $(BUS_PLAN_SELFTEST_DIR)/bad.log
	grep -q '^  pt_in_\* slot 0  *inp  *2\.428 .* FAIL$$' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	awk '/^Segment .*: ADC samples, through u_rowk$$/ { found = 1 } found && /^  stations / { print; exit }' \
	  $(BUS_PLAN_SELFTEST_DIR)/bad.log | grep -q '^  stations     FAIL '
	grep -q '^      1 arc with 0 buffers$$' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	grep -q '^BUS PLAN FAIL layout: .*ADC samples, through u_rowk: stations' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	@echo "bus plan check failed on the slow point driver in u_row3 and on the ADC arc without its buffer, as it must"
