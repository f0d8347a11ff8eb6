# Null-skipping ECO of the combining partition (make eco, make equiv-eco)
#
# The patched RTL (make eco-tree) is synthesized with the base's script, and the
# patch that scripts/eco_patch finds between that netlist and the base's final one
# is laid into the base's routed database by flow/gje_combine/eco.tcl. Final files,
# GDS and views follow as for the base. Like the base stages, each step is redone
# when the content of its inputs changes.

ECO_TREE ?= $(BUILD)/eco
ECO_BASE := $(BUILD)/gje_combine
ECO_OUT := $(BUILD)/gje_combine_eco
ECO_SDC := constraints/gje_combine.sdc
ECO_RTL = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_gje_combine))
ECO_MACRO_LIBS = $(foreach macro,$(MACROS_gje_combine),$(LIB_DIR)/$(macro).lib)
ECO_MACRO_LEFS = $(foreach macro,$(MACROS_gje_combine),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_NETLIST := $(ECO_OUT)/synth/gje_combine.v
ECO_PATCH := $(ECO_OUT)/eco_patch.tcl

eco_env = LEVEL=gje_combine LEVEL_DIR=$(ECO_OUT) SDC_FILE=$(ECO_SDC) ECO_BASE_DIR=$(ECO_BASE) \
  ECO_PATCH=$(ECO_PATCH) MACRO_LEFS_LIST="$(ECO_MACRO_LEFS)" \
  SLOW_LIBS="$(call cell_libs,SS) $(ECO_MACRO_LIBS)" FAST_LIBS="$(call cell_libs,FF) $(ECO_MACRO_LIBS)" \
  TYPICAL_LIBS="$(call cell_libs,TT) $(ECO_MACRO_LIBS)"
eco_laypnr = $(eco_env) $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: eco eco-base equiv-eco

# The base's final files are brought up to date first; with unchanged inputs
# nothing is redone.
eco-base:
	@$(MAKE) --no-print-directory final LEVEL=gje_combine

# synthesis of the patched RTL
$(ECO_OUT)/synth.hash: FORCE eco-tree
	@$(call hash_stamp,$@,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl,gje_combine $(DONT_USE) $(VT_ORDER))

$(ECO_NETLIST): $(ECO_OUT)/synth.hash
	@echo "gje_combine eco: synthesis, log $(ECO_OUT)/synth/synth.log"
	@mkdir -p $(ECO_OUT)/synth/stages
	@LEVEL=gje_combine SYNTH_DIR=$(ECO_OUT)/synth THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" \
	  SDC_FILE=$(ECO_SDC) CELL_LIBS="$(call cell_libs,SS)" MACRO_LIBS="$(ECO_MACRO_LIBS)" \
	  DONT_USE="$(DONT_USE)" \
	  $(GATESYN) --run-record $(ECO_OUT)/synth/record.json tools/synth.tcl > $(ECO_OUT)/synth/synth.log 2>&1
	@grep -E "FLOW-04[0-2]|PROOF-001" $(ECO_OUT)/synth/synth.log || true

# patch, checked by simulation against the patched netlist
$(ECO_OUT)/patch.hash: FORCE eco-base $(ECO_NETLIST)
	@$(call hash_stamp,$@,$(ECO_BASE)/final/gje_combine.v $(ECO_BASE)/synth/gje_combine.v $(ECO_NETLIST) scripts/eco_patch,gje_combine)

$(ECO_PATCH): $(ECO_OUT)/patch.hash
	@echo "gje_combine eco: patch, report $(ECO_OUT)/reports/patch.rpt"
	@mkdir -p $(ECO_OUT)/reports
	@rm -f $@
	@python3 scripts/eco_patch --base $(ECO_BASE)/final/gje_combine.v --synth $(ECO_BASE)/synth/gje_combine.v \
	  --changed $(ECO_NETLIST) \
	  $(foreach lib,$(call cell_libs,SS) $(ECO_MACRO_LIBS),--lib $(lib)) \
	  --out $@ --report $(ECO_OUT)/reports/patch.rpt > $(ECO_OUT)/reports/patch.log 2>&1 \
	  || { cat $(ECO_OUT)/reports/patch.log; exit 1; }
	@tail -n 2 $(ECO_OUT)/reports/patch.rpt

# ECO stage on the base's routed database
# It writes route.odb only for a layout with no router marker and no negative slack.
ECO_STAGE := flow/gje_combine/eco.tcl flow/common/eco.tcl flow/common/settings.tcl flow/gje_combine/config.tcl \
  $(ECO_SDC) /opt/signoff/sdc.tcl $(EXTRACTION)

$(ECO_OUT)/route.hash: FORCE $(ECO_PATCH)
	@$(call hash_stamp,$@,$(ECO_BASE)/fix.odb $(ECO_PATCH) $(ECO_STAGE),gje_combine $(THREADS) $(DONT_USE))

$(ECO_OUT)/route.odb: $(ECO_OUT)/route.hash
	@echo "gje_combine eco: layout, log $(ECO_OUT)/logs/eco.log"
	@mkdir -p $(ECO_OUT)/logs
	@rm -f $@ $(ECO_OUT)/eco_failed.odb
	@$(eco_laypnr) -log $(ECO_OUT)/logs/eco.log flow/gje_combine/eco.tcl > /dev/null
	@grep -E "^(eco |router violations)" $(ECO_OUT)/logs/eco.log

# final netlist, DEF and parasitics
$(ECO_OUT)/final.hash: FORCE $(ECO_OUT)/route.odb
	@$(call hash_stamp,$@,$(ECO_OUT)/route.odb flow/common/final.tcl $(EXTRACTION),gje_combine route)

$(ECO_OUT)/final/gje_combine.spef: $(ECO_OUT)/final.hash
	@echo "gje_combine eco: final files, log $(ECO_OUT)/logs/final.log"
	@FINAL_SOURCE=route $(eco_laypnr) -log $(ECO_OUT)/logs/final.log flow/common/final.tcl > /dev/null

$(ECO_OUT)/final/gje_combine.gds: $(ECO_OUT)/final/gje_combine.spef scripts/def2gds
	$(PYTHON) scripts/def2gds --top gje_combine --def $(ECO_OUT)/final/gje_combine.def --out $@.tmp \
	  --lyt $(LYT) $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) $(foreach macro,$(MACROS_gje_combine),--blackbox $(macro)) \
	  > $(ECO_OUT)/logs/gds.log 2>&1 || { tail -n 5 $(ECO_OUT)/logs/gds.log; exit 1; }
	mv $@.tmp $@
	tail -n 1 $(ECO_OUT)/logs/gds.log

