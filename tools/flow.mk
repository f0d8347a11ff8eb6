# Synthesis and layout of one level: make STAGE LEVEL=gje_bank (or gje_combine)
#
# Every stage reads the database that the one before it saved. A stage is redone when
# the content of its inputs changes: each has a hash file that is rewritten only when
# the sha256 of its inputs and settings differs, and make goes by that file's date.

LEVEL ?= gje_bank
THREADS ?= 4
BUILD ?= build

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVEL_DIR := $(BUILD)/$(LEVEL)
LAYPNR := laypnr
GATESYN := gatesyn
OPENROAD := openroad

# libraries by corner: RVT first, then LVT and SLVT
VT_ORDER := RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_ORDER),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
DONT_USE := DFFHQx4_ASAP7_75t_* SDF* *xp33_ASAP7_75t_*

# levels
MACROS_gje_bank := fakeregfile_128x64 fakeram_256x128
MACROS_gje_combine := fakeregfile_64x64
RTL_gje_bank := rtl/gje_pkg.sv rtl/gje_clock_gate.sv rtl/gje_sram_rf128x64.sv \
  rtl/gje_sram_ram256x128.sv rtl/gje_bank_column.sv rtl/gje_bank.sv
RTL_gje_combine := rtl/gje_pkg.sv rtl/gje_clock_gate.sv rtl/gje_sram_rf64x64.sv \
  $(sort $(wildcard rtl/gje_slice*.sv)) rtl/gje_combine.sv

MACROS := $(MACROS_$(LEVEL))
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
RTL_FILES := $(RTL_$(LEVEL))
SDC_FILE := constraints/$(LEVEL).sdc

export LEVEL THREADS PLATFORM_DIR TECH_LEF SDC_FILE
export CELL_LEFS_LIST := $(CELL_LEFS)
export MACRO_LEFS_LIST := $(MACRO_LEFS)
export SLOW_LIBS := $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIBS := $(call cell_libs,FF) $(MACRO_LIBS)
export TYPICAL_LIBS := $(call cell_libs,TT) $(MACRO_LIBS)
export LEVEL_DIR
export FLOW_DIR := flow
export DONT_USE_CELLS := $(DONT_USE)

# $(call hash_stamp,FILE,INPUTS,SETTINGS); a missing input fails it
hash_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).sums && { echo '$(3)'; cat $(1).sums; } | sha256sum > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# extraction settings and its own session, for every stage that extracts
EXTRACTION := flow/common/extraction.tcl flow/common/extract.tcl

LAYOUT_COMMON := flow/common/settings.tcl flow/$(LEVEL)/config.tcl $(SDC_FILE) /opt/signoff/sdc.tcl

# scripts that each stage sources
STAGE_floorplan := flow/common/floorplan.tcl flow/common/grade.tcl flow/common/macros.tcl flow/common/power_grid.tcl \
  flow/common/scan_swap.tcl flow/$(LEVEL)/macros.tcl
STAGE_place := flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/macros.tcl flow/$(LEVEL)/pins.tcl \
  flow/common/grade.tcl flow/common/spares.tcl $(wildcard flow/$(LEVEL)/eco_feeds.tcl flow/$(LEVEL)/nullskip_spares.tcl)
STAGE_cts := flow/common/cts.tcl flow/common/sram_clocks.tcl
STAGE_groute := flow/common/groute.tcl flow/common/vt_recovery.tcl flow/common/eco.tcl
STAGE_route := flow/common/route.tcl $(EXTRACTION)
STAGE_fix := flow/common/fix.tcl flow/common/eco.tcl $(EXTRACTION)
run_stage = mkdir -p $(LEVEL_DIR)/logs && \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(LEVEL_DIR)/logs/$(1).log flow/common/$(1).tcl \
  > /dev/null

.PHONY: synth floorplan place cts groute route fix final gds views check-floorplan clean-level FORCE
FORCE:

# layouts that the GDS streaming reads
PYTHON ?= $(or $(PYTHON_EXE),python3)
LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top's stages are in top.mk; these rules serve the partitions only, so that
# LEVEL=gje_top (as the checks of every level pass it) defines no rule twice.
ifneq ($(LEVEL),gje_top)

