ROOT := $(abspath ../../..)
LANES ?= 3
SEED ?= 1
UNIT_BUILD ?= $(ROOT)/build
BUILD := $(UNIT_BUILD)/unit_corr/lanes$(LANES)
RTL := $(ROOT)/rtl
SOURCES := $(BUILD)/dpsd_pkg.sv $(sort $(wildcard $(RTL)/corr_*.sv)) $(RTL)/dpsd_corr.sv

.PHONY: test cycles lint

test: $(BUILD)/obj/Vcorr_tb corr_golden.py
	python3 corr_golden.py --lanes $(LANES) --seed $(SEED) --stimulus $(BUILD)/stimulus.hex --expected $(BUILD)/expected.hex > $(BUILD)/cycles.txt
	$(BUILD)/obj/Vcorr_tb +stimulus=$(BUILD)/stimulus.hex +expected=$(BUILD)/expected.hex +cycles=$$(cat $(BUILD)/cycles.txt)

cycles: $(BUILD)/cycles/Vcorr_cycles_tb cycle_ref.py corr_golden.py
	python3 cycle_ref.py --lanes $(LANES) --seed $(SEED) --stimulus $(BUILD)/cycles/stimulus.hex --expected $(BUILD)/cycles/expected.hex > $(BUILD)/cycles/count.txt
	$(BUILD)/cycles/Vcorr_cycles_tb +stimulus=$(BUILD)/cycles/stimulus.hex +expected=$(BUILD)/cycles/expected.hex +cycles=$$(cat $(BUILD)/cycles/count.txt)

lint: $(BUILD)/dpsd_pkg.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dpsd_corr $(SOURCES)

# the package with another lane count
$(BUILD)/dpsd_pkg.sv: $(RTL)/dpsd_pkg.sv
	mkdir -p $(BUILD)
	sed 's/LANES = [0-9]*;/LANES = $(LANES);/' $< > $@

$(BUILD)/obj/Vcorr_tb: $(SOURCES) corr_tb.sv
	verilator --binary -j 4 --top-module corr_tb -Mdir $(BUILD)/obj $(SOURCES) corr_tb.sv

$(BUILD)/cycles/Vcorr_cycles_tb: $(SOURCES) corr_cycles_tb.sv
	verilator --binary -j 4 --top-module corr_cycles_tb -Mdir $(BUILD)/cycles $(SOURCES) corr_cycles_tb.sv
