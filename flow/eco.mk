# Revision 1.1, a metal-only change of release 1.0. The RTL and bench of release 1.0 stay as they are,
# so that the flow rebuilds its database, and the change is applied as patches to a copy.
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
ECO_BASE := $(BUILD)/chip_1_0
ECO_CHANGE := eco/alarm_inhibit.change
$(ECO)/change.stamp: scripts/eco_derive.py $(ECO)/synth/synth.v $(ECO_BASE)/final.v $$(chip_LIBS) FORCE
	$(call stamp)
$(ECO)/change.txt: $(ECO)/change.stamp
	python3 scripts/eco_derive.py --reference $(ECO)/synth/synth.v --base $(ECO_BASE)/final.v \
		--liberty $(chip_LIBS) --ignore '<port>/scan_out*' --source 'the synthesis of the RTL patched by eco/' \
		--output $@ > $(ECO)/logs/derive.log || { tail -5 $(ECO)/logs/derive.log; exit 1; }

.PHONY: check-eco-change
check-eco-change: $(ECO)/change.txt
	diff -u $(ECO_CHANGE) $< && echo "PASS check-eco-change: $(ECO_CHANGE) is the change derived from synthesis"

# the change on release 1.0's routed chip, before fill, with every other net's wiring held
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
