# Run-time views that sign-off reads, built from the kit and committed scripts

PLATFORM_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
SRAM_VIEW_DIR := $(BUILD)/macros
# SRAM views without power of their own: the sign-off adds the specification's power
# per SRAM (power.macro_mw in the limits) to what Liberty gives
SRAMS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(SRAM_VIEW_DIR)/$(sram).lib)

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEW_DIR)/%.lib: scripts/sram_power_views mk/views.mk
	@mkdir -p $(SRAM_VIEW_DIR)
	python3 scripts/sram_power_views --lib $(PLATFORM_LIB_DIR)/$*.lib --out $@
