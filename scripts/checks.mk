.PHONY: layout-checks check-flat-timing check-clock-arrival check-clock-slew check-topmetal2 check-keep-out check-ir-drop

# The checks read the finished layout and never build it: a missing file fails its check. The
# inputs can be pointed elsewhere on the command line, such as CHIP_SPEF=... for a trial.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHIP_NETLIST ?= $(CHIP)/final.v
CHIP_SPEF ?= $(CHIP)/final.spef
CHIP_DEF ?= $(CHIP)/final.def
CHIP_GDS ?= $(CHIP)/final.gds
CORR_NETLIST ?= $(CORR)/final.v
CORR_SPEF ?= $(CORR)/final.spef
CORR_DEF ?= $(CORR)/final.def
CHIP_SIGNOFF ?= $(BUILD)/signoff/chip
CORR_SIGNOFF ?= $(BUILD)/signoff/corr
CORR_INSTANCE := u_core/u_corr
CLOCK_MUXES := *_mux/u_cell

layout-checks: check-flat-timing check-clock-arrival check-clock-slew check-topmetal2 check-keep-out check-ir-drop

layout-checks check-flat-timing check-clock-arrival check-clock-slew check-ir-drop $(CHECKS)/%: THREADS = $(CHECK_THREADS)

# flat timing, one corner a session
# Standard cells as the flow's corners, pads as the chip's sign-off configuration, memories by corner.
# The kit's pad views hold the analog pad at every corner, so the flow's typical copy of it is left
# out. The memories' fast view is characterized at -55 C, the only fast one that the kit has.
FLAT_CORNERS := slow typ fast
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
flat_libs_slow = $(CELL_LIB) $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
flat_libs_typ = $(CORNER_LIBS_typ) $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
flat_libs_fast = $(CORNER_LIBS_fast) $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
FLAT_MODES = func $(CONSTRAINTS)/chip_func.sdc shift $(CONSTRAINTS)/chip_shift.sdc bist $(CONSTRAINTS)/chip_bist.sdc
flat_sessions = $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/timing/$(corner)/session.log)

# each level's parasitics at the corner, as the Makefile scales them
CHIP_SPEF_slow ?= $(CHIP)/final_slow.spef
CHIP_SPEF_typ ?= $(CHIP)/final_typ.spef
CHIP_SPEF_fast ?= $(CHIP)/final_fast.spef
CORR_SPEF_slow ?= $(CORR)/final_slow.spef
CORR_SPEF_typ ?= $(CORR)/final_typ.spef
CORR_SPEF_fast ?= $(CORR)/final_fast.spef

# A session that stops leaves its tables unwritten, and the check that reads them then fails.
$(CHECKS)/timing/%/session.log: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	-env $(call environment,chip) LIBS='$(flat_libs_$*)' \
		NETLISTS='$(CHIP_NETLIST) $(CORR_NETLIST)' TOP_SPEF=$(CHIP_SPEF_$*) BLOCK=$(CORR_INSTANCE) \
		BLOCK_SPEF=$(CORR_SPEF_$*) MODES='$(FLAT_MODES)' CLOCK_MUXES='$(CLOCK_MUXES)' OUT=$(@D) \
		$(LAYOUT) -log $@ scripts/flat_timing.tcl > /dev/null

check-flat-timing: $(flat_sessions)
	$(PYTHON) scripts/check_flat_timing.py $(CHECKS)/timing --corners $(FLAT_CORNERS) \
		--modes $(filter-out %.sdc,$(FLAT_MODES)) --scales $(foreach corner,$(FLAT_CORNERS),$(corner)=$(SPEF_SCALE_$(corner)))

# the SRAM clocks' lead on the top's registers, judged at the slow corner
SRAM_CLOCK_LEAD_WINDOW := 0.3 0.5
# In shift mode every register behind a test clock mux must lie as close to the mean of the port
# registers as sign-off holds the port registers: 3% of the period or 0.5 ns, whichever is larger,
# because the chip has macros.
SHIFT_ARRIVAL_SPREAD := 3 0.5
check-clock-arrival: $(flat_sessions)
	$(PYTHON) scripts/check_clock_arrival.py $(CHECKS)/timing --corners $(FLAT_CORNERS) --clock clk_core --lead-corner slow \
		--lead-window $(SRAM_CLOCK_LEAD_WINDOW) --aim $(chip_MACRO_CLOCK_LEAD) --shift-mode shift \
		--spread $(SHIFT_ARRIVAL_SPREAD)

check-clock-slew: $(flat_sessions)
	$(PYTHON) scripts/check_clock_slew.py $(CHECKS)/timing --corners $(FLAT_CORNERS) --modes $(FLAT_MODES)

# static IR drop of each level at the typical corner, the chip fed at its supply pads and corr at
# its own pins; corr's total power is drawn at its instance in the chip
IR_VOLTS := 1.2
ir_libs_corr = $(CORNER_LIBS_typ)
ir_libs_chip = $(flat_libs_typ) $(CORR)/$(corr_TOP)_typ.lib
ir_session = env $(call environment,$(1)) LIBS='$(ir_libs_$(1))' DEF=$(2) SPEF=$(3) BLOCK=$(4) BLOCK_POWER=$(5) \
	SUPPLY_NETS='VDD VSS' SUPPLY_VOLTS=$(IR_VOLTS) OUT=$(@D) $(LAYOUT) -log $@ scripts/ir_drop.tcl > /dev/null

$(CHECKS)/ir/corr/session.log: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	-$(call ir_session,corr,$(CORR_DEF),$(CORR_SPEF),,)

# the chip's session reads its libraries, corr's typical view among them, which is made first if it is
# out of date
$(CHECKS)/ir/chip/session.log: $(CHECKS)/ir/corr/session.log $(ir_libs_chip) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	-$(call ir_session,chip,$(CHIP_DEF),$(CHIP_SPEF),$(CORR_INSTANCE),$(CHECKS)/ir/corr/power.tsv)

check-ir-drop: $(CHECKS)/ir/chip/session.log
	$(PYTHON) scripts/check_ir_drop.py --chip-session $(CHECKS)/ir/chip --corr-session $(CHECKS)/ir/corr \
		--chip-signoff $(CHIP_SIGNOFF) --corr-signoff $(CORR_SIGNOFF) --chip-def $(CHIP_DEF) \
		--corr-def $(CORR_DEF) --chip-limits signoff/chip$(PART).limits.toml --corr-limits signoff/corr$(PART).limits.toml \
		--block $(CORR_INSTANCE) --power VDD --ground VSS --volts $(IR_VOLTS)

# TopMetal2 spacing and the keep-out, on the GDS or, until it is written, on the DEF
layout_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(chip_LEFS)
check-topmetal2:
	$(LAYOUT_PYTHON) scripts/check_topmetal2.py --gds $(CHIP_GDS) --def $(CHIP_DEF) $(addprefix --lef ,$(layout_lefs)) \
		--top $(chip_TOP) --lyp $(KIT_KLAYOUT)/sg13g2.lyp --rules $(KIT_KLAYOUT)/drc/rule_decks/sg13g2_tech_default.json \
		--out $(CHECKS)/topmetal2

check-keep-out:
	$(LAYOUT_PYTHON) scripts/check_keep_out.py --def $(CHIP_DEF) --gds $(CHIP_GDS) $(addprefix --lef ,$(layout_lefs)) \
		--map $(KIT_KLAYOUT)/sg13g2.map --lyp $(KIT_KLAYOUT)/sg13g2.lyp
