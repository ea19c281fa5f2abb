# Top-level testbench on the assembled netlist: the top with the routed row in its four places

ASSEMBLED_TOP_NETLIST ?= build/spb_top/final.v
ASSEMBLED_ROW_NETLIST ?= build/spb_row/final.v
ASSEMBLED_TESTS ?= workload event_pause event_long buffers_full last_round_column neighbour_pedestal \
  full_column fit_edges fit_contention reset_clk reset_sc registers
ASSEMBLED_THREADS ?= 4
ASSEMBLED_OUT = $(BUILD)/checks/assembled_bench
ASSEMBLED_SELFTEST_OUT = $(BUILD)/checks/assembled_selftest

.PHONY: check-assembled-bench selftest-assembled-bench

check-assembled-bench:
	THREADS=$(ASSEMBLED_THREADS) checks/assembled_bench.sh $(ASSEMBLED_OUT) \
	  $(ASSEMBLED_TOP_NETLIST) $(ASSEMBLED_ROW_NETLIST) $(ASSEMBLED_TESTS)

# The bad input holds the row's point valid flip-flop at 0, so no row offers a point.
selftest-assembled-bench:
	rm -rf $(ASSEMBLED_SELFTEST_OUT)
	mkdir -p $(ASSEMBLED_SELFTEST_OUT)
	python3 tests/cases/checks_assembled_break_register.py $(ASSEMBLED_ROW_NETLIST) '^point_valid\$$' \
	  $(ASSEMBLED_SELFTEST_OUT)/broken_row.v
	! THREADS=$(ASSEMBLED_THREADS) checks/assembled_bench.sh $(ASSEMBLED_SELFTEST_OUT)/run \
	  $(ASSEMBLED_TOP_NETLIST) $(ASSEMBLED_SELFTEST_OUT)/broken_row.v workload > $(ASSEMBLED_SELFTEST_OUT).log 2>&1
	grep -q '^BENCH FAIL workload: event 0: count of column' $(ASSEMBLED_SELFTEST_OUT).log
	grep -q '^ASSEMBLED BENCH FAIL: workload did not pass' $(ASSEMBLED_SELFTEST_OUT).log
	@echo "assembled bench check failed on the row without its point valid flip-flop, as it must"
