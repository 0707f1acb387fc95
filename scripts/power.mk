.PHONY: power-budget

# Power of a sign-off run by unit, class and register bank: make power-budget SIGNOFF_RUN=folder OUT=file.
# corr's own run is read from beside the chip's, and COMPARE_RUN adds a second run's units beside the first.
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/chip
OUT ?= $(BUILD)/power/power_budget.rst
sibling_run = $(patsubst %/,%,$(dir $(patsubst %/,%,$(1))))/corr
BLOCK_RUN ?= $(call sibling_run,$(SIGNOFF_RUN))
COMPARE_BLOCK_RUN ?= $(call sibling_run,$(COMPARE_RUN))
RUN_LABEL ?= before
COMPARE_LABEL ?= after
POWER_LIBERTY := $(CORNER_LIBS_typ)
POWER_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(IO_LEFS) $(SRAM_LEFS)

# The clock leaves aim at 83.6 ps at the slow corner, which the kit's buffers make about 54 ps at the typical one.
LEAF_SLEW_NS := 0.054

power-budget:
	mkdir -p $(dir $(OUT))
	$(PYTHON) scripts/power_budget.py $(SIGNOFF_RUN) --block $(CORR_INSTANCE)=$(BLOCK_RUN) \
		--liberty $(POWER_LIBERTY) $(addprefix --lef ,$(POWER_LEFS)) --slew $(LEAF_SLEW_NS) \
		--label "$(RUN_LABEL)" $(if $(RUN_SOURCE),--source "$(RUN_SOURCE)") \
		$(if $(COMPARE_RUN),--compare $(COMPARE_RUN) --compare-block $(CORR_INSTANCE)=$(COMPARE_BLOCK_RUN) \
			--compare-label "$(COMPARE_LABEL)" $(if $(COMPARE_SOURCE),--compare-source "$(COMPARE_SOURCE)")) \
		--out $(OUT)
