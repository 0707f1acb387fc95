include tools/tools.mk

# Python and its packages
include scripts/python.mk

define newline


endef

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all corr-place corr-views corr-cts corr-grt corr-pins corr-route corr-fill corr-final corr-gds chip-place chip-cts chip-grt chip-pins chip-route chip-fill chip-final ci-flow handoff signoff signoff-24 clean FORCE

all: chip-place

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS := 8
BUILD := build

# parts: the 18-channel part by default, and with PART=24 the 24-channel derivative at four lanes, built in
# a folder of its own under the same stages, with its own top names and sign-off configurations
PART ?=
ifneq ($(filter-out 24,$(PART)),)
$(error PART is empty for the 18-channel part or 24 for the derivative, not $(PART))
endif
ifneq ($(PART),)
override BUILD := $(BUILD)/$(PART)
endif
DEFINES_24 := DPSD_LANES=4 DPSD_PART24=1
DEFINES := $(DEFINES_$(PART))
CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(BUILD)/kit/sg13g2_io_analog.lib
IO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The analog pad has only a placeholder view, whose other cells would replace the delays of the real
# pads. A run-time copy keeps that one cell.
$(BUILD)/kit/sg13g2_io_analog.lib: $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib
	mkdir -p $(@D)
	awk '/^ *cell *\(/ { started = 1; inside = /sg13g2_IOPadAnalog/ } \
	     !started || inside { print; depth += gsub(/{/, "{") - gsub(/}/, "}") } \
	     END { if (depth > 0) print "}" }' $< > $@

# levels: corr, the hardened band, and chip, with the pad ring, the memories and corr as a block
CORR := $(BUILD)/corr
CHIP := $(BUILD)/chip
CONSTRAINTS ?= constraints
corr_TOP := dpsd_corr$(PART)
corr_SDC := $(CONSTRAINTS)/corr_func.sdc
corr_CONSTRAINTS = $(wildcard $(CONSTRAINTS)/corr_*)
corr_LEFS :=
corr_LIBS := $(CELL_LIB)
chip_TOP := dpsd_chip$(PART)
chip_SDC := $(CONSTRAINTS)/chip_func.sdc
chip_CONSTRAINTS = $(wildcard $(CONSTRAINTS)/chip_*)
chip_LEFS := $(IO_LEFS) $(SRAM_LEFS) $(CORR)/$(corr_TOP).lef
chip_LIBS := $(CELL_LIB) $(IO_LIB) $(SRAM_LIBS) $(CORR)/$(corr_TOP)_slow.lib

# what every stage of a level sees
environment = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEVEL=$(1) TOP=$($(1)_TOP) \
	RESULTS=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) LIBS='$($(1)_LIBS)' MACRO_LEFS='$($(1)_LEFS)' \
	PARTITION_CELL=$(corr_TOP) PARTITION_AREA=$(CORR)/reports/cell_area.txt PARTITION_CHAINS=$(CORR)/reports/scan_chains.txt \
	SCAN_ENABLE='$($(1)_SCAN_ENABLE)' SCAN_IN='$($(1)_SCAN_IN)' SCAN_OUT='$($(1)_SCAN_OUT)' \
	PLACE_DENSITY=$($(1)_PLACE_DENSITY) PORT_BUFFERS=$($(1)_PORT_BUFFERS) HOLD_REPAIR='$($(1)_HOLD_REPAIR)' \
	DEFINES='$(DEFINES)'
layout = env $(call environment,$(1)) $(3) $(LAYOUT) -log $(BUILD)/$(1)/logs/$(2).log flow/$(2).tcl

# A stage reruns only when the content of its inputs changes: its stamp holds their hash and is
# rewritten only when that differs.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# synthesis
RTL_FILES = $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)
PACKAGE := rtl/dpsd_pkg.sv
corr_SOURCES = $(PACKAGE) $(foreach file,$(RTL_FILES),$(if $(filter corr_%,$(notdir $(file))),$(file))) \
	$(filter %/dpsd_corr.sv,$(RTL_FILES))
