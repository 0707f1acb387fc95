# A metal-only change of the released chip. The released RTL and bench stay as they are, so that the
# flow rebuilds its database, and the change is applied as patches in eco/ to a copy. The change itself
# is a change file in eco/, which ECO_CHANGE names; without one the chip is finished from its own
# routed stage and nothing here is built.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort)

# patched copy of the RTL, bench and model
$(ECO)/sources.stamp: $(ECO_PATCHES) $(ECO_TREE_FILES) FORCE
	$(call stamp)
$(ECO)/sources.done: $(ECO)/sources.stamp
	rm -rf $(addprefix $(ECO)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(ECO)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO) -p1 --batch --forward --quiet < $$patch || exit 1; done
	touch $@
$(ECO)/rtl/%.sv: $(ECO)/sources.done ;

# synthesis of the patched RTL, against which the changed netlist is proved
chip_ECO_SOURCES = $(patsubst rtl/%,$(ECO)/rtl/%,$(chip_SOURCES))
$(ECO)/synth/synth.stamp: tools/synth.tcl $$(chip_ECO_SOURCES) $$(chip_CONSTRAINTS) $$(chip_LIBS) FORCE
	$(call stamp,$(chip_ECO_SOURCES))
$(ECO)/synth/synth.v: $(ECO)/synth/synth.stamp
	env $(call environment,chip) RESULTS=$(ECO)/synth SOURCES='$(chip_ECO_SOURCES)' $(SYNTHESIS) \
		2> $(ECO)/synth/logs/synth.log

.PHONY: eco-sources eco-synth
eco-sources: $(ECO)/sources.done
eco-synth: $(ECO)/synth/synth.v

# The change is derived from the patched RTL's synthesis against release 1.0's routed netlist, and the
# committed description that the ECO stage reads must equal the derived one.
ECO_BASE := $(BUILD)/chip_base
$(ECO)/change.stamp: scripts/eco_derive.py $(ECO)/synth/synth.v $(ECO_BASE)/final.v $$(chip_LIBS) FORCE
	$(call stamp)
$(ECO)/change.txt: $(ECO)/change.stamp
	python3 scripts/eco_derive.py --reference $(ECO)/synth/synth.v --base $(ECO_BASE)/final.v \
		--liberty $(chip_LIBS) --ignore '<port>/scan_out*' --source 'the synthesis of the RTL patched by eco/' \
		--output $@ > $(ECO)/logs/derive.log || { tail -5 $(ECO)/logs/derive.log; exit 1; }

.PHONY: check-eco-change
check-eco-change: $(ECO)/change.txt
	test -n "$(ECO_CHANGE)" || { echo "check-eco-change: eco/ holds no change file"; exit 1; }
	diff -u $(ECO_CHANGE) $< && echo "PASS check-eco-change: $(ECO_CHANGE) is the change derived from synthesis"

# the change on the released routed chip, before fill, with every other net's wiring held
$(CHIP)/10_metal.stamp: flow/common.tcl flow/eco_metal.tcl flow/eco_metal_route.tcl $(CHIP)/10_eco_shift.odb \
		$(ECO_CHANGE) FORCE
	$(call stamp,$(call route_settings,chip) $(chip_ROUTE_TIME_LIMIT))
$(CHIP)/10_metal.odb: $(CHIP)/10_metal.stamp
	$(call layout,chip,eco_metal,$(call route_settings,chip) ROUTE_TIME_LIMIT=$(chip_ROUTE_TIME_LIMIT) \
		ECO_CHANGE=$(ECO_CHANGE))
	python3 scripts/check_eco_wiring.py --base $(CHIP)/10_eco_shift.def --changed $(CHIP)/10_metal.def \
		--nets $(CHIP)/reports/eco_metal_nets.txt

# picture of the change's wires on the routed chip
$(CHIP)/picture_eco.stamp: flow/picture_eco.tcl $(CHIP)/final.def $(CHIP)/10_metal.odb FORCE
	$(call stamp)
runs/chip_eco.png: $(CHIP)/picture_eco.stamp
	env $(call environment,chip) IMAGE=$@ $(PICTURE) flow/picture_eco.tcl

# The released chip finished without the change, from the same routed stage and with the same scripts,
# in a folder of its own: the reference of the change's derivation and of its checks.
.PHONY: base check-base-layers

BASE := $(ECO_BASE)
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

# Base layers of the changed GDS against the released one, the Activ and GatPoly fill among them. The
# sign-off command's frozen check compares the database with its start and never reads the GDS fill.
BASE_LAYERS_GDS ?= $(CHIP)/final.gds
BASE_LAYERS_REFERENCE ?= $(BASE)/final.gds
check-base-layers:
	$(LAYOUT_PYTHON) scripts/check_base_layers.py --gds $(BASE_LAYERS_GDS) --reference $(BASE_LAYERS_REFERENCE) \
		--lyp $(KIT_KLAYOUT)/sg13g2.lyp --threads $(CHECK_THREADS)
