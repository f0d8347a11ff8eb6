# Run-time views that sign-off reads, built from the kit and committed scripts

PLATFORM_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
SRAM_VIEW_DIR := $(BUILD)/macros
# the specification's SRAM power for IR (Power plan), in mW, at the 1.2 GHz clock
SRAM_POWER_MW := fakeram_256x128=3.5 fakeregfile_128x64=1.5 fakeregfile_64x64=1.0
SRAM_VIEWS := $(foreach entry,$(SRAM_POWER_MW),$(SRAM_VIEW_DIR)/$(firstword $(subst =, ,$(entry))).lib)

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEW_DIR)/%.lib: scripts/sram_power_views mk/views.mk
	@mkdir -p $(SRAM_VIEW_DIR)
	python3 scripts/sram_power_views --lib $(PLATFORM_LIB_DIR)/$*.lib \
	  --mw $(patsubst $*=%,%,$(filter $*=%,$(SRAM_POWER_MW))) --mhz 1200 --out $@
