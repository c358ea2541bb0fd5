# Physical flow after placement, hand-off views and sign-off

# This file is read before mk/flow.mk, so its targets name the build folder
# themselves; recipes may use the flow's variables, which are set by then.
BACKEND_DIR := $(BUILD)/flow
BACKEND_SDC := $(or $(FLOW_SDC),constraints/func.sdc)
BACKEND_TOP := sutlej_hbu
VIEWS_DIR := $(BUILD)/views
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Clock trees
# The back-end page explains each setting. CTS_FAST_MARGIN_PS and the two slack
# margins guard the root gate enables, which lose what the gate's clock gains.
export CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
export CTS_REGISTER_ROOT_BUFFER ?= BUFx8_ASAP7_75t_SL
export CTS_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_STEP_UM ?= 100
export CTS_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_LEAF_FANOUT ?= 20
export CTS_LEAF_DIAMETER_UM ?= 20
export CTS_GATE_FANOUT ?= 8
export CTS_BRANCH_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_FANOUT ?= 5
export CTS_BRANCH_DIAMETER_UM ?= 80
export CTS_GATE_FLAVOR ?= SL
export CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_SL
export CTS_DELAY_STEP_PS ?= 25
export CTS_DELAY_FANOUT ?= 4
export CTS_DELAY_GATE_BUFFER ?= BUFx4f_ASAP7_75t_SL
export CTS_DELAY_TREE_BUFFER ?= BUFx16f_ASAP7_75t_SL
export CTS_DELAY_ROUNDING ?= 0.3
export CTS_BALANCE_ROUNDS ?= 3
export CTS_SCAN_LATENCY_PENALTY_UM ?= 3
export CTS_EARLY_GATES ?= u_tex_pipe.u_stage1.u_clock_gate.* u_intake.u_entry0_gate.* u_intake.u_entry1_gate.*
export CTS_EARLY_PS ?= 70
export CTS_PORT_EARLY_PS ?= 10
export CTS_ROOT_GATE_FANOUT ?= 10
export CTS_ROOT_GATE_DIAMETER_UM ?= 40
export CTS_TOP_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_TOP_FANOUT ?= 8
export CTS_TOP_DIAMETER_UM ?= 40
export CTS_FAST_MARGIN_PS ?= 30
export CTS_FAST_ENABLE_SLACK_PS ?= 40
export CTS_BEHIND_SLACK_PS ?= 20
export CTS_GATE_LOAD_UM ?= 8
export CTS_HOLD_BUFFERS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export HOLD_MARGIN_PS ?= 10

# Hold ECO
# HOLD_ECO=none passes the routed database on unchanged, for a pass whose hold and
# slew misses are to be seen rather than repaired.
HOLD_ECO ?= repair

# Limits of the clock report
CLOCK_SKEW_PS ?= 40
CLOCK_INSERTION_PS ?= 350

# Clock trim at global routing
# With CLOCK_TRIM=1 the global-route stage balances the tree again on its own
# routes: flops on clk are brought within CLOCK_TRIM_WINDOW_PS below
# CLOCK_TRIM_LATEST_PS at SS, by removing delay buffers of late branches
# (CLOCK_TRIM_DELAY_PS a step) and slowing early ones by threshold voltage.
CLOCK_TRIM ?= 0
export CLOCK_TRIM_LATEST_PS ?= 378
export CLOCK_TRIM_WINDOW_PS ?= 32
export CLOCK_TRIM_ROUNDS ?= 2
export CLOCK_TRIM_DELAY_PS ?= 18
# Repair at global routing works GR_SLEW_MARGIN percent inside the slew limit,
# since extraction reads the routed wires slower than the estimate there.
export GR_SLEW_MARGIN ?= 20
CLOCK_TRIM_SETTINGS = $(if $(filter 1,$(CLOCK_TRIM)),$(CLOCK_TRIM_LATEST_PS) $(CLOCK_TRIM_WINDOW_PS) $(CLOCK_TRIM_ROUNDS) $(CLOCK_TRIM_DELAY_PS))

# Clock trim on the extracted wires
# Before the ECO notes the routed cells, early branches are slowed by threshold
# voltage until every flop on clk lies within ECO_TRIM_WINDOW_PS below the
# latest one at each of SS, TT and FF (ECO_TRIM=0 leaves the tree as routed).
# A swap is kept only where no corner moves away from its window. Sign-off's
# extraction after the ECO read skew about 2 ps wider than the trim's, and the
# limit is 40 ps.
ECO_TRIM ?= 1
export ECO_TRIM_WINDOW_PS ?= 33
export ECO_TRIM_ENABLE_SLACK_PS ?= 10

