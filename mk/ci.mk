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

.PHONY: ci
ci: .SHELLFLAGS := -o pipefail -c
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@touch $(CI_DIR)/verdicts
	$(call ci_step,cases,$(MAKE) --no-print-directory cases-check)
	$(call ci_step,signoff,signoff run $(CI_CONFIG) --only $(CI_GROUPS),$(CI_SIGNED))
	$(call ci_step,place,$(MAKE) --no-print-directory place)
	$(call ci_step,early,signoff run $(CI_CONFIG) --early $(CI_PLACED),$(CI_SIGNED))
	$(call ci_step,floorplan,python3 checks/floorplan_check.py $(CI_PLACED))
	$(call ci_step,four_state,BUILD=$(BUILD) bash checks/four_state.sh)
	@passed=$$(grep -c ' passed$$' $(CI_DIR)/verdicts); \
	failed=$$(grep -c ' failed$$' $(CI_DIR)/verdicts); \
	sed 's/^/ci: /' $(CI_DIR)/verdicts; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
