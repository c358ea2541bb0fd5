# Continuous integration

CI_DIR := $(BUILD)/ci
CI_CONFIG := signoff/sutlej_hbu.toml
CI_GROUPS ?= lock,design,bench,coverage,mutants
CI_PLACED ?= $(BUILD)/flow/placed.odb
CI_SIGNED := ^SIGNOFF (PASS|OPEN|PARTIAL)

# Run one step with its output kept, and record whether it passed. A third
# argument is a pattern that the last line of the output must match as well.
define ci_step
	@echo "ci: step $(1) started"
	@if ( $(2) ) 2>&1 | tee $(CI_DIR)/$(1).log && $(if $(3),tail -n 1 $(CI_DIR)/$(1).log | grep -Eq '$(3)',true); then \
	    echo "$(1) passed" >>$(CI_DIR)/verdicts; \
	    echo "ci: step $(1) passed"; \
	else \
	    echo "$(1) failed" >>$(CI_DIR)/verdicts; \
	    echo "ci: step $(1) FAILED, log in $(CI_DIR)/$(1).log"; \
	fi
endef

.PHONY: ci ci-signoff ci-place
ci: .SHELLFLAGS := -o pipefail -c
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@touch $(CI_DIR)/verdicts
	$(call ci_step,cases,$(MAKE) --no-print-directory cases-check)
	@$(MAKE) --no-print-directory -j 2 ci-signoff ci-place
	$(call ci_step,early,signoff run $(CI_CONFIG) --early $(CI_PLACED) --out $(CI_DIR)/early_report,$(CI_SIGNED))
	$(call ci_step,floorplan,python3 checks/floorplan_check.py $(CI_PLACED))
	$(call ci_step,four_state,BUILD=$(BUILD) bash checks/four_state.sh)
	@passed=$$(grep -c ' passed$$' $(CI_DIR)/verdicts); \
	failed=$$(grep -c ' failed$$' $(CI_DIR)/verdicts); \
	sed 's/^/ci: /' $(CI_DIR)/verdicts; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the sign-off groups beside the flow to placement
# Neither reads what the other writes, and together they take about as long as
# the flow alone.
ci-signoff ci-place: .SHELLFLAGS := -o pipefail -c
ci-signoff:
	$(call ci_step,signoff,signoff run $(CI_CONFIG) --only $(CI_GROUPS) --out $(CI_DIR)/signoff_report,$(CI_SIGNED))

ci-place:
	$(call ci_step,place,$(MAKE) --no-print-directory place)