# Routing and finishing
# Every threshold voltage in use needs its own fillers, or the filler placer
# stops on the first gap that it cannot match (DPL-0050).
export FILL_CELLS ?= $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export ROUTE_ITERATIONS ?= 64
# The ECO's router passes over the whole die twice (about 13 minutes each), and
# its stubborn-tile passes then take 7 to 9 minutes each where markers stay, so
# it stops after ECO_ROUTE_ITERATIONS and leaves what remains to sign-off.
export ECO_ROUTE_ITERATIONS ?= 20
# Before its repair, the ECO buffers the loads over ECO_SLEW_SHARE percent of the
# slow corner's slew limit (the Liberty's 320 ps) on nets whose driver's edge is
# fast, at most ECO_SLEW_FANOUT of them to a buffer, with the other loads within
# ECO_SLEW_RADIUS_UM. On a net whose driver's own edge is over half the limit,
# the loads beyond ECO_SLEW_RADIUS_UM go behind one ECO_SLEW_DRIVER_BUFFER beside
# the driver. repair_design then works ECO_REPAIR_SLEW_MARGIN percent inside the
# limit. Sign-off's extraction read the slowest pins up to 2% above the ECO's
# own, so the share is kept 2% under the aim of 95%.
export ECO_SLEW_LIMIT_PS ?= 320
export ECO_SLEW_SHARE ?= 93
export ECO_SLEW_DRIVER_BUFFER ?= BUFx12f_ASAP7_75t_L
export ECO_REPAIR_SLEW_MARGIN ?= 10
export ECO_SLEW_RADIUS_UM ?= 10
export ECO_SLEW_FANOUT ?= 16
export ECO_SLEW_BUFFER ?= BUFx4f_ASAP7_75t_L
# The nets that the ECO changes are routed again and can come back longer. After
# routing, the ECO reads its extracted wires and, while a pin is over
# ECO_SLEW_SHARE percent of the slew limit, repairs and routes again, at most
# ECO_SLEW_ROUNDS more times.
export ECO_SLEW_ROUNDS ?= 5
ROUTE_THREADS ?= 12
OPENROAD_ROUTE = openroad -exit -no_init -threads $(ROUTE_THREADS)

# Liberty views, one session each
VIEW_CORNERS := ss tt ff

# Settings are written into the inputs files when the recipes run, after the
# flow's own variables are set.
TREE_SETTINGS = $(foreach name,$(sort $(filter CTS_%,$(.VARIABLES))),$(name)=$($(name))) $(HOLD_MARGIN_PS)
BACKEND_VARIABLES = $(TOOL_VERSIONS) $(NUM_THREADS) $(DONT_USE_CELLS) $(PLATFORM_FILES)

# Record a stage's inputs by content
# The file changes only when a script, an input or a setting does, so a stage
# reruns on content and not on dates.
define backend_inputs
$(BACKEND_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BACKEND_DIR)
	@{ sha256sum $(2); printf '%s\n' '$$(strip $(3))'; } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "backend: $(1) inputs changed"; fi
endef

# Run one stage
# The log goes to logs/, progress lines to the terminal and the time taken to
# reports/runtime_STAGE.txt. A failed stage leaves none of its outputs.
define backend_stage
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	@echo "backend: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) 2>&1 | tee $(BACKEND_DIR)/logs/$(1).log | { grep --line-buffered -E '^[a-z_]+: ' || true; }; then \
	    seconds=$$(( $$(date +%s) - start )); \
	    echo "$(1) $$seconds" >$(BACKEND_DIR)/reports/runtime_$(1).txt; \
	    echo "backend: $(1) done in $$seconds s"; \
	else \
	    rm -f $(3); \
	    tail -n 20 $(BACKEND_DIR)/logs/$(1).log; \
	    echo "backend: $(1) FAILED, log in $(BACKEND_DIR)/logs/$(1).log"; \
	    exit 1; \
	fi
endef

CTS_INPUTS = flow/cts.tcl flow/load.tcl flow/stage_report.tcl $(BACKEND_SDC) $(BACKEND_DIR)/placed.odb
GLOBAL_ROUTE_INPUTS = flow/global_route.tcl flow/clock_trim.tcl flow/load.tcl flow/stage_report.tcl $(BACKEND_SDC) $(BACKEND_DIR)/cts.odb
ROUTE_INPUTS = flow/route.tcl flow/load.tcl $(BACKEND_SDC) $(BACKEND_DIR)/global_route.odb
ECO_INPUTS = flow/eco_extract.tcl flow/eco_trim.tcl flow/clock_trim.tcl flow/eco.tcl flow/eco_lib.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/eco_route.sh flow/cut_resistance.tcl flow/load.tcl flow/stage_report.tcl $(BACKEND_SDC) $(BACKEND_DIR)/route.odb
FINISH_INPUTS = flow/finish.tcl flow/cut_resistance.tcl flow/load.tcl flow/stage_report.tcl $(BACKEND_SDC) $(BACKEND_DIR)/eco.odb
GDS_INPUTS = flow/gds.py $(BACKEND_DIR)/final.def
VIEWS_INPUTS = flow/extract.tcl flow/cut_resistance.tcl flow/views.tcl flow/view_sdc.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_DIR)/final.odb

