# Grid current density, the IR budget of both levels and the plan figures of a final database

GRID_LEVEL ?= spb_row

GRID_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
GRID_SIGNOFF := $(BUILD)/signoff
GRID_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
GRID_ODB ?= $(BUILD)/$(GRID_LEVEL)/final.odb

# the specification's 3% per rail, which the two levels share
IR_TOTAL_PCT := 3.0

.PHONY: grid-shapes check-grid-current check-ir-budget check-plan-final
.PHONY: grid-selftest selftest-grid-current selftest-ir-budget selftest-plan-final

# current density of the level's own grid, from its sign-off run's ir step
GRID_OUT ?= $(BUILD)/checks/grid_current_$(GRID_LEVEL)
GRID_CURRENT_ARGUMENTS = --lef $(GRID_TECH_LEF) --shapes $(GRID_OUT)/shapes.tsv \
  --report $(GRID_SIGNOFF)/$(GRID_LEVEL)/report.json --odb $(GRID_ODB)

grid-shapes:
	mkdir -p $(GRID_OUT)
	@test -f $(GRID_ODB) || { echo "GRID CURRENT FAIL: missing $(GRID_ODB)"; exit 1; }
	IN=$(GRID_ODB) OUT=$(GRID_OUT)/shapes.tsv $(GRID_OPENROAD) checks/grid_shapes.tcl \
	  > $(GRID_OUT)/shapes.log 2>&1 || \
	  { echo "GRID CURRENT FAIL: the supply shapes of $(GRID_ODB) were not read, see $(GRID_OUT)/shapes.log"; exit 1; }

check-grid-current: grid-shapes
	python3 checks/grid_current.py $(GRID_CURRENT_ARGUMENTS) --ir $(GRID_SIGNOFF)/$(GRID_LEVEL)/ir \
	  --out $(GRID_OUT)/report.txt

# IR drop of the partition, and at the top also the top's own and that of both levels on each rail
IR_BUDGET_ARGUMENTS = --level $(GRID_LEVEL) --row-limits signoff/spb_row.limits.toml \
  --top-limits signoff/spb_top.limits.toml --total-pct $(IR_TOTAL_PCT)

check-ir-budget:
	python3 checks/ir_budget.py $(IR_BUDGET_ARGUMENTS) --row $(GRID_SIGNOFF)/spb_row --top $(GRID_SIGNOFF)/spb_top \
	  --out $(BUILD)/checks/grid_ir_$(GRID_LEVEL)/report.txt

# utilization, channels and outline of the routed level
check-plan-final:
	mkdir -p $(BUILD)/checks/grid_plan_$(GRID_LEVEL)
	@test -f $(GRID_ODB) || { echo "PLAN FINAL FAIL: missing $(GRID_ODB)"; exit 1; }
	IN=$(GRID_ODB) DESIGN=$(GRID_LEVEL) OUT=$(BUILD)/checks/grid_plan_$(GRID_LEVEL)/report.txt \
	  $(GRID_OPENROAD) checks/plan_final.tcl 2>&1 | tee $(BUILD)/checks/grid_plan_$(GRID_LEVEL)/plan.log

# Each check must fail on its own bad input, and must not report that fault on the true one.
GRID_SELFTEST_DIR := $(BUILD)/checks/grid_selftest

grid-selftest: selftest-grid-current selftest-ir-budget selftest-plan-final

selftest-grid-current: grid-shapes
	mkdir -p $(GRID_SELFTEST_DIR)
	python3 checks/grid_current.py $(GRID_CURRENT_ARGUMENTS) --ir $(GRID_SIGNOFF)/$(GRID_LEVEL)/ir \
	  --out $(GRID_SELFTEST_DIR)/true_$(GRID_LEVEL).log > /dev/null || true
	grep -q '^GRID CURRENT' $(GRID_SELFTEST_DIR)/true_$(GRID_LEVEL).log
	! grep -q '^GRID CURRENT FAIL: VDD Metal1 ' $(GRID_SELFTEST_DIR)/true_$(GRID_LEVEL).log
	! grep -q '^GRID CURRENT FAIL: .* could not be judged' $(GRID_SELFTEST_DIR)/true_$(GRID_LEVEL).log
	python3 tests/cases/checks_grid_bad_current.py hot $(GRID_SIGNOFF)/$(GRID_LEVEL)/ir $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL) \
	  --net VDD --lower Metal1 --upper Metal1 --factor 100 | tee $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL).txt
	! python3 checks/grid_current.py $(GRID_CURRENT_ARGUMENTS) --ir $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL) \
	  --out $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL).log > /dev/null
	location="$$(grep -o '([^)]*) to ([^)]*)' $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL).txt)" && test -n "$$location" && \
	  grep '^GRID CURRENT FAIL: VDD Metal1 ' $(GRID_SELFTEST_DIR)/hot_$(GRID_LEVEL).log | grep -qF "$$location"
	@echo "grid current check failed on the segment with its current multiplied by 100, as it must"
	python3 tests/cases/checks_grid_bad_current.py lost $(GRID_SIGNOFF)/$(GRID_LEVEL)/ir $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL) \
	  --net VSS --lower Metal5 --upper TopMetal1 | tee $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL).txt
	! python3 checks/grid_current.py $(GRID_CURRENT_ARGUMENTS) --ir $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL) \
	  --out $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL).log > /dev/null
	line="$$(grep -o 'line [0-9]*' $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL).txt)" && test -n "$$line" && \
	  grep -q "^GRID CURRENT FAIL: VSS: 1 of its segments could not be judged, the first because $$line: no TopVia1 via" \
	  $(GRID_SELFTEST_DIR)/lost_via_$(GRID_LEVEL).log
	@echo "grid current check failed on the via segment that lies at no via, as it must"

