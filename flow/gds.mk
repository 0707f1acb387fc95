# GDS of the chip: the kit's seal ring around the die, the final DEF streamed with the layouts of the
# cells, pads, memories and corr, and fill
.PHONY: chip-gds

SEAL_RING_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(chip_LEFS)
CHIP_MACRO_GDS := $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The 24-channel chip's 800 um window over the north-east corner holds its keep-out and two sides of
# the pad ring, and its Metal2 came to 24.98% against the density rule's 25% with squares of 4.4 um.
FILL_METAL2_SIDE_24 := 4.5
FILL_METAL2_SIDE := $(or $(FILL_METAL2_SIDE_$(PART)),4.4)

# The rules take the folder of a finished chip, since release 1.0's chip is finished in a folder of
# its own beside build/chip.
define chip_gds
# seal ring sized to the die of the DEF
$(1)/seal_ring.stamp: $(1)/final.def $$(KIT_KLAYOUT)/scripts/sealring.py FORCE
	$$(call stamp)
$(1)/seal_ring.gds: $(1)/seal_ring.stamp
	env $$(SEAL_RING_ENV) $$(STREAM) $$(KIT_KLAYOUT)/scripts/sealring.py -n sg13g2 -rd output=$$@ \
		$$$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$$$4 } /^DIEAREA/ { printf "-rd width=%.3f -rd height=%.3f -rd offset_x=%.3f -rd offset_y=%.3f", \
			($$$$7 - $$$$3) / units, ($$$$8 - $$$$4) / units, $$$$3 / units, $$$$4 / units; exit }' $(1)/final.def) \
		> $(1)/logs/seal_ring.log 2>&1

# corr's own GDS is merged whole, so that sign-off finds it equal to the one it signed off
$(1)/stream.stamp: flow/stream_gds.py $(1)/final.def $(1)/seal_ring.gds $$(KIT_KLAYOUT)/sg13g2.lyt \
		$$(KIT_KLAYOUT)/sg13g2.map $$(CELL_GDS) $$(CHIP_MACRO_GDS) $$(CORR)/final.gds $$(CHIP_GDS_LEFS) FORCE
	$$(call stamp)
$(1)/streamed.gds: $(1)/stream.stamp
	$$(STREAM) flow/stream_gds.py -rd design=$(1)/final.def -rd output=$$@ \
		-rd tech=$$(KIT_KLAYOUT)/sg13g2.lyt -rd layer_map=$$(KIT_KLAYOUT)/sg13g2.map -rd cell_gds=$$(CELL_GDS) \
		-rd lefs='$$(abspath $$(CHIP_GDS_LEFS))' -rd macro_gds='$$(CHIP_MACRO_GDS)' -rd block_gds=$$(CORR)/final.gds \
		-rd seal_ring=$(1)/seal_ring.gds > $(1)/logs/stream_gds.log 2>&1

# fill, clear of the keep-out that the DEF blocks
$(1)/gds.stamp: flow/fill_gds.py $(1)/streamed.gds $(1)/final.def FORCE
	$$(call stamp,$$(corr_TOP) $$(FILL_METAL2_SIDE))
$(1)/final.gds: $(1)/gds.stamp
	$$(STREAM) flow/fill_gds.py -rd input=$(1)/streamed.gds -rd output=$$@ -rd design=$(1)/final.def \
		-rd blocks=$$(corr_TOP) -rd threads=$$(THREADS) -rd metal2_side=$$(FILL_METAL2_SIDE) > $(1)/logs/fill_gds.log 2>&1
endef

$(eval $(call chip_gds,$(CHIP)))

chip-gds: $(CHIP)/final.gds
