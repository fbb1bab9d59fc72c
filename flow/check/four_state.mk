# FOUR-STATE RESET SIMULATION
FOUR_STATE_RUN = python3 $(CURDIR)/tests/four_state/run_four_state.py
FOUR_STATE_OUT := $(CURDIR)/build/four_state
FOUR_STATE_CASES := $(CURDIR)/tests/cases

.PHONY: four-state four-state-bad

# Both resets at their minimum lengths, together and one after the other in each order, and a second core reset
# from the running state. Every case runs before make stops on a failure.
four-state:
	status=0; \
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/together || status=1; \
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/core_then_axi +axi_reset_at=8 || status=1; \
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/axi_then_core +core_reset_at=8 || status=1; \
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/core_again +core_reset_again || status=1; \
	exit $$status

# An AXI reset released before the first axi_clk edge, an enqueue valid left at X and a credit valid at X through
# the second core reset and its sweep must each fail the bench with the lines listed in tests/cases.
four-state-bad:
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/bad_axi_reset \
	  --expect-failure $(FOUR_STATE_CASES)/four_state_axi_reset_early.expected +axi_reset_cycles=0
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/bad_enq_valid \
	  --expect-failure $(FOUR_STATE_CASES)/four_state_enq_valid_unknown.expected +unknown_input=enq_valid
	$(FOUR_STATE_RUN) --out $(FOUR_STATE_OUT)/bad_credit_again \
	  --expect-failure $(FOUR_STATE_CASES)/four_state_credit_valid_in_reset_again.expected +core_reset_again \
	  +unknown_in_reset_again=credit_valid