$(eval $(call backend_inputs,cts,$(CTS_INPUTS),$$(BACKEND_VARIABLES) $$(TREE_SETTINGS)))
$(eval $(call backend_inputs,global_route,$(GLOBAL_ROUTE_INPUTS),$$(BACKEND_VARIABLES) $$(ROUTE_THREADS) $$(CLOCK_TRIM_SETTINGS) $$(GR_SLEW_MARGIN)))
$(eval $(call backend_inputs,route,$(ROUTE_INPUTS),$$(BACKEND_VARIABLES) $$(ROUTE_ITERATIONS) $$(ROUTE_THREADS)))
$(eval $(call backend_inputs,eco,$(ECO_INPUTS),$$(BACKEND_VARIABLES) $$(HOLD_MARGIN_PS) $$(CTS_HOLD_BUFFERS) $$(ECO_ROUTE_ITERATIONS) $$(ECO_SLEW_LIMIT_PS) $$(ECO_SLEW_RADIUS_UM) $$(ECO_SLEW_FANOUT) $$(ECO_SLEW_BUFFER) $$(ECO_SLEW_ROUNDS) $$(ECO_SLEW_SHARE) $$(ECO_SLEW_DRIVER_BUFFER) $$(ECO_REPAIR_SLEW_MARGIN) $$(ROUTE_THREADS) $$(HOLD_ECO) $$(ECO_TRIM) $$(ECO_TRIM_WINDOW_PS) $$(ECO_TRIM_ENABLE_SLACK_PS) $$(CLOCK_TRIM_ROUNDS)))
$(eval $(call backend_inputs,finish,$(FINISH_INPUTS),$$(BACKEND_VARIABLES) $$(FILL_CELLS)))
$(eval $(call backend_inputs,gds,$(GDS_INPUTS),$$(BACKEND_VARIABLES)))
$(eval $(call backend_inputs,views,$(VIEWS_INPUTS),$$(BACKEND_VARIABLES) $$(VIEW_CORNERS)))

# Stages
$(BACKEND_DIR)/cts.odb: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.inputs
	$(call backend_stage,cts,$(OPENROAD) flow/cts.tcl,$@)

$(BACKEND_DIR)/global_route.odb: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/global_route.odb: $(BACKEND_DIR)/global_route.inputs
ifeq ($(CLOCK_TRIM),1)
	$(call backend_stage,global_route,ROUTE_STEP=delays ROUTE_INPUT=cts ROUTE_OUTPUT=clock_delays $(OPENROAD_ROUTE) flow/global_route.tcl \
	    && ROUTE_STEP=flavors ROUTE_INPUT=clock_delays ROUTE_OUTPUT=clock_trim $(OPENROAD_ROUTE) flow/global_route.tcl \
	    && ROUTE_STEP=repair ROUTE_INPUT=clock_trim $(OPENROAD_ROUTE) flow/global_route.tcl,$@)
else
	$(call backend_stage,global_route,ROUTE_STEP=repair ROUTE_INPUT=cts $(OPENROAD_ROUTE) flow/global_route.tcl,$@)
endif

$(BACKEND_DIR)/route.odb: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.inputs
	$(call backend_stage,route,$(OPENROAD_ROUTE) flow/route.tcl,$@)

$(BACKEND_DIR)/eco.odb: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.inputs
ifeq ($(HOLD_ECO),none)
	cp $(BACKEND_DIR)/route.odb $@
	@echo "backend: eco skipped (HOLD_ECO=none), eco.odb is the routed database"
else
	$(call backend_stage,eco,$(OPENROAD) flow/eco_extract.tcl $(if $(filter 1,$(ECO_TRIM)),&& $(OPENROAD) flow/eco_trim.tcl) && $(OPENROAD_ROUTE) flow/eco.tcl && bash flow/eco_route.sh $(OPENROAD_ROUTE),$@)
endif

$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v &: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v &: $(BACKEND_DIR)/finish.inputs
	$(call backend_stage,finish,$(OPENROAD) flow/finish.tcl,$(BACKEND_DIR)/final.odb $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v)

$(BACKEND_DIR)/final.gds: .SHELLFLAGS := -o pipefail -c
$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/gds.inputs
	$(call backend_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py,$@)

