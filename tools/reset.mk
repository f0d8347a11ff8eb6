# Four-state reset check of the top in Poppy (tb/gje_reset_tb.sv)
#
#   make reset-xcheck                                 RTL, then the routed netlists
#   make reset-xcheck-rtl [XCHECK_ROOT=DIR]           RTL of another checkout, such as a broken copy
#   make reset-xcheck-netlist [XCHECK_NETLISTS=DIR]   DIR/gje_*/final/*.v with the kit's cell models

XCHECK_ROOT ?= $(CURDIR)
XCHECK_OUT ?= $(BUILD)/reset
XCHECK_NETLISTS ?= $(BUILD)
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1

# Registers and memories start at X, which is Poppy's default; no -initreg is given.
# Poppy reports a failed assertion or $error on a line that starts with ERROR:.
XCHECK_ERRORS := ^ERROR:|Assertion failed
xcheck_sim = $(POPPY) sim -f $(1)/files.f --top gje_reset_tb --threads 1 --build-threads $(XCHECK_THREADS) \
	--cache $(1)/cache --seed $(XCHECK_SEED) $(2) > $(1)/sim.log 2>&1; \
	python3 scripts/reset_xcheck judge $(1)/sim.log --status $$? --errors '$(XCHECK_ERRORS)' --name $(3)

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist

reset-xcheck-rtl:
	@python3 scripts/reset_xcheck rtl --source $(XCHECK_ROOT) --out $(XCHECK_OUT)/rtl
	@$(call xcheck_sim,$(XCHECK_OUT)/rtl,,reset-xcheck-rtl)

# The cell models' timing checks and delays are switched off.
reset-xcheck-netlist:
	@FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) python3 scripts/reset_xcheck netlist --build $(XCHECK_NETLISTS) --out $(XCHECK_OUT)/netlist
	@$(call xcheck_sim,$(XCHECK_OUT)/netlist,-nospecify,reset-xcheck-netlist)
