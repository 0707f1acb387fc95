# Release 1.0's finished views, rebuilt from its last routed stage with the release's scripts and
# settings, beside build/chip. Revision 1.1 changes metal on top of the same stage, and is compared
# with this layout.
.PHONY: base

BASE := $(BUILD)/chip_1_0
BASE_ROUTED := 10_eco_shift
base_layout = env $(call environment,chip) RESULTS=$(BASE) $(2) $(LAYOUT) -log $(BASE)/logs/$(1).log flow/$(1).tcl

# The fill script reads the routed stage from its own results folder, so the stage is linked there.
$(BASE)/$(BASE_ROUTED).odb: $(CHIP)/$(BASE_ROUTED).odb
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# filler cells
$(BASE)/11_fill.stamp: flow/common.tcl flow/fill.tcl $(BASE)/$(BASE_ROUTED).odb FORCE
	$(call stamp,$(BASE_ROUTED))
$(BASE)/11_fill.odb: $(BASE)/11_fill.stamp
	$(call base_layout,fill,ROUTED=$(BASE_ROUTED))

# final checks, DEF, netlist and parasitics
$(BASE)/final.stamp: flow/common.tcl flow/final.tcl $(BASE)/11_fill.odb $(chip_CONSTRAINTS) FORCE
	$(call stamp)
$(BASE)/final.def: $(BASE)/final.stamp
	$(call base_layout,final)
$(BASE)/final.v $(BASE)/final.spef: $(BASE)/final.def ;

# seal ring, stream and fill
$(eval $(call chip_gds,$(BASE)))

base: $(BASE)/final.gds $(BASE)/final.v $(foreach corner,slow typ fast,$(BASE)/final_$(corner).spef)
