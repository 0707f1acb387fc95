# gate-level checks of the final netlists, chip with corr as an instance
.PHONY: scan-sim bist-sim

GATE = $(BUILD)/gate
GATE_CHIP = $(CHIP)/final.v
GATE_CORR = $(CORR)/final.v
GATE_CHAINS = $(CHIP)/reports/scan_chains.txt
GATE_CORR_CHAINS = $(CORR)/reports/scan_chains.txt


KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v signoff/views/bondpad_70x70.v \
	$(foreach model,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
		$(SRAM_DIR)/verilog/$(model).v)
GATE_NETLISTS = $(GATE_MODELS) $(GATE_CORR) $(GATE_CHIP)

# The checks read whatever netlists are there and never start the layout that writes them.
define netlists_present
	@for file in $(GATE_CHIP) $(GATE_CORR) $(1); do \
		test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
endef

# Chains traced in the netlists and shifted at 50 ns in test mode, from the start and after rst_n. Both
# parts run whatever the other finds.
scan-sim:
	$(call netlists_present,$(GATE_CHAINS) $(GATE_CORR_CHAINS))
	mkdir -p $(GATE)
	python3 tb/gate/scan_chains.py --chip $(GATE_CHIP) --corr $(GATE_CORR) --report $(GATE_CHAINS) \
		--partition-report $(GATE_CORR_CHAINS) --held $(GATE)/scan_held.txt --models $(GATE_MODELS); \
	traced=$$?; \
	$(GATE_SIMULATION) gate_scan_tb $(GATE)/scan.log $(GATE_NETLISTS) tb/gate/scan_tb.sv \
		+chains=$(GATE_CHAINS) +held=$(GATE)/scan_held.txt; \
	test $$traced -eq 0 -a $$? -eq 0

# March C- started by a BIST_START packet, with the sample clocks stopped
bist-sim:
	$(call netlists_present)
	mkdir -p $(GATE)
	$(GATE_SIMULATION) gate_bist_tb $(GATE)/bist.log $(GATE_NETLISTS) \
		tb/dpsd_tb_pkg.sv tb/host_sender.sv tb/report_monitor.sv tb/gate/bist_tb.sv \
		+period_ns=$$(python3 -c 'import json; print(json.load(open("designs/chip.json"))["clocks"][0]["period_ns"])')
