KTEX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KTEX_BUILD ?= $(KTEX_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

KTEX_CHECKS ?= $(KTEX_ROOT)/build/checks
KTEX_SIGNOFF_OUT ?= $(KTEX_ROOT)/build/signoff
KTEX_CELL_MODELS ?= $(KTEX_CHECKS)/models/asap7_cells.v

# INPUTS
# Final databases and netlists from the flow. Parasitics at the slow and fast corners are signoff's
# extraction of those databases. signoff writes parasitics only for the corners that it times, so TT
# takes the flow's own extraction of the same database.
KTEX_FINAL_ODB_ktex_pixel ?= $(KTEX_BUILD)/ktex_pixel/8_final.odb
KTEX_FINAL_ODB_ktex_top ?= $(KTEX_BUILD)/ktex_top/8_final.odb
KTEX_FINAL_NETLIST_ktex_pixel ?= $(KTEX_BUILD)/ktex_pixel/8_final.v
KTEX_FINAL_NETLIST_ktex_top ?= $(KTEX_BUILD)/ktex_top/8_final.v
KTEX_SPEF_ktex_pixel_SS ?= $(KTEX_SIGNOFF_OUT)/ktex_pixel/parasitics/SS.spef
KTEX_SPEF_ktex_pixel_FF ?= $(KTEX_SIGNOFF_OUT)/ktex_pixel/parasitics/FF.spef
KTEX_SPEF_ktex_pixel_TT ?= $(KTEX_BUILD)/ktex_pixel/8_final.spef
KTEX_SPEF_ktex_top_SS ?= $(KTEX_SIGNOFF_OUT)/ktex_top/parasitics/SS.spef
KTEX_SPEF_ktex_top_FF ?= $(KTEX_SIGNOFF_OUT)/ktex_top/parasitics/FF.spef
KTEX_SPEF_ktex_top_TT ?= $(KTEX_BUILD)/ktex_top/8_final.spef
KTEX_CHECK_RTL ?= $(KTEX_ROOT)/rtl
KTEX_CHECK_VECTORS ?= $(KTEX_ROOT)/tests/cases/model_vectors.in.hex

KTEX_LEVELS := ktex_pixel ktex_top
KTEX_CORNERS := SS TT FF
KTEX_MODES := func shift

# A tool's log goes to build/checks/logs, and only the check's own lines are printed.
# $(1) log name, $(2) command with its environment.
ktex_check = cd $(KTEX_ROOT) && mkdir -p $(KTEX_CHECKS)/logs && \
	{ ( $(2) ) > $(KTEX_CHECKS)/logs/$(1).log 2>&1; status=$$?; \
	  grep -E '^([a-z_]+: |Error)' $(KTEX_CHECKS)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status), see $(KTEX_CHECKS)/logs/$(1).log"; fi; \
	  exit $$status; }

# CELL MODELS
$(KTEX_CELL_MODELS): $(KTEX_ROOT)/checks/cell_models.py
	$(PYTHON) $< --platform $(FLOW_HOME)/platforms/asap7 --output $@ \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)

# SCAN SHIFT
.PHONY: check-scan-shift check-scan-shift-ktex_pixel check-scan-shift-ktex_top
check-scan-shift: check-scan-shift-ktex_pixel check-scan-shift-ktex_top

check-scan-shift-ktex_pixel: $(KTEX_CELL_MODELS)
	$(call ktex_check,scan_shift_ktex_pixel,$(PYTHON) checks/scan_shift.py --level ktex_pixel \
	  --netlist $(KTEX_FINAL_NETLIST_ktex_pixel) --models $(KTEX_CELL_MODELS) \
	  --macro-models sim/fakeram7_256x32.v --testbench checks/scan_shift_tb.v \
	  --work $(KTEX_CHECKS)/ktex_pixel/scan_shift)

check-scan-shift-ktex_top: $(KTEX_CELL_MODELS)
	$(call ktex_check,scan_shift_ktex_top,$(PYTHON) checks/scan_shift.py --level ktex_top \
	  --netlist $(KTEX_FINAL_NETLIST_ktex_top) --partition-netlist $(KTEX_FINAL_NETLIST_ktex_pixel) \
	  --models $(KTEX_CELL_MODELS) --macro-models sim/fakeram7_256x32.v sim/fakeram_256x128.v \
	  --testbench checks/scan_shift_tb.v --work $(KTEX_CHECKS)/ktex_top/scan_shift)

