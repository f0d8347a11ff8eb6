# Top level ECO stage on the routed database, and the final files from it

.PHONY: top-eco

# Make reads this include before top.mk, so the names of targets and prerequisites
# cannot use TOP_DIR; recipes can.
ECO_DIR := $(BUILD)/gje_top
TOP_STAGE_eco := flow/gje_top/eco.tcl flow/common/eco.tcl flow/common/grade.tcl flow/gje_top/libraries.tcl \
  flow/common/extraction.tcl flow/common/extract.tcl

$(ECO_DIR)/eco.hash: FORCE $(ECO_DIR)/route.odb
	@$(call hash_stamp,$@,$(TOP_DIR)/route.odb $(TOP_STAGE_eco) $(TOP_COMMON),gje_top $(THREADS) $(DONT_USE))

# The stage writes eco.odb only when the router leaves no marker, so a failed or
# broken run leaves none behind for the final files.
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.hash
	@rm -f $@ $(TOP_DIR)/eco_failed.odb
	@$(call top_stage,eco)
	@grep -E "^(eco |router violations)" $(TOP_DIR)/logs/eco.log

# final netlist, DEF and parasitics, written over those of the route stage
$(ECO_DIR)/eco_final.hash: FORCE $(ECO_DIR)/eco.odb
	@$(call hash_stamp,$@,$(TOP_DIR)/eco.odb flow/common/final.tcl flow/gje_top/final.tcl \
	  flow/common/extraction.tcl flow/common/extract.tcl,gje_top eco)

$(ECO_DIR)/eco_final.done: $(ECO_DIR)/eco_final.hash
	@echo "gje_top: final files from eco.odb, log $(TOP_DIR)/logs/final_eco.log"
	@rm -f $@
	@LEVEL=gje_top LEVEL_DIR=$(TOP_DIR) FINAL_SOURCE=eco PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	  PARTITION_LEFS="$(PARTITION_LEFS)" \
	  $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/logs/final_eco.log \
	  flow/gje_top/final.tcl > /dev/null
	@sha256sum $(TOP_DIR)/eco.odb $(TOP_DIR)/final/gje_top.v $(TOP_DIR)/final/gje_top.def \
	  $(TOP_DIR)/final/gje_top.spef > $@

top-eco: $(ECO_DIR)/eco_final.done
