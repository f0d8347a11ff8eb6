# Bench runs of the null-skipping revision, and of its cases on the base
#
#   make nullskip-base      the nullskip cases on the base RTL, with the base's results
#   make nullskip-eco       the ECO's twelve bench runs, new cases paired, on the patched RTL
#   make nullskip-compare   base and patched RTL cycle for cycle over the existing runs
#
# The patched copy is the RTL with eco/*.patch and the testbench with eco/tb/*.patch.
# NULLSKIP_SIM=sim-all runs the four-state simulator instead of Verilator.

NULLSKIP_DIR := $(BUILD)/nullskip
NULLSKIP_TREE := $(NULLSKIP_DIR)/tree
NULLSKIP_PATCHES ?= $(sort $(wildcard eco/*.patch))
NULLSKIP_BENCH_PATCHES ?= $(sort $(wildcard eco/tb/*.patch))
NULLSKIP_SIM ?= verilate-all

# new runs, with the base's expectations
define NULLSKIP_RUNS
+test=nullskip +ready=random +seed=21
+test=nullskip_overflow
+test=nullskip_random +ready=mixed +seed=23
endef
export NULLSKIP_RUNS

.PHONY: nullskip-tree nullskip-runs nullskip-base nullskip-eco nullskip-compare

# The copy is made afresh and synced by content, so that an unchanged patch
# leaves the file dates alone and the simulators rebuild nothing.
nullskip-tree:
	@test -n "$(NULLSKIP_PATCHES)" || { echo "nullskip: no RTL patch in eco/"; false; }
	@test -n "$(NULLSKIP_BENCH_PATCHES)" || { echo "nullskip: no testbench patch in eco/tb/"; false; }
	@rm -rf $(NULLSKIP_TREE).new && mkdir -p $(NULLSKIP_TREE).new
	@cp -rp rtl macros tb designs $(NULLSKIP_TREE).new/
	@for file in $(NULLSKIP_PATCHES) $(NULLSKIP_BENCH_PATCHES); do \
		echo "nullskip: applying $$file"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(NULLSKIP_TREE).new < $$file \
			> $(NULLSKIP_DIR)/patch.log 2>&1 || { cat $(NULLSKIP_DIR)/patch.log; exit 1; }; \
	done
	@if find $(NULLSKIP_TREE).new -name '*.rej' | grep -q .; then echo "nullskip: rejected hunks"; false; fi
	@rsync -rc --delete $(NULLSKIP_TREE).new/ $(NULLSKIP_TREE)/ && rm -rf $(NULLSKIP_TREE).new

# The ECO keeps to sign-off's twelve runs, so each new case is played as the
# second case of an existing run (+then=).
NULLSKIP_PAIRS := overflow=nullskip_overflow random_a=nullskip_random nulls=nullskip

nullskip-runs:
	@mkdir -p $(NULLSKIP_DIR)
	@printf '%s\n' "$$NULLSKIP_RUNS" > $(NULLSKIP_DIR)/base.runs
	@scripts/nullskip_runs --new-runs $(NULLSKIP_DIR)/base.runs \
		$(addprefix --pair ,$(NULLSKIP_PAIRS)) --out $(NULLSKIP_DIR)

nullskip-base: nullskip-runs
	@$(MAKE) --no-print-directory $(NULLSKIP_SIM) BENCH_RUN_LIST=$(NULLSKIP_DIR)/base.runs \
		SIM_OUT=$(NULLSKIP_DIR)/base SIM_THREADS=$(THREADS)

nullskip-eco: nullskip-tree nullskip-runs
	@$(MAKE) --no-print-directory $(NULLSKIP_SIM) BENCH_RUN_LIST=$(NULLSKIP_DIR)/eco.runs \
		SIM_ROOT=$(CURDIR)/$(NULLSKIP_TREE) SIM_BENCH=$(NULLSKIP_TREE)/tb/gje_tb.sv \
		SIM_OUT=$(NULLSKIP_DIR)/eco SIM_THREADS=$(THREADS)

# Runs whose cases expect the same records in both revisions must also match
# cycle for cycle. Both sides use the base testbench.
nullskip-compare: nullskip-tree nullskip-runs
	SIM_THREADS=$(THREADS) scripts/compare_streams . $(NULLSKIP_TREE) \
		--runs $(NULLSKIP_DIR)/same.runs --out $(NULLSKIP_DIR)/compare