# RESET WITH UNKNOWN START
.PHONY: check-reset-x
check-reset-x: $(KTEX_CELL_MODELS)
	mkdir -p $(KTEX_CHECKS)/reset_x
	$(call ktex_check,reset_x,iverilog -g2012 -o $(KTEX_CHECKS)/reset_x/reset_x.vvp -s reset_x_tb \
	  checks/reset_x_tb.v $(wildcard $(KTEX_CHECK_RTL)/*.v) sim/fakeram7_256x32.v sim/fakeram_256x128.v \
	  $(KTEX_CELL_MODELS) && vvp -n $(KTEX_CHECKS)/reset_x/reset_x.vvp +vectors=$(KTEX_CHECK_VECTORS) \
	  > $(KTEX_CHECKS)/reset_x/simulation.log && cat $(KTEX_CHECKS)/reset_x/simulation.log && \
	  grep -q '^reset_x: PASS' $(KTEX_CHECKS)/reset_x/simulation.log)

# FLAT TIMING
# Setup at the slow corner, hold at the slow and fast corners, in both modes of the top.
KTEX_VIEW_SS := slow
KTEX_VIEW_TT := typ
KTEX_VIEW_FF := fast
ktex_flat_inputs = KTEX_TOP_NETLIST=$(KTEX_FINAL_NETLIST_ktex_top) KTEX_PIXEL_NETLIST=$(KTEX_FINAL_NETLIST_ktex_pixel) \
	KTEX_TOP_SPEF=$(KTEX_SPEF_ktex_top_$(1)) KTEX_PIXEL_SPEF=$(KTEX_SPEF_ktex_pixel_$(1)) \
	KTEX_PIXEL_VIEW=$(KTEX_BUILD)/ktex_pixel/ktex_pixel_$(KTEX_VIEW_$(1)).lib

KTEX_FLAT_TIMING := $(foreach mode,$(KTEX_MODES),check-flat-timing-SS-$(mode)-setup check-flat-timing-SS-$(mode)-hold \
	check-flat-timing-FF-$(mode)-hold)
.PHONY: check-flat-timing $(KTEX_FLAT_TIMING)
check-flat-timing: $(KTEX_FLAT_TIMING)

$(KTEX_FLAT_TIMING): check-flat-timing-%:
	$(call ktex_check,flat_timing_$(subst -,_,$*),KTEX_CORNER=$(word 1,$(subst -, ,$*)) KTEX_MODE=$(word 2,$(subst -, ,$*)) \
	  KTEX_ANALYSIS=$(word 3,$(subst -, ,$*)) $(call ktex_flat_inputs,$(word 1,$(subst -, ,$*))) \
	  KTEX_REPORT=$(KTEX_CHECKS)/flat_timing_$(subst -,_,$*).rpt sta -no_init -no_splash -exit checks/flat_timing.tcl)

# CLOCK ROUTING
KTEX_CLOCK_ROUTING := $(addprefix check-clock-routing-,$(KTEX_LEVELS))
.PHONY: check-clock-routing $(KTEX_CLOCK_ROUTING)
check-clock-routing: $(KTEX_CLOCK_ROUTING)

$(KTEX_CLOCK_ROUTING): check-clock-routing-%:
	$(call ktex_check,clock_routing_$*,KTEX_LEVEL=$* KTEX_DATABASE=$(KTEX_FINAL_ODB_$*) \
	  KTEX_REPORT=$(KTEX_CHECKS)/$*_clock_routing.rpt openroad -no_init -no_splash -exit checks/clock_routing.tcl)

# CLOCK TRANSITION
KTEX_CLOCK_TRANSITION := $(foreach level,$(KTEX_LEVELS),$(foreach corner,$(KTEX_CORNERS),\
	$(foreach mode,$(KTEX_MODES),check-clock-transition-$(level)-$(corner)-$(mode))))
.PHONY: check-clock-transition $(KTEX_CLOCK_TRANSITION)
check-clock-transition: $(KTEX_CLOCK_TRANSITION)

$(KTEX_CLOCK_TRANSITION): check-clock-transition-%:
	$(call ktex_check,clock_transition_$*,KTEX_LEVEL=$(word 1,$(subst -, ,$*)) KTEX_BUILD=$(KTEX_BUILD) \
	  KTEX_CORNER=$(word 2,$(subst -, ,$*)) KTEX_MODE=$(word 3,$(subst -, ,$*)) \
	  KTEX_DATABASE=$(KTEX_FINAL_ODB_$(word 1,$(subst -, ,$*))) \
	  KTEX_SPEF=$(KTEX_SPEF_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*))) \
	  openroad -no_init -no_splash -exit checks/clock_transition.tcl)

# TARGETS THAT SIGNOFF DOESN'T MEASURE
KTEX_LAYOUT_TARGETS := $(addprefix check-layout-targets-,$(KTEX_LEVELS))
.PHONY: check-targets check-clock-targets check-ir-budget $(KTEX_LAYOUT_TARGETS)
check-targets: $(KTEX_LAYOUT_TARGETS) check-clock-targets check-ir-budget

$(KTEX_LAYOUT_TARGETS): check-layout-targets-%:
	$(call ktex_check,layout_targets_$*,KTEX_LEVEL=$* KTEX_DATABASE=$(KTEX_FINAL_ODB_$*) \
	  openroad -no_init -no_splash -exit checks/layout_targets.tcl)

check-clock-targets:
	$(call ktex_check,clock_targets,KTEX_CORNER=SS KTEX_MODE=func $(call ktex_flat_inputs,SS) \
	  sta -no_init -no_splash -exit checks/clock_targets.tcl)

check-ir-budget:
	$(call ktex_check,ir_budget,$(PYTHON) checks/ir_budget.py \
	  --top $(KTEX_SIGNOFF_OUT)/ktex_top --partition $(KTEX_SIGNOFF_OUT)/ktex_pixel)

# ALL CHECKS
.PHONY: checks
checks: check-floorplan-ktex_pixel check-scan-shift check-reset-x check-flat-timing check-clock-routing check-clock-transition check-targets
