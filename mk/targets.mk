# Design targets that sign-off does not measure

ODB ?= $(BUILD)/flow/final.odb
TARGETS_DIR := $(BUILD)/checks/targets
TARGETS_FAULT_DIR := $(BUILD)/checks/targets_fault

.PHONY: targets targets-fault

# Utilization, clock-gating share, SLVT share and cell counts
# The database is not a prerequisite, so that a missing one fails the check
# instead of starting the flow.
targets:
	$(OPENROAD_PYTHON) checks/targets.py $(ODB) --folder $(TARGETS_DIR)

# Show that each target fails on its own fault, and that an unreadable database fails
# Each run must exit nonzero, and a fault run with the FAIL line of its target.
define targets_fault
	@$(OPENROAD_PYTHON) checks/targets.py $(2) --folder $(TARGETS_FAULT_DIR)/$(1) $(3) \
	    >$(TARGETS_FAULT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^targets: (FAIL|fault|no database|cannot read)' $(TARGETS_FAULT_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && { [ -z '$(4)' ] || grep -q '^targets: FAIL $(4):' $(TARGETS_FAULT_DIR)/$(1).log; }; then \
	    echo "targets-fault: $(1) failed, as it must"; \
	else \
	    echo "targets-fault: $(1) did not fail, log in $(TARGETS_FAULT_DIR)/$(1).log"; exit 1; \
	fi
endef

targets-fault:
	@rm -rf $(TARGETS_FAULT_DIR)
	@mkdir -p $(TARGETS_FAULT_DIR)
	$(call targets_fault,utilization,$(ODB),--add-macros 5,utilization)
	$(call targets_fault,clock_gating,$(ODB),--bypass-enables 3,clock gating)
	$(call targets_fault,slvt_share,$(ODB),--swap-to-slvt 0.3,slvt share)
	$(call targets_fault,missing,$(TARGETS_FAULT_DIR)/missing.odb)
	@head -c 65536 $(ODB) >$(TARGETS_FAULT_DIR)/truncated.odb
	$(call targets_fault,truncated,$(TARGETS_FAULT_DIR)/truncated.odb)
	@echo "targets-fault: every fault failed its check"
