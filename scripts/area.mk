.PHONY: area-table

# Cells, area and registers by unit, from a synthesis of the chip that keeps every module and optimises
# across their borders, beside the flat netlist's totals and the final layout's cells by class:
# make area-table, or with AREA_PARTS of other builds, each as a one-word label, the kept-module
# netlist, the flat netlist and the final DEF.
$(BUILD)/area/units.v: tools/area_by_unit.tcl $(chip_SOURCES) $(chip_LIBS) $(chip_SDC)
	mkdir -p $(@D)
	env $(call environment,chip) SOURCES='$(chip_SOURCES)' OUTPUT=$@ $(AREA_SYNTHESIS) > $(@D)/synth.log 2>&1

AREA_LABEL ?= head$(if $(PART),-$(PART))
AREA_PARTS ?= $(AREA_LABEL) $(BUILD)/area/units.v $(CHIP)/synth.v $(CHIP)/final.def
AREA_TABLE ?= $(BUILD)/reports/area_table.rst
area-table: $(if $(filter $(BUILD)/area/units.v,$(AREA_PARTS)),$(BUILD)/area/units.v)
	mkdir -p $(dir $(AREA_TABLE))
	$(PYTHON) scripts/area_table.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(shell printf -- '--part %s %s %s %s ' $(AREA_PARTS)) --output $(AREA_TABLE)
