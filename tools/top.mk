# Top level flow and the integration test target (make ci)

THREADS ?= 4
CI_START ?= $(shell date +%s)
CI_OUT := $(BUILD)/ci

# flow stages of the partitions, from tools/flow.mk
PARTITION_STAGES ?= synth floorplan place views
PARTITION_PLACED = $(BUILD)/$(1)/place/$(1).def

# CI steps, in order
# Benches first, because they are quick and every later step rests on the RTL.
CI_STEPS := \
	bench-gje_bank bench-gje_combine bench-gje_top \
	flow-gje_bank flow-gje_combine flow-gje_top \
	early-gje_bank early-gje_combine early-gje_top \
	floorplan-gje_bank floorplan-gje_combine floorplan-gje_top

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		begin=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
			verdict=PASS; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		echo "$$verdict $$step ($$(( $$(date +%s) - begin )) s, log $(CI_OUT)/$$step.log)"; \
		if [ $$verdict = FAIL ]; then tail -n 25 $(CI_OUT)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "CI took $$(( ($$(date +%s) - $(CI_START)) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# bench on the RTL
.PHONY: ci-bench-%
ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/signoff/$*-bench

# partition flows, as far as they go
.PHONY: ci-flow-gje_bank ci-flow-gje_combine ci-flow-gje_top
ci-flow-gje_bank ci-flow-gje_combine:
	$(MAKE) --no-print-directory $(PARTITION_STAGES) LEVEL=$(patsubst ci-flow-%,%,$@) THREADS=$(THREADS)

ci-flow-gje_top:
	$(MAKE) --no-print-directory top-place THREADS=$(THREADS)

# constraints and taps on each placed design
.PHONY: ci-early-%
ci-early-%:
	test -f $(call PARTITION_PLACED,$*)
	signoff run signoff/$*.toml --early $(call PARTITION_PLACED,$*) -j $(THREADS) --out $(CI_OUT)/signoff/$*-early

# floorplan and scan targets on each placed design
.PHONY: ci-floorplan-%
ci-floorplan-%:
	scripts/check_floorplan $*
