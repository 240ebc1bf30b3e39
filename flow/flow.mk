KTEX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KTEX_RTL ?= $(KTEX_ROOT)/rtl
KTEX_BUILD ?= $(KTEX_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
# Threads for each OpenROAD session and for synthesis. A run repeats exactly only at the same count.
# At four, release run R8 took 6 hours 38 minutes, most of it in the top's detailed routes (about
# 3.7 of four threads busy); eight bring a release run within a working session, and make -j2 then
# overlaps two stages on a 15-core host only while both levels are in their early stages.
KTEX_THREADS := 8

KTEX_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
KTEX_RTL_FILES = $(sort $(wildcard $(KTEX_RTL)/*.v))
KTEX_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# LEVEL VIEWS
KTEX_ABSTRACT := $(addprefix $(KTEX_BUILD)/ktex_pixel/,ktex_pixel.lef ktex_pixel_slow.lib ktex_pixel_typ.lib ktex_pixel_fast.lib)
KTEX_CELL_LEFS := $(KTEX_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(KTEX_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KTEX_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KTEX_CELL_GDS := $(KTEX_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(KTEX_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
ktex_pixel_LEFS := $(KTEX_CELL_LEFS) $(KTEX_PLATFORM)/lef/fakeram7_256x32.lef
ktex_top_LEFS := $(KTEX_CELL_LEFS) $(KTEX_PLATFORM)/lef/fakeram_256x128.lef $(KTEX_BUILD)/ktex_pixel/ktex_pixel.lef
# The kit's SRAMs have no layout, so they stay empty cells in the stream.
ktex_pixel_GDS_INPUTS := $(KTEX_CELL_GDS)
ktex_top_GDS_INPUTS := $(KTEX_CELL_GDS) $(KTEX_BUILD)/ktex_pixel/8_final.gds
ktex_pixel_IMAGE_SCALE := 0.25
ktex_top_IMAGE_SCALE := 0.5

# AUTOMOTIVE SET-UP
$(KTEX_ROOT)/build/automotive/%.tcl: $(KTEX_ROOT)/flow/automotive.tcl
	tclsh $< -level $* -output $@

# A stage that fails part way, such as an ECO round after the first, leaves no database that
# looks finished.
.DELETE_ON_ERROR:

# LEVEL STAGES
# ORFS runs only as far as the Yosys netlist, and every later stage is our own openroad script.
# Each stage runs in the project root, so the constraints find the automotive file under build/.
ktex_stage = cd $(KTEX_ROOT) && mkdir -p $(KTEX_BUILD)/$(1)/logs && \
	KTEX_LEVEL=$(1) KTEX_BUILD=$(KTEX_BUILD) KTEX_ROOT=$(KTEX_ROOT) $(4) \
	openroad -no_init -no_splash -exit -threads $(KTEX_THREADS) \
	  -log $(KTEX_BUILD)/$(1)/logs/$(2).log $(3)

# A round whose router stopped on a pin without access exits with 3 and runs again, up to eight
# times, with that pin's net rerouted (flow/eco.tcl). Each stopped attempt keeps its log. R10's
# first top round needed four attempts, the most that the loop then allowed.
# A round that ends with pins over the slew limit leaves 8_eco_swap.txt, and its late swap then
# runs in a session of its own (flow/eco_swap.tcl).
ktex_eco_round = for attempt in 1 2 3 4 5 6 7 8; do \
	  ( $(call ktex_stage,$(1),8_eco_$(2),flow/eco.tcl,KTEX_CORNER="SS FF" KTEX_ECO_ROUND=$(2)) ); status=$$?; \
	  [ $$status -eq 3 ] || break; \
	  cp $(KTEX_BUILD)/$(1)/logs/8_eco_$(2).log $(KTEX_BUILD)/$(1)/logs/8_eco_$(2)_attempt$$attempt.log; \
	done; \
	if [ $$status -eq 0 ] && [ -f $(KTEX_BUILD)/$(1)/8_eco_swap.txt ]; then \
	  ( $(call ktex_stage,$(1),8_eco_$(2)_swap,flow/eco_swap.tcl,KTEX_CORNER="SS FF") ); status=$$?; \
	fi; exit $$status

define ktex_level
$(1)_NETLIST := $(KTEX_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
$(1)_COMMON := $(KTEX_ROOT)/flow/setup.tcl $(KTEX_ROOT)/build/automotive/$(1).tcl \
	$(KTEX_ROOT)/constraints/$(1).func.sdc $(KTEX_ROOT)/constraints/$(1).shift.sdc \
	$(KTEX_ROOT)/flow/$(1)/settings.tcl

# ORFS tracks neither the configuration nor a changed file list, so its synthesis results are cleared first.
$$($(1)_NETLIST): $(KTEX_RTL_FILES) $(KTEX_ROOT)/flow/$(1)/config.mk
	rm -f $$(dir $$@)1_* $$(dir $$@)clock_period.txt
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(KTEX_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(KTEX_BUILD)/$(1)/orfs \
	  KTEX_ROOT=$(KTEX_ROOT) KTEX_RTL=$(KTEX_RTL) \
	  DONT_USE_CELLS='$(KTEX_DONT_USE)' NUM_CORES=$(KTEX_THREADS) \
	  $$@

$(KTEX_BUILD)/$(1)/2_floorplan.odb: $$($(1)_NETLIST) $(KTEX_ROOT)/flow/$(1)/floorplan.tcl \
		$(wildcard $(KTEX_ROOT)/flow/$(1)/pins.tcl) $(KTEX_ROOT)/flow/scan_replace.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),2_floorplan,flow/$(1)/floorplan.tcl)

$(KTEX_BUILD)/$(1)/3_pdn.odb: $(KTEX_BUILD)/$(1)/2_floorplan.odb $(KTEX_ROOT)/flow/$(1)/pdn.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),3_pdn,flow/$(1)/pdn.tcl)

$(KTEX_BUILD)/$(1)/4_gpl.odb: $(KTEX_BUILD)/$(1)/3_pdn.odb $(KTEX_ROOT)/flow/global_place.tcl \
		$(wildcard $(KTEX_ROOT)/flow/$(1)/pins.tcl $(KTEX_ROOT)/flow/$(1)/store_registers.tcl) $(KTEX_ROOT)/flow/scan_stitch.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),4_gpl,flow/global_place.tcl)

$(KTEX_BUILD)/$(1)/5_place.odb: $(KTEX_BUILD)/$(1)/4_gpl.odb $(KTEX_ROOT)/flow/place.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),5_place,flow/place.tcl)

# The build writes its pictures under build/img, so a release build leaves the checkout as it
# was. make pictures copies them to doc/img for a commit.
$(KTEX_ROOT)/build/img/$(1)_placed.png: $(KTEX_BUILD)/$(1)/5_place.odb $(KTEX_ROOT)/flow/image.tcl
	$$(call ktex_stage,$(1),image,flow/image.tcl,QT_QPA_PLATFORM=offscreen)

# Stages from the clock tree on load the slow and fast corners together, for setup and hold repair.
$(KTEX_BUILD)/$(1)/6_cts.odb: $(KTEX_BUILD)/$(1)/5_place.odb $(KTEX_ROOT)/flow/cts.tcl \
		$(wildcard $(KTEX_ROOT)/flow/$(1)/clock_branches.tcl) $(KTEX_ROOT)/flow/summary.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),6_cts,flow/cts.tcl,KTEX_CORNER="SS FF")

$(KTEX_BUILD)/$(1)/7_trunks.odb: $(KTEX_BUILD)/$(1)/6_cts.odb $(KTEX_ROOT)/flow/trunks.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),7_trunks,flow/trunks.tcl,KTEX_CORNER="SS FF")

$(KTEX_BUILD)/$(1)/7_strays.odb: $(KTEX_BUILD)/$(1)/7_trunks.odb
	$$(call ktex_stage,$(1),7_strays,flow/trunks.tcl,KTEX_CORNER="SS FF" KTEX_TRUNK_PASS=strays)

$(KTEX_BUILD)/$(1)/7_droute.odb: $(KTEX_BUILD)/$(1)/7_strays.odb $(KTEX_ROOT)/flow/route.tcl \
		$(KTEX_ROOT)/flow/clock_layers.tcl $(KTEX_ROOT)/flow/summary.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),7_route,flow/route.tcl,KTEX_CORNER="SS FF")

# The repair route after the held trunks, fill and extraction take a session of their own.
$(KTEX_BUILD)/$(1)/7_route.odb $(KTEX_BUILD)/$(1)/7_route.spef &: $(KTEX_BUILD)/$(1)/7_droute.odb \
		$(KTEX_ROOT)/flow/route_finish.tcl $(KTEX_ROOT)/flow/summary.tcl $$($(1)_COMMON)
	$$(call ktex_stage,$(1),7_finish,flow/route_finish.tcl,KTEX_CORNER="SS FF")

# Each ECO round runs in a session of its own. A second detailed route in one session lost the
# access point of a register's pin that the first had routed (DRT-1231 in X8). A round beyond the
# level's count, or after a clean one, ends at once.
$(KTEX_BUILD)/$(1)/8_final.odb $(KTEX_BUILD)/$(1)/8_final.spef &: $(KTEX_BUILD)/$(1)/7_route.odb \
		$(KTEX_ROOT)/flow/eco.tcl $(KTEX_ROOT)/flow/eco_swap.tcl $(KTEX_ROOT)/flow/slvt_swap.tcl \
		$(KTEX_ROOT)/flow/skew_swap.tcl \
		$(KTEX_ROOT)/flow/summary.tcl $$($(1)_COMMON)
	rm -f $(KTEX_BUILD)/$(1)/8_eco_reroute_*.txt $(KTEX_BUILD)/$(1)/8_eco_swap.txt
	$$(call ktex_eco_round,$(1),1)
	$$(call ktex_eco_round,$(1),2)
	$$(call ktex_eco_round,$(1),3)

$(KTEX_BUILD)/$(1)/8_final.def $(KTEX_BUILD)/$(1)/8_final.v &: $(KTEX_BUILD)/$(1)/8_final.odb $(KTEX_ROOT)/flow/final.tcl
	$$(call ktex_stage,$(1),8_final,flow/final.tcl)

# The technology file names its LEFs relative to the DEF's folder, or the stream loses its vias.
$(KTEX_BUILD)/$(1)/8_final.gds: $(KTEX_BUILD)/$(1)/8_final.def $$($(1)_GDS_INPUTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KTEX_PLATFORM)/KLayout/asap7.lyt --output $(KTEX_BUILD)/$(1)/klayout.lyt \
	  --lef-files $$($(1)_LEFS) --reference-dir $(KTEX_BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$$< \
	  -rd in_files="$$($(1)_GDS_INPUTS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(KTEX_BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(KTEX_BUILD)/$(1)/logs/8_gds.log 2>&1

$(KTEX_ROOT)/build/img/$(1)_routed.png: $(KTEX_BUILD)/$(1)/8_final.odb $(KTEX_ROOT)/flow/image.tcl
	$$(call ktex_stage,$(1),image_routed,flow/image.tcl,QT_QPA_PLATFORM=offscreen KTEX_IMAGE=routed KTEX_IMAGE_SCALE=$$($(1)_IMAGE_SCALE))

# HAND-OFF
# The level's own abstract and timing views, one Liberty file for each corner.
$(1)_ABSTRACT := $(addprefix $(KTEX_BUILD)/$(1)/,$(1).lef $(1)_slow.lib $(1)_typ.lib $(1)_fast.lib)

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(KTEX_BUILD)/$(1)/5_place.odb
	$$(call ktex_stage,$(1),floorplan_check,checks/floorplan_check.tcl)
endef

$(eval $(call ktex_level,ktex_pixel))
$(eval $(call ktex_level,ktex_top))

# PARTITION VIEWS
# Each corner's timing view is written from the routed partition in a session of its own.
$(KTEX_ABSTRACT) &: $(KTEX_BUILD)/ktex_pixel/8_final.odb $(KTEX_BUILD)/ktex_pixel/8_final.spef \
		$(KTEX_ROOT)/flow/abstract.tcl $(ktex_pixel_COMMON)
	$(call ktex_stage,ktex_pixel,abstract_slow,flow/abstract.tcl)
	$(call ktex_stage,ktex_pixel,abstract_typ,flow/abstract.tcl,KTEX_CORNER=TT)
	$(call ktex_stage,ktex_pixel,abstract_fast,flow/abstract.tcl,KTEX_CORNER=FF)

$(KTEX_BUILD)/ktex_top/2_floorplan.odb: $(KTEX_ABSTRACT)

# Views of the placed partition, for the top's early constraint check in CI.
KTEX_PLACED_VIEWS := $(addprefix $(KTEX_BUILD)/ktex_pixel/placed/,ktex_pixel.lef ktex_pixel_slow.lib ktex_pixel_typ.lib ktex_pixel_fast.lib)

$(KTEX_PLACED_VIEWS) &: $(KTEX_BUILD)/ktex_pixel/5_place.odb $(KTEX_ROOT)/flow/abstract.tcl $(ktex_pixel_COMMON)
	$(call ktex_stage,ktex_pixel,placed_slow,flow/abstract.tcl,KTEX_ABSTRACT_STAGE=5_place KTEX_ABSTRACT_DIR=$(KTEX_BUILD)/ktex_pixel/placed)
	$(call ktex_stage,ktex_pixel,placed_typ,flow/abstract.tcl,KTEX_ABSTRACT_STAGE=5_place KTEX_ABSTRACT_DIR=$(KTEX_BUILD)/ktex_pixel/placed KTEX_CORNER=TT)
	$(call ktex_stage,ktex_pixel,placed_fast,flow/abstract.tcl,KTEX_ABSTRACT_STAGE=5_place KTEX_ABSTRACT_DIR=$(KTEX_BUILD)/ktex_pixel/placed KTEX_CORNER=FF)

.PHONY: placed-views-pixel
placed-views-pixel: $(KTEX_PLACED_VIEWS)

# BUMP SOURCES
# Sign-off feeds the top's grid at the points on the M9 straps under each bump.
$(KTEX_ROOT)/signoff/ktex_top.sources.toml: $(KTEX_BUILD)/ktex_top/3_pdn.odb $(KTEX_ROOT)/flow/ktex_top/bumps.tcl \
		$(KTEX_ROOT)/flow/ktex_top/settings.tcl
	$(call ktex_stage,ktex_top,bumps,flow/ktex_top/bumps.tcl)

# TARGETS
.PHONY: automotive synth-pixel floorplan-pixel pdn-pixel gpl-pixel place-pixel abstract-pixel image-pixel
.PHONY: synth-top floorplan-top pdn-top gpl-top place-top image-top check-pixel check-top
.PHONY: cts-pixel route-pixel final-pixel views-pixel cts-top route-top final-top views-top flow-all
automotive: $(KTEX_ROOT)/build/automotive/ktex_pixel.tcl $(KTEX_ROOT)/build/automotive/ktex_top.tcl
synth-pixel: $(ktex_pixel_NETLIST)
floorplan-pixel: $(KTEX_BUILD)/ktex_pixel/2_floorplan.odb
pdn-pixel: $(KTEX_BUILD)/ktex_pixel/3_pdn.odb
gpl-pixel: $(KTEX_BUILD)/ktex_pixel/4_gpl.odb
place-pixel: $(KTEX_BUILD)/ktex_pixel/5_place.odb
abstract-pixel: $(KTEX_ABSTRACT)
image-pixel: $(KTEX_ROOT)/build/img/ktex_pixel_placed.png
check-pixel: check-floorplan-ktex_pixel
cts-pixel: $(KTEX_BUILD)/ktex_pixel/6_cts.odb
route-pixel: $(KTEX_BUILD)/ktex_pixel/7_route.odb
final-pixel: $(KTEX_BUILD)/ktex_pixel/8_final.gds $(KTEX_ROOT)/build/img/ktex_pixel_routed.png
views-pixel: $(ktex_pixel_ABSTRACT)
synth-top: $(ktex_top_NETLIST)
floorplan-top: $(KTEX_BUILD)/ktex_top/2_floorplan.odb
pdn-top: $(KTEX_BUILD)/ktex_top/3_pdn.odb
gpl-top: $(KTEX_BUILD)/ktex_top/4_gpl.odb
place-top: $(KTEX_BUILD)/ktex_top/5_place.odb
image-top: $(KTEX_ROOT)/build/img/ktex_top_placed.png
check-top: check-floorplan-ktex_top
cts-top: $(KTEX_BUILD)/ktex_top/6_cts.odb
route-top: $(KTEX_BUILD)/ktex_top/7_route.odb
final-top: $(KTEX_BUILD)/ktex_top/8_final.gds $(KTEX_ROOT)/build/img/ktex_top_routed.png \
	$(KTEX_ROOT)/signoff/ktex_top.sources.toml
views-top: $(ktex_top_ABSTRACT)
flow-all: views-pixel views-top final-pixel final-top