chip_SOURCES = $(PACKAGE) $(filter-out $(corr_SOURCES),$(RTL_FILES))
$(BUILD)/%/synth.stamp: tools/synth.tcl $$($$*_SOURCES) $$($$*_CONSTRAINTS) $$($$*_LIBS) FORCE
	$(call stamp,$($*_SOURCES) $(DEFINES))
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	env $(call environment,$*) SOURCES='$($*_SOURCES)' $(SYNTHESIS) 2> $(BUILD)/$*/logs/synth.log

# floorplan
corr_FLOORPLAN_INPUTS :=
chip_FLOORPLAN_INPUTS := flow/pads.csv $(CORR)/$(corr_TOP).lef $(CORR)/reports/cell_area.txt
$(BUILD)/%/1_floorplan.stamp: flow/common.tcl flow/$$*_floorplan.tcl $(BUILD)/%/synth.v $$($$*_CONSTRAINTS) \
		$$($$*_FLOORPLAN_INPUTS) FORCE
	$(call stamp)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call layout,$*,$*_floorplan)
$(CORR)/reports/cell_area.txt: $(CORR)/1_floorplan.odb ;

# scan flops
corr_SCAN_ENABLE := scan_en
corr_SCAN_IN := scan_in[%d]
corr_SCAN_OUT := scan_out[%d]
chip_SCAN_ENABLE := u_pad_scan_en/p2c
chip_SCAN_IN := u_pad_scan_in%d/p2c
chip_SCAN_OUT := u_pad_scan_out%d/c2p
$(BUILD)/%/2_scan.stamp: flow/common.tcl flow/scan_swap.tcl $(BUILD)/%/1_floorplan.odb FORCE
	$(call stamp,$($*_SCAN_ENABLE))
$(BUILD)/%/2_scan.odb: $(BUILD)/%/2_scan.stamp
	$(call layout,$*,scan_swap)

# power grid
# The 24-channel chip's TopMetal2 pairs stand at a third of the pitch. At 75.6 um its VDD drop on the
# timer's default activities came to 2.09% against the chip's share of 2.0%, in the north-east of the
# core, farthest from the four VDD pads.
TOPMETAL2_PITCH_24 := 25.2
chip_TOPMETAL2_PITCH := $(or $(TOPMETAL2_PITCH_$(PART)),75.6)
$(BUILD)/%/3_pdn.stamp: flow/common.tcl flow/$$*_pdn.tcl $(BUILD)/%/2_scan.odb FORCE
	$(call stamp,$($*_TOPMETAL2_PITCH))
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(call layout,$*,$*_pdn,TOPMETAL2_PITCH=$($*_TOPMETAL2_PITCH))

# first placement, for the order of the scan chains
corr_PLACE_DENSITY := 0.60
chip_PLACE_DENSITY := 0.60
$(BUILD)/%/4_gpl.stamp: flow/common.tcl flow/global_place.tcl $(BUILD)/%/3_pdn.odb FORCE
	$(call stamp,$($*_PLACE_DENSITY))
$(BUILD)/%/4_gpl.odb: $(BUILD)/%/4_gpl.stamp
	$(call layout,$*,global_place)

# scan chains, counting corr's own chains at the top
corr_STITCH_INPUTS :=
chip_STITCH_INPUTS := $(CORR)/reports/scan_chains.txt
$(BUILD)/%/5_stitch.stamp: flow/common.tcl flow/scan_stitch.tcl $(BUILD)/%/4_gpl.odb $$($$*_STITCH_INPUTS) FORCE
	$(call stamp,$($*_SCAN_ENABLE) $($*_SCAN_IN) $($*_SCAN_OUT))
$(BUILD)/%/5_stitch.odb: $(BUILD)/%/5_stitch.stamp
	$(call layout,$*,scan_stitch)
