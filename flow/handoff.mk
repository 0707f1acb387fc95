.PHONY: check-block-arcs

# Hand-off views of both levels. The sessions that write them run on four threads of their own, which
# the layout stages that they read never inherit.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
corr_MODES := func shift
chip_MODES := func shift bist

$(HANDOFF)/% $(HANDOFF_WORK)/%: private THREADS = $(HANDOFF_THREADS)

# The hand-off takes both levels as they are built and never rebuilds them. Its rules name the
# finished files by absolute path, which no rule of the flow matches, so make only compares their
# dates, and a missing file stops it.
FINISHED_corr := $(abspath $(CORR))
FINISHED_chip := $(abspath $(CHIP))

# constraints of each mode, with every sourced file and the mean clock arrival resolved
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: flow/common.tcl flow/handoff_sdc.tcl $(FINISHED_$(1))/11_fill.odb $$($(1)_CONSTRAINTS)
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	env $$(call environment,$(1)) SDC_FILE=$(CONSTRAINTS)/$(1)_$(2).sdc OUTPUT=$$@ \
		$$(LAYOUT) -log $(HANDOFF_WORK)/logs/$(1)_$(2)_sdc.log flow/handoff_sdc.tcl
endef
$(foreach level,corr chip,$(foreach mode,$($(level)_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# layouts, netlists and parasitics as built, and corr's views as the chip reads them
corner_files = $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(1)))
corr_COPIES := final.gds final.def final.v $(call corner_files,final_CORNER.spef) $(corr_TOP).lef \
	$(call corner_files,$(corr_TOP)_CORNER.lib)
chip_COPIES := final.gds final.def final.v $(call corner_files,final_CORNER.spef)
CORNER_SPEFS := $(foreach level,corr chip,$(call corner_files,$(BUILD)/$(level)/final_CORNER.spef))

$(addprefix $(HANDOFF)/corr/,$(corr_COPIES)): $(HANDOFF)/corr/%: $(FINISHED_corr)/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/chip/,$(chip_COPIES)): $(HANDOFF)/chip/%: $(FINISHED_chip)/%
	mkdir -p $(@D)
	cp $< $@

# the chip's abstract: the die closed, the bond pads as pins
$(HANDOFF)/chip/$(chip_TOP).lef: flow/common.tcl flow/chip_abstract.tcl flow/clear_pin_obstructions.py $(FINISHED_chip)/11_fill.odb
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	env $(call environment,chip) OUTPUT=$(HANDOFF_WORK)/$(chip_TOP)_abstract.lef \
		$(LAYOUT) -log $(HANDOFF_WORK)/logs/chip_abstract.log flow/chip_abstract.tcl
	python3 flow/clear_pin_obstructions.py $(HANDOFF_WORK)/$(chip_TOP)_abstract.lef $@

# the chip's timing model, one corner a session, with the pads' views of sign-off and corr as its own
# timing model
chip_model_libs = $(flat_libs_$(1)) $(CORR)/$(corr_TOP)_$(1).lib
$(HANDOFF)/chip/$(chip_TOP)_%.lib: flow/common.tcl flow/chip_timing_model.tcl $(FINISHED_chip)/11_fill.odb \
		$(FINISHED_chip)/final_%.spef $(FINISHED_corr)/$(corr_TOP)_%.lib $$(chip_CONSTRAINTS)
	mkdir -p $(@D) $(HANDOFF_WORK)/logs
	env $(call environment,chip) LIBS='$(call chip_model_libs,$*)' CORNER=$* SPEF=$(CHIP)/final_$*.spef OUTPUT=$@ \
		$(LAYOUT) -log $(HANDOFF_WORK)/logs/chip_timing_model_$*.log flow/chip_timing_model.tcl

