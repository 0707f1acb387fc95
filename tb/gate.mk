# gate-level checks of the final netlists, chip with corr as an instance
.PHONY: scan-sim bist-sim bist-sim-fault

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
# the benches instantiate the part's top by this name
GATE_TOP_DEFINE = $(call simulation_define,DPSD_CHIP=$(chip_TOP))

# The checks read whatever netlists are there and never start the layout that writes them.
define netlists_present
	@for file in $(GATE_CHIP) $(GATE_CORR) $(1); do \
		test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
endef

# The chains are traced from each scan_out pad, whichever way they pass corr, and the bench shifts them
# at 50 ns in test mode. Both parts always run, so that a tracing fault still shows in simulation.
scan-sim:
	$(call netlists_present,$(GATE_CHAINS) $(GATE_CORR_CHAINS))
	mkdir -p $(GATE)
	python3 tb/gate/scan_chains.py --chip $(GATE_CHIP) --corr $(GATE_CORR) --report $(GATE_CHAINS) \
		--partition-report $(GATE_CORR_CHAINS) --expected $(GATE)/scan_expected.txt --models $(GATE_MODELS) \
		--top $(chip_TOP) --partition $(corr_TOP); \
	traced=$$?; \
	$(GATE_SIMULATION) gate_scan_tb $(GATE)/scan.log $(GATE_NETLISTS) tb/gate/scan_tb.sv \
		+expected=$(GATE)/scan_expected.txt +chains=$(GATE_CHAINS) $(GATE_TOP_DEFINE); \
	simulated=$$?; \
	test $$traced -eq 0 -a $$simulated -eq 0

# March C- started by a BIST_START packet, with the sample clocks stopped
BIST_SOURCES = $(GATE_NETLISTS) tb/dpsd_tb_pkg.sv tb/host_sender.sv tb/report_monitor.sv tb/gate/bist_tb.sv
CORE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/chip$(PART).json"))["clocks"][0]["period_ns"])')

bist-sim:
	$(call netlists_present)
	mkdir -p $(GATE)
	$(GATE_SIMULATION) gate_bist_tb $(GATE)/bist.log $(BIST_SOURCES) +period_ns=$(CORE_PERIOD) $(GATE_TOP_DEFINE)

# The same run with one cell of u_acc_l0 stuck at 1, which must be reported as that macro failing alone.
# BIST_FAULT_EXPECT names another macro only to see the check fail.
BIST_FAULT_MACRO = u_acc_l0
BIST_FAULT_WORD = 37
BIST_FAULT_BIT = 45
BIST_FAULT_VALUE = 1
BIST_FAULT_EXPECT = $(BIST_FAULT_MACRO)

bist-sim-fault:
	$(call netlists_present)
	mkdir -p $(GATE)
	$(GATE_SIMULATION) gate_bist_tb $(GATE)/bist_fault.log $(BIST_SOURCES) +period_ns=$(CORE_PERIOD) \
		+stuck_macro=$(BIST_FAULT_MACRO) +stuck_word=$(BIST_FAULT_WORD) +stuck_bit=$(BIST_FAULT_BIT) \
		+stuck_value=$(BIST_FAULT_VALUE) +expect_macro=$(BIST_FAULT_EXPECT) $(GATE_TOP_DEFINE)