$(CORR)/reports/scan_chains.txt: $(CORR)/5_stitch.odb ;

# spare cells for metal-only changes, as a share of the level's cell area; corr takes none
corr_SPARE_AREA := 0
chip_SPARE_AREA := 0.01
$(BUILD)/%/5_spares.stamp: flow/common.tcl flow/spare_cells.tcl $(BUILD)/%/5_stitch.odb FORCE
	$(call stamp,$($*_SPARE_AREA))
$(BUILD)/%/5_spares.odb: $(BUILD)/%/5_spares.stamp
	$(call layout,$*,spare_cells,SPARE_AREA=$($*_SPARE_AREA))

# placement, with buffers at the ports of the block
corr_PORT_BUFFERS := 1
chip_PORT_BUFFERS := 0
$(BUILD)/%/6_place.stamp: flow/common.tcl flow/place.tcl $(BUILD)/%/5_spares.odb FORCE
	$(call stamp,$($*_PLACE_DENSITY) $($*_PORT_BUFFERS) $($*_SCAN_ENABLE))
$(BUILD)/%/6_place.odb: $(BUILD)/%/6_place.stamp
	$(call layout,$*,place)
$(BUILD)/%/place.def: $(BUILD)/%/6_place.odb ;

# clock gates of the chip split by region, each copy with its own enable; corr has none
CLOCK_GATE_SPAN := 300
$(CHIP)/6_gates.stamp: flow/common.tcl flow/clock_gates.tcl $(CHIP)/6_place.odb FORCE
	$(call stamp,$(CLOCK_GATE_SPAN))
$(CHIP)/6_gates.odb: $(CHIP)/6_gates.stamp
	$(call layout,chip,clock_gates,CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN))

# clock tree, with the SRAM clocks and the clock gates fed to their aims at the top
corr_PLACED := 6_place
chip_PLACED := 6_gates
corr_MACRO_CLOCK_LEAD := 0
chip_MACRO_CLOCK_LEAD := 0.4
# Leaves aim at this slew at the slow corner. corr keeps the 83.6 ps of its release layout. At the chip
# the clock gates' registers lie in small groups, and leaves held to 83.6 ps drove four of them each
# on average, with 8-fold inverters where 4-fold buffers had served the ungated tree.
corr_CLOCK_LEAF_SLEW := 0.0836
chip_CLOCK_LEAF_SLEW := 0.15
# The gated chip's hold is paid where it is missed, corr keeps its release layout.
chip_HOLD_REPAIR := $(HOLD_REPAIR_OPTIONS)
# The 24-channel chip sizes its tree cells again once the gate and SRAM feeds hang on the branches. A
# 2-fold buffer that took two of each came to 0.362 ns at the slow corner after routing. The 18-channel
# part keeps its release layout.
RESIZE_AFTER_FEEDS_24 := 1
chip_RESIZE_AFTER_FEEDS := $(or $(RESIZE_AFTER_FEEDS_$(PART)),0)
corr_RESIZE_AFTER_FEEDS := 0
$(BUILD)/%/7_cts.stamp: flow/common.tcl flow/cts.tcl $(BUILD)/%/$$($$*_PLACED).odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp,$($*_MACRO_CLOCK_LEAD) $($*_PLACED) $(if $(filter chip,$*),$($*_CLOCK_LEAF_SLEW) $($*_HOLD_REPAIR)) \
		$(filter-out 0,$($*_RESIZE_AFTER_FEEDS)))
$(BUILD)/%/7_cts.odb: $(BUILD)/%/7_cts.stamp
	$(call layout,$*,cts,MACRO_CLOCK_LEAD=$($*_MACRO_CLOCK_LEAD) PLACED=$($*_PLACED) CLOCK_LEAF_SLEW=$($*_CLOCK_LEAF_SLEW) \
		RESIZE_AFTER_FEEDS=$($*_RESIZE_AFTER_FEEDS))