# synthesis
SYNTH_DIR := $(LEVEL_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v

$(LEVEL_DIR)/synth.hash: FORCE
	@$(call hash_stamp,$@,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(LEVEL) $(DONT_USE) $(VT_ORDER))

$(SYNTH_NETLIST): $(LEVEL_DIR)/synth.hash
	mkdir -p $(SYNTH_DIR)/stages
	LEVEL=$(LEVEL) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  SDC_FILE=$(SDC_FILE) CELL_LIBS="$(call cell_libs,SS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" \
	  $(GATESYN) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1
	grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# layout stages
define layout_stage
$(LEVEL_DIR)/$(1).hash: FORCE
	@$$(call hash_stamp,$$@,$(2) $(STAGE_$(1)) $(LAYOUT_COMMON),$(LEVEL) $(THREADS) $(DONT_USE))

$(LEVEL_DIR)/$(1).odb: $(LEVEL_DIR)/$(1).hash
	$$(call run_stage,$(1))

$(1): $(LEVEL_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,place,$(LEVEL_DIR)/floorplan.odb))
$(eval $(call layout_stage,cts,$(LEVEL_DIR)/place.odb))
$(eval $(call layout_stage,groute,$(LEVEL_DIR)/cts.odb))
$(eval $(call layout_stage,route,$(LEVEL_DIR)/groute.odb))
$(eval $(call layout_stage,fix,$(LEVEL_DIR)/route.odb))

# The previous stage is made first, so that its database exists when it is hashed.
$(LEVEL_DIR)/floorplan.hash: $(SYNTH_NETLIST)
$(LEVEL_DIR)/place.hash: $(LEVEL_DIR)/floorplan.odb
$(LEVEL_DIR)/cts.hash: $(LEVEL_DIR)/place.odb
$(LEVEL_DIR)/groute.hash: $(LEVEL_DIR)/cts.odb
$(LEVEL_DIR)/route.hash: $(LEVEL_DIR)/groute.odb
$(LEVEL_DIR)/fix.hash: $(LEVEL_DIR)/route.odb

# final netlist, DEF and parasitics, from the last saved database (the fix stage's,
# which is the routed one where no slack was negative)
FINAL_SOURCE ?= fix
$(LEVEL_DIR)/final.hash: FORCE $(LEVEL_DIR)/$(FINAL_SOURCE).odb
	@$(call hash_stamp,$@,$(LEVEL_DIR)/$(FINAL_SOURCE).odb flow/common/final.tcl $(EXTRACTION),$(LEVEL) $(FINAL_SOURCE))

$(LEVEL_DIR)/final/$(LEVEL).spef: $(LEVEL_DIR)/final.hash
	mkdir -p $(LEVEL_DIR)/logs
	FINAL_SOURCE=$(FINAL_SOURCE) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
	  -log $(LEVEL_DIR)/logs/final.log flow/common/final.tcl > /dev/null

final: $(LEVEL_DIR)/final/$(LEVEL).spef

# GDS, streamed by KLayout from the final DEF with the cells' layouts; the SRAMs have
# no layout in the kit and stay LEF black boxes.
$(LEVEL_DIR)/final/$(LEVEL).gds: $(LEVEL_DIR)/final/$(LEVEL).spef scripts/def2gds
	$(PYTHON) scripts/def2gds --top $(LEVEL) --def $(LEVEL_DIR)/final/$(LEVEL).def --out $@.tmp \
	  --lyt $(LYT) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) $(foreach macro,$(MACROS),--blackbox $(macro)) \
	  > $(LEVEL_DIR)/logs/gds.log 2>&1 || { tail -n 5 $(LEVEL_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	tail -n 1 $(LEVEL_DIR)/logs/gds.log

gds: $(LEVEL_DIR)/final/$(LEVEL).gds

# views for the top, from the latest saved database, one corner a session
VIEWS_SOURCE ?= groute
$(LEVEL_DIR)/views.hash: FORCE $(LEVEL_DIR)/$(VIEWS_SOURCE).odb
	@$(call hash_stamp,$@,$(LEVEL_DIR)/$(VIEWS_SOURCE).odb flow/common/views.tcl $(EXTRACTION) $(SDC_FILE),$(LEVEL) $(VIEWS_SOURCE))

$(LEVEL_DIR)/views/$(LEVEL).lef: $(LEVEL_DIR)/views.hash
	mkdir -p $(LEVEL_DIR)/views $(LEVEL_DIR)/logs
	for corner in slow fast typical; do \
	  VIEWS_SOURCE=$(VIEWS_SOURCE) VIEW_CORNER=$$corner \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(LEVEL_DIR)/logs/views_$$corner.log flow/common/views.tcl > /dev/null || exit 1; \
	done

views: $(LEVEL_DIR)/views/$(LEVEL).lef

endif

# floorplan and scan targets, on the placed design
# It reads what the flow left and builds nothing, so that it never redoes a stage;
# a missing design fails the check.
check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_FLOORPLAN_DEF=$(LEVEL_DIR)/floorplan.def CHECK_PLACED_DEF=$(LEVEL_DIR)/place.def \
	  $(OPENROAD) -no_splash -exit -threads 1 -python scripts/check_floorplan

clean-level:
	rm -rf $(LEVEL_DIR)
