# Protocol model checks

MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) model/murphi/check.sh

# Each run names the model and the constants it changes
.PHONY: model
model:
	@$(MODEL_CHECK) messages model/murphi/messages.m
	@$(MODEL_CHECK) messages_errors model/murphi/messages.m \
	  SCHEDULER_ERRORS=1 CORE_RESET=false AGE_CLOSE=false MEMORY_TEST=false CHECK_DRAIN=false
	@$(MODEL_CHECK) messages_drain model/murphi/messages.m \
	  CORE_RESET=false AGE_CLOSE=false MEMORY_TEST=false
	@$(MODEL_CHECK) return_pipe model/murphi/return_pipe.m
	@echo "MODEL PASS"

# Each rule of the first plan must give a counterexample
.PHONY: model-naive
model-naive:
	@$(MODEL_CHECK) --expect-error naive_free_on_empty model/murphi/messages.m \
	  FREE_NEEDS_ALL_SENT=false
	@$(MODEL_CHECK) --expect-error naive_stale_row model/murphi/return_pipe.m \
	  ROW_REGISTER_UNTIL_WRITTEN=false WRITE_WINS_TIE=false
	@$(MODEL_CHECK) --expect-error naive_gated_credits model/murphi/messages.m \
	  CREDITS_ALWAYS_COUNT=false
	@$(MODEL_CHECK) --expect-error naive_no_slots_full_close model/murphi/messages.m \
	  CLOSE_WHEN_SLOTS_FULL=false CORE_RESET=false AGE_CLOSE=false MEMORY_TEST=false
	@$(MODEL_CHECK) --expect-error naive_test_start model/murphi/messages.m \
	  BIST_HOLDS_SKID=false
	@$(MODEL_CHECK) --expect-error naive_lanes_judged_late model/murphi/messages.m \
	  LANES_JUDGED_AT_TRANSFER=false SCHEDULER_ERRORS=1 CORE_RESET=false AGE_CLOSE=false \
	  MEMORY_TEST=false CHECK_DRAIN=false
	@$(MODEL_CHECK) --expect-error naive_check_at_r2 model/murphi/return_pipe.m \
	  OUTSTANDING_READ_AT_R3=false
	@echo "MODEL NAIVE PASS"