# global route: corr on Metal1 to Metal3, the top over it on Metal4 and Metal5
corr_SIGNAL_LAYERS := Metal1-Metal3
corr_CLOCK_LAYERS := Metal2-Metal3
corr_LAYER_ADJUSTMENTS := Metal1 0.8 Metal2 0.45 Metal3 0.15
chip_SIGNAL_LAYERS := Metal2-Metal5
chip_CLOCK_LAYERS := Metal2-Metal5
chip_LAYER_ADJUSTMENTS := Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05
# The chip's hold margin at the slow corner also covers its fast corner, where scan hops between
# registers on distant leaves of the tree came out 0.02 ns short with 0.05 ns.
corr_HOLD_MARGIN := 0.05
chip_HOLD_MARGIN := 0.1
# At the chip, cells on paths with more slack than this at global route are made smaller, which took
# 5,300 um2 and left setup 0.35 ns in hand. corr keeps its release layout.
chip_RECOVERY_MARGIN := 0.25
route_settings = SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) RECOVERY_MARGIN=$($(1)_RECOVERY_MARGIN) \
	LAYER_ADJUSTMENTS='$($(1)_LAYER_ADJUSTMENTS)' HOLD_MARGIN=$($(1)_HOLD_MARGIN) MACRO_CLOCK_LEAD=$($(1)_MACRO_CLOCK_LEAD) \
	$(if $($(1)_HOLD_REPAIR),HOLD_REPAIR='$($(1)_HOLD_REPAIR)')
$(BUILD)/%/8_grt.stamp: flow/common.tcl flow/global_route.tcl $(BUILD)/%/7_cts.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp,$(call route_settings,$*))
$(BUILD)/%/8_grt.odb: $(BUILD)/%/8_grt.stamp
	$(call layout,$*,global_route,$(call route_settings,$*))

# hold repair of the chip in shift mode, on the shift constraints
# The shift-mode crossings' skew shrinks less than their delay at the fast corner, which 0.15 ns at the
# slow corner left 0.048 ns short.
SHIFT_HOLD_MARGIN := 0.25
$(CHIP)/8_shift.stamp: flow/common.tcl flow/shift_hold.tcl $(CHIP)/8_grt.odb $$(chip_CONSTRAINTS) FORCE
	$(call stamp,$(SHIFT_HOLD_MARGIN) $(chip_HOLD_REPAIR))
$(CHIP)/8_shift.odb: $(CHIP)/8_shift.stamp
	$(call layout,chip,shift_hold,SDC_FILE=$(CONSTRAINTS)/chip_shift.sdc HOLD_MARGIN=$(SHIFT_HOLD_MARGIN))
$(CHIP)/9_pins.stamp: $(CHIP)/8_shift.odb

# pins: at corr a buffer at each input that repair left bare and a diode at each input; at the chip a
# diode at each of the band's inputs and at each gate that it drives, and antenna repair
$(BUILD)/%/9_pins.stamp: flow/common.tcl flow/$$*_pins.tcl $(BUILD)/%/8_grt.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp,$(call route_settings,$*))
$(BUILD)/%/9_pins.odb: $(BUILD)/%/9_pins.stamp
	$(call layout,$*,$*_pins,$(call route_settings,$*))

# detailed route on the global route's layers, stopped after the time limit in seconds
corr_ROUTE_TIME_LIMIT := 1800
chip_ROUTE_TIME_LIMIT := 7200
$(BUILD)/%/10_route.stamp: flow/common.tcl flow/detail_route.tcl $(BUILD)/%/9_pins.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp,$(call route_settings,$*) $($*_ROUTE_TIME_LIMIT))
$(BUILD)/%/10_route.odb: $(BUILD)/%/10_route.stamp
	$(call layout,$*,detail_route,$(call route_settings,$*) ROUTE_TIME_LIMIT=$($*_ROUTE_TIME_LIMIT))

