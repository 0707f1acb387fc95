# Unit tests of the datapath and a chip-level smoke run: make -C tests/unit/datapath [accum ingest sched smoke]
ROOT := $(abspath ../../..)
UNIT_BUILD ?= $(ROOT)/build
BUILD := $(UNIT_BUILD)/unit_datapath
RTL_DIR ?= $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
             --timescale 1ns/1ps -Mdir

RTL = $(addprefix $(RTL_DIR)/,$(1))

# the clock gate cell behind icg, modelled from its Liberty function
GATE_MODEL := $(BUILD)/icg_cell.v

accum_SOURCES := $(call RTL,dpsd_pkg.sv delay_line.sv icg.sv sram_sp64x64.sv accum.sv accum_rhcp.sv accum_lhcp.sv) \
                 $(GATE_MODEL) $(SRAM_MODELS)
ingest_SOURCES := $(call RTL,dpsd_pkg.sv sync2.sv icg.sv ingest.sv) $(GATE_MODEL)
sched_SOURCES := $(call RTL,dpsd_pkg.sv delay_line.sv sync2.sv icg.sv sram_sp64x64.sv sram_dp256x32.sv ingest.sv \
                   sched.sv chan_state.sv accum.sv accum_rhcp.sv accum_lhcp.sv history.sv sums_read.sv) \
                 $(GATE_MODEL) $(SRAM_MODELS)

ALL_RTL := $(RTL_DIR)/dpsd_pkg.sv $(filter-out %/dpsd_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))

# the chip runs with pad and cell models made from the kit's Liberty by the testbench's script
smoke_SOURCES := $(BUILD)/smoke/pads.v $(BUILD)/smoke/cells.v $(SRAM_MODELS) $(ALL_RTL)

$(BUILD)/smoke/pads.v: $(ALL_RTL)
	mkdir -p $(@D)
	python3 $(ROOT)/tb/cell_models.py $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
		$$(grep -ho '\bsg13g2_IOPad[A-Za-z0-9_]*' $^ | sort -u) > $@

$(GATE_MODEL): $(RTL_DIR)/icg.sv
	mkdir -p $(@D)
	python3 $(ROOT)/tb/cell_models.py $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$$(grep -ho '\bsg13g2_[A-Za-z0-9_]*' $^ | sort -u) > $@

$(BUILD)/smoke/cells.v: $(ALL_RTL)
	mkdir -p $(@D)
	python3 $(ROOT)/tb/cell_models.py $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$$(grep -ho '\bsg13g2_[A-Za-z0-9_]*' $^ | grep -v IOPad | sort -u) > $@

TESTS := accum ingest sched smoke

.PHONY: all $(TESTS)
all: $(TESTS)

# a run passes on its PASS line, with no failed assertion
$(TESTS): %: $(BUILD)/%/sim
	-$< > $(BUILD)/$*.log 2>&1
	grep '^PASS\|^FAIL\|%Error\|Assertion' $(BUILD)/$*.log
	grep -q '^PASS' $(BUILD)/$*.log && ! grep -q '%Error\|Assertion' $(BUILD)/$*.log

.SECONDEXPANSION:
$(BUILD)/%/sim: %_tb.sv $$($$*_SOURCES)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) $(BUILD)/$* -o sim --top-module $*_tb $($*_SOURCES) $< >$(BUILD)/$*_build.log
