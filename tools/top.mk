# Top level flow

THREADS ?= 4

# top level
# The partitions enter as hardened blocks, by the views that their own flow writes
# (make views LEVEL=gje_bank, LEVEL=gje_combine).
TOP_DIR := $(BUILD)/gje_top
TOP_RTL := rtl/gje_pkg.sv $(filter-out rtl/gje_pkg.sv rtl/gje_combine.sv rtl/gje_slice% rtl/gje_bank% rtl/gje_sram_%,\
  $(sort $(wildcard rtl/gje_*.sv)))
TOP_SDC := constraints/gje_top.sdc
PARTITIONS := gje_bank gje_combine
PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
PARTITION_SLOW_LIBS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_slow.lib)
PARTITION_FAST_LIBS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_fast.lib)
TOP_NETLIST := $(TOP_DIR)/synth/gje_top.v
TOP_COMMON := $(TOP_SDC) /opt/signoff/sdc.tcl $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)

top_env = LEVEL=gje_top LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP_NETLIST) \
  PARTITION_LEFS="$(PARTITION_LEFS)" TOP_SLOW_LIBS="$(call cell_libs,SS) $(PARTITION_SLOW_LIBS)" \
  TOP_FAST_LIBS="$(call cell_libs,FF) $(PARTITION_FAST_LIBS)"
top_stage = echo "gje_top: $(1), log $(TOP_DIR)/logs/$(1).log" && mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && $(top_env) \
  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/logs/$(1).log flow/gje_top/$(1).tcl > /dev/null

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-views top-gds top-check-floorplan

# Like the partitions' stages, each of the top's is redone when the content of its
# inputs changes: its hash file is rewritten only when their sha256 differs.
$(TOP_DIR)/synth.hash: FORCE
	@$(call hash_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(PARTITION_SLOW_LIBS),gje_top $(DONT_USE) $(VT_ORDER))

$(TOP_NETLIST): $(TOP_DIR)/synth.hash
	@echo "gje_top: synthesis, log $(TOP_DIR)/synth/synth.log"
	@mkdir -p $(TOP_DIR)/synth/stages
	@LEVEL=gje_top SYNTH_DIR=$(TOP_DIR)/synth THREADS=$(THREADS) RTL_FILES="$(TOP_RTL)" \
	  SDC_FILE=$(TOP_SDC) CELL_LIBS="$(call cell_libs,SS)" MACRO_LIBS="$(PARTITION_SLOW_LIBS)" \
	  DONT_USE="$(DONT_USE)" \
	  $(GATESYN) --run-record $(TOP_DIR)/synth/record.json tools/synth.tcl > $(TOP_DIR)/synth/synth.log 2>&1
	@grep -E "FLOW-04[0-6]|PROOF-001" $(TOP_DIR)/synth/synth.log || true

# scripts that each stage sources
TOP_STAGE_floorplan := flow/gje_top/floorplan.tcl flow/gje_top/libraries.tcl flow/gje_top/power_grid.tcl \
  flow/common/scan_swap.tcl
TOP_STAGE_place := flow/gje_top/place.tcl flow/gje_top/libraries.tcl flow/gje_top/scan_stitch.tcl flow/common/grade.tcl \
  flow/common/spares.tcl
TOP_STAGE_cts := flow/gje_top/cts.tcl flow/gje_top/libraries.tcl flow/common/grade.tcl
TOP_STAGE_route := flow/gje_top/route.tcl flow/gje_top/libraries.tcl flow/common/grade.tcl $(EXTRACTION)

# $(call top_layout_stage,STAGE,PREVIOUS RESULT,SUMMARY PATTERN)
define top_layout_stage
$(TOP_DIR)/$(1).hash: FORCE $(2)
	@$$(call hash_stamp,$$@,$(2) $(TOP_STAGE_$(1)) $(TOP_COMMON),gje_top $(THREADS) $(DONT_USE))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).hash
	@$$(call top_stage,$(1))
	@grep -E "$(3)" $(TOP_DIR)/logs/$(1).log | tail -n 6

top-$(1): $(TOP_DIR)/$(1).odb
endef

$(eval $(call top_layout_stage,floorplan,$(TOP_NETLIST),^(worst slack|tns)))
$(eval $(call top_layout_stage,place,$(TOP_DIR)/floorplan.odb,^(worst slack|tns)|GRT-0096))
$(eval $(call top_layout_stage,cts,$(TOP_DIR)/place.odb,^(worst slack|tns)|CTS-0901))
$(eval $(call top_layout_stage,route,$(TOP_DIR)/cts.odb,^(worst slack|tns)|^router violations))

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb

# The final netlist, DEF and parasitics come from the ECO stage's database
# (tools/eco.mk), which repairs the routed top on its extracted wires.
TOP_FINAL := $(TOP_DIR)/eco_final.done

# views for chip integration, one corner a session, from the ECO stage's database
TOP_VIEWS_SOURCE ?= eco
$(TOP_DIR)/views.hash: FORCE $(TOP_DIR)/$(TOP_VIEWS_SOURCE).odb
	@$(call hash_stamp,$@,$(TOP_DIR)/$(TOP_VIEWS_SOURCE).odb flow/gje_top/views.tcl $(EXTRACTION) $(TOP_COMMON),gje_top $(TOP_VIEWS_SOURCE))

$(TOP_DIR)/views/gje_top.lef: $(TOP_DIR)/views.hash
	@mkdir -p $(TOP_DIR)/views $(TOP_DIR)/logs
	@for corner in slow:SS fast:FF typical:TT; do \
	  name=$${corner%%:*}; echo "gje_top: $$name views, log $(TOP_DIR)/logs/views_$$name.log"; \
	  case $$name in slow) libs="$(call cell_libs,SS) $(PARTITION_SLOW_LIBS)";; \
	    fast) libs="$(call cell_libs,FF) $(PARTITION_FAST_LIBS)";; \
	    typical) libs="$(call cell_libs,TT) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level)_typical.lib)";; esac; \
	  LEVEL=gje_top LEVEL_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$name VIEW_LIBS="$$libs" \
	    PARTITION_LEFS="$(PARTITION_LEFS)" \
	    VIEWS_SOURCE=$(TOP_VIEWS_SOURCE) \
	    $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/logs/views_$$name.log \
	    flow/gje_top/views.tcl > /dev/null || exit 1; \
	done

# GDS with the partitions' own GDS in place of their LEF outlines
PARTITION_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds)
$(TOP_DIR)/final/gje_top.gds: $(TOP_FINAL) $(PARTITION_GDS) scripts/def2gds
	$(PYTHON) scripts/def2gds --top gje_top --def $(TOP_DIR)/final/gje_top.def --out $@.tmp \
	  --lyt $(LYT) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) $(foreach gds,$(PARTITION_GDS),--part $(gds)) \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 5 $(TOP_DIR)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	tail -n 1 $(TOP_DIR)/logs/gds.log

# floorplan and scan targets of the top
top-check-floorplan: $(TOP_DIR)/place.odb
	TOP_DEF=$(TOP_DIR)/place.def PARTITION_LEFS="$(PARTITION_LEFS)" \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/check_top_floorplan

top-synth: $(TOP_NETLIST)
top-views: $(TOP_DIR)/views/gje_top.lef
top-final: $(TOP_FINAL)
top-gds: $(TOP_DIR)/final/gje_top.gds