IR_SELFTEST_PCT_spb_row := 1.5
IR_SELFTEST_PCT_spb_top := 2.5
IR_SELFTEST_BAD = $(GRID_SELFTEST_DIR)/ir_over_$(GRID_LEVEL)

selftest-ir-budget:
	mkdir -p $(GRID_SELFTEST_DIR)
	python3 checks/ir_budget.py $(IR_BUDGET_ARGUMENTS) --row $(GRID_SIGNOFF)/spb_row --top $(GRID_SIGNOFF)/spb_top \
	  --out $(GRID_SELFTEST_DIR)/ir_true_$(GRID_LEVEL).log > /dev/null || true
	grep -q '^IR BUDGET PASS: $(GRID_LEVEL) own drop' $(GRID_SELFTEST_DIR)/ir_true_$(GRID_LEVEL).log
	python3 tests/cases/checks_ir_over.py $(GRID_SIGNOFF)/$(GRID_LEVEL) $(IR_SELFTEST_BAD) --net VDD \
	  --percent $(IR_SELFTEST_PCT_$(GRID_LEVEL))
	! python3 checks/ir_budget.py $(IR_BUDGET_ARGUMENTS) \
	  --row $(if $(filter spb_row,$(GRID_LEVEL)),$(IR_SELFTEST_BAD),$(GRID_SIGNOFF)/spb_row) \
	  --top $(if $(filter spb_top,$(GRID_LEVEL)),$(IR_SELFTEST_BAD),$(GRID_SIGNOFF)/spb_top) \
	  --out $(GRID_SELFTEST_DIR)/ir_over_$(GRID_LEVEL).log > /dev/null
	grep -q '^IR BUDGET FAIL: $(GRID_LEVEL) own drop [0-9.]*% (VDD)' $(GRID_SELFTEST_DIR)/ir_over_$(GRID_LEVEL).log
	@echo "IR budget check failed on the report with a drop of $(IR_SELFTEST_PCT_$(GRID_LEVEL))% at $(GRID_LEVEL), as it must"

# Channels exist only at the top, so this test always reads the top's database.
PLAN_SELFTEST_ODB ?= $(BUILD)/spb_top/final.odb

selftest-plan-final:
	mkdir -p $(GRID_SELFTEST_DIR)
	@test -f $(PLAN_SELFTEST_ODB) || { echo "PLAN FINAL FAIL: missing $(PLAN_SELFTEST_ODB)"; exit 1; }
	IN=$(PLAN_SELFTEST_ODB) DESIGN=spb_top OUT=$(GRID_SELFTEST_DIR)/plan_true.txt \
	  $(GRID_OPENROAD) checks/plan_final.tcl > $(GRID_SELFTEST_DIR)/plan_true.log 2>&1 || true
	grep -q '^PLAN FINAL PASS: channels' $(GRID_SELFTEST_DIR)/plan_true.txt
	IN=$(PLAN_SELFTEST_ODB) OUT=$(GRID_SELFTEST_DIR)/wide_channel.odb \
	  $(GRID_OPENROAD) tests/cases/checks_plan_wide_channel.tcl > $(GRID_SELFTEST_DIR)/wide_channel.log 2>&1
	! IN=$(GRID_SELFTEST_DIR)/wide_channel.odb DESIGN=spb_top OUT=$(GRID_SELFTEST_DIR)/plan_wide.txt \
	  $(GRID_OPENROAD) checks/plan_final.tcl > $(GRID_SELFTEST_DIR)/plan_wide.log 2>&1
	grep -q '^PLAN FINAL FAIL: channel between .* is [0-9.]* um, not 0 to 30 um' $(GRID_SELFTEST_DIR)/plan_wide.txt
	@echo "final plan check failed on the top with a partition moved 10 um south, as it must"
