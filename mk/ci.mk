# The integration test (make ci), which CI runs on a clean clone
#
# Three lanes run side by side, each step after the one before it in its lane:
# - rtl: per level the lock, the design, the bench, coverage and mutants (sign-off
#   command), then the four-state reset simulation of the RTL and the
#   null-skipping revision's bench runs;
# - layout: each level at full size through detailed routing, its final netlist,
#   parasitics and GDS (the partitions first, because the top reads their views),
#   then equivalence of every level's final netlist with the RTL, the null-skipping
#   ECO on the combining partition with its own proof, the scan-shift
#   simulation through every chain, the four-state reset simulation of the routed
#   netlists, flat timing across the levels, the early
#   sign-off on each placed design, the floorplan checks and sign-off slack on each
#   routed level;
# - layout-5600: the same layout steps for the DDR5-5600 grade (GRADE=5600, in
#   build/5600). The RTL and testbench are the same at both grades, so the RTL lane
#   runs once.
# A step fails on a router marker (the routing stage stops), on negative slack that
# signoff/pending doesn't list, and on a failed or undecided equivalence proof.

CI_START ?= $(shell date +%s)
CI_OUT := $(BUILD)/ci
CI_VIEWS_SOURCE ?= fix

CI_LANE_rtl := \
	bench-gje_bank bench-gje_combine bench-gje_top reset-xcheck-rtl nullskip
CI_LANE_layout := \
	flow-gje_bank flow-gje_combine flow-gje_top \
	equiv-gje_bank equiv-gje_combine equiv-gje_top eco scan-inputs \
	scan-gje_bank scan-gje_combine scan-gje_top reset-xcheck-netlist flat-timing \
	early-gje_bank early-gje_combine early-gje_top \
	floorplan-gje_bank floorplan-gje_combine floorplan-gje_top \
	slack-gje_bank slack-gje_combine slack-gje_top

.PHONY: ci ci-lane
# The SRAM views that sign-off reads are made first, for every lane and both grades.
ci: sram-views
	@$(MAKE) --no-print-directory sram-views GRADE=5600
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/lane-*.txt; \
	$(MAKE) --no-print-directory ci-lane LANE=rtl CI_START=$(CI_START) > $(CI_OUT)/lane-rtl.txt 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-lane LANE=layout CI_START=$(CI_START) > $(CI_OUT)/lane-layout.txt 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-lane LANE=layout GRADE=5600 CI_START=$(CI_START) > $(CI_OUT)/lane-layout-5600.txt 2>&1 & layout5600=$$!; \
	wait $$rtl; wait $$layout; wait $$layout5600; \
	cat $(CI_OUT)/lane-rtl.txt $(CI_OUT)/lane-layout.txt; \
	sed 's/^\(PASS\|FAIL\) \([^ ]*\)/\1 \2 (5600)/' $(CI_OUT)/lane-layout-5600.txt; \
	passed=$$(grep -c '^PASS ' $(CI_OUT)/lane-*.txt | awk -F: '{s += $$2} END {print s}'); \
	failed=$$(grep -c '^FAIL ' $(CI_OUT)/lane-*.txt | awk -F: '{s += $$2} END {print s}'); \
	steps=$$(echo $(CI_LANE_rtl) $(CI_LANE_layout) $(CI_LANE_layout) | wc -w); \
	echo "CI took $$(( ($$(date +%s) - $(CI_START)) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed, of $$steps steps"; \
	test $$failed -eq 0 && test $$passed -eq $$steps

ci-lane:
	@mkdir -p $(CI_OUT); for step in $(CI_LANE_$(LANE)); do \
		begin=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
			verdict=PASS; \
		else \
			verdict=FAIL; \
		fi; \
		echo "$$verdict $$step ($$(( $$(date +%s) - begin )) s, ends at minute $$(( ($$(date +%s) - $(CI_START)) / 60 )), log $(CI_OUT)/$$step.log)"; \
		if [ $$verdict = FAIL ]; then tail -n 25 $(CI_OUT)/$$step.log | sed 's/^/    /'; fi; \
	done

# lock, design, bench, coverage and mutants on the RTL
.PHONY: ci-bench-% ci-reset-xcheck-rtl ci-reset-xcheck-netlist
ci-bench-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff/$*-bench

# The routed netlists' run is in the layout lane, after the top's final netlist,
# which the RTL lane would otherwise race.
ci-reset-xcheck-rtl:
	$(MAKE) --no-print-directory reset-xcheck-rtl THREADS=$(THREADS)

ci-reset-xcheck-netlist:
	$(MAKE) --no-print-directory reset-xcheck-netlist THREADS=$(THREADS)

# the null-skipping revision: its bench runs on the patched RTL, the comparison
# with the base where no null-skipping code is used, and the ECO on the routed
# combining partition with its equivalence proof and supply wiring check
.PHONY: ci-nullskip ci-eco
ci-nullskip:
	$(MAKE) --no-print-directory nullskip-base nullskip-eco nullskip-compare

# scan inputs of the partitions reach only SI pins under scan_en (the top's false path)
.PHONY: ci-scan-inputs
ci-scan-inputs:
	$(MAKE) --no-print-directory own-scan-inputs

ci-eco:
	$(MAKE) --no-print-directory eco equiv-eco eco-grid-check THREADS=$(THREADS)

# flows at full size through detailed routing, with the final files
.PHONY: ci-flow-gje_bank ci-flow-gje_combine ci-flow-gje_top
ci-flow-gje_bank ci-flow-gje_combine:
	$(MAKE) --no-print-directory synth floorplan place cts groute route fix final gds views \
	  LEVEL=$(patsubst ci-flow-%,%,$@) THREADS=$(THREADS) VIEWS_SOURCE=$(CI_VIEWS_SOURCE)

ci-flow-gje_top:
	$(MAKE) --no-print-directory top-route top-final top-gds THREADS=$(THREADS)

# equivalence of each level's final netlist with the RTL
.PHONY: ci-equiv-%
ci-equiv-%:
	$(MAKE) --no-print-directory equiv LEVEL=$* NETLIST=final THREADS=$(THREADS)

# scan shift through every chain, and flat timing across the levels
.PHONY: ci-scan-% ci-flat-timing
ci-scan-%:
	$(MAKE) --no-print-directory scan-shift LEVEL=$* THREADS=$(THREADS)

ci-flat-timing:
	$(MAKE) --no-print-directory flat-timing THREADS=$(THREADS)

# constraints and taps on each placed design
.PHONY: ci-early-%
ci-early-%:
	test -f $(BUILD)/$*/place.def
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(BUILD)/$*/place.def -j $(THREADS) --out $(CI_OUT)/signoff/$*-early

# slack on each routed level
.PHONY: ci-slack-%
ci-slack-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only slack -j $(THREADS) --out $(CI_OUT)/signoff/$*-slack

# floorplan and scan targets on each placed design
.PHONY: ci-floorplan-% ci-floorplan-gje_top
ci-floorplan-%:
	$(MAKE) --no-print-directory check-floorplan LEVEL=$*

ci-floorplan-gje_top:
	$(MAKE) --no-print-directory top-check-floorplan
