# Physical flow through placement

FLOW_DIR := $(BUILD)/flow
FLOW_TOP := sutlej_hbu
NUM_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
PLACE_DENSITY ?= 0.60

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256

# Threshold voltages
# The first flavour gives the flops, tie cells and port buffers. SLVT may make up
# at most SLVT_MAX_PCT of the cells.
VT_FLAVOURS := LVT RVT SLVT
SLVT_MAX_PCT := 25
VT_TAGS := $(patsubst %VT,%,$(VT_FLAVOURS))
PRIMARY_TAG := $(firstword $(VT_TAGS))
comb_libs = $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
seq_libs = $(foreach vt,$(VT_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Stock cells that no stage may use
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_DIR NUM_THREADS PLATFORM_DIR FLOW_SDC PLACE_DENSITY DONT_USE_CELLS MACROS SLVT_MAX_PCT
export TOP := $(FLOW_TOP)
export RTL_FILES
export LIB_COMB_SS := $(call comb_libs,SS)
export LIB_SEQ_SS := $(call seq_libs,SS)
export LIB_COMB_FF := $(call comb_libs,FF)
export LIB_SEQ_FF := $(call seq_libs,FF)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
export ABC_LOAD_FF := 3.898
export ABC_DELAY_PS := 1250
export TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
export TIELO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_init -threads $(NUM_THREADS)
TOOL_VERSIONS := $(shell yosys -V 2>&1 | head -n 1; openroad -version 2>&1 | head -n 1)
PLATFORM_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(LIB_COMB_SS) $(LIB_SEQ_SS) $(LIB_COMB_FF) $(LIB_SEQ_FF) $(MACRO_LIBS)

# Stage inputs by content
# A stage's .inputs file holds the hashes of its scripts, its input files and its
# settings. It is rewritten only when one of them changes, so a stage reruns when
# its inputs' content changes, whatever their dates.
FLOW_VARIABLES = $(TOOL_VERSIONS) $(NUM_THREADS) $(VT_FLAVOURS) $(DONT_USE_CELLS) $(PLATFORM_FILES)
SYNTH_INPUTS = flow/synth.tcl flow/abc.script $(RTL_FILES)
FLOORPLAN_INPUTS = flow/floorplan.py flow/settings.py $(FLOW_DIR)/synth.v
PDN_INPUTS = flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
SCAN_SWAP_INPUTS = flow/scan_swap.py flow/settings.py $(FLOW_DIR)/pdn.odb
GLOBAL_PLACE_INPUTS = flow/global_place.tcl flow/load.tcl $(FLOW_SDC) $(FLOW_DIR)/scan_swap.odb
SCAN_STITCH_INPUTS = flow/scan_stitch.py flow/settings.py $(FLOW_DIR)/global_place.odb
DETAIL_PLACE_INPUTS = flow/detail_place.tcl flow/load.tcl flow/timing_report.tcl $(FLOW_SDC) $(FLOW_DIR)/scan_stitch.odb

define stage_inputs
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(FLOW_DIR)
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call stage_inputs,synth,$(SYNTH_INPUTS),$(FLOW_VARIABLES) $(ABC_DELAY_PS) $(SLVT_MAX_PCT)))
$(eval $(call stage_inputs,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_VARIABLES)))
$(eval $(call stage_inputs,pdn,$(PDN_INPUTS),$(FLOW_VARIABLES)))
$(eval $(call stage_inputs,scan_swap,$(SCAN_SWAP_INPUTS),$(FLOW_VARIABLES)))
$(eval $(call stage_inputs,global_place,$(GLOBAL_PLACE_INPUTS),$(FLOW_VARIABLES) $(PLACE_DENSITY)))
$(eval $(call stage_inputs,scan_stitch,$(SCAN_STITCH_INPUTS),$(FLOW_VARIABLES)))
$(eval $(call stage_inputs,detail_place,$(DETAIL_PLACE_INPUTS),$(FLOW_VARIABLES)))

# Run one stage
# The full log goes to logs/, the stage's own progress lines to the terminal, and
# the time taken to reports/runtime_STAGE.txt. A failed stage leaves no output.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log | { grep --line-buffered -E '^[a-z_]+: ' || true; }; then \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$(1) $$seconds" >$(FLOW_DIR)/reports/runtime_$(1).txt; \
	    echo "flow: $(1) done in $$seconds s"; \
	else \
	    rm -f $(3); \
	    tail -n 20 $(FLOW_DIR)/logs/$(1).log; \
	    echo "flow: $(1) FAILED, log in $(FLOW_DIR)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

# Stages
$(FLOW_DIR)/synth.v: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run_stage,synth,TMPDIR=/tmp yosys -c flow/synth.tcl,$@)

$(FLOW_DIR)/floorplan.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD_PYTHON) flow/floorplan.py,$@)

$(FLOW_DIR)/pdn.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl,$@)

$(FLOW_DIR)/scan_swap.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.inputs
	$(call run_stage,scan_swap,$(OPENROAD_PYTHON) flow/scan_swap.py,$@)

$(FLOW_DIR)/global_place.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl,$@)

$(FLOW_DIR)/scan_stitch.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/scan_stitch.inputs
	$(call run_stage,scan_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py,$@)

$(FLOW_DIR)/placed.odb: .SHELLFLAGS := -o pipefail -c
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/detail_place.inputs
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl,$@)

.PHONY: synth floorplan pdn scan-swap place check-floorplan check-floorplan-fault flow-image FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan-swap: $(FLOW_DIR)/scan_swap.odb
place: $(FLOW_DIR)/placed.odb

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/placed.odb
	$(OPENROAD_PYTHON) checks/floorplan_check.py $(FLOW_DIR)/placed.odb

# Show that the check fails on a rotated macro and a pin on the wrong side
# The check must fail, and on exactly the lines that the two faults break.
check-floorplan-fault: $(FLOW_DIR)/placed.odb
	@mkdir -p $(FLOW_DIR)/logs
	@$(OPENROAD_PYTHON) checks/floorplan_check.py $(FLOW_DIR)/placed.odb \
	    --rotate u_state_store.u_state_bank0.u_macro --move-pin 'intake_data[0]' \
	    >$(FLOW_DIR)/logs/check_floorplan_fault.log 2>&1; \
	status=$$?; \
	grep -E '^floorplan_check: (FAIL|fault)' $(FLOW_DIR)/logs/check_floorplan_fault.log; \
	if [ $$status -ne 0 ] \
	    && grep -q '^floorplan_check: FAIL orientation u_state_store.u_state_bank0.u_macro' $(FLOW_DIR)/logs/check_floorplan_fault.log \
	    && grep -q '^floorplan_check: FAIL pin sides' $(FLOW_DIR)/logs/check_floorplan_fault.log; then \
	    echo "check-floorplan-fault: the check failed the faulty design, as it must"; \
	else \
	    echo "check-floorplan-fault: the check did not fail on both faults"; exit 1; \
	fi

# Picture of the placed design
flow-image: $(FLOW_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