# SRAM clock leads of the routed chip at the slow corner, in two rounds: the first may move a feed to
# another branch, and the second sizes every feed again on its routed wires
$(CHIP)/10_lead.stamp: flow/common.tcl flow/eco_lead.tcl $(CHIP)/10_route.odb $$(chip_CONSTRAINTS) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT) $(SPEF_SCALE_slow))
$(CHIP)/10_lead.odb: $(CHIP)/10_lead.stamp
	$(call layout,chip,eco_lead,$(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		CAPACITANCE_SCALE=$(SPEF_SCALE_slow) LEAD_FROM=10_route LEAD_TO=10_lead LEAD_MOVES=1)
$(CHIP)/10_lead_2.stamp: flow/common.tcl flow/eco_lead.tcl $(CHIP)/10_lead.odb $$(chip_CONSTRAINTS) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT) $(SPEF_SCALE_slow))
$(CHIP)/10_lead_2.odb: $(CHIP)/10_lead_2.stamp
	env $(call environment,chip) $(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		CAPACITANCE_SCALE=$(SPEF_SCALE_slow) LEAD_FROM=10_lead LEAD_TO=10_lead_2 LEAD_MOVES=0 \
		$(LAYOUT) -log $(CHIP)/logs/eco_lead_2.log flow/eco_lead.tcl

# hold ECO of the routed chip at the fast corner, on the functional constraints and then on the shift ones
FAST_LIBS = $(CORNER_LIBS_fast) $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(BUILD)/kit/sg13g2_io_analog.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(CORR)/$(corr_TOP)_fast.lib
ECO_HOLD_MARGIN := 0.06
# setup and hold of the routed chip at the slow corner, on the functional constraints and the wires as
# sign-off scales them, ahead of the fast corner's hold
ECO_SETUP_MARGIN := 0.05
ECO_SLOW_HOLD_MARGIN := 0.03
$(CHIP)/10_eco_slow.stamp: flow/common.tcl flow/eco_hold.tcl $(CHIP)/10_lead_2.odb $$(chip_CONSTRAINTS) $$(chip_LIBS) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT) $(ECO_SETUP_MARGIN) $(ECO_SLOW_HOLD_MARGIN) $(SPEF_SCALE_slow))
$(CHIP)/10_eco_slow.odb: $(CHIP)/10_eco_slow.stamp
	env $(call environment,chip) $(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		HOLD_MARGIN=$(ECO_SLOW_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_FROM=10_lead_2 ECO_TO=10_eco_slow \
		CAPACITANCE_SCALE=$(SPEF_SCALE_slow) $(LAYOUT) -log $(CHIP)/logs/eco_slow.log flow/eco_hold.tcl
$(CHIP)/10_eco.stamp: flow/common.tcl flow/eco_hold.tcl $(CHIP)/10_eco_slow.odb $$(chip_CONSTRAINTS) $$(FAST_LIBS) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT) $(ECO_HOLD_MARGIN) $(SPEF_SCALE_slow) $(SPEF_SCALE_fast))
$(CHIP)/10_eco.odb: $(CHIP)/10_eco.stamp
	$(call layout,chip,eco_hold,$(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		HOLD_MARGIN=$(ECO_HOLD_MARGIN) LIBS='$(FAST_LIBS)' ECO_FROM=10_eco_slow ECO_TO=10_eco CAPACITANCE_SCALE=$(SPEF_SCALE_slow) \
		HOLD_CAPACITANCE_SCALE=$(SPEF_SCALE_fast))
$(CHIP)/10_eco_shift.stamp: flow/common.tcl flow/eco_hold.tcl $(CHIP)/10_eco.odb $$(chip_CONSTRAINTS) $$(FAST_LIBS) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT) $(ECO_HOLD_MARGIN) $(SPEF_SCALE_fast))
$(CHIP)/10_eco_shift.odb: $(CHIP)/10_eco_shift.stamp
	env $(call environment,chip) $(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		HOLD_MARGIN=$(ECO_HOLD_MARGIN) LIBS='$(FAST_LIBS)' ECO_FROM=10_eco ECO_TO=10_eco_shift CAPACITANCE_SCALE=$(SPEF_SCALE_slow) \
		HOLD_CAPACITANCE_SCALE=$(SPEF_SCALE_fast) \
		SDC_FILE=$(CONSTRAINTS)/chip_shift.sdc $(LAYOUT) -log $(CHIP)/logs/eco_hold_shift.log flow/eco_hold.tcl

# filler cells, on the chip after the hold ECO, or after a metal-only change where eco/ holds one
# (flow/eco.mk)
# The derivative has no released layout to change.
ECO_CHANGE ?= $(if $(PART),,$(firstword $(wildcard eco/*.change)))
corr_ROUTED := 10_route
chip_ROUTED := $(if $(ECO_CHANGE),10_metal,10_eco_shift)
$(BUILD)/%/11_fill.stamp: flow/common.tcl flow/fill.tcl $(BUILD)/%/$$($$*_ROUTED).odb FORCE
	$(call stamp,$($*_ROUTED))
$(BUILD)/%/11_fill.odb: $(BUILD)/%/11_fill.stamp
	$(call layout,$*,fill,ROUTED=$($*_ROUTED))

# final checks and the DEF and netlist for sign-off
$(BUILD)/%/final.stamp: flow/common.tcl flow/final.tcl $(BUILD)/%/11_fill.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp)
$(BUILD)/%/final.def: $(BUILD)/%/final.stamp
	$(call layout,$*,final)
$(BUILD)/%/final.v: $(BUILD)/%/final.def ;
$(BUILD)/%/final.spef: $(BUILD)/%/final.def ;

# Parasitics at each corner. The kit's extraction rules hold the nominal corner only, and its minimum
# and maximum rule sets lie about 11% of capacitance either side, so the slow and fast files are the
# nominal extraction with its capacitance unit scaled by 1.12 and 0.88, as sign-off reads them.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88
define corner_spef
$$(BUILD)/%/final_$(1).spef: $$(BUILD)/%/final.spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(SPEF_SCALE_$(1)) PF/' $$< > $$@.part
	grep -qx '\*C_UNIT $$(SPEF_SCALE_$(1)) PF' $$@.part
	mv $$@.part $$@
endef
$(foreach corner,slow typ fast,$(eval $(call corner_spef,$(corner))))

# GDS from the final DEF with the kit's layer map and cell layouts
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
$(CORR)/gds.stamp: flow/stream_gds.py $(CORR)/final.def $(KIT_KLAYOUT)/sg13g2.lyt $(KIT_KLAYOUT)/sg13g2.map $(CELL_GDS) FORCE
	$(call stamp)
$(CORR)/final.gds: $(CORR)/gds.stamp
	$(STREAM) flow/stream_gds.py -rd design=$(CORR)/final.def -rd output=$@ \
		-rd tech=$(KIT_KLAYOUT)/sg13g2.lyt -rd layer_map=$(KIT_KLAYOUT)/sg13g2.map -rd cell_gds=$(CELL_GDS) \
		-rd lefs='$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
		> $(CORR)/logs/stream_gds.log 2>&1

# netlist and estimated parasitics of the chip at the clock tree or the global route, for the layout
# checks of a trial: make build/chip/8_grt_estimate_slow.spef and the like, then name the files
ESTIMATED_STAGES := 7_cts 8_grt
$(foreach stage,$(ESTIMATED_STAGES),$(CHIP)/$(stage)_estimate.v): $(CHIP)/%_estimate.v: $(CHIP)/%.odb flow/common.tcl \
		flow/estimate_views.tcl
	$(call layout,chip,estimate_views,STAGE=$*)
$(CHIP)/%_estimate.spef $(CHIP)/%_estimate.def: $(CHIP)/%_estimate.v ;
define estimate_spef
$$(CHIP)/%_estimate_$(1).spef: $$(CHIP)/%_estimate.spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(SPEF_SCALE_$(1)) PF/' $$< > $$@.part
	grep -qx '\*C_UNIT $$(SPEF_SCALE_$(1)) PF' $$@.part
	mv $$@.part $$@
endef
$(foreach corner,slow typ fast,$(eval $(call estimate_spef,$(corner))))

# placed timing
$(BUILD)/%/place_timing.stamp: flow/common.tcl flow/timing.tcl $(BUILD)/%/6_place.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp)
$(BUILD)/%/reports/place_timing.rpt: $(BUILD)/%/place_timing.stamp
	$(call layout,$*,timing)

# views of corr for the top from its routed layout, the timing one corner a session
CORR_VIEWS := $(CORR)/$(corr_TOP).lef $(foreach corner,slow typ fast,$(CORR)/$(corr_TOP)_$(corner).lib)
$(CORR)/abstract.stamp: flow/common.tcl flow/corr_abstract.tcl $(CORR)/11_fill.odb FORCE
	$(call stamp)
$(CORR)/abstract.stamp: flow/clear_pin_obstructions.py
$(CORR)/$(corr_TOP).lef: $(CORR)/abstract.stamp
	$(call layout,corr,corr_abstract)
	python3 flow/clear_pin_obstructions.py $(CORR)/$(corr_TOP)_abstract.lef $@

CORNER_LIBS_slow := $(CELL_LIB)
CORNER_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
$(CORR)/timing_model_%.stamp: flow/common.tcl flow/corr_timing_model.tcl $(CORR)/11_fill.odb $(CORR)/final_%.spef \
		$$(corr_CONSTRAINTS) $$(CORNER_LIBS_$$*) FORCE
	$(call stamp)
$(CORR)/$(corr_TOP)_%.lib: $(CORR)/timing_model_%.stamp
	$(call layout,corr,corr_timing_model,CORNER=$* LIBS='$(CORNER_LIBS_$*)')

# checks of the placed block for CI, and its equivalence with the RTL
$(BUILD)/%/checks.stamp: flow/common.tcl flow/checks.tcl $(BUILD)/%/6_place.odb $$($$*_CONSTRAINTS) FORCE
	$(call stamp)
$(BUILD)/%/reports/checks.txt: $(BUILD)/%/checks.stamp
	$(call layout,$*,checks) > $@.part
	mv $@.part $@

$(CORR)/equivalence.stamp: tools/equivalence_netlist.tcl tools/equivalence.yaml $(CORR)/6_place.odb \
		$$(corr_SOURCES) FORCE
	$(call stamp,$(DEFINES))
$(CORR)/reports/equivalence.txt: $(CORR)/equivalence.stamp
	$(check_equivalence)
	tail -5 $(CORR)/logs/equivalence.log > $@

# picture of the placed chip
$(CHIP)/picture.stamp: flow/picture.tcl $(CHIP)/place.def FORCE
	$(call stamp)
runs/chip$(PART)_place.png: $(CHIP)/picture.stamp
	env $(call environment,chip) IMAGE=$@ $(PICTURE) flow/picture.tcl

# picture of the routed chip
$(CHIP)/picture_routed.stamp: flow/picture_routed.tcl $(CHIP)/final.def FORCE
	$(call stamp)
runs/chip$(PART)_routed.png: $(CHIP)/picture_routed.stamp
	env $(call environment,chip) IMAGE=$@ $(PICTURE) flow/picture_routed.tcl

# targets
corr-place: $(CORR)/place.def $(CORR)/reports/place_timing.rpt
corr-views: $(CORR_VIEWS)
corr-cts: $(CORR)/7_cts.odb
corr-grt: $(CORR)/8_grt.odb
corr-pins: $(CORR)/9_pins.odb
corr-route: $(CORR)/10_route.odb
corr-fill: $(CORR)/11_fill.odb
corr-final: $(CORR)/final.def
corr-gds: $(CORR)/final.gds
chip-cts: $(CHIP)/7_cts.odb
chip-grt: $(CHIP)/8_grt.odb
chip-pins: $(CHIP)/9_pins.odb
chip-route: $(CHIP)/10_route.odb
chip-fill: $(CHIP)/11_fill.odb
chip-final: $(CHIP)/final.def
ci-flow: $(CORR)/place.def $(CORR)/reports/checks.txt $(CORR)/reports/equivalence.txt
chip-place: $(CHIP)/place.def $(CHIP)/reports/place_timing.rpt

# Both levels are built to their GDS and hand-off views, then judged by the sign-off command, corr first
# since the chip's run reads corr's, and by the project's own checks, with the proofs of revision 3.0's
# changed units against release 2.0 at both lane counts, once, with the 18-channel part. A metal-only change adds the
# released chip's own finish as its reference, and the checks of the change. Every step runs, each
# failure is listed, and the target fails at the end if any failed. SIGNOFF_FLAGS=--release applies the
# release bars to both runs.
# The checks are made through SUBMAKE, not the MAKE variable itself, because a line that names MAKE is
# run even under make -n, and a dry run must start nothing.
SUBMAKE = $(MAKE) --no-print-directory
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_FLAGS ?=
signoff_step = $(1) || echo '$(2)' >> $(SIGNOFF_FAILED)
signoff: corr-gds corr-views $(if $(ECO_CHANGE),base) chip-gds handoff
	mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED)
	$(if $(ECO_CHANGE),$(call signoff_step,$(SUBMAKE) check-eco-change,check-eco-change))
	$(call signoff_step,signoff run signoff/corr$(PART).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/corr,signoff corr)
	$(call signoff_step,signoff run signoff/chip$(PART).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chip,signoff chip)
	$(call signoff_step,$(PYTHON) scripts/check_floorplan.py --corr $(CORR)/final.def --chip $(CHIP)/final.def --corr-top $(corr_TOP),floorplan)
	$(foreach check,layout-checks scan-sim bist-sim bist-sim-fault check-bonds check-block-arcs $(if $(ECO_CHANGE),check-base-layers) \
		$(if $(PART),,prove-recovery),		$(call signoff_step,$(SUBMAKE) $(check),$(check))$(newline))
	$(call signoff_step,env GATE_CHIP=$(GATE_CHIP) GATE_CORR=$(GATE_CORR) GATE_CHAINS=$(GATE_CHAINS) \
		GATE_CORR_CHAINS=$(GATE_CORR_CHAINS) GATE_TESTS=$(GATE)/tests CHIP_TOP=$(chip_TOP) CORR_TOP=$(corr_TOP) \
		$(PYTHON) -m pytest -q tests/test_gate_checks.py,gate check tests)
	@if [ -s $(SIGNOFF_FAILED) ]; then sed 's/^/failed: /' $(SIGNOFF_FAILED); exit 1; fi

# The 24-channel part is built and judged in build/24 as signoff does the 18-channel part. This line names
# MAKE, so make -n runs it with -n passed on, and the dry run prints the derivative's steps and starts none.
signoff-24:
	$(MAKE) --no-print-directory PART=24 signoff

clean:
	rm -rf $(CORR) $(CHIP) $(BUILD)/kit

# a session on a level's settings, for a script of one's own: make chip-session SCRIPT=file.tcl
%-session:
	env $(call environment,$*) $(LAYOUT) $(SCRIPT)

# GDS of the chip
include flow/gds.mk

# gate-level checks of the final netlists
include tb/gate.mk

# the project's own checks of the finished layout
include scripts/checks.mk

# pad list, bond diagram and the bond check
include scripts/pads.mk

# hand-off views of both levels, and the check of corr's timing model against flat timing
include flow/handoff.mk

# metal-only changes of the released chip
include flow/eco.mk

# power by unit, class and register bank of a sign-off run
include scripts/power.mk

# cells and area by unit
include scripts/area.mk

# proof of the gated RTL against release 1.1's function
include scripts/gating_proof.mk
