# Gate-level simulation: scan shift and load power ratios

GATESIM_DIR := $(BUILD)/gatesim
NETLIST ?= $(BUILD)/flow/final.v
SPEF ?= $(BUILD)/views/sutlej_hbu.spef
ODB ?= $(BUILD)/flow/final.odb
GATESIM_CELLS := $(GATESIM_DIR)/cells/asap7_cells.v
GATESIM_FAULT_CHAIN ?= 5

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

# Flush patterns through all 17 chains
scan-shift: $(GATESIM_CELLS)
	python3 checks/gatesim/scan_shift.py $(NETLIST) --cells $(GATESIM_CELLS) --folder $(GATESIM_DIR)/scan_shift

# Show that missing cell models and a cut chain fail
# One flop in the middle of a chain gets its own QN on SI, which breaks the
# chain there, and the simulation must fail on that chain alone.
scan-shift-fault: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_DIR)/scan_shift_fault
	@: >$(GATESIM_DIR)/scan_shift_fault/no_cells.v
	@if python3 checks/gatesim/scan_shift.py $(NETLIST) --cells $(GATESIM_DIR)/scan_shift_fault/no_cells.v \
	    --folder $(GATESIM_DIR)/scan_shift_fault >$(GATESIM_DIR)/scan_shift_fault/models.log 2>&1 \
	    || ! grep -q '^scan_shift: FAIL, [0-9]* cell types have no model' $(GATESIM_DIR)/scan_shift_fault/models.log; then \
	    cat $(GATESIM_DIR)/scan_shift_fault/models.log; \
	    echo "scan-shift-fault: the netlist passed without cell models"; exit 1; \
	fi; \
	grep '^scan_shift: FAIL' $(GATESIM_DIR)/scan_shift_fault/models.log
	@python3 checks/gatesim/cut_chain.py $(NETLIST) $(GATESIM_DIR)/scan_shift_fault/cut.v --chain $(GATESIM_FAULT_CHAIN)
	@if python3 checks/gatesim/scan_shift.py $(GATESIM_DIR)/scan_shift_fault/cut.v --cells $(GATESIM_CELLS) \
	    --folder $(GATESIM_DIR)/scan_shift_fault >$(GATESIM_DIR)/scan_shift_fault/check.log 2>&1; then \
	    cat $(GATESIM_DIR)/scan_shift_fault/check.log; \
	    echo "scan-shift-fault: the cut chain passed"; exit 1; \
	fi; \
	grep -E '^scan_shift: (FAIL|PASS chain)' $(GATESIM_DIR)/scan_shift_fault/check.log; \
	failed=$$(grep -cE '^scan_shift: FAIL chain [0-9]+ ' $(GATESIM_DIR)/scan_shift_fault/check.log); \
	if [ "$$failed" -eq 1 ] && grep -q '^scan_shift: FAIL chain $(GATESIM_FAULT_CHAIN) ' $(GATESIM_DIR)/scan_shift_fault/check.log; then \
	    echo "scan-shift-fault: the simulation failed chain $(GATESIM_FAULT_CHAIN) alone, as it must"; \
	else \
	    echo "scan-shift-fault: the simulation did not fail on chain $(GATESIM_FAULT_CHAIN) alone"; exit 1; \
	fi

# Standard-cell power of the idle, quarter and full-load runs
# A placed database has no parasitics yet, so run it with SPEF= to estimate the
# wires from placement.
POWER_RATIOS = python3 checks/gatesim/power_ratios.py $(NETLIST) --odb $(ODB) \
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