# views for the top of the ECO revision, one corner a session
$(ECO_OUT)/views.hash: FORCE $(ECO_OUT)/route.odb
	@$(call hash_stamp,$@,$(ECO_OUT)/route.odb flow/common/views.tcl $(EXTRACTION) $(ECO_SDC),gje_combine route)

$(ECO_OUT)/views/gje_combine.lef: $(ECO_OUT)/views.hash
	@echo "gje_combine eco: views, logs $(ECO_OUT)/logs/views_*.log"
	@mkdir -p $(ECO_OUT)/views
	@for corner in slow fast typical; do \
	  VIEWS_SOURCE=route VIEW_CORNER=$$corner $(eco_laypnr) -log $(ECO_OUT)/logs/views_$$corner.log \
	    flow/common/views.tcl > /dev/null || exit 1; \
	done

eco: $(ECO_OUT)/final/gje_combine.gds $(ECO_OUT)/views/gje_combine.lef

# proof of the ECO's final netlist against the patched RTL
equiv-eco: eco-tree
	@$(MAKE) --no-print-directory equiv LEVEL=gje_combine NETLIST=eco EQ_NETLIST=$(ECO_OUT)/final/gje_combine.v \
	  EQ_STAGES=$(ECO_OUT)/synth/stages EQ_RTL_gje_combine="macros/fakeregfile_64x64.sv $(ECO_RTL)"
