# Bus plan of the routed top against the plan's table of segments

BUILD ?= build
BUS_PLAN_DIR ?= $(BUILD)/checks/bus_plan
BUS_PLAN_DB ?= $(BUILD)/spb_top/final.odb
BUS_PLAN_ROW_DB ?= $(BUILD)/spb_row/final.odb
BUS_PLAN_ROW_VIEWS ?= $(or $(ROW_VIEWS),$(BUILD)/spb_row/final_views)

# Flat timing reads the final netlists and SPEFs of both levels. BUS_PLAN_SLACK=dev times the
# netlists without parasitics and BUS_PLAN_DEV=1 takes global route guides for missing wires,
# for development only. Neither can pass.
BUS_PLAN_SLACK ?= final
BUS_PLAN_DEV ?= 0
BUS_PLAN_ROW_NETLIST ?= $(BUILD)/spb_row/final.v
BUS_PLAN_TOP_NETLIST ?= $(BUILD)/spb_top/final.v
BUS_PLAN_ROW_SPEF_STEM ?= $(BUILD)/spb_row/final
BUS_PLAN_TOP_SPEF_STEM ?= $(BUILD)/spb_top/final

BUS_PLAN_ENV = THREADS=2 SRAMS=$(or $(SRAM),RM_IHPSG13_1P_256x32_c2_bm_bist) ROW_VIEWS=$(BUS_PLAN_ROW_VIEWS) \
  BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_ROW_DB=$(BUS_PLAN_ROW_DB) BUS_PLAN_DOC=doc/bus_plan.rst \
  BUS_PLAN_DEV=$(BUS_PLAN_DEV) SLACK_VIEW=$(BUS_PLAN_SLACK) \
  ROW_NETLIST=$(BUS_PLAN_ROW_NETLIST) TOP_NETLIST=$(BUS_PLAN_TOP_NETLIST) \
  ROW_SPEF_STEM=$(BUS_PLAN_ROW_SPEF_STEM) TOP_SPEF_STEM=$(BUS_PLAN_TOP_SPEF_STEM)

.PHONY: check-bus-plan selftest-bus-plan

check-bus-plan:
	$(BUS_PLAN_ENV) checks/bus_plan.sh $(BUS_PLAN_DIR)

# Two bad inputs, each of which must fail an item that passes on the true database and plan.
# The clock trunk without its buffer in u_row2's channel fails the clock's stations, and a plan
# that leaves out the hold cells at the ADC pins fails the stations of that segment. Flat
# timing is left out of these runs.
BUS_PLAN_SELFTEST_DIR ?= $(BUILD)/checks/bus_plan_selftest

selftest-bus-plan:
	mkdir -p $(BUS_PLAN_SELFTEST_DIR)
	IN=$(BUS_PLAN_DB) OUT=$(BUS_PLAN_SELFTEST_DIR)/no_trunk_buffer.odb \
	  openroad -no_init -exit tests/cases/checks_bus_plan_no_trunk_buffer.tcl > $(BUS_PLAN_SELFTEST_DIR)/edit.log 2>&1
	tclsh tests/cases/checks_bus_plan_no_hold_cells.tcl doc/bus_plan.rst $(BUS_PLAN_SELFTEST_DIR)/no_hold_cells.rst
	$(BUS_PLAN_ENV) SLACK_VIEW=off checks/bus_plan.sh $(BUS_PLAN_SELFTEST_DIR)/true \
	  > $(BUS_PLAN_SELFTEST_DIR)/true.log 2>&1 || true
	grep -q '^  stations     PASS     one buffer in each channel, pin drivers, delay buffers' $(BUS_PLAN_SELFTEST_DIR)/true.log
	grep -q '^  stations     PASS     station at the pins, port buffers, hold cells' $(BUS_PLAN_SELFTEST_DIR)/true.log
	! $(BUS_PLAN_ENV) BUS_PLAN_DB=$(BUS_PLAN_SELFTEST_DIR)/no_trunk_buffer.odb SLACK_VIEW=off \
	  checks/bus_plan.sh $(BUS_PLAN_SELFTEST_DIR)/bad > $(BUS_PLAN_SELFTEST_DIR)/bad.log 2>&1
	grep -q '^  stations     FAIL     one buffer in each channel, pin drivers, delay buffers' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	grep -q 'the trunk from u_row1 to u_row2 does not pass exactly one buffer' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	grep -q '^BUS PLAN FAIL: .*Clock, trunk over the partitions: [a-z, ]*stations' $(BUS_PLAN_SELFTEST_DIR)/bad.log
	! $(BUS_PLAN_ENV) BUS_PLAN_DOC=$(BUS_PLAN_SELFTEST_DIR)/no_hold_cells.rst SLACK_VIEW=off \
	  checks/bus_plan.sh $(BUS_PLAN_SELFTEST_DIR)/bad_plan > $(BUS_PLAN_SELFTEST_DIR)/bad_plan.log 2>&1
	grep -q '^  stations     FAIL     station at the pins, port buffers ' $(BUS_PLAN_SELFTEST_DIR)/bad_plan.log
	grep -q '^      [0-9]* hold cells, which the plan doesn.t name' $(BUS_PLAN_SELFTEST_DIR)/bad_plan.log
	grep -q '^BUS PLAN FAIL: .*ADC samples, pins to ADC station: [a-z, ]*stations' $(BUS_PLAN_SELFTEST_DIR)/bad_plan.log
	@echo "bus plan check failed on the trunk without u_row2's buffer and on the plan without ADC hold cells, as it must"
