# Gate-level simulation: scan shift and load power ratios

GATESIM_DIR := $(BUILD)/gatesim
NETLIST ?= $(BUILD)/flow/final.v
SPEF ?= $(BUILD)/views/sutlej_hbu.spef
ODB ?= $(BUILD)/flow/final.odb
GATESIM_CELLS := $(GATESIM_DIR)/cells/asap7_cells.v
GATESIM_FAULT_CHAIN ?= 5
GATESIM_SWAP_CHAIN ?= 12

# Power targets, as ratios to full load in percent
IDLE_POWER_MAX_PCT ?= 15
QUARTER_POWER_MAX_PCT ?= 40
ACTIVITY_MIN_PCT ?= 90

# Cell models from the typical Liberty of every flavour
# Yosys reads each cell's function and leaves out the clock gates, whose
# statetable it cannot read, so checks/gatesim/clock_gate_models.sv has those.
GATESIM_LIBS = $(call comb_libs,TT) $(call seq_libs,TT)

$(GATESIM_CELLS): mk/gatesim.mk
	@mkdir -p $(@D)/liberty
	@echo "gatesim: cell models from $(words $(GATESIM_LIBS)) Liberty files"
	@for lib in $(GATESIM_LIBS); do \
	    test -f $$lib || { echo "gatesim: FAIL, no Liberty file $$lib"; exit 1; }; \
	    zcat -f $$lib >$(@D)/liberty/$$(basename $$lib .gz); \
	done
	@yosys -q -l $(@D)/yosys.log -p "read_liberty -ignore_miss_func $(addprefix $(@D)/liberty/,$(notdir $(GATESIM_LIBS:.gz=))); write_verilog -noattr $@.new" \
	    || { tail -n 20 $(@D)/yosys.log; echo "gatesim: FAIL, yosys could not read the Liberty"; exit 1; }
	@mv $@.new $@
	@echo "gatesim: wrote $$(grep -c '^module' $@) cell models to $@"

.PHONY: gatesim-cells gatesim-netlist scan-shift scan-shift-fault power-ratios power-ratios-fault
gatesim-cells: $(GATESIM_CELLS)

