# Release 1.0's finished views, rebuilt from its last routed stage with the release's scripts and
# settings, beside build/chip. Revision 1.1 changes metal on top of the same stage, and is compared
# with this layout.
.PHONY: base check-base base-figures check-base-layers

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

# Checksums of release 1.0's views, from a build of its commit, which is given as RELEASE_BUILD.
# The chip's are compared with build/chip_1_0 and corr's with build/corr, which revision 1.1 keeps.
BASE_FIGURES := runs/release_1_0.sha256
BASE_VIEWS := chip/final.gds chip/final.def chip/final.v corr/final.gds corr/final.def corr/final.v \
	corr/dpsd_corr.lef corr/dpsd_corr_slow.lib corr/dpsd_corr_typ.lib corr/dpsd_corr_fast.lib
RELEASE_BUILD ?=

base-figures:
	test -d "$(RELEASE_BUILD)" || { echo "base-figures: RELEASE_BUILD must name the build folder of commit fb37284"; exit 1; }
	{ echo "# release 1.0, commit fb37284, as built by make signoff SIGNOFF_FLAGS=--release in an empty build folder" \
		"(run record release_1_0)"; \
		echo "# written by make base-figures; make check-base compares chip/ with build/chip_1_0 and corr/ with build/corr"; \
		cd $(RELEASE_BUILD) && sha256sum $(BASE_VIEWS); } > $(BASE_FIGURES).part
	mv $(BASE_FIGURES).part $(BASE_FIGURES)

check-base:
	$(PYTHON) scripts/check_base.py $(BASE_FIGURES) --folder chip=$(BASE) --folder corr=$(CORR)

# Base layers of revision 1.1's GDS against release 1.0's, the Activ and GatPoly fill among them. The
# sign-off command's frozen check compares the database with its start and never reads the GDS fill.
BASE_LAYERS_GDS ?= $(CHIP)/final.gds
BASE_LAYERS_REFERENCE ?= $(BASE)/final.gds
check-base-layers:
	$(LAYOUT_PYTHON) scripts/check_base_layers.py --gds $(BASE_LAYERS_GDS) --reference $(BASE_LAYERS_REFERENCE) \
		--lyp $(KIT_KLAYOUT)/sg13g2.lyp --threads $(CHECK_THREADS)
