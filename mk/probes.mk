# Victim-burst probes and the result port at two columns
#
#   make probes           the burst cases in the testbench, each held to its figure
#   make probes-broken    passes only when the figure check fails on each broken input
#   make probes-columns   the testbench at COLUMNS = 2 with the top's port widths checked
#
# SIM_ROOT and SIM_OUT choose the RTL and the build folder, as for the other bench runs.

PROBE_BARS := all_miss_burst=3.0 all_miss_full_burst=3.0 workload_burst=4.0
PROBE_LOGS = $(VERILATOR_DIR)/probes

.PHONY: probes probes-broken probes-columns probes-columns-run

probes: $(VERILATOR_BIN)
	@mkdir -p $(PROBE_LOGS)
	@for bar in $(PROBE_BARS); do \
	  name=$${bar%%=*}; \
	  $(VERILATOR_BIN) +test=$$name +period_ns=0.833 > $(PROBE_LOGS)/$$name.log 2>&1; \
	done
	@python3 scripts/probe_figures --cases tests/cases --logs $(PROBE_LOGS) $(PROBE_BARS)

# Each copy of the first case's log or stimulus is broken in one way, and the check
# must fail on it. In gap-in-probe the first timed beat waits one idle cycle.
PROBES_BROKEN = $(VERILATOR_DIR)/probes-broken
PROBE_FIRST = $(firstword $(subst =, ,$(firstword $(PROBE_BARS))))
PROBE_FIRST_BAR = $(firstword $(PROBE_BARS))

probes-broken: probes
	@failed=0; for kind in truncated no-window bad-window no-verdict bench-fail gap-in-probe; do \
	  out=$(PROBES_BROKEN)/$$kind; log=$$out/$(PROBE_FIRST).log; mkdir -p $$out/cases; \
	  cp tests/cases/$(PROBE_FIRST).*.hex $$out/cases/; cp $(PROBE_LOGS)/$(PROBE_FIRST).log $$log; \
	  case $$kind in \
	    truncated) head -n 3 $(PROBE_LOGS)/$(PROBE_FIRST).log > $$log;; \
	    no-window) grep -v 'timed tuples' $(PROBE_LOGS)/$(PROBE_FIRST).log > $$log;; \
	    bad-window) sed -E 's/(timed tuples from cycle [0-9]+ to )/\1x/' $(PROBE_LOGS)/$(PROBE_FIRST).log > $$log;; \
	    no-verdict) grep -v '^BENCH' $(PROBE_LOGS)/$(PROBE_FIRST).log > $$log;; \
	    bench-fail) sed 's/^BENCH PASS$$/BENCH FAIL 1 errors in test $(PROBE_FIRST)/' $(PROBE_LOGS)/$(PROBE_FIRST).log > $$log;; \
	    gap-in-probe) sed -i '0,/^000002/s//000102/' $$out/cases/$(PROBE_FIRST).beats.hex;; \
	  esac; \
	  if python3 scripts/probe_figures --cases $$out/cases --logs $$out $(PROBE_FIRST_BAR) > $$out/check.log; then \
	    echo "probes-broken: $$kind passed the check"; failed=$$((failed + 1)); \
	  else \
	    echo "probes-broken: $$kind caught: $$(head -n 1 $$out/check.log)"; \
	  fi; \
	done; test $$failed -eq 0

# The copy takes the RTL of SIM_ROOT with COLUMNS = 2 and this checkout's generator,
# which reads COLUMNS from the copy's package and writes the copy's cases.
PROBE_COLUMNS_TREE = $(abspath $(SIM_OUT))/columns2-$(subst /,_,$(subst $(CURDIR),here,$(SIM_ROOT)))
PROBE_COLUMNS_BENCH = tb/gje_tb.sv tb/gje_port_widths.sv

probes-columns:
	@rm -rf $(PROBE_COLUMNS_TREE) && mkdir -p $(PROBE_COLUMNS_TREE)
	@cp -r $(SIM_ROOT)/rtl $(SIM_ROOT)/macros $(SIM_ROOT)/designs model $(PROBE_COLUMNS_TREE)/
	@sed -E -i 's/^(\s*localparam\s+int\s+COLUMNS\s*=\s*)[0-9]+;/\12;/' $(PROBE_COLUMNS_TREE)/rtl/gje_pkg.sv
	@test $$(grep -c -E '^\s*localparam\s+int\s+COLUMNS\s*=\s*2;' $(PROBE_COLUMNS_TREE)/rtl/gje_pkg.sv) -eq 1 \
	  || { echo "probes-columns: COLUMNS not set to 2 in the copy's package"; false; }
	@python3 $(PROBE_COLUMNS_TREE)/model/gen_cases.py --out $(PROBE_COLUMNS_TREE)/tests/cases \
	  > $(PROBE_COLUMNS_TREE)/cases.log 2>&1 || { cat $(PROBE_COLUMNS_TREE)/cases.log; false; }
	@$(MAKE) --no-print-directory probes-columns-run SIM_ROOT=$(PROBE_COLUMNS_TREE) \
	  SIM_OUT=$(abspath $(SIM_OUT)) SIM_BENCH="$(PROBE_COLUMNS_BENCH)"

# The workload is left out, because it fixes the cycle of its last record, which a
# change of COLUMNS or of the victim queues moves. The other runs check the same records.
probes-columns-run: $(VERILATOR_BIN)
	@$(design_runs) | grep -v -E '^\+test=workload( |$$)' | { failed=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); log=$(SIM_ROOT)/run$$number.log; \
	  ( cd $(SIM_ROOT) && $(abspath $(VERILATOR_BIN)) $$run +period_ns=0.833 ) > $$log 2>&1; \
	  $(call judge_run,$$log,$$run) || failed=$$((failed + 1)); \
	done; \
	echo "probes-columns: COLUMNS = 2, $$number runs, $$failed failed"; test $$number -gt 0 && test $$failed -eq 0; }