# Netlist of a database that the flow wrote no netlist for, such as the placed one
gatesim-netlist:
	@test -f $(ODB) || { echo "gatesim: FAIL, no database $(ODB)"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/netlist
	NETLIST_ODB=$(ODB) NETLIST_OUT=$(GATESIM_DIR)/netlist/$(basename $(notdir $(ODB))).v $(OPENROAD) checks/gatesim/write_netlist.tcl

# Trace all 17 chains in the netlist and flush patterns through them
scan-shift: $(GATESIM_CELLS)
	python3 checks/gatesim/scan_shift.py $(NETLIST) --cells $(GATESIM_CELLS) --folder $(GATESIM_DIR)/scan_shift

# Run the check on a faulty netlist, which must fail on exactly the given chains
# The simulation must also see the fault by itself, so every failing chain
# needs a reason from the testbench besides the one from the trace.
SCAN_SHIFT_FAULT = $(GATESIM_DIR)/scan_shift_fault

define scan_shift_fault
if python3 checks/gatesim/scan_shift.py $(SCAN_SHIFT_FAULT)/$(1).v --cells $(GATESIM_CELLS) \
    --folder $(SCAN_SHIFT_FAULT)/$(1) >$(SCAN_SHIFT_FAULT)/$(1).log 2>&1; then \
    cat $(SCAN_SHIFT_FAULT)/$(1).log; \
    echo "scan-shift-fault: the $(1) netlist passed"; exit 1; \
fi; \
grep -E '^scan_shift: (FAIL|PASS chain)' $(SCAN_SHIFT_FAULT)/$(1).log; \
expected=$$(printf '%s\n' $(2) | sort -n | xargs); \
failed=$$(sed -n 's/^scan_shift: FAIL chain \([0-9]*\) .*/\1/p' $(SCAN_SHIFT_FAULT)/$(1).log | sort -n | xargs); \
traced=$$(grep -cE '^scan_shift: FAIL chain [0-9]+ .*(the trace |reaches scan_out)' $(SCAN_SHIFT_FAULT)/$(1).log); \
simulated=$$(grep -cE '^scan_shift: FAIL chain [0-9]+ .*(simulation: |carries the patterns|bits wrong)' $(SCAN_SHIFT_FAULT)/$(1).log); \
if [ "$$failed" = "$$expected" ] && [ "$$traced" -eq $(words $(2)) ] && [ "$$simulated" -eq $(words $(2)) ]; then \
    echo "scan-shift-fault: the $(1) netlist failed on exactly the chains $$expected, in the trace and in the simulation"; \
else \
    echo "scan-shift-fault: the $(1) netlist failed chains '$$failed', $$traced in the trace and $$simulated in the simulation, not chains $$expected in both"; \
    exit 1; \
fi
endef

# Show that missing cell models, a cut chain and two swapped chains fail
# One flop in the middle of a chain gets its own QN on SI, which breaks that
# chain alone. Then two flops at equal depth in two chains trade their SI nets,
# which keeps the total of flops on chains and must fail both chains.
scan-shift-fault: $(GATESIM_CELLS)
	@mkdir -p $(SCAN_SHIFT_FAULT)
	@: >$(SCAN_SHIFT_FAULT)/no_cells.v
	@if python3 checks/gatesim/scan_shift.py $(NETLIST) --cells $(SCAN_SHIFT_FAULT)/no_cells.v \
	    --folder $(SCAN_SHIFT_FAULT)/models >$(SCAN_SHIFT_FAULT)/models.log 2>&1 \
	    || ! grep -q '^scan_shift: FAIL, [0-9]* cell types have no model' $(SCAN_SHIFT_FAULT)/models.log; then \
	    cat $(SCAN_SHIFT_FAULT)/models.log; \
	    echo "scan-shift-fault: the netlist passed without cell models"; exit 1; \
	fi; \
	grep '^scan_shift: FAIL' $(SCAN_SHIFT_FAULT)/models.log
	@python3 checks/gatesim/cut_chain.py $(NETLIST) $(SCAN_SHIFT_FAULT)/cut.v --chain $(GATESIM_FAULT_CHAIN)
	@$(call scan_shift_fault,cut,$(GATESIM_FAULT_CHAIN))
	@python3 checks/gatesim/cut_chain.py $(NETLIST) $(SCAN_SHIFT_FAULT)/swap.v --chain $(GATESIM_FAULT_CHAIN) \
	    --swap-with $(GATESIM_SWAP_CHAIN)
	@$(call scan_shift_fault,swap,$(GATESIM_FAULT_CHAIN) $(GATESIM_SWAP_CHAIN))
	@echo "scan-shift-fault: all three faults failed, as they must"

# Standard-cell power of the idle, quarter and full-load runs
# A placed database has no parasitics yet, so run it with SPEF= to estimate the
# wires from placement, and a globally routed one with SPEF= and
# POWER_ARGS=--global-route to estimate them from its routes.
POWER_ARGS ?=
POWER_RATIOS = python3 checks/gatesim/power_ratios.py $(NETLIST) --odb $(ODB) $(POWER_ARGS) \
	--spef "$(SPEF)" --cells $(GATESIM_CELLS) --libs "$(GATESIM_LIBS) $(MACRO_LIBS)" \
	--period-ns $(BENCH_PERIOD_NS) --idle-max-pct $(IDLE_POWER_MAX_PCT) --quarter-max-pct $(QUARTER_POWER_MAX_PCT) \
	--activity-min-pct $(ACTIVITY_MIN_PCT) --model-folder $(GATESIM_DIR)/power/model

power-ratios: $(GATESIM_CELLS)
	@echo "power-ratios: bench on $(NETLIST), power on $(ODB)"
	@$(POWER_RATIOS) --folder $(GATESIM_DIR)/power

# Show that the ratios fail when the idle run has full-load activity, and that
# a missing activity file stops the analysis
power-ratios-fault: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_DIR)/power_fault
	@if $(POWER_RATIOS) --folder $(GATESIM_DIR)/power_fault --swap idle=workload \
	    >$(GATESIM_DIR)/power_fault/swap.log 2>&1; then \
	    cat $(GATESIM_DIR)/power_fault/swap.log; \
	    echo "power-ratios-fault: full-load activity passed as idle"; exit 1; \
	fi; \
	grep -E '^power_ratios: (fault|FAIL|PASS)' $(GATESIM_DIR)/power_fault/swap.log; \
	grep -q '^power_ratios: FAIL idle to full load, standard cells: 100.0%' $(GATESIM_DIR)/power_fault/swap.log \
	    || { echo "power-ratios-fault: the swap did not fail on the idle ratio"; exit 1; }
	@if $(POWER_RATIOS) --folder $(GATESIM_DIR)/power_fault --drop idle \
	    >$(GATESIM_DIR)/power_fault/drop.log 2>&1; then \
	    cat $(GATESIM_DIR)/power_fault/drop.log; \
	    echo "power-ratios-fault: a missing activity file passed"; exit 1; \
	fi; \
	grep -E '^power_ratios: (fault|FAIL)' $(GATESIM_DIR)/power_fault/drop.log; \
	grep -q '^power_ratios: FAIL, idle: no activity file' $(GATESIM_DIR)/power_fault/drop.log \
	    || { echo "power-ratios-fault: the missing file did not stop the analysis"; exit 1; }
	@echo "power-ratios-fault: both faults failed, as they must"

