# Proofs for the mutants that the benches leave alive (99 and 110 of spb_top's draw, 25 of
# spb_row's), and their expected failures

MUTANT_PROOF_DIR ?= $(BUILD)/checks/mutants
# sby finds the files of a .sby from the folder it runs in
MUTANT_PROOF_OUT = $(abspath $(MUTANT_PROOF_DIR))

.PHONY: check-mutant-proofs

# Each proof gives up after 20 minutes, and an undecided proof fails. An
# expected failure must end in a counterexample, not in an error or a time-out.
check-mutant-proofs:
	mkdir -p $(MUTANT_PROOF_OUT)
	cd checks/mutants && sby -f -d $(MUTANT_PROOF_OUT)/pair_tag_empty pair_tag_empty.sby
	cd checks/mutants && sby -f -j 2 --prefix $(MUTANT_PROOF_OUT)/cfg_accept cfg_accept.sby front regs
	cd checks/mutants && sby -f -d $(MUTANT_PROOF_OUT)/row_lane_column row_lane_column.sby

	cd tests/cases && ! sby -f -d $(MUTANT_PROOF_OUT)/pair_close_strobes mutants_pair_close_strobes.sby \
	  > $(MUTANT_PROOF_OUT)/pair_close_strobes.log 2>&1
	grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_OUT)/pair_close_strobes.log
	grep -q 'failed assertion pair_tag_empty' $(MUTANT_PROOF_OUT)/pair_close_strobes.log

	cd tests/cases && ! sby -f -d $(MUTANT_PROOF_OUT)/cfg_fast_sc_clk mutants_cfg_fast_sc_clk.sby \
	  > $(MUTANT_PROOF_OUT)/cfg_fast_sc_clk.log 2>&1
	grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_OUT)/cfg_fast_sc_clk.log
	grep -q 'failed assertion cfg_accept' $(MUTANT_PROOF_OUT)/cfg_fast_sc_clk.log

	cd tests/cases && ! sby -f -d $(MUTANT_PROOF_OUT)/row_lane_close_strobes mutants_row_lane_close_strobes.sby \
	  > $(MUTANT_PROOF_OUT)/row_lane_close_strobes.log 2>&1
	grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_OUT)/row_lane_close_strobes.log
	grep -q 'failed assertion row_lane_column' $(MUTANT_PROOF_OUT)/row_lane_close_strobes.log
	@echo "mutant proofs passed, and each failed on its bad input as it must"