# every file with the script or stage that wrote it
HANDOFF_ENTRIES := \
	corr/final.gds=flow/stream_gds.py \
	corr/final.def=flow/final.tcl \
	corr/final.v=flow/final.tcl \
	$(call corner_files,corr/final_CORNER.spef=corner_spef) \
	corr/$(corr_TOP).lef=flow/corr_abstract.tcl,flow/clear_pin_obstructions.py \
	$(call corner_files,corr/$(corr_TOP)_CORNER.lib=flow/corr_timing_model.tcl) \
	$(foreach mode,$(corr_MODES),corr/corr_$(mode).sdc=flow/handoff_sdc.tcl) \
	chip/final.gds=flow/gds.mk \
	chip/final.def=flow/final.tcl \
	chip/final.v=flow/final.tcl \
	$(call corner_files,chip/final_CORNER.spef=corner_spef) \
	chip/$(chip_TOP).lef=flow/chip_abstract.tcl,flow/clear_pin_obstructions.py \
	$(call corner_files,chip/$(chip_TOP)_CORNER.lib=flow/chip_timing_model.tcl) \
	$(foreach mode,$(chip_MODES),chip/chip_$(mode).sdc=flow/handoff_sdc.tcl)
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(firstword $(subst =, ,$(entry))))

# the manifest comes last, so that it lists what the folder holds
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && for entry in $(HANDOFF_ENTRIES); do \
		file=$${entry%%=*}; printf '%s %s %s\n' $$file $${entry#*=} $$(sha256sum $$file | cut -c1-64); \
	done > MANIFEST.part
	mv $(HANDOFF)/MANIFEST.part $@

# the corner parasitics are scaled from the nominal extraction first, which builds no layout
handoff: $(CORNER_SPEFS)
	$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST

# corr's timing model against flat timing of both final layouts, one session a corner and mode
# An arc is sought in the modes in turn, so that one whose pin the chip holds still in func can be
# found in shift. The scan_in pins of corr carry data only while scan_en is high.
BLOCK_ARCS := $(CHECKS)/block_arcs
BLOCK_ARC_MODES := func shift
BLOCK_ARC_TOLERANCE := 0.025
BLOCK_MODEL ?= $(CORR)/$(corr_TOP)_CORNER.lib
BLOCK_ARC_CHIP_SPEF ?= $(CHIP)/final_CORNER.spef
BLOCK_ARC_CORR_SPEF ?= $(CORR)/final_CORNER.spef
block_arc_sessions = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(BLOCK_ARC_MODES),$(BLOCK_ARCS)/$(corner)/$(mode)/session.log))

# A model that cannot be read leaves the list empty, and the check then fails on it.
$(BLOCK_ARCS)/pairs.txt: FORCE
	mkdir -p $(@D)
	-$(PYTHON) scripts/check_block_arcs.py --pairs $(subst CORNER,$(firstword $(FLAT_CORNERS)),$(BLOCK_MODEL)) \
		--cell $(corr_TOP) > $@

# Each session reads its corner's model, which is made first if it is out of date.
$(BLOCK_ARCS)/%/session.log: $(BLOCK_ARCS)/pairs.txt $$(subst CORNER,$$(firstword $$(subst /, ,$$*)),$$(BLOCK_MODEL)) FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	-env $(call environment,chip) LIBS='$(flat_libs_$(word 1,$(subst /, ,$*)))' \
		NETLISTS='$(CHIP_NETLIST) $(CORR_NETLIST)' BLOCK=$(CORR_INSTANCE) BLOCK_CLOCK=clk \
		TOP_SPEF=$(subst CORNER,$(word 1,$(subst /, ,$*)),$(BLOCK_ARC_CHIP_SPEF)) \
		BLOCK_SPEF=$(subst CORNER,$(word 1,$(subst /, ,$*)),$(BLOCK_ARC_CORR_SPEF)) \
		SDC_FILE=$(CONSTRAINTS)/chip_$(word 2,$(subst /, ,$*)).sdc PAIRS=$(BLOCK_ARCS)/pairs.txt OUT=$(@D) \
		$(LAYOUT) -log $@ scripts/block_arcs.tcl > /dev/null

check-block-arcs: $(block_arc_sessions)
	$(PYTHON) scripts/check_block_arcs.py $(BLOCK_ARCS) --model $(BLOCK_MODEL) --block-spef $(BLOCK_ARC_CORR_SPEF) \
		--cell $(corr_TOP) --block $(CORR_INSTANCE) --corners $(FLAT_CORNERS) --modes $(BLOCK_ARC_MODES) \
		--tolerance $(BLOCK_ARC_TOLERANCE)