# Views
# Parasitics and the abstract come from one session, and each mode's constraints
# and each corner's Liberty from a session of their own.
VIEW_FILES := $(VIEWS_DIR)/$(BACKEND_TOP).spef $(VIEWS_DIR)/$(BACKEND_TOP).lef \
	$(VIEWS_DIR)/$(BACKEND_TOP)_func.sdc $(VIEWS_DIR)/$(BACKEND_TOP)_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BACKEND_TOP)_$(corner).lib)
$(VIEW_FILES) &: .SHELLFLAGS := -o pipefail -c
$(VIEW_FILES) &: $(BACKEND_DIR)/views.inputs
	$(call backend_stage,extract,VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/extract.tcl,$(VIEW_FILES))
	$(call backend_stage,sdc_func,VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=func $(OPENROAD) flow/view_sdc.tcl,$(VIEW_FILES))
	$(call backend_stage,sdc_shift,VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=shift $(OPENROAD) flow/view_sdc.tcl,$(VIEW_FILES))
	$(call backend_stage,views_ss,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss $(OPENROAD) flow/views.tcl,$(VIEW_FILES))
	$(call backend_stage,views_tt,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=tt $(OPENROAD) flow/views.tcl,$(VIEW_FILES))
	$(call backend_stage,views_ff,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff $(OPENROAD) flow/views.tcl,$(VIEW_FILES))

.PHONY: cts global-route route eco finish gds views clock-report clock-report-fault route-image signoff
cts: $(BACKEND_DIR)/cts.odb
global-route: $(BACKEND_DIR)/global_route.odb
route: $(BACKEND_DIR)/route.odb
eco: $(BACKEND_DIR)/eco.odb
finish: $(BACKEND_DIR)/final.odb
gds: $(BACKEND_DIR)/final.gds
views: $(VIEW_FILES)

# Clock skew and insertion at the flops, from the extracted parasitics
clock-report: $(VIEW_FILES)
	python3 checks/clock_report.py $(BACKEND_DIR)/final.odb --spef $(VIEWS_DIR)/$(BACKEND_TOP).spef \
	    --skew-ps $(CLOCK_SKEW_PS) --insertion-ps $(CLOCK_INSERTION_PS) --folder $(BUILD)/checks/clock_report

# Show that the clock report fails at a skew limit that no tree meets
clock-report-fault: $(VIEW_FILES)
	@if python3 checks/clock_report.py $(BACKEND_DIR)/final.odb --spef $(VIEWS_DIR)/$(BACKEND_TOP).spef \
	    --skew-ps 1 --corners ss --folder $(BUILD)/checks/clock_report_fault; then \
	    echo "clock-report-fault: the report passed a 1 ps skew limit"; exit 1; \
	else \
	    echo "clock-report-fault: the report failed the 1 ps skew limit, as it must"; \
	fi

# Picture of the routed design
route-image: $(BACKEND_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route_image.tcl

# Rebuild everything, then run sign-off and the project's own checks side by side
# The checks write only under build/checks, build/gatesim and build/four_state,
# which sign-off does not touch, so they run while sign-off does. Every check
# runs even after one fails, and the target fails at the end.
SIGNOFF_CHECKS := check-floorplan clock-report targets scan-shift power-ratios
SIGNOFF_JOBS ?= 8
# --record writes this run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(BACKEND_DIR)/final.gds $(VIEW_FILES)
	@mkdir -p $(BUILD)/checks
	@failed=""; \
	echo "signoff: sign-off started, log in $(BUILD)/checks/signoff.log"; \
	start=$$(date +%s); \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/sutlej_hbu.toml >$(BUILD)/checks/signoff.log 2>&1 & \
	signoff_pid=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "signoff: running $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: running four_state"; \
	BUILD=$(BUILD) bash checks/four_state.sh || failed="$$failed four_state"; \
	echo "signoff: project checks done in $$(( $$(date +%s) - start )) s, waiting for sign-off"; \
	wait $$signoff_pid || failed="signoff$$failed"; \
	echo "signoff: sign-off done in $$(( $$(date +%s) - start )) s"; \
	grep -E '(PASS|FAIL|OPEN)  |^SIGNOFF |figures:' $(BUILD)/checks/signoff.log || true; \
	tail -n 1 $(BUILD)/checks/signoff.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: sign-off and the project's checks passed"

# Offset of each top-level branch from global-route to extracted arrivals
# The routed wires are compared with their global routes before the trim.
OFFSET_EXTRACTED ?= $(BACKEND_DIR)/eco/untrimmed.odb
OFFSET_SPEF ?= $(BACKEND_DIR)/eco/route.spef
.PHONY: clock-offsets
clock-offsets:
	python3 checks/clock_offsets.py --routed $(BACKEND_DIR)/global_route.odb --extracted $(OFFSET_EXTRACTED) \
	    --spef $(OFFSET_SPEF) --folder $(BUILD)/checks/clock_offsets
