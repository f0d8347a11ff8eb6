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

# Layout pictures in doc/images, from each level's final DEF (committed; this target,
# scripts/engine_picture and scripts/layout_picture.tcl write them)
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS)
.PHONY: pictures
pictures:
	$(PYTHON) scripts/engine_picture --top $(BUILD)/gje_top/final/gje_top.def \
	  --part gje_bank=$(BUILD)/gje_bank/final/gje_bank.def \
	  --part gje_combine=$(BUILD)/gje_combine/final/gje_combine.def \
	  $(foreach lef,$(CELL_LEFS) $(foreach m,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef),--lef $(lef)) \
	  --out doc/images/gje_engine.png --width 1600
	LEFS="$(PICTURE_LEFS) $(foreach m,fakeram_256x128 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)" \
	  DEF=$(BUILD)/gje_bank/final/gje_bank.def PNG=doc/images/gje_bank.png WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 1 scripts/layout_picture.tcl
	LEFS="$(PICTURE_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	  DEF=$(BUILD)/gje_combine/final/gje_combine.def PNG=doc/images/gje_combine.png WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 1 scripts/layout_picture.tcl
	LEFS="$(PICTURE_LEFS) $(PARTITION_LEFS)" \
	  DEF=$(BUILD)/gje_top/final/gje_top.def PNG=doc/images/gje_top.png WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 1 scripts/layout_picture.tcl
	LEFS="$(PICTURE_LEFS) $(PARTITION_LEFS)" \
	  DEF=$(BUILD)/gje_top/final/gje_top.def PNG=doc/images/gje_top_centre.png WIDTH=1400 \
	  AREA="356 88 536 178.47" WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 1 scripts/layout_picture.tcl