# Clock power by part and by root gate
# Both read the activity files that power-ratios recorded, so run that first.
# clock-power splits the tree above the gates by cell kind, net and top-level
# branch; gate-power splits everything below each root gate.
.PHONY: clock-power gate-power enable-slack
clock-power gate-power:
	@for run in workload quarter idle; do \
	    saif=$(GATESIM_DIR)/power/$$run.saif; \
	    test -f $$saif || { echo "$@: FAIL, no activity file $$saif, run make power-ratios first"; exit 1; }; \
	    echo "$@: $$run"; \
	    POWER_ODB=$(ODB) POWER_SPEF="$(SPEF)" POWER_SDC=constraints/func.sdc POWER_SCOPE=TOP/hbu_tb/dut \
	    POWER_LIBS="$(GATESIM_LIBS) $(MACRO_LIBS)" POWER_SAIF=$$saif PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -threads 1 -exit checks/gatesim/$(subst -,_,$@).tcl \
	        >$(GATESIM_DIR)/power/$(subst -,_,$@)_$$run.log 2>&1 \
	        || { tail -n 20 $(GATESIM_DIR)/power/$(subst -,_,$@)_$$run.log; echo "$@: FAIL on $$run"; exit 1; }; \
	    grep -E '^$(subst -,_,$@): ' $(GATESIM_DIR)/power/$(subst -,_,$@)_$$run.log | head -n 40; \
	done

# worst-slew lists the slowest edges at SS on sign-off's extracted wires
SLEW_SPEF ?= $(BUILD)/signoff/sutlej_hbu/parasitics/SS.spef
SLEW_COUNT ?= 10
.PHONY: worst-slew
worst-slew:
	@mkdir -p $(BUILD)/checks
	SLEW_ODB=$(ODB) SLEW_SPEF="$(SLEW_SPEF)" SLEW_SDC=constraints/func.sdc SLEW_COUNT=$(SLEW_COUNT) SLEW_FLOOR_PCT=80 \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) checks/worst_slew.tcl >$(BUILD)/checks/worst_slew.log 2>&1 \
	    || { tail -n 20 $(BUILD)/checks/worst_slew.log; echo "worst-slew: FAIL"; exit 1; }
	@grep -E '^worst_slew: ' $(BUILD)/checks/worst_slew.log

# Show that the list fails without parasitics
.PHONY: worst-slew-fault
worst-slew-fault:
	@if $(MAKE) --no-print-directory worst-slew SLEW_SPEF=$(BUILD)/checks/missing.spef >/dev/null 2>&1; then \
	    echo "worst-slew-fault: the list passed without parasitics"; exit 1; \
	else \
	    echo "worst-slew-fault: the list failed without parasitics, as it must"; \
	fi

# Setup slack at the enable of every root gate at SS
enable-slack:
	@mkdir -p $(BUILD)/checks
	SLACK_ODB=$(ODB) SLACK_SPEF="$(SPEF)" SLACK_SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD) checks/enable_slack.tcl | tee $(BUILD)/checks/enable_slack.log | grep -E '^enable_slack: '
