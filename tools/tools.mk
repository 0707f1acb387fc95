# synthesis
SYNTHESIS = gatesyn tools/synth.tcl
AREA_SYNTHESIS = gatesyn tools/area_by_unit.tcl
REFERENCE = gatesyn ref

# layout, with a fixed thread count so that runs repeat exactly
LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash -exit

# Hold repair adds cells only at ends that miss the margin. By default the router also pads every end
# that meets it narrowly, which cost the gated chip 2,150 buffers in its hold ECO for 57 ends.
HOLD_REPAIR_OPTIONS = -hold_missed_only

# equivalence
EQUIVALENCE = eqcheck

# proof of one unit of the gated RTL against release 1.1
GATING_PROOF_UNIT = tools/gating_unit.sh

# gate-level simulation, and a define for its sources
GATE_SIMULATION = tools/poppy_gate.sh
simulation_define = +define+$(1)

# GDS merge
STREAM = klayout -zz -r

# pictures
PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -threads $(THREADS) -no_init -no_splash -exit

# Equivalence of corr's placed netlist with its RTL, at the part's top and defines. eqcheck refuses a path
# through a link and inputs in its working folder, so it runs in the real build folder with its inputs in
# in/. Only exit 0 passes.
EQUIVALENCE_DIR = $(realpath $(BUILD))/corr/equivalence
define check_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(CORR)/stages $(EQUIVALENCE_DIR)/in/stages
	cp $(CELL_LIB) $(EQUIVALENCE_DIR)/in/cells.lib
	sed 's/@TOP@/$(corr_TOP)/' tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	env $(call environment,corr) NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v \
		$(LAYOUT) -log $(CORR)/logs/equivalence_netlist.log tools/equivalence_netlist.tcl
	$(REFERENCE) --top $(corr_TOP) $(addprefix -D ,$(DEFINES)) --lib $(CELL_LIB) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(corr_SOURCES) \
		2> $(CORR)/logs/equivalence_reference.log
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > $(abspath $(CORR))/logs/equivalence.log 2>&1
endef
